dvt_top routing 2
=================

The top was rebuilt from synthesis around the tile of "dvt_tile routing 2" with ``make
top-tile-views`` and ``make top-final`` (6 threads, ``OR_SEED`` 1) on commit 4d6cc49,
and signed off with ``signoff run signoff/dvt_top.toml -j 8 --record`` on the ECO
variant's database: **SIGNOFF PASS**, 31 checks passed (rebuilt and faults included),
frozen and antenna not applicable, in 42 minutes. The figures went to
runs/signoff.csv in commit 457f144.

.. image:: dvt_top.png
   :width: 900

What changed against routing 1
------------------------------

- The tile is 49.518 x 96.930 um, so the die is 578.88 x 127.44 um (73,772 um2,
  goal at most 74,500; 75,920 um2 before) and the channels 5.346 um.
- The tile's views are written with derated checks, an early arc at each output and
  the data slew limit at the inputs (integration notes, "Tile timing views").
- The SRAMs' setup checks are multiplied by 1.5 and their hold checks by 1.2 in both
  modes (specification, "SRAM timing margin").
- The tree step estimates clock wires with 25.6 ohm/um and 0.118 fF/um, measured on
  routing 1's clock nets in sign-off's SS extraction, in place of the M5 layer values,
  and its balance takes a first delay stage out again when it overshoots.
- The ECO stage reroutes only the nets it changes.

Clock tree
----------

Routing 1's tree step read the top's registers 62 ps and the tile pins 34 ps later than
they routed, so it put a 41 ps delay stage at every tile pin for a 12 ps gap, and the
ECO stage had to take them out again. Measured on routing 1's database with both
estimates, against sign-off's SS extraction (``estimate_parasitics -placement``, mean
over the 2,786 registers of clk)::

                         tile pins     registers (mean)
   M5 layer values       257.6-258.4   439.2
   calibrated values     236.2-237.1   407.7
   sign-off SS SPEF      221.5-227.7   377.6

The remaining error sits in the long trunk and root nets, which route on M4 to M6 at
wider spacing than the estimate assumes. This run's balance report::

   tiles' flops 385.4 ps (insertion 189.9 ps), slowest root 385.0 ps, 0 stages at each
   tile pin, target 385.4 ps, clk_axi target 370.0 ps

The ECO stage then read the routed top with the flow's extraction and had nothing to
change::

   before: worst setup slack 29.2 ps, worst hold slack 5.5 ps (flow SDC, SPEF of the routed top)
   clk: top flops 346.7 to 396.5 ps, tiles' own insertion 160.5 to 219.2 ps (slow view);
        skew 65.2 ps with every tile stage, 65.2 ps with 0 of 0 taken out
   nothing to change

The own clock check, on sign-off's extraction of both levels, gives clk 330.2 to 407.0
ps over 15,122 flops at SS with 76.8 ps of skew (52.0 ps at FF), against 100.6 ps for
routing 1's tree before its ECO and 65.1 ps after it. The tree step now meets the skew
limit by itself.

The rerouting of changed nets was tried on routing 1's database, where the stage takes
out the eight tile stages and sizes up two inverters (12 changed nets, 3 threads). The
router stopped once with DRT-1231::

   DRT-1231: u_bank_7.written_data\[1\]_reg/SI has no access point; its net _01463_,
   which the ECO did not change, is routed again

It is the same pin on which routing 1's first trial of this stage stopped. Whether a
moved cell blocks its access points was not checked. The stage destroyed that net's
wires too and routed again, and the router went on. That trial was
stopped in its second pass (253 violations left) to free its cores for this run, so
whether the rerouting converges there is not shown. On this top the path was not
needed.

Flow
----

Stage times (55 minutes in all)::

   1_2_yosys           44 s      3_3_place_gp      131 s      5_2_route       1866 s
   2_*_floorplan       75 s      3_4_place_resized  46 s      5_3_fillcell      14 s
   3_1..3_2 (scan)     32 s      4_1_cts           260 s      6_report         205 s
                                 5_1_grt           345 s

Repair after the tree inserted 3,674 hold buffers (3,473 in routing 1; the extra ones
are at the SRAM pins for the larger hold check), and repair at global route another 302.
Global routing on M2 to M7 had no overflow::

   M2              905913         81761            9.03%             0 /  0 /  0
   M3             1061793         89107            8.39%             0 /  0 /  0
   M4              851999         41356            4.85%             0 /  0 /  0
   M5              795441         19412            2.44%             0 /  0 /  0
   M6              525747         17381            3.31%             0 /  0 /  0
   M7              396805           362            0.09%             0 /  0 /  0
   Total          4537698        249379            5.50%             0 /  0 /  0

