dvt_top routing 5
=================

The top of release 1.1 was built again on the tile of run record "dvt_tile routing 4",
whose chains end on buffers beside their ``scan_out`` pins, with three changes to the
top's own flow:

* 10 ps more hold margin on the paths from its input ports (``flow/dvt_top/flow.sdc``,
  commit bc23c63). Their budgets count from the mean clock arrival, which moves once
  the tree is routed, and the routing 4 top kept only +0.9 ps at FF from ``scan_in[6]``
  to the first flop of its chain, where the flow had repaired to 12 ps.
* A clock buffer of the tree script whose fixed place overlaps a tap or another fixed
  cell steps east past it (commit 69c4a04). An earlier attempt had stopped with
  ``DPL-0033`` on a region root over a tap. On this outline no buffer overlapped, and
  the step changes nothing.
* Each SRAM's clock feed is chosen among every net from its leaf up to the H-tree,
  with the delay stages that bring it nearest the 70 ps goal (commit 56e60df, see run
  A below).

Each was built with ``make top-clean`` and ``make top-final top-bumps handoff`` (6
threads) and signed off with ``signoff run signoff/dvt_top.toml --record -j 8``.

Run A (commit bc23c63)
----------------------

The SRAM feed took the latest net of the tree that was early enough, then delay stages
until the skew was nearest the goal. For bank 0 the latest early net was 100.4 ps
ahead, and one delay stage (52 ps there) brought it to 48.6 ps::

   u_bank_0.u_bank_sram.u_macro  fed from clknet_0_clk_east_registers  -100.4 ps, 1 delay stages,  -48.6 ps against 80 registers (goal -70.0)

