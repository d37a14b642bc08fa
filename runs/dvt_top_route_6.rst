dvt_top routing 6
=================

The top of release 1.1.1 is built on the tile of run record "dvt_tile routing 4",
unchanged, with one change to the top's tree step (commit fff670a). Everything up to
placement has the inputs of routing 5, and the placed database is that of run F.

The cause
---------

Run record "dvt_top routing 5" ("The clock skew") traced release 1.1's skew and tile
clock spread to the SRAM feeds. Each feed started at a buffer beside its SRAM and was
connected to a net high in the tree (``clk_htree_1_0_out``, ``clk_htree_1_1_out``,
``clk_east_registers``) after the tree step had balanced those nets. Each of them so
took the whole wire to an SRAM as extra load, which put the tile clock pins of run F
24 ps apart and the east region 20 ps late. The three trials of routing 5 moved the
feed points only, and each still left some feed wire on a balanced net.

The fix
-------

Each feed now starts at a head buffer (``clk_sram_N_head``, a BUFx12 with 1.2 fF of
input) placed beside the driver of the net that it taps. The balanced net gains one
input pin and a wire of about a micron, and the wire to the SRAM hangs behind the
head, where it delays the SRAM's clock only. The delay stages stay beside the SRAM's
own buffer. The tree step tries the feed on each net from the SRAM's nearest leaf up
to the H-tree, as before, and the lowest net that lands within 8 ps of the 70 ps goal
is taken (``CLOCK_SRAM_NEAR``), since a feed from high in the tree has a long wire and
few cells, and then less skew at FF than the ratio of the registers' cells would give.

Three tree steps were judged with check-clock on the tree step's database, with the
placement estimate at both corners (``make check-clock CHECK_MODES=func`` with
``CHECK_TOP_ODB`` set to ``4_1_cts.odb`` and no extraction), before any route.
Run F's own tree step is read the same way for comparison:

.. list-table::
   :header-rows: 1

   * - tree step
     - tile clock pins, SS
     - clk skew, SS and FF
     - SRAMs ahead, SS
     - SRAMs ahead, FF
   * - run F (feeds beside the SRAMs)
     - 189.6 to 220.6 ps
     - 110.9, 103.1 ps
     - 61.2 to 76.1 ps
     - 37.7 to 61.2 ps
   * - a: heads, the feed landing nearest the goal
     - 185.2 to 188.2 ps
     - 57.7, 61.2 ps
     - 66.8 to 77.8 ps
     - 29.0 to 46.7 ps, bank 7 outside
   * - b: heads, the lowest feed within 8 ps (taken)
     - 184.8 to 185.7 ps
     - 59.8, 64.6 ps
     - 59.9 to 74.4 ps
     - 33.7 to 46.7 ps
   * - c: as b, with a 75 ps goal
     - 185.2 to 188.2 ps
     - 57.6, 63.4 ps
     - 50.0 to 79.7 ps
     - 24.2 to 48.3 ps, bank 4 outside

In trial a, bank 7 was fed from ``clk_htree_1_1_out`` without a delay stage, 77.5 ps
ahead at SS and 29.0 ps at FF. In trial c no net brought bank 4 within 8 ps of the
75 ps goal, and the nearest, again on the H-tree's first level, left it 50.1 ps ahead
at SS and 24.2 ps at FF. Trial b was taken. Its global route had no overflow.

Build
-----

The top was built from the placed database of run F: the tree step, global route
(no overflow) and detailed route (204, 14, 2, 2, 0 violations) at 6 threads in a
separate clone of the repository with the committed flow, then the ECO stage. Once
the SRAM step below was added, the ECO stage ran again on the same base in a build
folder of its own, with the command of ``make top-final``, and its results were copied
into the work tree, where the stage's final reports and GDS, ``make top-bumps
handoff handoff-commit`` followed. A clean clone rebuilt the same databases from the
committed files (run record "make signoff 5").

The SRAM feeds at the tree step, with 7 delay buffers in all (run F had 33) and a
head each::

   u_event_buffer_1.u_macro   fed from clk_west_registers_delay_0_out  -77.9 ps, 0 delay stages,  -77.9 ps against 98 registers (goal -70.0)
   u_event_buffer_0.u_macro   fed from clk_west_registers_delay_0_out  -99.9 ps, 1 delay stages,  -69.8 ps against 98 registers (goal -70.0)
   u_bank_7.u_bank_sram.u_macro  fed from clk_east_tap_out    -76.1 ps, 0 delay stages,  -76.1 ps against 80 registers (goal -70.0)
   u_bank_4.u_bank_sram.u_macro  fed from clk_east_registers  -72.1 ps, 0 delay stages,  -72.1 ps against 80 registers (goal -70.0)
   u_bank_1.u_bank_sram.u_macro  fed from clk_east_registers  -71.8 ps, 0 delay stages,  -71.8 ps against 80 registers (goal -70.0)
   u_bank_0.u_bank_sram.u_macro  fed from clk_east_tap_out   -123.3 ps, 1 delay stages,  -63.4 ps against 80 registers (goal -70.0)

