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

What was not run
----------------

``make handoff`` stops on this top. The top's own Liberty view is written with the
functional SDC less its case analysis, so that ``scan_mode`` is free, and the view
script checks each setup margin that it measures against the one that
``write_timing_model`` wrote::

   Error: tile_views.tcl, 278 s_axi_aresetn: setup_rising rise measured 1138.372761718816 ps without derates, model has 185.03030

With ``scan_mode`` free, ``s_axi_aresetn`` now reaches the five AXI outputs through
the reset synchronizer's bypass and the new AND gates, and the model gives the pin a
margin towards the synchronizer's first flop only. The cause inside
``write_timing_model`` was not traced. Without the hand-off views, neither level's
sign-off was run on this top, ``runs/signoff.csv`` and ``handoff/`` still hold
routing 6, and check-own was not run. The tile's sign-off ran on its unchanged
database with the new testbench and RTL, and had passed every item it had reached
when the session ended; its verdict was not read.
