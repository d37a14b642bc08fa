dvt_tile routing 2
==================

The tile was rebuilt from its RTL at the specification's 58% outline with ``make
tile-final`` (8 threads, ``OR_SEED`` 1) on commit c642083, and signed off with
``signoff run signoff/dvt_tile.toml --record`` (recorded in commit 69813be). It gave
SIGNOFF PASS on the first run.

.. image:: dvt_tile.png
   :width: 180

Outline
-------

The first routed tile (run record "dvt_tile routing 1") filled 55.8% of its core. Its
outline had been sized with a growth of 1.1 from synthesis to routing, and the tile grew
only 1.059 times (2,606.3 um2 of routed cells from 2,460.3 um2 of synthesized cells,
scan swap and taps). The outline now uses the measured growth, ``TILE_GROWTH`` = 1.06.
The two RTL changes of the freeze section give 17,186 cells at synthesis (17,253
before)::

   Outline: cells 2312.0 um2, 1542 flops (scan 112.6 um2), about 868 taps (25.3 um2)
   Outline: (2449.7) x 1.06 / 0.58 = 4477.1 um2, core 47.358 x 94.770 um (351 rows)

Every west pin keeps its east partner at the same offset (the hand-off's pin order
view checks this).

Placed tile, with the stream bus high and the result bus low on the west edge:

.. image:: dvt_tile_place_2.png
   :width: 180

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - routing 1
     - routing 2
   * - die (um)
     - 50.49 x 98.82 (4,989.4 um2)
     - 49.52 x 96.93 (4,799.8 um2, goal at most 4,850)
   * - core (um2)
     - 4,671.6
     - 4,488.1
   * - cell area (um2), utilization
     - 2,606.3, 55.8%
     - 2,593.8, 57.8% (own check, target 58% within one point)
   * - placed cells
     - 18,454
     - 18,373
   * - setup at SS (WNS, TNS)
     - +50.7 ps, 0
     - +30.3 ps, 0
   * - hold at SS, at FF
     - +29.6 ps, +11.0 ps
     - +28.8 ps, +13.0 ps
   * - global-route overflow
     - 0
     - 0
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - wire length
     - 60,575 um
     - 59,023 um
   * - IR drop (VDD)
     - 0.17%
     - 0.14%
   * - clock arrival at SS, skew (sign-off)
     - mean 202.6 ps, skew 25.6 ps
     - mean 205.3 ps, skew 35.4 ps
   * - power on the workload
     - 6.5 mW
     - 6.5 mW

Sign-off's cell area counts taps and the tree's dummy loads with the cells
(2,568.2 um2); the own utilization check leaves out fill and decap and counts
2,593.8 um2 over the core of 4,488.1 um2.

Global routing on M2 to M5 had no overflow::

   M2              120536         43355           35.97%             0 /  0 /  0
   M3              157689         47332           30.02%             0 /  0 /  0
   M4              121653          8771            7.21%             0 /  0 /  0
   M5              114422          2596            2.27%             0 /  0 /  0
   Total           514300        102054           19.84%             0 /  0 /  0

M2 and M3 demand went from 35.3% and 28.5% to 36.0% and 30.0%, and detailed routing
ended with 0 violations in five iterations. Stage times: synthesis 76 s, floorplan 65 s,
placement 141 s, clock tree and repair 74 s, global route 123 s, detailed route 605 s,
fill, final report and GDS 87 s, 19.5 minutes in all.

Setup lost 20 ps against routing 1, on the same paths in the intersection pipeline,
with shorter wires but denser cells. Hold at FF gained 2 ps.
