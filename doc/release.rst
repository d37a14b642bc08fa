Mahanadi-DVT releases
=====================

Release 1.1.2
=============

Release 1.1.2 is release 1.1.1 with two faults of the AXI reset mended in the top's
RTL (commit 141afde) and the top laid out again from its synthesis (run record
"dvt_top routing 7", ECO run 4). The tile's RTL and database are those of 1.1.1, and
the clean clones of run records "make signoff 6" to "make signoff 8" rebuilt the tile
to the same file. Both levels give SIGNOFF PASS on the new top, and every own check
passes (run record "dvt_top routing 7", "The hand-off SDC in shift mode").
Both levels' release bars pass on it (top 32 passed, tile 29), and ``make signoff`` ran
from a clean clone to its end and rebuilt every database to the same file (run record
"make signoff 8").

Changes in 1.1.2
----------------

- An event that the scheduler starts in the cycle in which an AXI reset returns the
  map to its defaults now runs on the map before the reset, whole. The configuration
  sender sends nothing in a cycle that follows one in which the map was in step, so
  that no register overtakes the event's first word on its way to the tiles. The
  first register of every change is sent one cycle later than in 1.1.1.
- ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
  ``s_axi_rvalid`` are 0 from the first cycle of the AXI reset. Each is its flop
  ANDed with the inverted AXI reset (integration notes, "Port timing").
- The top's tree step may feed an SRAM from a net that is already later than the 70 ps
  goal, without delay stages (commit f9fde34). Such nets were skipped, which left
  bank 4 of the first tree 27 ps off its goal.
- After ``DRT-1231`` the top's ECO stage routes its changed clock nets again with the
  signal nets, and it stops when its route leaves a violation (commit 6ae17ab). The
  full reroute is now its default (commit ef0b479).
- The view script counts an input's ends at output ports as combinational arcs, not
  as checks (commit ef0b479); ``make handoff`` stopped on the top's Liberty view
  without it.
- The ECO stage keeps the non-default rule of a changed clock net, never resizes a
  feed's head or moves one onto an H-tree net, and gives an SRAM that is too little
  ahead at FF the feed of its in-window neighbours: its head one net up and one delay
  stage on its last buffer (commit 0a96206).
- Under a ``set_max_delay -ignore_clock_latency`` bound, the hand-off SDC gives each
  port-to-port path the bound less the late clock arrival that its output delay
  carries, as sign-off counts no reference arrival at the output there (commit
  409d8e9). The top's hand-off SDC in shift mode was optimistic by that arrival on the
  five paths from ``s_axi_aresetn`` to the gated AXI outputs.
- The testbench is the locked one of this release: its AXI monitor judges the ready
  signals and response valids from the first cycle of the AXI reset, and
  ``test=reset_axi`` adds seven events started around an AXI reset.
- The interface and the specification say that ``tag_valid`` is 0 from the second
  cycle of a core reset, and that a tag word can still be on ``tag_data`` in the first.
- The interface and the specification give the latency count, ``STATUS[1]`` in a core
  reset, when each counter includes what it counts, when a write is in the map and
  when a draining buffer takes a new event.

Figures of 1.1.2
----------------

Routing 7 with ECO run 4, sign-off's extraction (check-clock for the clock rows):
SIGNOFF PASS at both levels (top 31 passed, tile 29); setup +36.8 ps at SS;
hold +8.7 ps at FF; 982 hold buffers; 2,415.8 um2 of the top's own cells; SRAMs 57.8 to
86.8 ps ahead at SS and 40.6 to 57.5 ps at FF; tile clock pins 172.0 to 175.3 ps at
SS, adjacent tiles at most 2.2 ps apart; clk skew 62.7 ps at SS and 39.2 ps at FF;
static IR drop 1.41% (VDD) and 1.34% (VSS); 135.0 mW on the workload (run record
"dvt_top routing 7").

Open in 1.1.2
-------------

- The ECO stage's rule for an SRAM too little ahead at FF is not read before
  routing, since the changed nets lose their parasitics in its session; check-clock
  judges it after the route.
- The tree step's placement estimate missed banks 2 and 4 by about 20 ps at SS once
  routed, so the SRAM windows rest on the ECO stage.

Release 1.1.1
=============

Release 1.1.1 is the displaced-vertex tagger of release 1.1 with the top's clock tree
balanced with its SRAM feeds: eight ``dvt_tile`` intersection tiles in one row under
``dvt_top``, with two event buffers and eight histogram banks, on ASAP7 at 0.891 ns.
The RTL, the targets, the testbench and the tile's database are those of 1.1.

