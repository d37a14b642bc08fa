dvt_top routing 7
=================

The top is laid out again from its synthesis on the RTL of commit 141afde, which
mends two faults of the AXI reset in ``dvt_axi_regs`` and ``dvt_config_sender``. The
tile is that of run record "dvt_tile routing 4", unchanged: the clean clones below
rebuilt it to the same database (sha1 ``77cd106204b2ddf3d024``).

The RTL change
--------------

The testbench copied from the lock fails ``test=reset_axi`` and ``test=reset_both`` on
the RTL of 688d7f7 (``signoff run --only design,bench`` in a clone with the new
testbench)::

   fail run/test=reset_axi: BENCH FAIL, after: ERROR at cycle 4810: AXI ready high while the AXI logic is in reset (aw 1 w 1 ar 1)
   fail run/test=reset_both: BENCH FAIL, after: ERROR at cycle 302: AXI response valid while the AXI logic is in reset
   ERROR at cycle 19340: AXI reset at an event start: the map took the defaults 0 cycles before the scheduler could first start the event, which used neither the map before the reset nor the defaults

On the mended RTL, ``signoff run --only lock,design,bench`` passes (16 of 16 bench
items, all seven "AXI reset at an event start" cases), and ``--only
mutants,coverage`` passes with the survivors of 1.1.1 (22, 99, 102, 103).

The first tree step
-------------------

The first build of the new top (a clean clone of 185bb99, ``make signoff``) reached
the tree step with one SRAM far from its goal::

   u_bank_4.u_bank_sram.u_macro  fed from clk_htree_1_1_out  -106.1 ps, 1 delay stages,  -43.2 ps against 80 registers (goal -70.0)

check-clock on that tree step's database, with the placement estimate (``make
check-clock CHECK_MODES=func`` with ``CHECK_TOP_ODB`` at ``4_cts.odb``), failed two
SRAMs at FF::

   FAIL  sram u_bank_4.u_bank_sram.u_macro skew -23.3 ps at wclk and -23.3 ps at rclk against 80 registers, window -65 to -30
   FAIL  sram u_bank_7.u_bank_sram.u_macro skew -27.5 ps at wclk and -27.5 ps at rclk against 80 registers, window -65 to -30

