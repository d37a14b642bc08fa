Mahanadi-DVT release 1.1
========================

Release 1.1 is the displaced-vertex tagger of release 1.0.1 with the area and power
that 1.0.1 spent for no function taken back: eight ``dvt_tile`` intersection tiles in
one row under ``dvt_top``, with two event buffers and eight histogram banks, on ASAP7
at 0.891 ns. The RTL, the targets and the testbench are unchanged. Both levels give
SIGNOFF PASS from the installed ``signoff`` command (version 1.6d), also with the
release bars (``signoff run --release``). The figures below come from the run records
"dvt_tile routing 3", "dvt_top routing 4" and "release 1.1".

The release is not complete. On release 1.1's databases one of the project's own
checks failed: at FF the tile's views read tile 7's ``scan_out`` paths to the top
3.6 ps (func) and 22.1 ps (shift) better than flat timing, against a tolerance of 3 ps.
The work after commit 2a01b36 fixes that at its cause, in the tile's scan stitch (run
record "dvt_tile routing 4"), and with it builds the top again (run record "dvt_top
routing 5"). The tile so built gives SIGNOFF PASS in full and with the release bars;
the top's first two builds failed sign-off, and the next, with repeaters added by the
ECO stage, was still routing at the commit of these notes. ``make signoff`` has not
yet run to its end from a clean checkout (run record "make signoff 3").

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
     - 17,366
     - 19,125
     - 15,987
   * - cell area (sign-off)
     - 2,568.2 um2
     - 2,494.6 um2
     - 2,615.9 um2
     - 2,385.4 um2
   * - hold buffers
     - 1,419
     - 405
     - 3,976
     - 1,019
   * - from input ports
     - 598
     - 372
     - 379
     - 245
   * - at SRAM pins only
     - 0
     - 0
     - 1,034
     - 19
   * - at scan inputs only
     - 535
     - 9
     - 690
     - 288
   * - other
     - 286
     - 24
     - 1,873
     - 467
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
     - 134.6 mW
   * - setup at SS
     - +30.3 ps
     - +53.0 ps
     - +29.2 ps
     - +60.4 ps
   * - hold at FF
     - +13.0 ps
     - +4.4 ps
     - +8.3 ps
     - +0.9 ps
   * - static IR drop (worst rail)
     - 0.14%
     - 0.18%
     - 1.42%
     - 1.52%

Across the chip the eight tiles and the top hold about 154,900 placed cells, where
1.0.1 had about 166,100, and 11,069 fewer hold buffers.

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

- check-view-timing fails on the databases of 1.1, as above. The chains end where
  their last clock group ends, and each chain's output buffer sat beside its last
  flop, up to about 88 um from its ``scan_out`` pin. Commit d00f4ee moves the buffer
  beside its port, and on the tile so built the check passes (run record "dvt_tile
  routing 4"); the top built with that tile is not yet signed off.

- The SRAM models have a typical Liberty view only. Their delays are derated by 10%
  and their setup and hold checks by 1.5 and 1.2 at every corner (the specification's
  "SRAM timing margin"), so timing through them is an estimate. So is their power.
- Sign-off's DRC deck runs on a sample of the layout's windows, and the kit has no
  antenna rules. The router's own antenna check reports no violation.
- The tile's timing views read every boundary path no better than flat timing (within
  3 ps), but up to 67 ps worse on the channels at SS, because their setup arcs are
  written at the data slew limit. Flat timing is the reference there.
- The top's hold margin is +0.9 ps at FF, from ``scan_in[6]`` to the first flop of
  its chain (+8.3 ps in 1.0.1, at a bank SRAM's read address).
- The mutants in the table above survive. Each has a row in the design review table
  arguing that no sequence at the top's ports tells it apart.
- The clock wire estimate of the top's tree step is calibrated on one routed top. The
  own clock check, when no extraction is newer than the database, extracts its own
  parasitics, and that fallback put the tile clock pins 70 ps early on one database.
  Every recorded figure uses sign-off's extraction.

Pending rows
------------

``signoff/pending`` was empty for the sign-off runs of release 1.1. At the commit of
these notes it lists the top's electrical, rebuilt and record items, for the top of
run record "dvt_top routing 5", which is not yet signed off.
