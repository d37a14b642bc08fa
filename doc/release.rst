Mahanadi-DVT release 1.0
========================

Release 1.0 is the displaced-vertex tagger at the specification's outline: eight
``dvt_tile`` intersection tiles in one row under ``dvt_top``, with two event buffers
and eight histogram banks, on ASAP7 at 0.891 ns. Both levels give SIGNOFF PASS from
the installed ``signoff`` command (version 1.6d), also with the release bars
(``signoff run --release``), and the project's own checks pass (``make check-own``).
The figures below come from the run records "dvt_tile routing 2" and "dvt_top
routing 2" and from "make signoff 2", which rebuilt both levels and the hand-off from
a clean checkout.

Contents
--------

==========================  ==============================================================
Item                        Where
==========================  ==============================================================
RTL of both levels          ``rtl/``, frozen (the specification's "RTL freeze" section)
reference model             ``model/``, bit-exact, with the case generator
testbench                   ``tb/``, twelve runs at each level, gate-level runs in sign-off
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

Main figures
------------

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

- The SRAM models have a typical Liberty view only. Their delays are derated by 10%
  and their setup and hold checks by 1.5 and 1.2 at every corner (the specification's
  "SRAM timing margin"), so timing through them is an estimate. So is their power.
- Sign-off's DRC deck runs on a sample of the layout's windows, and the kit has no
  antenna rules. The router's own antenna check reports no violation.
- The tile's timing views read every boundary path no better than flat timing (within
  3 ps), but up to 67 ps worse on the channels at SS, because their setup arcs are
  written at the data slew limit. Flat timing is the reference there.
- The top's hold margin is +8.3 ps at FF, at a bank SRAM's read address.
- Three control mutants survive and one is set aside. Each has a row in the design
  review table arguing that no sequence at the ports tells it apart.
- The clock wire estimate of the top's tree step is calibrated on one routed top. The
  own clock check, when no extraction is newer than the database, extracts its own
  parasitics, and that fallback put the tile clock pins 70 ps early on one database.
  Every recorded figure uses sign-off's extraction.

Pending rows
------------

``signoff/pending`` is empty.