Its databases are the tile of run record "dvt_tile routing 4" and the top of run
record "dvt_top routing 6", built by the flow of commit 0467874. Both levels give
SIGNOFF PASS from the installed ``signoff`` command (version 1.6d), also with the
release bars (``signoff run --release``) at the release commit f7a93e4, and ``make
check-own`` passes there. ``make signoff`` ran from a clean clone of f7a93e4 from its
start to its end (run record "make signoff 5"). Run record "release 1.1.1" lists
each run and its commit.

Changes in 1.1.1
----------------

- Each SRAM clock feed starts at a head buffer beside the driver of the net that it
  taps (commit fff670a). In 1.1 the feeds started beside their SRAMs, and their wires
  loaded the H-tree's first level and the east region's root net after the tree step
  had balanced them, which put adjacent tiles 17.1 ps apart and the clock skew at
  78.5 ps. The tree step now takes the lowest net that lands within 8 ps of the 70 ps
  goal.
- The top's ECO stage reads every SRAM against its registers on the routed top at both
  corners, and moves up or sizes the feed of one that is less than 35 ps ahead at FF
  (commit 0467874).
- check-clock tests the 13 ps between adjacent tiles' clock arrivals at both corners,
  with a planted fault (``tile_clock_late``) that sign-off's faults item sees fail.
- Flat timing fails on a register clock pin without both clock edges and on a crossing
  group without a timed path, unless the group is listed as held constant in the mode
  with its ports, values and reason (commits e370982 and 5c9f714).
- The stand-in of 1.1 for clock gates whose test enable shift mode holds at 1 is shown
  on the smallest case, with its cause in the Liberty (tests/probes/icg_test_enable,
  run record "dvt_top routing 6").
- The ECO stage's full reroute after ``DRT-1231`` was forced once on a build and
  converged (``TOP_ECO_FULL_REROUTE=1``).

Figures of 1.1 and 1.1.1
------------------------

The tile is the same in both. Clock figures are check-clock's with sign-off's
extraction, the others sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dvt_top`` 1.1 (routing 5 run F)
     - ``dvt_top`` 1.1.1 (routing 6)
   * - placed cells of the top's own
     - 16,226
     - 16,144
   * - cell area (sign-off)
     - 2,406.1 um2
     - 2,402.5 um2
   * - hold buffers
     - 1,208
     - 1,140
   * - SRAM clock delay buffers, heads
     - 33, none
     - 7, 10
   * - setup at SS
     - +58.0 ps
     - +38.1 ps
   * - hold at FF, at SS
     - +6.2 ps, +27.5 ps
     - +3.9 ps, +25.9 ps
   * - tile clock pins at SS
     - 176.6 to 199.5 ps
     - 167.3 to 171.2 ps
   * - adjacent tiles apart, SS and FF
     - at most 17.1 and 15.4 ps
     - at most 3.0 and 1.5 ps
   * - clk skew, SS and FF
     - 78.5 and 60.0 ps
     - 59.8 and 46.1 ps
   * - clk insertion at SS
     - 344.7 to 423.2 ps
     - 335.1 to 394.9 ps
   * - clk insertion at FF
     - 199.1 to 259.1 ps
     - 195.5 to 241.6 ps
   * - clk_axi insertion at SS
     - 349.5 to 375.7 ps
     - 347.6 to 373.5 ps
   * - SRAMs ahead at SS
     - 60.0 to 74.5 ps
     - 60.8 to 94.5 ps
   * - SRAMs ahead at FF
     - 40.4 to 52.0 ps
     - 30.5 to 56.6 ps
   * - SRAM pins: setup at SS, hold at FF and SS
     - +154.9, +10.7, +60.6 ps
     - +153.6, +3.9, +76.6 ps
   * - static IR drop, VDD and VSS
     - 1.37%, 1.40%
     - 1.39%, 1.42%
   * - power on the workload, tiles included
     - 134.8 mW
     - 135.0 mW
   * - worst data slew at SS
     - 278.8 ps
     - 276.8 ps

The tile's figures are those of 1.1: 17,337 placed cells, 375 hold buffers, +56.9 ps
of setup at SS and +3.6 ps of hold at FF, 6.40 mW.

Known limitations of 1.1.1
--------------------------

