dvt_top routing 1
=================

The top was taken from synthesis to a routed database and GDS with ``make top-final``
(6 threads, ``OR_SEED`` 1) on commit 0ae0a9a, then through the ECO stage of commit
0c432df, and signed off with ``signoff run signoff/dvt_top.toml -j 8 --record`` on the
ECO's database: **SIGNOFF PASS**, 29 checks passed, 4 not applicable (frozen, antenna,
rebuilt, faults), in 25.5 minutes. The figures went to runs/signoff.csv in commit
2092477. The tile inside is the one of "dvt_tile routing 1", as a hardened block with
its LEF, its Liberty views (one corner a session) and its GDS.

.. image:: dvt_top.png
   :width: 900

The picture shows the top's own layout: the eight tiles as abstracts in one row, the
west region with the parser and event buffers, the south strip with the AXI registers
and the east region with the eight histogram banks.

Flow
----

Stage times from ``logs/asap7/dvt_top/base`` (46 minutes in all)::

   1_2_yosys           23 s      3_3_place_gp       80 s      5_2_route       1684 s
   2_*_floorplan       53 s      3_4_place_resized  36 s      5_3_fillcell      14 s
   3_1..3_2 (scan)     22 s      4_1_cts           247 s      6_report         161 s
                                 5_1_grt           235 s

Global routing on M2 to M7 had no overflow on any layer (usage 8.7% on M2, 0.2% on M7),
and detailed routing went from 4,658 violations to 0 in eight passes; 0 antenna
violations. The flow's own final report gave +19.8 ps setup and +6.9 ps hold over its
corners, and one slew miss.

The first full sign-off of that database (before the ECO) failed two items: the slew at
``_22337_/Y``, an INVx1 driving the configuration valid into tile 0 over about 100 um
(328.8 ps against 320), and IR drop, because signoff/dvt_top.bumps.toml still named the
M9 straps of the earlier grid; regenerated with ``make top-bumps``, IR passed at 1.53%.
The own clock check measured 100.6 ps of skew at SS against 100.

ECO
---

``flow/dvt_top/eco.tcl`` (``make top-final``, variant ``eco``) reads the routed database
with the flow's own extraction. Its report, ``reports/.../eco/6_0_eco.rpt``::

   before: worst setup slack 19.8 ps, worst hold slack 6.9 ps (flow SDC, SPEF of the routed top)
   clk: top flops 354.3 to 407.8 ps, tiles' own insertion 162.6 to 206.5 ps (slow view);
        skew 73.8 ps with every tile stage, 71.3 ps with 1 of 1 taken out
   u_tile_0: delay stage clk_u_tile_0_delay_0 (41.2 ps) taken out      (and so for all eight)
   _12502_/Y: slew 304.4 ps against 320.0 (goal 304.0); INVx1 -> INVx2, 199.1 ps
   _22337_/Y: slew 328.8 ps against 320.0 (goal 304.0); INVx1 -> INVx2, 169.5 ps
   12 nets changed
   20438 signal nets lose their wires and are routed again

The tree step had balanced the top's registers to the tiles' flops on placement
estimates, which put the top's clock wires slower than they routed, so the routed
registers came out early against the tiles. Taking out the delay stage at each tile pin
moves the tiles' flops about 40 ps earlier at SS. Routed over the old wires, the
changed nets first left 124 violations after two passes and then stopped with DRT-1231
on the scan input of a flop that no change touched, so the ECO routes every signal net
again on the global routes: 4,565 violations to 0 in seven passes, 0 antenna
violations, about 34 minutes on 6 threads.

Sign-off
--------

From ``build/signoff/dvt_top/report.json`` of the recorded run:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func, SS
     - +19.0 ps, ``u_peak_finder.count_threshold_active[0]_reg`` to ``u_peak_finder.best_tag_reg``
   * - hold, func, FF
     - +7.8 ps, ``u_bank_1.write_address[1]_reg`` to the bank SRAM's ``waddr_in[1]``
   * - hold, func, SS
     - +32.1 ps
   * - output setup and hold, func
     - +110.1 ps at SS (``scan_out[5]``), +44.1 ps at FF (``tag_data[27]``)
   * - shift mode
     - setup +2,346 ps at SS, hold +7.8 ps at FF
   * - slew, capacitance
     - worst 282 ps against 320, 15.5 fF against 23.0, at every corner and mode
   * - IR drop (180 feed points a rail on M9)
     - 1.53% VDD, 1.50% VSS, at most 1.7%; worst at ``clk_sram_5`` over the bank columns
   * - power, test=workload at TT
     - 136.0 mW (each tile counted with the 6.504 mW of its own run)
   * - routing
     - 0 opens of 20,505 signal nets, 0 shorts, 0 rule violations, nothing above M7
   * - drc
     - the deck's 258 rules on 154 of the die's 767 windows, passing; 486,871 markers
       in 17 rules that stock blocks break too are not judged; the GDS holds every
       wire, via and cell of the database
   * - gatesim
     - all 12 bench runs on the synthesized and on the final netlist, each from three
       random starts and from all ones
   * - macros, grid
     - 10 SRAMs and 8 tiles inside, on grid, no overlap, supplies connected

Own checks
----------

``make check-own`` on the same databases, with sign-off's extraction of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, SS
     - clk 338.2 to 403.3 ps over 15,122 flops (tiles included), skew 65.1 ps;
       clk_axi 337.8 to 352.7 ps, skew 14.8 ps
   * - clock tree, FF
     - clk 210.1 to 248.8 ps, skew 38.6 ps; clk_axi 190.1 to 199.5 ps, skew 9.4 ps
   * - scan shift
     - 17 chains of 119 to 951 stages through the final netlists of both levels, 1,015
       cycles
   * - four-state
     - 94 control outputs known within 634 cycles after reset (synthesized netlists)
   * - utilization, channels
     - tile 55.8%; seven channels of 5.24 um
   * - SLVT share
     - tile 18.8%, top 4.9% of cells
   * - flat timing
     - passes at SS and FF in both modes (below)

Flat timing (``scripts/flat_timing.tcl``, sta with both levels' final netlists and
sign-off's SPEF of each, one per tile instance) gives these worst slacks in ps, each
the worst over its group of pins:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - channels, setup
     - channels, hold
     - top to tile 0, setup / hold
     - tile 7 to top, setup / hold
   * - SS, func
     - 399.3
     - 101.1
     - 114.8 / 121.3
     - 474.0 / 51.4
   * - FF, func
     - 627.9
     - 38.3
     - 442.3 / 48.9
     - 660.8 / 16.1
   * - SS, shift
     - 4,508.3
     - 118.8
     - 4,223.8 / 145.5
     - 4,583.0 / 51.4
   * - FF, shift
     - 4,736.9
     - 46.6
     - 4,551.3 / 53.5
     - 4,769.8 / 17.3

The tiles' Liberty views read the boundary 7 to 72 ps better than this (top to tile 0
setup at SS 187.0 ps, tile 7 to top hold at FF 23.6 ps, from the views on the same
database), although they carry the tile SDC's derates and the top derates them again.
Flat timing is therefore the reference at the boundary, and it passes.

Not run here: the DRC deck on every window of the die (sign-off draws 154 of 767), and
an antenna check against the GDS (the kit has no antenna rules; the router's
``check_antennas`` found none).