Detailed routing went from 4,382 violations to 0; 0 antenna violations.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - routing 1
     - routing 2
   * - setup, func, SS
     - +19.0 ps
     - +29.2 ps, at ``u_peak_finder.sum_count[1][20]_reg``
   * - hold, func, FF / SS
     - +7.8 / +32.1 ps
     - +8.3 ps at ``u_bank_1.u_bank_sram.u_macro/raddr_in[1]`` / +16.3 ps
   * - SRAM pins, setup SS / FF
     - (not recorded)
     - +114.6 / +411.0 ps (``u_event_buffer_1.u_macro/ce_in``)
   * - SRAM pins, hold SS / FF
     - (not recorded)
     - +82.8 / +8.3 ps (``u_bank_1.u_bank_sram.u_macro/raddr_in[1]``)
   * - ports, setup at SS
     - output +110.1 ps (``scan_out[5]``)
     - ``trk_`` in +193.7, ``tag_`` out +247.7, ``s_axi_`` in +224.8 and out +691.2,
       ``scan_out`` +146.8 ps
   * - ports, hold at FF
     - output +44.1 ps (``tag_data[27]``)
     - ``trk_`` +15.8, ``tag_`` +55.0, ``s_axi_`` in +14.5 and out +43.8, ``scan_in`` +10.0 ps
   * - shift mode
     - setup +2,346 ps at SS, hold +7.8 ps
     - setup +2,332.8 ps at SS, hold +8.3 ps
   * - slew, capacitance
     - 282 ps, 15.5 fF
     - 276.5 ps against 320, 15.1 fF against 23.0
   * - IR drop (180 feed points a rail on M9)
     - 1.53% VDD, 1.50% VSS
     - 1.35% VDD, 1.42% VSS, at ``clk_sram_3``
   * - power, test=workload at TT
     - 136.0 mW
     - 135.6 mW
   * - die, utilization of the core
     - 75,920 um2
     - 73,772 um2, 63.3%
   * - placed cells of its own, synthesized
     - 18,878, 13,671
     - 19,125, 13,671
   * - DRC
     - pass on 154 of 767 windows
     - pass on 151 of 754 windows
   * - faults, rebuilt
     - none listed
     - 8 of 8, 11 of 11

Own checks
----------

``make check-own`` on the same databases with sign-off's extraction of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree, SS
     - clk 330.2 to 407.0 ps over 15,122 flops, skew 76.8 ps; clk_axi 352.0 to 362.2 ps,
       skew 10.2 ps; tile alone 198.3 to 230.5 ps, skew 32.2 ps
   * - clock tree, FF
     - clk 201.0 to 253.0 ps, skew 52.0 ps; clk_axi 198.5 to 205.8 ps, skew 7.3 ps
   * - scan shift
     - 17 chains of 119 to 951 stages (top) and 16 of 96 to 97 (tile), final netlists
   * - four-state
     - 94 control outputs known within 634 cycles after reset, on the RTL and on the
       synthesized netlists
   * - utilization, channels
     - tile 57.8% (58% within one point), seven channels of 5.35 um
   * - SLVT share
     - tile 22.2%, top 5.1% of cells
   * - flat timing
     - passes at SS and FF in both modes: channels at least 379.2 ps setup at SS and
       40.3 ps hold at FF, top to tile 0 230.3 ps and 28.2 ps, tile 7 to top 428.5 ps
       and 42.9 ps (below)
   * - view timing
     - PASS at SS and FF in both modes. No group reads better than flat timing (the
       nearest, tile 7 to top hold at FF in func, reads 1.2 ps worse), and the largest
       pessimism is 66.6 ps on the channels' setup at SS (below)

Flat timing
-----------

Flat timing (``make check-flat-timing``, sta with both levels' final netlists and
sign-off's SPEF of each, one per tile instance) gives these worst slacks in ps, each
the worst over its group of pins, the channels' over all seven:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - channels, setup
     - channels, hold
     - top to tile 0, setup / hold
     - tile 7 to top, setup / hold
   * - SS, func
     - 379.2
     - 121.0
     - 230.3 / 102.2
     - 428.5 / 108.3
   * - FF, func
     - 622.9
     - 40.3
     - 495.7 / 28.2
     - 642.2 / 42.9
   * - SS, shift
     - 4,488.2
     - 150.7
     - 4,339.3 / 102.2
     - 4,537.5 / 117.2
   * - FF, shift
     - 4,731.9
     - 60.7
     - 4,604.7 / 28.2
     - 4,751.2 / 49.5

Against routing 1 the top's paths into tile 0 gained 115.5 ps of setup at SS (from
114.8 ps), and tile 7's hold into the top at FF gained 26.8 ps (from 16.1 ps). The
worst channel setup at SS went from 399.3 ps to 379.2 ps, and the worst channel hold
at FF from 38.3 ps to 40.3 ps.

Tile views against flat timing
------------------------------

``make check-view-timing`` times the top through the tile views of ``make
top-tile-views`` on the same databases and compares each group's worst slack with
flat timing. Every group passes at both corners in both modes. Worst slacks through
the views in ps, with the difference from flat timing in parentheses (negative where
the views read worse):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - channels, setup
     - channels, hold
     - top to tile 0, setup / hold
     - tile 7 to top, setup / hold
   * - SS, func
     - 312.6 (-66.6)
     - 106.5 (-14.6)
     - 193.5 (-36.8) / 82.4 (-19.7)
     - 422.9 (-5.6) / 104.9 (-3.4)
   * - FF, func
     - 580.3 (-42.6)
     - 32.1 (-8.2)
     - 482.2 (-13.4) / 17.4 (-10.8)
     - 637.9 (-4.3) / 41.6 (-1.2)
   * - SS, shift
     - 4,421.6 (-66.6)
     - 106.5 (-44.3)
     - 4,302.5 (-36.8) / 82.4 (-19.7)
     - 4,531.9 (-5.6) / 104.9 (-12.3)
   * - FF, shift
     - 4,689.3 (-42.6)
     - 32.1 (-28.6)
     - 4,591.2 (-13.5) / 17.4 (-10.8)
     - 4,746.9 (-4.3) / 41.6 (-7.8)

The channels' figures are the worst of the seven, and each channel's difference is
within 0.1 ps of the one given. The views write every data input's setup arc at the
320 ps slew limit (integration notes, "Tile timing views"), and the channels' setup
is where they read most pessimistic. The check's own lines
for the worst channel at SS in func::

    note  group and check           pins   flat ps  views ps     diff  worst pin, views
    pass  u_tile_3 to u_tile_4 setup   148     379.2     312.6    -66.6  u_tile_4/stream_in_ip[0]
    pass  u_tile_3 to u_tile_4 hold   148     121.0     106.5    -14.6  u_tile_4/scan_in[0]
