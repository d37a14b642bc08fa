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
that commit on run B's database, was started at 12:56 UTC and was still running at
the commit of this record; it has no sign-off.

Results so far
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - routing 4 (release 1.1)
     - routing 5, run A
     - routing 5, run B
   * - placed cells, cell area (the top's own)
     - 15,987, 2,385.4 um2
     - 16,199, 2,404.0 um2
     - 16,222, 2,405.1 um2
   * - hold buffers
     - 1,019
     - 1,208
     - 1,208
   * - setup at SS
     - +60.4 ps
     - +47.8 ps
     - +39.4 ps
   * - hold at FF, at SS
     - +0.9 ps, +2.4 ps
     - +6.4 ps, +24.5 ps
     - +6.2 ps, +27.5 ps
   * - SRAM clocks ahead of their registers, SS (check-clock)
     - 55.6 to 93.9 ps
     - 32.8 to 86.0 ps, bank 0 outside (flow's extraction)
     - 59.8 to 74.4 ps (flow's extraction)
   * - clock skew, clk at SS (check-clock)
     - 59.5 ps
     - 61.7 ps (flow's extraction)
     - 78.4 ps (flow's extraction)
   * - IR drop, VDD and VSS
     - 1.42%, 1.52%
     - 1.38%, 1.40%
     - 1.37%, 1.40%
   * - power on the workload, tiles included
     - 134.6 mW
     - 134.8 mW
     - 134.8 mW
   * - sign-off
     - SIGNOFF PASS
     - FAIL: faults
     - FAIL: electrical, faults

The 10 ps of input margin cost about 190 hold buffers at the top: 1,208 against 1,019,
within the 1,500 of the issue. The worst hold at FF is now inside the top
(``u_bank_4.write_data[35]_reg`` to ``u_bank_4.write_data[31]_reg/SI``, +6.2 ps),
and the scan inputs' paths are no longer the worst at either corner. Setup at SS fell
to +39.4 ps in run B, on the path from ``u_axi_regs.count_threshold[0]_reg`` to
``u_pair_scheduler.event_number[6]_reg``, and the clock skew rose to 78.4 ps (limit
100). Neither change has been traced to its cause yet.