- Two SRAMs lie near the ends of their windows: bank 7 94.5 ps ahead at SS (window
  end 95 ps) and bank 1 30.5 ps ahead at FF (window end 30 ps), where the top's worst
  hold (+3.9 ps at FF) is. The tree step's estimate misses single SRAMs by up to
  15 ps once routed, and the ECO stage corrects only an SRAM that is too little ahead
  at FF (run record "dvt_top routing 6").
- Setup at SS is +38.1 ps, 19.9 ps less than in 1.1, on the parser's event-number path
  across the die.
- The limitations of 1.1 below hold, except the first two, which 1.1.1 closes.

Rebuilding release 1.1
----------------------

Release 1.1 is commit 74573a2. ``git checkout 74573a2 && make signoff`` rebuilds
both levels of 1.1 from a clean checkout, with the top of "dvt_top routing 5" run F,
its hand-off views and sign-off (run record "make signoff 4" gives the steps and their
times; that make ran over three commits, whose database inputs are those of 74573a2).

Release 1.1
===========

Release 1.1 is the displaced-vertex tagger of release 1.0.1 with the area and power
that 1.0.1 spent for no function taken back: eight ``dvt_tile`` intersection tiles in
one row under ``dvt_top``, with two event buffers and eight histogram banks, on ASAP7
at 0.891 ns. The RTL, the targets and the testbench are unchanged.

Its databases are the tile of run record "dvt_tile routing 4" and the top of run F in
run record "dvt_top routing 5", built by the flow of commit d8df63d. Both levels give
SIGNOFF PASS from the installed ``signoff`` command (version 1.6d), also with the
release bars (``signoff run --release``), and ``make check-own`` passes; run record
"release 1.1" lists each run and its commit, and run record "make signoff 4" the
rebuild from a clean checkout. The figures below come from those records.

