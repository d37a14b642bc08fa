# Mahanadi-DVT

Mahanadi-DVT is the displaced-vertex tagger of a Level-1 track-trigger processor ASIC.
For each jet it intersects every pair of tracks in the transverse plane, votes the
distance of each crossing from the beam line into a 32-bin logarithmic histogram, and
tags the jet when one bin collects enough votes. It is built on ASAP7 for a 1.122 GHz
core clock (0.891 ns) as eight identical intersection tiles (`dvt_tile`) in one row
under a top (`dvt_top`) with two event buffers and eight histogram banks.

![dvt_top, routed](runs/dvt_top.png)

Release 1.0.1 (doc/release.rst). Both levels give **SIGNOFF PASS** from the installed
`signoff` command (version 1.6d) at the specification's outline, also with the release
bars (`signoff run --release`), and the project's own checks pass (`make check-own`).
The layout figures below come from the databases built on commit 4d6cc49 (the tile's
sign-off recorded in commit 69813be, the top's in commit 457f144), rebuilt identically
from a clean checkout. Release 1.0.1 changed no input of the layout: its tests and
checks (commits 17bd3bc, 5b63804 and c63b116) were signed off again on the same
databases, the top at commit 5b63804 and the tile at commit c63b116 (run record
"release 1.0.1"), and the mutant, coverage and hand-off SDC figures come from those
runs. The later commits change only documents and run records.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.891 ns (1.122 GHz) | tile +30.3 ps, top +29.2 ps setup at SS, routed, sign-off's extraction | dvt_tile routing 2, dvt_top routing 2 |
| hold at every corner | >= 0 | tile +13.0 ps at FF, +28.8 ps at SS; top +8.3 ps at FF, +16.3 ps at SS | the same |
| across the hierarchy | every channel and boundary | flat timing of both netlists: channels >= 379.2 ps setup at SS and >= 40.3 ps hold at FF; top to tile 0 230.3 ps setup at SS and 28.2 ps hold at FF; tile 7 to top 428.5 ps setup at SS and 42.9 ps hold at FF | check-flat-timing, dvt_top routing 2 |
| tile views against flat timing | (the hand-off's) | no group reads more than 3 ps better than flat timing at SS and FF in both modes (none reads better at all), largest pessimism 66.6 ps on the channels' setup at SS | check-view-timing, dvt_top routing 2 |
| uncertainty | setup 27 ps, hold 8 ps | in every SDC; sign-off sdc passes at both levels | both sign-offs |
| port budgets | trk_ 400 ps in, tag_ 360 ps out, s_axi_ 890 ps each way | met: setup at SS trk_ +193.7, tag_ +247.7, s_axi_ +224.8 in and +691.2 out; hold at FF +15.8, +55.0, +14.5 and +43.8 ps | dvt_top routing 2 |
| SRAM check margin | setup x1.5, hold x1.2 (specification, "SRAM timing margin") | SRAM pins: setup +114.6 ps at SS, hold +8.3 ps at FF and +82.8 ps at SS | dvt_top routing 2 |
| core insertion delay | <= 595 ps to any flop, tiles included | 330.2 to 407.0 ps at SS, 201.0 to 253.0 ps at FF over 15,122 flops | check-clock, dvt_top routing 2 |
| clk_axi insertion | <= 420 ps | 352.0 to 362.2 ps at SS | the same |
| skew | <= 100 ps per clock | clk 76.8 ps at SS, 52.0 ps at FF; clk_axi 10.2 ps at SS; tile alone 32.2 ps | the same |
| tile utilization, aspect | 58%, about 1:2 | 57.8% (checked as 58% within one point), 49.52 x 96.93 um (1:1.96) | check-utilization, dvt_tile routing 2 |
| die area | tile <= 4,850 um2, top <= 74,500 um2 (goals of the locked limits) | tile 4,799.8 um2, top 73,772 um2 (578.88 x 127.44 um) | both sign-offs (goals) |
| channels | <= 10 um | 5.35 um | check-utilization |
| SLVT share per level | <= 28% of cells | tile 22.2%, top 5.1% | check-vt |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | as specified; sign-off routing passes at both levels | both sign-offs |
| static IR drop | <= 2% per rail (tile 0.3%, top 1.7%) | tile 0.14% VDD, 0.13% VSS; top 1.35% VDD, 1.42% VSS | both sign-offs |
| power | (none) | top 135.6 mW on test=workload at TT, tiles included | dvt_top routing 2 |
| per-jet latency | <= 96 cycles | 58 cycles from the event-end word (56 from the first buffer read) | bench, test=latency |
| full event | <= 504 cycles | 463 cycles for 16 jets of 16 tracks (JETS = 16) | bench, test=workload |
| scan | 17 chains, shift at 200 MHz | 17 chains of 119 to 951 stages shift through the final netlists | check-scan |
| coverage | 90% of lines and branches | top lines 99.5%, branches 98.8%; tile 100% and 100% with its own bench (99.4% and 96.8% from the top-level bench alone); no exclusion; the top's in CI | coverage, `make mutants`, release 1.0.1 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 30 of 30 and 17 of 20; tile 29 of 30 and 20 of 20 with its own bench (29 of 30 and 18 of 20 from the top-level bench alone, which binds at a release); every survivor has a review row | mutants, release 1.0.1 |
| hand-off SDC | (the hand-off's) | every port slack of both levels, both modes and three corners equals sign-off's within 0.001 ps | check-handoff-sdc, release 1.0.1 |
| size | about 209,000 placed cells, 10 SRAMs | tile 18,373 placed cells (x 8) and the top's own 19,125, about 166,100 in all; 2 + 8 SRAMs | dvt_tile routing 2, dvt_top routing 2 |

## Status

The RTL is frozen (the specification's section "RTL freeze"); its one change since the
freeze, at commit fe15cf6, rewrote two constructs that Icarus could not read. Closed:

- Specification, interface, integration notes, release notes and the review table in
  doc/, with every finding of the plan's review, the six cases of the second review and
  the reset and mutant rows, each with its test or run and its status.
- The bit-exact reference model (model/) and the RTL of both levels at full size. JETS is
  16, the value whose first synthesis came nearest the top's planned size.
- The testbench: twelve runs pass on the RTL and, in gate simulation, on the synthesized
  and the final netlists. The reset runs sweep a minimum-length reset over every cycle of
  a register write and of a status and counter read, and check the first `trk_` word
  taken after `rst_n` rises on both sides. A tile testbench drives one tile at its own
  ports, for the configuration bus and reset cases that the top never produces. Each
  surviving mutant of either level's run is caught by a test or has a review row
  (doc/design_review.rst, V2 to V8).
- Both levels routed to GDS at the specification's outline with scan stitched. The top's
  tree step meets insertion and skew by itself; the ECO stage had nothing to change.
  Both give SIGNOFF PASS in both modes, with the die-area goals met.
- The four-state simulation runs on the RTL and on the synthesized netlists of both
  levels.
- `make handoff` writes the hand-off of both levels: GDS, netlist and SPEF in
  build/handoff/, and the text views (LEF, Liberty at three corners, standalone SDC by
  mode and corner, pin order) also committed in handoff/, which sign-off compares with
  each build. The tile's views read no boundary path better than flat timing, and
  `make check-own` checks that.
- Each own check has a planted fault in the top's sign-off configuration, and sign-off's
  faults item sees each one fail (8 of 8). The hand-off SDC check reads sign-off's own
  timing reports, which a fault's copy of the project lacks, so its failure on a shifted
  budget was shown by hand (run record "release 1.0.1").
- `make signoff` from a clean checkout rebuilt both levels to the same databases in 147
  minutes, and the own checks passed. Its tile sign-off failed one item, because the
  tile views' first line named an absolute path; after the fix (commit 13c01f1) both
  levels gave SIGNOFF PASS in that checkout (run record "make signoff 2").
- CI (`make ci`, about 22 minutes) passes from a clean clone.

Open and weaknesses:

- The top's mutant run leaves three control survivors (99, 102, 103), and sign-off
  sets aside mutants 22 (row V2) and 27 (an event buffer's chip enable, idle pins
  only). The tile's leaves mutant 29, and at a release, where only the top-level
  bench counts, also 95 and 104, which the tile bench catches. Rows V2 to V8 of
  doc/design_review.rst argue for each that no sequence at the top's ports tells it
  apart; for mutant 29 an exhaustive run over every operand pair (`make proofs`) shows
  that no bin moves.
- CI runs the top's mutant run only; the tile's runs in its sign-off.
- Timing through the SRAMs rests on their typical-only Liberty with the margins of the
  specification's "SRAM timing margin", and is an estimate; so is their power (2 mW
  each for the IR drop).
- Sign-off's DRC deck runs on a sample of windows (151 of the top's 754), and the kit
  has no antenna rules; the router's own antenna check found no violation.
- The tile's views are up to 66.6 ps pessimistic on the channels at SS, because
  their setup arcs are written at the data slew limit.
- The top's hold margin is +8.3 ps at FF, at a bank SRAM's read address.
- The top's clock wire estimate is calibrated on one routed top and still reads the
  registers about 30 ps late at placement. The ECO stage's rerouting of changed nets met
  DRT-1231 on an untouched net in a trial on the first top, and its retry was not run to
  the end (run record "dvt_top routing 2").
- The own clock check, when no extraction is newer than the database, extracts its own
  parasitics, which put the tile clock pins about 70 ps early on one database. Every
  recorded figure uses sign-off's extraction.

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off command),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3. `build/` is
created by the Makefile, and may be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model selftest, testbench, mutants and coverage, the tile's flow through placement with its checks, and `signoff --early` on both levels (about 21 minutes) |
| `make bench` | `signoff --only lock,design,bench` for both levels |
| `make tile-place`, `make top-place` | the flow of each level through placement |
| `make tile-route`, `make top-route` | the flow of each level to a routed database and GDS |
| `make top-tile-views` | the tile's LEF and Liberty views for the top, one corner a session |
| `make top-final` | the top to a routed database, then its ECO stage, final reports and GDS (build/dvt_top/results/asap7/dvt_top/eco/) |
| `make handoff` | the hand-off views of both levels in build/handoff/ |
| `make handoff-commit` | copies the hand-off's text views into handoff/ |
| `make check-own` | the project's own checks: four-state simulation, scan shift, clock tree, utilization, SLVT share, flat timing, tile views against flat timing, hand-off SDC against sign-off's port slacks (needs both levels' sign-off reports) |
| `make proofs` | the exhaustive argument for the tile's mutant 29 (doc/design_review.rst, V6) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the own checks |
| `make cases` | regenerates tests/cases/ from the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: rtl/tile/, rtl/top/, wrappers in rtl/lib/ |
| tb/ | the self-checking top-level testbench and the tile testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | test inputs generated by model/make_cases.py |
| tests/proofs/ | exhaustive arguments for mutants that no test can catch |
| tests/faults/ | planted faults for the own checks |
| sim/ | the project's model of fakeregfile_128x64 |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | ORFS configurations and hook scripts by level, shared synthesis and scan scripts |
| scripts/ | the project's own checks and the layout picture script |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review table |
| runs/ | the table of runs and a record of each decisive run |
| handoff/ | the hand-off's text views of both levels, generated by `make handoff` |