Routed, check-clock (with the flow's extraction) put it 32.8 ps ahead at SS and 20.4
ps at FF, outside
both windows (50 to 95 ps and 30 to 65 ps). Sign-off failed only its faults item: the
clean run of check-clock failed on bank 0 (two faults, clock_leaf_weakened and
sram_clock_late, need it clean), and the planted optimistic tile view
(view_setup_optimistic) no longer failed check-view-timing. That check compared the
worst slack of each group only, and on this top the views read the group "top to
u_tile_0" 57.7 ps worse than flat timing at ``scan_in[13]``, which hid the fault's
60 ps. check-view-timing now compares each pin as well (commit bd1e778): with the
fault, ``scan_in[9]`` reads 28.0 ps better through the views and the group fails; on
the routed databases no pin reads better through the views than flat timing (at most
-1.0 ps, over both corners and both modes).

Everything else passed: setup +47.8 ps at SS, hold +6.4 ps at FF and +24.5 ps at SS,
IR drop 1.38% (VDD) and 1.40% (VSS), 134.8 mW. Hold from ``scan_in[6]`` to its first
flop, +0.9 ps at FF on routing 4, was no longer the worst path.

Run B (commit 56e60df)
----------------------

Every net from the SRAM's leaf up to the net that feeds the region's tap is tried; on
each net at least 70 ps early the delay stages are added that bring it nearest, and
the nearest net and count win::

   u_event_buffer_1.u_macro      fed from clk_htree_1_0_out      -166.9 ps, 5 delay stages,  -68.0 ps against 98 registers (goal -70.0)
   u_event_buffer_0.u_macro      fed from clk_htree_1_0_out      -169.8 ps, 4 delay stages,  -73.8 ps against 98 registers (goal -70.0)
   u_bank_7.u_bank_sram.u_macro  fed from clk_east_registers     -115.5 ps, 2 delay stages,  -73.7 ps against 80 registers (goal -70.0)
   u_bank_6.u_bank_sram.u_macro  fed from clk_htree_1_1_out      -203.6 ps, 7 delay stages,  -69.3 ps against 80 registers (goal -70.0)
   u_bank_5.u_bank_sram.u_macro  fed from clk_east_registers     -115.4 ps, 2 delay stages,  -70.3 ps against 80 registers (goal -70.0)
   u_bank_4.u_bank_sram.u_macro  fed from clk_east_registers     -117.0 ps, 1 delay stages,  -65.3 ps against 80 registers (goal -70.0)
   u_bank_3.u_bank_sram.u_macro  fed from clk_east_registers     -110.1 ps, 2 delay stages,  -66.4 ps against 80 registers (goal -70.0)
   u_bank_2.u_bank_sram.u_macro  fed from clk_htree_1_1_out      -206.6 ps, 7 delay stages,  -70.3 ps against 80 registers (goal -70.0)
   u_bank_1.u_bank_sram.u_macro  fed from clk_east_registers     -113.6 ps, 2 delay stages,  -67.3 ps against 80 registers (goal -70.0)
   u_bank_0.u_bank_sram.u_macro  fed from clk_east_registers     -125.8 ps, 1 delay stages,  -65.7 ps against 80 registers (goal -70.0)

Every SRAM now sits within 5 ps of the goal after the tree. Four of them hang on four
to seven delay buffers fed from the H-tree, a chain that the nearest-goal choice
prefers over a net lower down that lands further away; this is listed as a weakness
(at FF the SRAMs are 40.4 to 51.8 ps ahead, inside the window of 30 to 65 ps, by check-clock with the flow's extraction).

Sign-off failed two items. The electrical item failed one slew: ``place2164/A``,
344.6 ps at SS against 320 (333.8 at TT, 329.7 at FF), the far end of a 230 um net
from the west region to the strip behind a BUFx16f. The flow's repair had worked on
estimates before routing, and the ECO stage sized only drivers whose own output slew
was near the limit. The faults item failed two faults whose copies were made while the
ECO stage was being run again in the work tree, with its results folder emptied
(channel_detour: no SPEF of the top; scan_enable_open: no database); both passed on
the same databases in run A and in run C.

Runs C and D (commits 6738761 and 5ec4305): the ECO stage
---------------------------------------------------------

The ECO stage now reads the slew at every load of each net whose farthest load lies
more than 100 um from its driver and, where one is above 85% of the limit at SS, puts a
BUFx12f repeater halfway to that load (``flow/dvt_top/eco.tcl``, "Slew at the far
loads"). On the database of run B it found four nets::

   net2299: slew 316.3 ps at _21270_/A2 against 320.0 (goal 272.0), farthest load 124.5 um from its driver; eco_repeater_0 at (366.9, 6.8)
   net2471: slew 283.1 ps at place2472/A against 320.0 (goal 272.0), farthest load 128.3 um from its driver; eco_repeater_1 at (296.1, 7.3)
   net2199: slew 285.1 ps at place2200/A against 320.0 (goal 272.0), farthest load 123.9 um from its driver; eco_repeater_2 at (179.5, 7.3)
   net3990: slew 344.6 ps at place2164/A against 320.0 (goal 272.0), farthest load 229.7 um from its driver; eco_repeater_3 at (133.7, 7.3)
   8 changed nets lose their wires and are routed again

The routed SPEF of the flow reads the same 344.6 ps as sign-off at ``place2164/A``.
The run's other stages are those of run B (the same base database).

The stage routes only the changed nets. Its detailed route stopped twice with
``DRT-1231`` on a scan input that no change touched, beside a repeater's neighbours
(``u_bank_0.read_data[58]_reg/SI``, then ``u_bank_1.read_data[61]_reg/SI``); each time
the stage routed that pin's net again too and started the router afresh, about 15
minutes a round. In the third round the router's first pass ended with 688
violations (361 and 523 in the first two), and run C was stopped there, unsigned. The
same rounds came out of the clean checkout (run record "make signoff 3").

Commit 5ec4305 changes the stage's answer to such a stop: after one, every signal net
outside the clock tree loses its wires and the whole die is routed again on the
global routes, as the ECO of release 1.0 did in 20 minutes. Run D, the ECO stage of
that commit on run B's database, was started at 12:56 UTC and ended unfinished when
the session stopped.

Runs E and F (commits 5ec4305 and d8df63d): the ECO stage's routing
--------------------------------------------------------------------

Run E was run D again, on the same base database (``make top-final top-bumps
handoff``, 6 threads). The first route of the eight changed nets reached 361
violations at its first pass and 162 at its second, then stopped with ``DRT-1231`` at
``u_bank_0.read_data[58]_reg/SI`` as in run C. The stage took the wires off 17,390
signal nets and routed the die again: 4,809 violations at the first pass, 174 at the
fourth, then 163 from the eighth iteration to the fiftieth, where the run was
stopped. In the router's report for iteration 55, 161 of the 163 are spacing
violations between one of 50 clock nets and a supply rail or a signal net beside it
(53 on M1, 108 on M2); each of those 50 nets carries a non-default rule (the tree's
root nets, ``CTS_NDR_*``, and the H-tree's ``clock_trunk``, both at double spacing).
The other two are shorts: one beside a repeater's output, one on M6 over tile 7.
The clock wires had been kept, and the base route had left them clean. Read back from the database,
they broke the rule's spacing where the router had narrowed it at their pins, and no
iteration could move them. The same stand-off is what made the first route rip up
untouched nets beside them, until one of their scan inputs had no access point left.

Commit d8df63d sets the rules aside while the router runs and puts them back after it;
the kit's own spacing still holds for every wire, and the clock wires are those of
the base route. Run F, the ECO stage of that commit on run B's database (the same
four repeaters)::

   8 changed nets lose their wires and are routed again
   53 nets with a non-default rule keep their wires; the rules are set aside while the router runs
   violations by iteration: 205, 1, 1, 0

The detailed route took 12.5 minutes, with no ``DRT-1231`` and no fall-back to the
full reroute; that fall-back stays in the stage but has not completed on a build.
The clean checkout of run record "make signoff 4" rebuilt the same databases (sha1
of the base and ECO databases equal).

Sign-off of run F (``signoff run signoff/dvt_top.toml -j 8 --record``, at commit
f2f418c, which committed run F's hand-off views and emptied ``signoff/pending``)::

   SIGNOFF PASS dvt_top: 31 passed; not applicable: frozen, antenna, record

Its figures were written to runs/signoff.csv (commit 671b9d3). The slew that failed
run B is gone: the worst data slew at SS is now 278.8 ps at
``u_peak_finder.best_bin[0]_reg/SI`` (limit 320), and every electrical item passes.
Setup at SS is +58.0 ps (+39.4 in run B), on the path from
``u_peak_finder.pair_low_count[4]_reg`` to ``u_peak_finder.best_count[3]_reg``; run
B's worst path (``u_axi_regs.count_threshold[0]_reg`` to
``u_pair_scheduler.event_number[6]_reg``) was not read again on run F, so which change
moved it is not shown. Hold is +6.2 ps at FF and +27.5 ps at SS, as in run B. The
first sign-off run on the same databases (commit d8df63d, with run F's views copied
into handoff/ but not yet committed) failed only the two items whose pending rows
asked for their own removal (electrical, rebuilt) and record, which is written only
on a pass.

Own checks on run F
-------------------

``make check-own`` on run F's databases (tile of routing 4), at commit 671b9d3, with
sign-off's extraction: every check passed except check-view-timing, which failed four
items in shift mode at both corners: the groups "u_tile_5 to top" (2 pins) and "top
to u_tile_6" (4 pins) had no timed path flat and a timed path through the views
(+4588.4 ps setup at SS). They are two scan connections from tile 5 to tile 6,
``scan_out[5]`` and ``scan_out[10]``, on which the top's hold repair of this build
put a buffer (``hold3821``, ``hold3429``), so that they form groups of their own; in
run A they ran straight from tile to tile, inside the channel group, whose other pins
are timed. Chain 10 of tile 5 ends on ``u_intersect.u_products.chord_square_carry[8]_reg``,
behind the clock gate ``u_intersect.g_stage_gate[2].u_gate``. In shift mode the SDC
holds every gate's test enable at 1, and OpenSTA passes no clock edge through an ASAP7
ICG so held: the register had no clock arrival in the flat session, and every path
that it launches went untimed there (sign-off times them). Commit 7f79e5d holds those
test enables at 0 in the flat and the view sessions (124 gates flat, 12 at the top
through the views), so that the clock reaches the gated registers on the gate's
other arcs. With it, on the same databases: check-flat-timing passes at both corners
and modes, and check-view-timing passes every group at both corners and modes (no
group reads better through the views than flat, at most -1.2 ps, and no pin, at most
-1.0 ps); the two groups read +4645.9 ps flat and +4588.4 ps through the views at SS
in shift. The other own checks on run F::

   check-clock        clk insertion 344.7 to 423.2 ps at SS, 199.1 to 259.1 ps at FF over 15,122 flops;
                      skew 78.5 ps at SS, 60.0 ps at FF; clk_axi 349.5 to 375.7 ps, skew 26.2 ps at SS;
                      SRAMs 60.0 to 74.5 ps ahead at SS (window 50 to 95), 40.4 to 52.0 ps at FF (30 to 65)
   check-hold-buffers top 1,208 (238 from ports, 53 at SRAM pins, 254 at scan inputs only, 5 at tile pins, 658 other)
   check-vt           top 1,109 of 16,226 cells SLVT (6.8%); tile 4,084 of 17,337 (23.6%)
   check-handoff-sdc  every port slack equals sign-off's within 0.001 ps
   check-scan, check-four-state, check-utilization: pass

The clock skew
--------------

Run B's clock skew at SS (78.4 ps against 59.5 ps in routing 4 and 61.7 ps in run A)
was read on the databases of run A and run F, with the flow's SPEF at SS (a session
of OpenSTA through OpenROAD, not kept in the repository). The tree step's balance
report is the same in both (every region's mean within 1.3 ps), so the change comes
after it. In run B four SRAM feeds start on the H-tree's first-level nets
(``clk_htree_1_0_out`` and ``clk_htree_1_1_out``), which so drive six loads where they
drove four; with the branches to the SRAMs, the arrivals at their other loads moved
from 106.8 to 109.1 ps (run A) to 112.1 to 127.2 ps (run F), and the tile clock pins
from 175.6 to 180.7 ps (5.1 ps apart) to 185.4 to 209.4 ps (24.0 ps apart). Six bank
feeds on ``clk_east_registers`` (one load in run A, seven in run F) put that region's
tree 20 ps later behind its root buffer (39 ps in run A, 60 to 68 ps in run F). The
top's own registers moved from 350.9 to 411.5 ps to 361.9 to 427.1 ps. The SRAM feed
choice of commit 56e60df thus costs the skew: it loads nets above the region roots,
whose other loads the tree step had balanced before the feeds were added. A trial
that holds the feeds at or below each region's root, and takes the lowest net that
lands within 5 ps of the goal, is described under "Trial" below.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - routing 4 (release 1.1)
     - routing 5, run A
     - routing 5, run B
     - routing 5, run F
   * - placed cells, cell area (the top's own)
     - 15,987, 2,385.4 um2
     - 16,199, 2,404.0 um2
     - 16,222, 2,405.1 um2
     - 16,226, 2,406.1 um2
   * - hold buffers
     - 1,019
     - 1,208
     - 1,208
     - 1,208
   * - setup at SS
     - +60.4 ps
     - +47.8 ps
     - +39.4 ps
     - +58.0 ps
   * - hold at FF, at SS
     - +0.9 ps, +2.4 ps
     - +6.4 ps, +24.5 ps
     - +6.2 ps, +27.5 ps
     - +6.2 ps, +27.5 ps
   * - SRAM clocks ahead of their registers, SS (check-clock)
     - 55.6 to 93.9 ps
     - 32.8 to 86.0 ps, bank 0 outside (flow's extraction)
     - 59.8 to 74.4 ps (flow's extraction)
     - 60.0 to 74.5 ps (sign-off's extraction)
   * - clock skew, clk at SS (check-clock)
     - 59.5 ps
     - 61.7 ps (flow's extraction)
     - 78.4 ps (flow's extraction)
     - 78.5 ps (sign-off's extraction)
   * - IR drop, VDD and VSS
     - 1.42%, 1.52%
     - 1.38%, 1.40%
     - 1.37%, 1.40%
     - 1.37%, 1.40%
   * - power on the workload, tiles included
     - 134.6 mW
     - 134.8 mW
     - 134.8 mW
     - 134.8 mW
   * - sign-off
     - SIGNOFF PASS
     - FAIL: faults
     - FAIL: electrical, faults
     - SIGNOFF PASS

The 10 ps of input margin cost about 190 hold buffers at the top: 1,208 against 1,019,
within the 1,500 of the issue. The worst hold at FF is now inside the top
(``u_bank_4.write_data[35]_reg`` to ``u_bank_4.write_data[31]_reg/SI``, +6.2 ps),
and the scan inputs' paths are no longer the worst at either corner. Setup at SS fell
to +39.4 ps in run B, on the path from ``u_axi_regs.count_threshold[0]_reg`` to
``u_pair_scheduler.event_number[6]_reg``, and was +58.0 ps in run F. The clock skew
rose to 78.4 ps in run B (limit 100); its cause is traced under "The clock skew"
above.

Trial: SRAM feeds held at or below each region's root
------------------------------------------------------

In a separate clone, on commit d8df63d with an uncommitted change to
``flow/dvt_top/cts_repair.tcl``: the candidate nets of an SRAM feed stop at the
region's root buffer (its output net is the highest), and the lowest net that lands
within 5 ps of the goal is taken. The top was built again from its floorplan (6
threads) to the routed base database; the ECO stage was stopped after its first
reading. The feeds at the tree step::

   u_event_buffer_1, u_event_buffer_0  fed from clk_west_registers, 0 delay stages, -81.8 and -86.9 ps
   banks 0, 3, 4, 6, 7                 fed from clk_east_registers, 1 or 2 delay stages, -65.9 to -80.8 ps
   banks 1, 2, 5                       fed from clknet_0_clk_east_registers, 1 delay stage, -60.2 to -64.2 ps

Read on the routed database with the flow's SPEF at SS, as above: the H-tree was
balanced again (its first-level loads at 106.8 to 108.8 ps, the tile clock pins at
175.4 to 179.7 ps), but ``clk_east_registers`` now drove five SRAM feeds beside the
tree's first buffer, which it reached at 208.2 ps where run A reached it at 177.8 ps.
The east region's registers came 30 ps late, the top's registers spread from 351.9 to
435.5 ps, and the ECO stage read a skew of 99.8 ps (81.5 ps for run F, 75.6 ps for run
A, the same reading). The trial is not taken. What it shows: an SRAM feed must not load
a net whose other loads the tree step has already balanced, unless the balance is
made again after the feeds; in run A every bank hung below the region tree's first
buffer (``clknet_0_clk_east_registers``) and the skew stayed at 61.7 ps. Either
change is open.

A second trial kept the region's root net only as the last candidate and tried every
lower net, early enough or not, taking the lowest within 5 ps of the goal. It made the
same ten choices at the tree step (no lower net lands within 5 ps for banks 0, 3, 4, 6
and 7), and was stopped at global routing. Holding the banks below the root net will
cost a wider spread around the goal, as in run A (banks 48.6 to 83.3 ps ahead at the
tree step).

A third trial took the lowest net within 15 ps of the goal (same code, at
``CLOCK_SRAM_NEAR`` = 15). Six banks then hung on ``clknet_0_clk_east_registers``
with one delay stage (-57.8 to -69.8 ps), bank 5 on ``clknet_1_1_0_clk_east_registers``
(-55.3 ps, no stage), banks 0 and 4 still on the root net (-88.5 and -83.9 ps) and the
event buffers on ``clk_west_registers`` as in run A. Routed (base database, flow's SPEF
at SS, read as above): the H-tree's first-level loads at 106.8 to 109.7 ps and the tile
clock pins at 175.6 to 180.8 ps, so adjacent tiles lie at most 4.3 ps apart and the
specification's 13 ps would be met; but the two feeds on the root net still put
``clkbuf_0_clk_east_registers`` at 192.0 ps (177.8 ps in run A), the top's registers
spread from 349.8 to 425.2 ps, and the ECO stage read a skew of 89.3 ps. The ECO stage
was stopped there; the trial has no sign-off and is not taken. Keeping every feed off
the root net is the next step that these readings point to.