A first set of 1.1 databases (run records "dvt_tile routing 3" and "dvt_top routing
4", commits 29f341b and 2a01b36) also gave SIGNOFF PASS, but one own check,
check-view-timing, failed on it: at FF the tile's views read tile 7's ``scan_out``
paths to the top 3.6 ps (func) and 22.1 ps (shift) better than flat timing. The tile's
scan stitch now places each chain's output buffer beside its port, which fixed that,
and both levels were built again.

Changes in 1.1
--------------

- Hold buffers at their causes. Each SRAM is clocked 50 to 95 ps ahead of the registers
  that launch into it at SS (specification, "SRAM clock skew"), which takes the hold
  buffers off its write data, address and enable pins, and check-clock measures the
  window. The chains of both levels are stitched by clock group, so that a chain
  crosses between branches of the tree only where a group ends. The flow repairs hold
  to 5 ps in the tile and 12 ps at the top, and keeps 15 ps at the tile's ports. The
  tile's inputs take data from 20 ps after its mean clock arrival, derived from the
  measured spread of the tile clock pins (specification, "Tile port budgets").
- The tile's outline uses the growth measured on the tile with these fixes, 1.02
  where it was 1.06, and stays at 58% utilization.
- The top's outline is derived from its content (specification, "Floorplan"): a
  6.48 um south strip for the clock trunk and the west-east nets, no rows above the
  tiles, west and east regions sized for their cells at 50% of their rows, and the
  AXI4-Lite block with its pins at the south-west, beside the configuration sender and
  the status counters it talks to. The global router assigns layers by resistance.
- The top's ECO stage moves a register whose clock pin slew is over 60 ps at SS to the
  nearest leaf of its tree.
- New own checks: ``make check-hold-buffers`` counts hold buffers by the pins they
  drive against 800 a tile and 1,500 at the top; check-clock measures each SRAM's clock
  against its launching registers; the tile's floorplan check holds the chains to one
  run per clock group. Each has a planted fault.
- After the first set of databases: each chain's output buffer beside its
  ``scan_out`` port (commit d00f4ee); 10 ps more hold margin on the top's input paths
  (bc23c63); each SRAM's clock feed chosen among every net from its leaf up to the
  H-tree, with the delay stages that bring it nearest the 70 ps goal (56e60df); the
  ECO stage puts a repeater halfway on a long net whose far load is above 85% of the
  slew limit (6738761) and routes with the clock nets' non-default rules set aside
  (d8df63d); each view's timing groups in a fixed order (772a965); check-view-timing
  compares each pin as well as each group (bd1e778); the flat and view timing checks
  let the clock through clock gates whose test enable shift mode holds at 1 (7f79e5d).

Figures before and after
------------------------

Power is sign-off's, on ``test=workload`` at TT; the top's includes the tiles.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dvt_tile`` 1.0.1
     - ``dvt_tile`` 1.1
     - ``dvt_top`` 1.0.1
     - ``dvt_top`` 1.1
   * - placed cells
     - 18,373
     - 17,337
     - 19,125
     - 16,226
   * - cell area (sign-off)
     - 2,568.2 um2
     - 2,492.8 um2
     - 2,615.9 um2
     - 2,406.1 um2
   * - hold buffers
     - 1,419
     - 375
     - 3,976
     - 1,208
   * - from input ports
     - 598
     - 351
     - 379
     - 238
   * - at SRAM pins only
     - 0
     - 0
     - 1,034
     - 53
   * - at scan inputs only
     - 535
     - 6
     - 690
     - 254
   * - other
     - 286
     - 18
     - 1,873
     - 663
   * - die
     - 49.518 x 96.930 um
     - 48.600 x 95.040 um
     - 578.88 x 127.44 um
     - 568.512 x 105.84 um
   * - die area
     - 4,799.8 um2
     - 4,618.9 um2
     - 73,772 um2
     - 60,171 um2
   * - power
     - 6.48 mW
     - 6.40 mW
     - 135.6 mW
     - 134.8 mW
   * - setup at SS
     - +30.3 ps
     - +56.9 ps
     - +29.2 ps
     - +58.0 ps
   * - hold at FF
     - +13.0 ps
     - +3.6 ps
     - +8.3 ps
     - +6.2 ps
   * - static IR drop (worst rail)
     - 0.14%
     - 0.19%
     - 1.42%
     - 1.40%

Across the chip the eight tiles and the top hold about 154,900 placed cells, where
1.0.1 had about 166,100, and 11,120 fewer hold buffers. The 1.1 columns are the tile
of routing 4 and the top of routing 5 run F; the top's "other" counts 5 buffers at
tile pins. The first set of 1.1 databases had 405 and 1,019 hold buffers, +53.0 and
+60.4 ps of setup and +4.4 and +0.9 ps of hold at FF (run record "release 1.1").

Rebuilding release 1.0.1
------------------------

Release 1.0.1 is commit 0b2bfcf. ``git checkout 0b2bfcf && make signoff`` rebuilds
both levels of 1.0.1 from a clean checkout, with their hand-off views and sign-off, in
about two and a half hours (run record "make signoff 2"). Its figures are in the
section "Main figures of 1.0.1" below.

Changes in 1.0.1
----------------

Release 1.0 recorded the mutant figures of the top's sign-off only. The tile's own
sign-off left five survivors that no document listed: three in the pair arithmetic
(29, 30, 31) and two in the tile's configuration logic (95, 104). Release 1.0.1 adds
tests or arguments for them and changes no input of the layout, so the databases,
GDS and hand-off views of 1.0 stand as built.

- Two groups of pair vectors (``model/make_cases.py``, ``tests/cases/cut_pairs.memh``)
  reach an NF of 2 or 3 modulo 2^32 in the numerator's leading-one detector, and a
  small S whose carry is killed at bit 3 in the sine adder. They catch mutants 31 and
  30.
- A tile testbench (``tb/dvt_tile_tb.sv``) drives one tile at its own ports, with bus
  words whose valid is low at every address and a reset under a map stricter than the
  defaults. It catches mutants 95 and 104, which the top's configuration sender can
  never expose. Sign-off counts it as an extra bench, which a release does not count.
- Mutant 29 changes the ratio P by 64 in one tree row. An exhaustive run over every
  normalized operand pair (``tests/proofs/ratio_tree_offset.py``) shows that no bin
  moves, and the design review table gives the argument (V6, with V7 and V8 for 95
  and 104).
- ``make check-handoff-sdc`` (in ``make check-own``) times each level from its hand-off
  views alone and compares every port slack with sign-off's, within 0.001 ps, for
  both levels, both modes and three corners. It passes on the release databases.
- The interface's description of the tile's reset now names the registers it clears.

The tests and checks are in commits 17bd3bc, 5b63804 and c63b116. Both levels gave
SIGNOFF PASS in a full run and with the release bars, the top at commit 5b63804 and the
tile at commit c63b116, whose only change is to the tile bench, and ``make check-own``
passed (run record "release 1.0.1").

Mutant figures
--------------

.. list-table::
   :header-rows: 1

   * - Draw
     - ``dvt_tile``
     - ``dvt_top``
   * - all modules (bar 26 of 30)
     - 29 of 30
     - 30 of 30
   * - control logic (bar 14 of 20)
     - 20 of 20, and 18 of 20 from the top-level bench alone (release)
     - 17 of 20
   * - survivors
     - 29 (V6), and at a release also 95 (V7) and 104 (V8)
     - 99 (V3), 102 (V5), 103 (V4)
   * - set aside and redrawn by the command
     - 17 (a clock gate's enable)
     - 22 (V2), 27 (an event buffer's chip enable, idle pins only)

Contents
--------

==========================  ==============================================================
Item                        Where
==========================  ==============================================================
RTL of both levels          ``rtl/``, frozen (the specification's "RTL freeze" section)
reference model             ``model/``, bit-exact, with the case generator
testbench                   ``tb/``, twelve runs at each level, gate-level runs in sign-off,
                            and the tile testbench
mutant arguments            ``tests/proofs/``, run by ``make proofs``
constraints                 ``constraints/``, SDC by level and mode (``func``, ``shift``)
flows                       ``flow/``, ORFS configurations, hooks and the ECO stage
hand-off text views         ``handoff/``: LEF, Liberty at SS, TT and FF, standalone SDC
                            by mode and corner, pin order, for both levels
hand-off large views        built by ``make handoff`` into ``build/handoff/``: GDS,
                            netlist, SPEF
sign-off configuration      ``signoff/``, with the locked limits and the bump plan
documents                   ``doc/``: specification, interface, integration notes,
                            design review table
run records                 ``runs/``
==========================  ==============================================================

Main figures of 1.0.1
---------------------

==============================  ========================  ========================
Figure                          ``dvt_tile``              ``dvt_top``
==============================  ========================  ========================
die                             49.518 x 96.930 um        578.88 x 127.44 um
die area, goal                  4,799.8 um2, <= 4,850     73,772 um2, <= 74,500
utilization                     57.8% (58% +/- 1)         (not a target)
setup at SS                     +30.3 ps                  +29.2 ps
hold at FF, at SS               +13.0 ps, +28.8 ps        +8.3 ps, +16.3 ps
static IR drop                  0.14%                     1.42%
power, test=workload at TT      6.5 mW                    135.6 mW, tiles included
synthesized cells               17,186                    13,671 of its own
==============================  ========================  ========================

Known limitations
-----------------

- The specification's tile port budgets assume adjacent tiles' mean clock arrivals
  within 13 ps. The top of 1.1 puts tiles 1 and 2 17.1 ps apart and tiles 5 and 6
  16.6 ps at SS (tile pins 176.6 to 199.5 ps). Flat timing of both netlists closes
  every channel (worst hold +36.9 ps at FF, tiles 5 to 6), but the tile's own
  constraints do not cover those two channels by themselves, and no own check tests
  the 13 ps.
- The top's clock skew at SS is 78.5 ps (limit 100), up from 59.5 ps on the first
  set of databases: the SRAM feeds load nets that the tree step had already balanced
  (run record "dvt_top routing 5", "The clock skew"). That is also the cause of the
  item above. A fix is open; three trials did not give one.

- The SRAM models have a typical Liberty view only. Their delays are derated by 10%
  and their setup and hold checks by 1.5 and 1.2 at every corner (the specification's
  "SRAM timing margin"), so timing through them is an estimate. So is their power.
- Sign-off's DRC deck runs on a sample of the layout's windows, and the kit has no
  antenna rules. The router's own antenna check reports no violation.
- The tile's timing views read every boundary path no better than flat timing (within
  3 ps), but up to 67 ps worse on the channels at SS, because their setup arcs are
  written at the data slew limit. Flat timing is the reference there.
- The top's hold margin is +6.2 ps at FF, inside the top
  (``u_bank_4.write_data[35]_reg`` to the scan input of ``write_data[31]_reg``);
  +8.3 ps in 1.0.1, at a bank SRAM's read address.
- The mutants in the table above survive. Each has a row in the design review table
  arguing that no sequence at the top's ports tells it apart.
- The clock wire estimate of the top's tree step is calibrated on one routed top. The
  own clock check, when no extraction is newer than the database, extracts its own
  parasitics, and that fallback put the tile clock pins 70 ps early on one database.
  Every recorded figure uses sign-off's extraction.

Pending rows
------------

``signoff/pending`` is empty for the sign-off runs of release 1.1.