The tree step tried each net from the SRAM's leaf up the tree, but skipped every net
that arrived later than the 70 ps goal, since delay stages can only make a feed later.
For bank 4, the nets from its leaf up read +41.7, -5.5, -40.2 and -65.6 ps on a
second run that prints them, so the east root net (``clk_east_registers``, -65.6 ps unaided, 4.4 ps
from the goal) was passed over and the H-tree's first level took it, 27 ps off with
its one delay stage (a BUFx2 before the SRAM's BUFx16f is worth about 63 ps here).

The fix (commit f9fde34) lets a net that is later than the goal serve without delay
stages, so that the rule "the lowest net within 8 ps of the goal" holds for such nets
too, and prints each candidate's reading (``FLW-0766``). That build was stopped at its
detailed route, and the tree step was run again on the same placed database in a
build folder of its own.

.. list-table::
   :header-rows: 1

   * - tree step (check-clock, placement estimate)
     - tile clock pins, SS
     - clk skew, SS and FF
     - SRAMs ahead, SS
     - SRAMs ahead, FF
   * - first (185bb99)
     - 185.2 to 190.0 ps
     - 62.8, 38.6 ps
     - 42.8 to 72.6 ps, bank 4 outside
     - 23.3 to 48.8 ps, banks 4 and 7 outside
   * - with late nets taken (f9fde34)
     - 185.2 to 186.2 ps
     - 59.0, 36.5 ps
     - 59.1 to 72.0 ps
     - 33.1 to 48.3 ps

The SRAM feeds at the tree step of f9fde34::

   u_event_buffer_1.u_macro      fed from clk_west_registers_delay_0_out  -69.8 ps, 0 delay stages,  -69.8 ps against 98 registers (goal -70.0)
   u_event_buffer_0.u_macro      fed from clk_west_tap_out             -119.7 ps, 2 delay stages,  -70.3 ps against 98 registers (goal -70.0)
   u_bank_7.u_bank_sram.u_macro  fed from clk_east_tap_out              -68.8 ps, 0 delay stages,  -68.8 ps against 80 registers (goal -70.0)
   u_bank_6.u_bank_sram.u_macro  fed from clk_east_tap_out              -88.1 ps, 1 delay stages,  -69.8 ps against 80 registers (goal -70.0)
   u_bank_5.u_bank_sram.u_macro  fed from clk_htree_1_1_out             -86.1 ps, 1 delay stages,  -66.2 ps against 80 registers (goal -70.0)
   u_bank_4.u_bank_sram.u_macro  fed from clk_east_registers            -65.6 ps, 0 delay stages,  -65.6 ps against 80 registers (goal -70.0)
   u_bank_3.u_bank_sram.u_macro  fed from clk_east_tap_out              -92.8 ps, 1 delay stages,  -74.0 ps against 80 registers (goal -70.0)
   u_bank_2.u_bank_sram.u_macro  fed from clk_east_registers            -74.2 ps, 0 delay stages,  -74.2 ps against 80 registers (goal -70.0)
   u_bank_1.u_bank_sram.u_macro  fed from clk_east_registers            -67.2 ps, 0 delay stages,  -67.2 ps against 80 registers (goal -70.0)
   u_bank_0.u_bank_sram.u_macro  fed from clk_east_tap_out             -122.4 ps, 1 delay stages,  -62.5 ps against 80 registers (goal -70.0)

Global route had no overflow (8.3% of the resources, 164,932 um), with +20.0 ps of
setup in the flow's report after its repair. Detailed route went 5,192, 593, 18, 3,
3, 0 violations.

ECO
---

Routed, the ECO stage read four SRAMs less than 35 ps ahead at FF, where the tree
step's estimate had put all of them at 33.1 to 48.3 ps (check-clock)::

   u_bank_2.u_bank_sram.u_macro: 28.4 ps ahead of 80 registers at FF (51.3 ps at SS); 46.3 ps (88.5 ps at SS) after clk_sram_7 BUFx16f_ASAP7_75t_L, clk_sram_7_head BUFx12_ASAP7_75t_L, head moved from clk_east_registers to clk_east_tap_out (goal 35.0)
   u_bank_4.u_bank_sram.u_macro: 24.7 ps ahead of 80 registers at FF (47.7 ps at SS); 41.6 ps (83.3 ps at SS) after clk_sram_5 BUFx16f_ASAP7_75t_L, clk_sram_5_head BUFx12_ASAP7_75t_L, head moved from clk_east_registers to clk_east_tap_out (goal 35.0)
   u_bank_5.u_bank_sram.u_macro: 26.2 ps ahead of 80 registers at FF (64.7 ps at SS); 33.1 ps (78.8 ps at SS) after clk_sram_4 BUFx16f_ASAP7_75t_L, clk_sram_4_delay_0 BUFx3_ASAP7_75t_L, clk_sram_4_head BUFx12f_ASAP7_75t_L (goal 35.0)
   [WARNING FLW-0772] u_bank_5.u_bank_sram.u_macro stays 33.1 ps ahead at FF
   u_event_buffer_0.u_macro: 34.7 ps ahead of 98 registers at FF (56.9 ps at SS); 54.8 ps (87.8 ps at SS) after clk_sram_1 BUFx16f_ASAP7_75t_L, clk_sram_1_delay_1 BUFx2_ASAP7_75t_L, clk_sram_1_delay_0 BUFx2_ASAP7_75t_L, clk_sram_1_head BUFx12_ASAP7_75t_L, head moved from clk_west_tap_out to clk_htree_1_0_out (goal 35.0)

This is the first build on which the step's branch that moves a head up the tree was
taken (three heads). With one repeater on a long net, 12 nets changed. Their route
went 270, 112 and 10 violations and then stopped::

   [ERROR DRT-1231] Pin u_bank_4.read_data\[0\]_reg/D does not have access point
   DRT-1231: u_bank_4.read_data\[0\]_reg/D has no access point; 17423 signal nets outside the clock tree lose their wires and are routed again

The full reroute went 4,782, 488, 18 and then 9 violations for 50 iterations
(45 minutes), all of them LEF58 cut spacing on V5 vias of ``clk_east_registers`` and
one V4 via of ``clk_sram_5_feed``::

   violation type: Lef58CutSpacingTable
   	srcs: net:clk_east_registers
   	bbox = (417.9360, 3.8720) - (417.9600, 3.9040) on Layer V5

Both nets are changed clock nets, which kept the wires of the stopped route through
the full reroute, and the stage wrote its database without a word on them. Commit
6ae17ab makes the full reroute take the changed clock nets' wires off as well, and
stops the stage on any violation in its router's report. The same count, run on this
ECO's report, fails with "the ECO's route left 9 violations", and passes on the base
route's empty one. The clean clone of "make signoff 6" was stopped in this same ECO.

The ECO stage was then run again on the same base with its full reroute forced
(``make top-final TOP_ECO_FULL_REROUTE=1``), where the changed nets have no wires when
the full reroute starts. That is the state that the stage of 6ae17ab reaches after
``DRT-1231`` too, but that path, through a first route that stops, was not run again.

With the full reroute forced, the route went 4,773, 479, 217, 11, 4, 4 and 0
violations, and the stage wrote the database and its GDS. The flow's final report
reads +40.0 ps of setup (flow SDC, its own extraction).

The hand-off views
------------------

``make handoff`` first stopped on this top. The top's own Liberty view is written with
the functional SDC less its case analysis, so that ``scan_mode`` is free, and the view
script checks each setup margin that it measures against the one that
``write_timing_model`` wrote::

   Error: tile_views.tcl, 278 s_axi_aresetn: setup_rising rise measured 1138.372761718816 ps without derates, model has 185.03030

A session that prints every end that the script's measurement takes from
``s_axi_aresetn`` (SS, no derates, on this ECO's database) gave the cause. With
``scan_mode`` free, the pin reaches ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` through the synchronizer's
scan bypass and the new AND gates. The pin's ``set_max_delay`` takes the place of those
outputs' output delay, so the ends are path delay ends, not output delay ends, and the
script counted them as checks of the input (890 ps of margin plus 248.4 ps of data at
``s_axi_awready``). ``write_timing_model`` writes them as combinational arcs, as the
model shows (``s_axi_aresetn`` to ``s_axi_awready``, ``timing_type : combinational``).
The largest margin left at a register is 185.03 ps at ``u_axi_regs.ip_max[12]_reg/D``,
the model's value. Commit ef0b479 makes the script skip every end at a port. ``make
handoff`` then wrote both levels' views (12 minutes).

Sign-off of this top
--------------------

The tile's sign-off on its unchanged database, with the new testbench and RTL:
SIGNOFF PASS, 29 passed, with the figures of release 1.1.1 (setup +56.9 ps at SS,
hold +3.6 ps at FF, 6.40 mW).

The top's sign-off (``signoff run signoff/dvt_top.toml --record -j 8``, 61 minutes)
passed every check of the layout and the design and failed the faults item::

   ERROR faults       8 of 11 items passed, 1486 s
           error tile_clock_late: the command fails without the fault: make: *** [flow/checks.mk:72: check-clock] Error 1
           error clock_leaf_weakened: the command fails without the fault: ...
           error sram_clock_late: the command fails without the fault: ...
   SIGNOFF FAIL dvt_top (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, record

Its figures: setup +40.0 ps at SS, hold +7.2 ps, 2,415.7 um2 of cells, 135.0 mW,
static IR drop 1.43% (VDD) and 1.34% (VSS). A first run, started while the tile's
sign-off was still running, also failed the levels item ("no run of its own has judged
this GDS"), since the tile's run had emptied its folder; it was stopped and run again.

The three faults fail because check-clock fails on the database without any fault.
``make check-own`` on this top (sign-off's extraction)::

   FAIL  clk u_tile_3 to u_tile_4 15.3 ps apart at the tile clock pins (174.7 and 190.0 ps), at most 13
   FAIL  sram u_bank_2.u_bank_sram.u_macro skew -104.8 ps at wclk and -104.1 ps at rclk against 80 registers, window -95 to -50
   FAIL  sram u_bank_4.u_bank_sram.u_macro skew -110.5 ps at wclk and -110.6 ps at rclk against 80 registers, window -95 to -50
   FAIL  sram u_bank_5.u_bank_sram.u_macro skew -95.0 ps at wclk and -95.0 ps at rclk against 80 registers, window -95 to -50
   FAIL  sram u_bank_2.u_bank_sram.u_macro skew -68.2 ps at wclk and -67.7 ps at rclk against 80 registers, window -65 to -30
   FAIL  sram u_bank_4.u_bank_sram.u_macro skew -70.2 ps at wclk and -70.3 ps at rclk against 80 registers, window -65 to -30

Every other own check passed: four-state, scan shift, utilization, SLVT share, flat
timing, view timing, the hand-off SDC and the hold buffers.

Where the ECO moved the tree
----------------------------

The ECO had read banks 2, 4 and 5 too little ahead at FF and predicted 46.3, 41.6 and
33.1 ps at FF and 88.5, 83.3 and 78.8 ps at SS after its changes. A session on the
base route and one on the ECO's route, each with the flow's extraction of that
database and without derates, read (SS, ps):

.. list-table::
   :header-rows: 1

   * - point
     - base route
     - after the ECO
   * - ``clk_htree_1_0`` output (west)
     - 98.7
     - 99.4
   * - ``clk_htree_1_1`` output (east)
     - 99.5
     - 110.6
   * - ``clk_east_tap`` output
     - 139.5
     - 157.8
   * - ``clk_east_registers_root`` output
     - 172.3
     - 190.0
   * - tile clock pins 0 to 3
     - 170.9 to 171.8
     - 174.6 to 180.2
   * - tile clock pins 4 to 7
     - 170.8 to 171.4
     - 190.0 to 191.3
   * - banks' launching registers (mean)
     - 341.0 to 346.5
     - 370.9 to 376.6
   * - bank 2, 4 and 5 SRAMs ahead
     - 51.3, 47.5, 64.8
     - 104.8, 110.5, 95.0

The base route had the eight tile pins within 1.0 ps of each other. The ECO's three
head moves and its head sizing changed five nets of the balanced tree
(``clk_htree_1_0_out``, ``clk_htree_1_1_out``, ``clk_east_tap_out``,
``clk_west_tap_out``, ``clk_east_registers``), which lost their wires and were routed
again, and the stage's prediction, made on the base's parasitics, could not see what
the new routes would add. The east H-tree branch alone came out 11.1 ps later at its
driver with only a head's input changed on its net; the three nets with a non-default
rule (the H-tree's two nets and ``clk_east_registers``) were routed again with the
rule set aside, at the kit's spacing.

On the base route, at the same reading, the SRAMs were 47.5 to 79.4 ps ahead at SS
(bank 4 below the window's 50 ps) and 24.6 to 41.2 ps at FF. A session that sized the
buffers after each head of banks 2, 4 and 5 one at a time through the ladder (BUFx3 to
BUFx24) gained at most 1.3 ps at FF and nothing at SS for bank 4, 1.4 ps at FF for
bank 2, and 3.2 ps at FF and 9.8 ps at SS for bank 5 (its delay stage as a BUFx6f), so
a change inside the feeds alone cannot bring bank 4 into its window. Most of each long
feed's delay is in the wire from the head beside the tapped net's driver to the last
buffer beside the SRAM: 26.2 ps at FF and 28.8 ps at SS for bank 4, over about
140 um.

The ECO stage again
-------------------

Each run below is ``make top-final`` on the same base route, in a build folder of its
own (copied from this one), with the flow of ef0b479 and the ECO stage as stated. The
SRAM and tile figures are read as above (flow extraction, no derates, SS; FF where
given), which at SS read the same as check-clock on routing 7's ECO and at FF about
6 ps lower.

.. list-table::
   :header-rows: 1

   * - ECO run
     - change
     - route
     - tile clock pins, SS
     - SRAMs ahead, SS
     - SRAMs ahead, FF (flow)
   * - first (above)
     - heads moved and sized, rules set aside
     - 4,773 to 0
     - 174.6 to 191.3 ps
     - 66.6 to 110.5 ps
     - 37.5 to 64.3 ps
   * - 2
     - changed nets keep their non-default rule
     - 4,865 to 0
     - 173.3 to 177.4 ps
     - 60.1 to 106.8 ps
     - 32.1 to 62.1 ps
   * - 3
     - 2, and no head on an H-tree net or resized; a moved head gets one delay
       stage beside the feed's last buffer, and is not read again
     - 4,998 to 0
     - 172.0 to 175.3 ps
     - 49.8 to 86.1 ps
     - 30.9 to 54.4 ps
   * - 4
     - 3, with the delay stage placed on the last buffer
     - 4,712 to 0
     - 172.0 to 175.3 ps
     - 58.7 to 86.2 ps
     - 36.8 to 51.2 ps

Run 2 keeps the tree's rule on a changed net, which loses its wires anyway: clk_htree_1_1 then came out 0.7 ps later than on the base route (11.1 ps
in the first), and the tile pins within 4.1 ps of each other. Banks 2 and 4 were still
104.1 and 106.8 ps ahead at SS after their moves, where the stage had read 88.5 and
83.3 ps. The stage read the moves on the base's SPEF, and a net whose pins change
loses its parasitics there, so the moved feeds were read without their wires. An
attempt between runs 2 and 3, which tried a delay stage after each move and read it
again, showed the same: after undoing the move and the stage, it read bank 2 at
91.6 ps ahead at SS, where it had read 51.3 ps before them, and kept neither. It was
stopped before its route.

Run 3 gave banks 2 and 4 the feed of banks 3 and 6 (one net up, to clk_east_tap_out,
with one BUFx2 delay stage beside the last buffer), without reading it again. Bank 2
came out 85.1 ps ahead at SS and 54.4 ps at FF; bank 4 49.8 ps and 30.9 ps, because
its delay stage was placed in the nearest row spanning a point 1 um west of its last
buffer, which lay 38 um away past bank 5. Run 4 places the stage on the last buffer
for the legalizer to set beside it: banks 2 and 4 then came out 81.4 and 84.1 ps
ahead at SS and 51.2 ps at FF, every SRAM inside both windows at this reading, and
adjacent tile pins at most 2.2 ps apart (tiles 5 and 6). The route took 30 minutes;
the flow's final setup slack reads +36.9 ps, hold +1.8 ps (flow SDC, its extraction).

Sign-off of ECO run 4
---------------------

With run 4's database in place of the first ECO's (the work tree's build folder
pointed at run 4's), ``make handoff`` (8 minutes), ``make top-bumps`` and then
``signoff run signoff/dvt_top.toml --record -j 8`` (54 minutes) gave::

   PASS  faults       11 of 11 items passed, 1276 s
   figures: ... cell_area_um2=2415.8 wire_length_um=1.3527e+05 power_mw=134.98 period_ns=0.891 setup_slack_ns=0.036848 hold_slack_ns=0.008707 ...
   SIGNOFF PASS dvt_top: 31 passed; not applicable: frozen, antenna, record

The worst setup path at SS is ``u_peak_finder.sum_count[0][29]_reg/D`` from bank 3's
read data (+36.8 ps); the worst hold at FF is ``u_tile_0/stream_in_valid`` (+8.7 ps).
Static IR drop is 1.41% (VDD) and 1.34% (VSS). The tile's sign-off of this session
(SIGNOFF PASS, 29 passed) judged the same tile files by their hashes.

``make check-own`` on the same build, started once sign-off had written its
parasitics and timing reports: four-state, scan shift (17 chains of 119 to 952
stages), check-clock (below), utilization (58.4%), SLVT share (tile 23.6%, top 5.5%),
flat timing, view timing and hold buffers (top 982 of 16,251 cells) pass;
check-handoff-sdc fails::

   handoff_sdc dvt_top shift slow: FAIL  5 of 1042 port slacks differ by more than 0.001 ps, most by 370.167 ps (setup at s_axi_wready from s_axi_aresetn)
   handoff_sdc dvt_top shift typical: FAIL  5 of 1048 port slacks differ by more than 0.001 ps, most by 269.880 ps (setup at s_axi_arready from s_axi_aresetn)
   handoff_sdc dvt_top shift fast: FAIL  5 of 1049 port slacks differ by more than 0.001 ps, most by 210.764 ps (setup at s_axi_rvalid from s_axi_aresetn)

At SS in shift mode, sign-off reads ``s_axi_awready`` from ``s_axi_aresetn`` at
+1,371.1 ps and the hand-off SDC at +1,741.3 ps. These five paths run from the reset
pin through the synchronizer's scan bypass and the AND gates of 141afde to the five
outputs, and only with ``scan_mode`` at 1. The pin's ``set_max_delay 4000
-ignore_clock_latency`` bounds them, and its input delay and the outputs' output
delays are counted from the clock arrival at a reference register in sign-off and as
numbers in the hand-off SDC; the difference is the late ``clk_axi`` arrival at each
corner. How the timer counts each side under ``-ignore_clock_latency`` was not traced,
and the writer is not mended: the hand-off SDC is optimistic by that much on those
paths. Every other port slack of both levels, modes and corners agrees within
0.001 ps.

check-clock (sign-off's extraction)::

   note  clk at the tile pins: u_tile_0 173.9, u_tile_1 173.7, u_tile_2 172.0, u_tile_3 172.1, u_tile_4 172.8, u_tile_5 173.2, u_tile_6 175.3, u_tile_7 175.1 ps
   pass  clk insertion        336.3 to 399.1 ps over 15123 flops (2787 flops of dvt_top and 8 tiles), at most 595
   pass  clk skew             62.7 ps, at most 100
   note  SRAM clocks at slow: 0 of 10 macros outside the window -95 to -50 ps, skew -86.8 to -57.8 ps
   note  SRAM clocks at fast: 0 of 10 macros outside the window -65 to -30 ps, skew -57.5 to -40.6 ps

Flat timing: channels at least +445.6 ps of setup at SS and +37.4 ps of hold at FF
(tiles 3 to 4), top to tile 0 +407.8 and +16.1 ps, tile 7 to top +473.6 and +25.6 ps.

The hand-off SDC in shift mode
------------------------------

The five differences are each the late ``clk_axi`` arrival that the hand-off SDC
gives at its corner (370.167 ps at slow, 269.880 ps at typical, 210.763 ps at fast).
In the hand-off SDC both the input delay of ``s_axi_aresetn`` and the outputs' output
delays carry that arrival as numbers, so on a port-to-port path it cancels. Sign-off
reads 0.370 ns less at SS: under ``set_max_delay -ignore_clock_latency`` it keeps the
input delay's reference arrival at the start and drops the output delay's as capture
latency, so that the output's required time is the bound less its budget alone.

Commit 409d8e9 makes ``flow/handoff/write_sdc.tcl`` add, at the end of each hand-off
SDC, a ``set_max_delay -from -to`` for each ``-ignore_clock_latency`` bound and each
group of outputs of one clock reference, of the bound less that reference's late
arrival (at SS in shift mode, 3,629.833 ps from ``s_axi_aresetn`` to
``$axi_outputs``), and stop on any other form of such a bound. One session of the
writer on the top's shift mode at slow, and ``make handoff-sdc/dvt_top/shift/slow``
on a copy of the hand-off with its output, passed (1,042 port slacks, largest
difference 0.001 ps). ``make handoff`` on this build then rewrote only the top's six
SDC files; its Liberty and LEF views came out the same. ``make check-handoff-sdc``
passed on all twelve sets, each within 0.001 ps; the top in shift mode reads
+1,371.138 ps of worst setup at slow, sign-off's figure.

With the new hand-off committed, ``signoff run signoff/dvt_top.toml -j 6 --record``
(58 minutes) gave SIGNOFF PASS, 31 passed, with the figures of ECO run 4 above
(runs/signoff.csv unchanged), and ``make check-own`` on the same build
(28 minutes)::

   handoff_sdc dvt_top shift slow: PASS  1042 port slacks, largest difference 0.001 ps, worst setup 1371.138 ps, worst hold 29.668 ps
   handoff_sdc dvt_top shift typical: PASS  1048 port slacks, largest difference 0.001 ps, worst setup 1555.751 ps, worst hold 23.646 ps
   handoff_sdc dvt_top shift fast: PASS  1049 port slacks, largest difference 0.001 ps, worst setup 1659.988 ps, worst hold 18.132 ps
   check-handoff-sdc: PASS
   check-own: PASS

The release bars on the same build, at 409d8e9 with this record's edits not yet
committed, each with its own ``--out``: ``signoff run signoff/dvt_top.toml -j 6
--release`` gave SIGNOFF PASS, 32 passed (record 17 of 17, faults 11 of 11; 57
minutes), and ``signoff run signoff/dvt_tile.toml -j 6 --release`` gave SIGNOFF PASS,
29 passed (41 minutes).
