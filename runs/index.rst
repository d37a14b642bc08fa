Runs
====

One row for each run that decided something. Slack is at SS with 5% OCV and the
specification's uncertainty; hold is the worst of SS and FF. Area is the standard-cell
area of the level's own logic.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place 1
     - dvt_tile
     - detailed placement
     - +75.1
     - 0
     - -0.8 (ideal clock)
     - not routed
     - not run
     - 2,321.8 (synthesis)
     - dvt_tile_place_1.rst
   * - place 1
     - dvt_top
     - detailed placement
     - +20.8
     - 0
     - -9.9 (ideal clock)
     - 0 (probe)
     - not run
     - 2,202 (placed cells)
     - dvt_top_place_1.rst
   * - route 1
     - dvt_tile
     - final GDS, SIGNOFF PASS
     - +50.7
     - 0
     - +11.0 (FF)
     - 0
     - 0 (beyond stock-block rules)
     - 2,580.2 (routed cells)
     - dvt_tile_route_1.rst
   * - place 2
     - dvt_top
     - detailed placement
     - +25.5
     - 0
     - not timed
     - not routed
     - not run
     - 13,689 cells (synthesis)
     - dvt_top_place_2.rst
   * - route 1
     - dvt_top
     - final GDS after the ECO stage, SIGNOFF PASS
     - +19.0
     - 0
     - +7.8 (FF)
     - 0
     - 0 (beyond stock-block rules)
     - 2,604.3 (routed cells of the top's own)
     - dvt_top_route_1.rst
   * - make signoff 1
     - both
     - clean checkout to GDS, hand-off, both sign-offs, own checks
     - +50.7 / +19.0
     - 0
     - +11.0 / +7.8 (FF)
     - 0
     - 0 (beyond stock-block rules)
     - as route 1 of each level
     - make_signoff_1.rst
   * - route 2
     - dvt_tile
     - final GDS at 57.8% utilization, 4,799.8 um2 die, SIGNOFF PASS
     - +30.3
     - 0
     - +13.0 (FF), +28.8 (SS)
     - 0
     - 0 (beyond stock-block rules)
     - 2,568.2 (routed cells)
     - dvt_tile_route_2.rst
   * - route 2
     - dvt_top
     - final GDS, 73,772 um2 die, ECO with nothing to change, SIGNOFF PASS
     - +29.2
     - 0
     - +8.3 (FF), +16.3 (SS)
     - 0
     - 0 (beyond stock-block rules)
     - 2,615.9 (routed cells of the top's own)
     - dvt_top_route_2.rst
   * - make signoff 2
     - both
     - clean checkout to GDS, hand-off, both sign-offs, own checks
     - +30.3 / +29.2
     - 0
     - +13.0 / +8.3 (FF)
     - 0
     - 0 (beyond stock-block rules)
     - as route 2 of each level
     - make_signoff_2.rst
   * - release 1.0.1
     - both
     - the same databases, both sign-offs in full and at release, own checks
     - +30.3 / +29.2
     - 0
     - +13.0 / +8.3 (FF)
     - 0
     - 0 (beyond stock-block rules)
     - as route 2 of each level
     - release_1_0_1.rst
   * - route 3, run A
     - dvt_tile
     - final GDS at the old outline, 55.6% utilization (under the 57% floor), not signed off
     - +33.2
     - 0
     - +5.0 (FF), +25.5 (SS)
     - 0
     - 0 (beyond stock-block rules)
     - 2,496.2 (routed cells), 406 hold buffers
     - dvt_tile_route_3.rst
   * - route 3, run B
     - dvt_tile
     - final GDS at 58.4% utilization, 4,618.9 um2 die, SIGNOFF PASS
     - +53.0
     - 0
     - +4.4 (FF), +22.6 (SS)
     - 0
     - 0 (beyond stock-block rules)
     - 2,494.6 (routed cells), 405 hold buffers
     - dvt_tile_route_3.rst
   * - route 3
     - dvt_top
     - routed and ECO stage at the old outline, not signed off (hold -1.1 ps at FF on the flow's extraction)
     - +16.8
     - 0
     - -1.1 (FF, flow's extraction)
     - 0
     - 0 (router)
     - 971 hold buffers
     - dvt_top_route_3.rst
   * - route 4, first attempt
     - dvt_top
     - stopped in the tree step at the old outline on the smaller tile (a clock root on a tap cell)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - none
     - dvt_top_route_4.rst
   * - route 4
     - dvt_top
     - final GDS at the derived outline, 60,171 um2 die, ECO moving one clock sink, SIGNOFF PASS
     - +60.4
     - 0
     - +0.9 (FF), +2.4 (SS)
     - 0
     - 0 (beyond stock-block rules)
     - 2,385.4 (routed cells of the top's own), 1,019 hold buffers
     - dvt_top_route_4.rst
   * - release 1.1
     - both
     - both sign-offs in full and at release, own checks
     - +53.0 / +60.4
     - 0
     - +4.4 / +0.9 (FF)
     - 0
     - 0 (beyond stock-block rules)
     - as route 3 run B and route 4
     - release_1_1.rst
   * - route 4
     - dvt_tile
     - final GDS, scan output buffers beside their ports, SIGNOFF PASS (record and release)
     - +56.9
     - 0
     - +3.6 (FF), +20.9 (SS)
     - 0
     - 0 (beyond stock-block rules)
     - 2,492.8, 375 hold buffers
     - dvt_tile_route_4.rst
   * - route 5, run A
     - dvt_top
     - final GDS with 10 ps more input hold margin; SIGNOFF FAIL (faults: bank 0's SRAM clock outside its window, view fault not caught)
     - +47.8
     - 0
     - +6.4 (FF), +24.5 (SS)
     - 0
     - 0 (beyond stock-block rules)
     - 2,404.0, 1,208 hold buffers
     - dvt_top_route_5.rst
   * - route 5, run B
     - dvt_top
     - final GDS with SRAM feeds nearest their goal; SIGNOFF FAIL (one slew of 344.6 ps against 320; faults copied during an ECO rerun)
     - +39.4
     - 0
     - +6.2 (FF), +27.5 (SS)
     - 0
     - 0 (beyond stock-block rules)
     - 2,405.1, 1,208 hold buffers
     - dvt_top_route_5.rst
   * - route 5, run C
     - dvt_top
     - ECO stage with four repeaters on run B's database; stopped after three DRT-1231 rounds (run D, with a full reroute after the first, ended by the session's stop)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
     - dvt_top_route_5.rst
   * - route 5, run E
     - dvt_top
     - ECO stage of run D again: DRT-1231, then the full reroute stood at 163 violations (clock wires under non-default rules against the rails) and was stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 163 router violations
     - not measured
     - dvt_top_route_5.rst
   * - route 5, run F
     - dvt_top
     - ECO with the clock nets' rules set aside, routed clean in 12.5 minutes; SIGNOFF PASS (--record and --release); release 1.1's top
     - +58.0
     - 0
     - +6.2 (FF), +27.5 (SS)
     - 0
     - 0 (beyond stock-block rules)
     - 2,406.1, 1,208 hold buffers
     - dvt_top_route_5.rst
   * - route 5, trial
     - dvt_top
     - SRAM feeds held at or below each region's root (three variants): routed bases only; skew 99.8 and 89.3 ps read by the ECO stage (the third with tile pins within 5.2 ps), not taken
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
     - dvt_top_route_5.rst
   * - make signoff 3
     - both
     - clean clones rebuilt the tile and the top (runs A and B) to the work tree's databases; tile SIGNOFF PASS there; not run to its end on one commit
     - as route 4 / route 5
     - 0
     - as route 4 / route 5
     - 0
     - as route 4 / route 5
     - as route 4 / route 5
     - make_signoff_3.rst
   * - make signoff 4
     - both
     - clean clone rebuilt both levels to the work tree's databases (run F); tile SIGNOFF PASS there; top sign-off and check-own at 7f79e5d: SIGNOFF PASS and check-own PASS
     - as route 4 / route 5 run F
     - 0
     - as route 4 / route 5 run F
     - 0
     - as route 4 / route 5 run F
     - as route 4 / route 5 run F
     - make_signoff_4.rst
   * - route 6, tree step a to c
     - dvt_top
     - SRAM feeds from head buffers beside the tapped nets' drivers, three choices of feed: tree step and global route only (placement estimate); b taken
     - not timed
     - not timed
     - not timed
     - 0 (b)
     - not run
     - not measured
     - dvt_top_route_6.rst
   * - route 6
     - dvt_top
     - routed, ECO with the SRAM step; SIGNOFF PASS (--record and --release); release 1.1.1's top
     - +38.1
     - 0
     - +3.9 (FF), +25.9 (SS)
     - 0
     - 0 (beyond stock-block rules)
     - 2,402.5, 1,140 hold buffers
     - dvt_top_route_6.rst
   * - route 6, full reroute
     - dvt_top
     - ECO stage forced to its full reroute on route 6's base: 4,131 violations to none in seven iterations, 18 minutes
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - not measured
     - dvt_top_route_6.rst
   * - make signoff 5
     - both
     - clean clone of f7a93e4, from start to end on that commit
     - as route 4 / route 6
     - 0
     - as route 4 / route 6
     - 0
     - as route 4 / route 6
     - as route 4 / route 6
     - make_signoff_5.rst
   * - route 7
     - dvt_top
     - the RTL of 141afde from synthesis; tree step with late nets (f9fde34); first ECO SIGNOFF FAIL (faults: check-clock, banks 2 and 4 out of their windows); ECO run 4 (0a96206): SIGNOFF PASS, check-handoff-sdc failed in shift mode until the hand-off writer of 409d8e9, then check-own PASS
     - +36.8 (ECO run 4)
     - 0
     - +8.7 (FF)
     - 0
     - 0 (sign-off, sampled)
     - 2,415.8 (sign-off)
     - dvt_top_route_7.rst
   * - make signoff 6
     - both
     - clean clones of 185bb99 and f9fde34, both stopped before sign-off; tile and the top's routed base rebuilt to the same files
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - make_signoff_6.rst
   * - make signoff 7
     - both
     - clean clone of ef0b479, stopped at the top's detailed route; tile and the top's global route rebuilt to the same files
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - make_signoff_7.rst
   * - make signoff 8
     - both
     - clean clone of 9628380, fast-forwarded to 409d8e9 during the tile's flow (no database input changed); both levels SIGNOFF PASS, check-own PASS; every database the same file as route 7's ECO run 4
     - +36.8
     - 0
     - +8.7 (FF)
     - 0
     - 0 (sign-off, sampled)
     - 2,415.8 (sign-off)
     - make_signoff_8.rst