SRAM clocks in the ECO stage
----------------------------

Routed, before the ECO stage, check-clock (flow's extraction) put every SRAM inside
its window at SS (56.0 to 89.3 ps) but bank 1 at 29.4 ps at FF, outside the 30 ps
end, and sign-off's timing (``--only timing`` on that database) read the worst hold
at FF +1.9 ps, at bank 1's write data. The tree step had put bank 1 71.8 ps ahead;
routed it was 56.9 ps at SS, while bank 7 went from 76.1 to 88.6 ps. The placement
estimate thus misses single SRAMs by up to 15 ps either way.

The ECO stage now reads every SRAM against its launching registers at both corners,
without the SDC's derates (with them, bank 1 read 23.6 ps). One less than 35 ps
ahead at FF first has its head moved up the tree, one net at a time, while it stays
within 90 ps at SS, and then its feed's buffers sized up one step at a time while a
step helps. On this top::

   u_bank_1.u_bank_sram.u_macro: 24.8 ps ahead of 80 registers at FF (56.8 ps at SS); 30.1 ps (66.1 ps at SS) after clk_sram_8 BUFx16f_ASAP7_75t_L, clk_sram_8_head BUFx12f_ASAP7_75t_L (goal 35.0)
   [WARNING FLW-0772] u_bank_1.u_bank_sram.u_macro stays 30.1 ps ahead at FF
   u_bank_4.u_bank_sram.u_macro: 31.9 ps ahead of 80 registers at FF (64.6 ps at SS); 36.8 ps (73.5 ps at SS) after clk_sram_5 BUFx16f_ASAP7_75t_L, clk_sram_5_head BUFx12f_ASAP7_75t_L (goal 35.0)

Moving bank 1's head from ``clk_east_registers`` up to ``clk_east_tap_out`` would
have put it over 90 ps at SS, so only the head's size changed. The ECO stage reads
FF about 5 ps lower than check-clock, which times each corner in a session of its
own and takes the latest arrival there; its reading is close to the hold check's
early launch against a late SRAM clock. The two heads took larger cells, so the net
that they tap, ``clk_east_registers``, lost its wires and was routed again with the
changed nets (213, 3, 3, 0 violations). The SRAMs fed from ``clk_east_tap_out`` then
read about 5 ps further ahead than before the ECO stage, bank 7 94.5 ps at SS against
the window's 95 ps end, while the register arrivals and the tile pins did not move.
A better ECO stage would size a head without rerouting the balanced net that it taps,
and would also pull back an SRAM that comes within 5 ps of the upper end.

Forced full reroute
-------------------

The ECO stage's fall-back to a full reroute after ``DRT-1231`` had never completed
on a build. It was forced once on this base database (``TOP_ECO_FULL_REROUTE=1``, a
build folder of its own, 6 threads, without the SRAM step, which was added after):
17,324 signal nets outside the clock tree lost their wires and the whole die was
routed again on the global routes, in 18 minutes::

   iteration   0     1     2     3     4     5     6
   violations  4131  397   250   21    4     4     0

It converges, and it stays in the stage.

Results
-------

Sign-off of the top (``signoff run signoff/dvt_top.toml -j 8 --record`` in the work
tree, started at commit 0467874 with the hand-off that commit f7a93e4 holds; commit
5c9f714, the flat timing check's list, landed while it ran): SIGNOFF PASS, 31 passed,
faults 11 of 11, with the new ``tile_clock_late``. The release runs at f7a93e4 are in
run record "release 1.1.1". Clock figures are check-clock's with
sign-off's extraction (``make check-own``):

.. list-table::
   :header-rows: 1

   * - figure
     - routing 5, run F (release 1.1)
     - routing 6
   * - tile clock pins at SS
     - 176.6 to 199.5 ps
     - 167.3 to 171.2 ps
   * - adjacent tiles apart at SS, at FF
     - at most 17.1 ps, 15.4 ps
     - at most 3.0 ps, 1.5 ps
   * - clk skew at SS, at FF
     - 78.5 ps, 60.0 ps
     - 59.8 ps, 46.1 ps
   * - clk insertion at SS
     - 344.7 to 423.2 ps
     - 335.1 to 394.9 ps
   * - SRAMs ahead at SS, at FF
     - 60.0 to 74.5 ps, 40.4 to 52.0 ps
     - 60.8 to 94.5 ps, 30.5 to 56.6 ps
   * - setup at SS
     - +58.0 ps
     - +38.1 ps
   * - hold at FF, at SS
     - +6.2 ps, +27.5 ps
     - +3.9 ps, +25.9 ps
   * - SRAM pins: setup at SS, hold at FF and SS
     - +154.9, +10.7, +60.6 ps
     - +153.6, +3.9, +76.6 ps
   * - hold buffers, placed cells (the top's own)
     - 1,208, 16,226
     - 1,140, 16,144
   * - IR drop, VDD and VSS
     - 1.37%, 1.40%
     - 1.39%, 1.42%
   * - power on the workload
     - 134.8 mW
     - 135.0 mW

The worst setup path is the parser's event-number path across the die
(``u_axi_regs.enable_reg`` to ``u_track_parser.buffer_event_number_q[0][6]_reg``),
as in earlier builds; the ECO stage read it at +35.5 ps before its changes. The worst
hold at FF is bank 1's write data, +3.9 ps, where run F had +10.7 ps at the SRAM pins.

Own checks
----------

check-clock has an item for each pair of adjacent tiles at each corner (commit
dc22130). On run F it failed on tiles 1 and 2 (17.1 ps at SS, 15.4 ps at FF) and on
tiles 5 and 6 (16.6 ps, 14.5 ps); on routing 6 every pair passes. The planted fault
``tile_clock_late`` swaps the driver of tile 4's clock pin for a weak hold buffer;
sign-off's faults item saw check-clock fail on it (``FAIL  clk u_tile_3 to
u_tile_4``).

Flat timing now fails on a register clock pin that lacks a rising or falling edge,
early or late, and on a crossing group without a timed path unless the script lists
it as held constant in the mode, with its ports, their values and the reason (commit
e370982). Without the test-enable stand-in of commit 7f79e5d, on run F in shift mode
at SS, it failed::

   FAIL  register clocks      no clock edge at 11327 of 15251 register clock pins (639 at the top), such as u_axi_regs.s_axi_rdata[0]_reg/CLK, ...
   FAIL  u_tile_5 to top setup no timed path over 2 pins
   FAIL  u_tile_5 to top hold no timed path over 2 pins
   FAIL  top to u_tile_6 setup no timed path over 4 pins
   FAIL  top to u_tile_6 hold no timed path over 4 pins

and with the stand-in it passed at both corners and modes. On routing 6 the group
from the top to tile 6 carries only ``scan_en`` and ``scan_mode`` (no scan connection
runs through a top hold buffer there), and the check failed on it until the group was
listed (commit 5c9f714). A copy with a stale list (tile 6 listed on run F, and a tile
9 that does not exist) failed as well. A pin without a timed path inside a timed group
is still not flagged.

The stand-in rests on the claim that OpenSTA passes no clock edge through an ASAP7
clock gate whose test enable is held at 1. The smallest case, one gate and one flop
with the shift SDC's case analysis (tests/probes/icg_test_enable, SS, both VT
flavours), shows that only the rising edge is lost::

   case                    flop/CLK arrival, rise / fall (R)    (L)             path to the flop
   SE held at 1            -INF / 460.6 ps                      -INF / 457.1    not timed
   SE at 1, stand-in to 0  15.35 / 460.8 ps                     11.86 / 457.2   setup +791.8 ps
   SE held at 0            15.35 / 460.8 ps                     11.86 / 457.2   setup +791.8 ps
   SE free                 15.35 / 460.8 ps                     11.86 / 457.2   setup +791.8 ps

The cause is in the cell's timing arcs (``ICGx1_ASAP7_75t_R`` and ``_L`` in the SS
sequential Liberty): an unconditioned CLK to GCLK arc with rise and fall, and a
conditional ``combinational_fall`` arc with ``when : "(ENA) + (!ENA * SE)"``. At
SE = 1 that condition is true whatever ENA is, and OpenSTA then disables the
unconditioned arc beside it (``report_disabled_edges`` reads ``gate CLK GCLK constant
SE=1``), which leaves the fall only. ``check_setup`` does not report these registers,
since a clock still reaches their pins. The stand-in stays; its comment now gives the
cause.

check-own on routing 6 (``make check-own``, sign-off's extraction): PASS. Flat timing
closes every channel (setup >= 442.3 ps at SS, hold >= 39.6 ps at FF), the views read
no group better than flat by more than -1.5 ps and no pin by more than -1.0 ps, hold
buffers 375 per tile and 1,140 at the top, SLVT 7.0% at the top, and every port
slack of the hand-off SDC equals sign-off's within 0.001 ps (check-handoff-sdc, both
levels, both modes, three corners).

Not run: the flow's ``make lvs`` (it fails as installed), and the ECO's SRAM step on a
build whose head moves up the tree (no SRAM on routing 6 took that branch). The
trials were judged by the tile pins, the skew over all flops and the SRAM windows at
the tree step; the region roots' arrivals after the feeds were not read one by one,
and the global route was judged by its overflow only.
