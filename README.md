# Mahanadi-DVT

Mahanadi-DVT is the displaced-vertex tagger of a Level-1 track-trigger processor ASIC.
For each jet it intersects every pair of tracks in the transverse plane, votes the
distance of each crossing from the beam line into a 32-bin logarithmic histogram, and
tags the jet when one bin collects enough votes. It is built on ASAP7 for a 1.122 GHz
core clock (0.891 ns) as eight identical intersection tiles (`dvt_tile`) in one row
under a top (`dvt_top`) with two event buffers and eight histogram banks.

![dvt_top, routed](runs/dvt_top.png)

The RTL of main (commit 141afde) mends two faults of the AXI reset in the top: an
event that the scheduler started at the edge at which an AXI reset cleared the
register map no longer runs on a mix of the old map and the defaults, and the
AXI4-Lite slave holds its ready and response valid outputs at 0 from the first cycle
of its reset. The tile's RTL and database are unchanged.

The top on this RTL is run record "dvt_top routing 7", with the ECO stage of commit
0a96206 (ECO run 4 in that record) and the hand-off writer of commit 409d8e9. On it
the top's sign-off gives **SIGNOFF PASS** (31 passed), and so does the tile's on its
unchanged database with the present testbench (29 passed), and `make check-own`
passes. Both levels' release bars (`signoff run --release`) pass on it too.
`make signoff` ran from a clean clone to its end (run record "make signoff 8": started
on 9628380 and fast-forwarded to 409d8e9 during the tile's flow, the commits between
changing no input of a database) and rebuilt every database to the same file; both
sign-offs and `make check-own` passed there. The figures come from the build of
commit 409d8e9. doc/release.rst, "Release 1.1.2", lists the changes and what is open.

The figures in the table below come from that top (ECO run 4), with sign-off's
extraction and the tile of "dvt_tile routing 4", except where a row names release
1.1.1. The databases of release 1.1.1, on the RTL before 141afde, are the tile of run
record "dvt_tile routing 4" and the top of run record "dvt_top routing 6", built by
the flow at commit 0467874, both SIGNOFF PASS from the installed `signoff` command
(version 1.6d), with the release bars at the release commit f7a93e4 (run record
"make signoff 5").

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.891 ns (1.122 GHz) | tile +56.9 ps, top +36.8 ps setup at SS, routed, sign-off's extraction | dvt_tile routing 4, dvt_top routing 7 |
| hold at every corner | >= 0 | tile +3.6 ps at FF, +20.9 ps at SS; top +8.7 ps at FF (`u_tile_0/stream_in_valid`), +29.7 ps at SS | the same |
| across the hierarchy | every channel and boundary | flat timing of both netlists: channels >= 445.6 ps setup at SS and >= 37.4 ps hold at FF; top to tile 0 407.8 ps setup at SS and 16.1 ps hold at FF; tile 7 to top 473.6 ps setup at SS and 25.6 ps hold at FF; in shift mode too; every register clock pin sees both edges, and the groups without a timed path are the listed constant ones (scan_en and scan_mode into tiles 1 to 7) | check-flat-timing, dvt_top routing 7 |
| tile views against flat timing | (the hand-off's) | passes at both corners in both modes, per group and per pin | check-view-timing, dvt_top routing 7 |
| uncertainty | setup 27 ps, hold 8 ps | in every SDC; sign-off sdc passes at both levels | both sign-offs |
| port budgets | trk_ 400 ps in, tag_ 360 ps out, s_axi_ 890 ps each way | met: setup at SS trk_ +211.0, tag_ +300.6, s_axi_ +141.9 in and +586.0 out; hold at FF +25.7, +52.2, +21.9 and +51.5 ps | dvt_top routing 7 (sign-off's timing report, func) |
| SRAM check margin | setup x1.5, hold x1.2 (specification, "SRAM timing margin"); hold at the SRAM pins above 20 ps at SS (release 1.1.1) | SRAM pins: setup +114.1 ps at SS, hold +13.3 ps at FF and +63.0 ps at SS | dvt_top routing 7 |
| SRAM clock skew | 50 to 95 ps ahead of the launching registers at SS, 30 to 65 ps at FF (specification, "SRAM clock skew") | 57.8 to 86.8 ps at SS, 40.6 to 57.5 ps at FF | check-clock, dvt_top routing 7 |
| core insertion delay | <= 595 ps to any flop, tiles included | 336.3 to 399.1 ps at SS, 201.9 to 241.1 ps at FF over 15,123 flops | check-clock, dvt_top routing 7 |
| clk_axi insertion | <= 420 ps | 346.9 to 366.2 ps at SS | the same |
| skew | <= 100 ps per clock; clk <= 65 ps at SS (release 1.1.1) | clk 62.7 ps at SS, 39.2 ps at FF; clk_axi 19.3 ps at SS; tile alone 25.8 ps at SS | the same |
| adjacent tiles' clock | mean arrivals within 13 ps (specification, "Tile port budgets") | met: tile pins 173.9, 173.7, 172.0, 172.1, 172.8, 173.2, 175.3, 175.1 ps at SS and 103.6 to 105.9 ps at FF; adjacent pairs at most 2.2 ps apart at SS and 1.3 ps at FF | check-clock, dvt_top routing 7 |
| hold buffers | tile <= 800, top <= 1,500 (release 1.1) | tile 375, top 982 (1,140 in 1.1.1) | check-hold-buffers, dvt_tile routing 4, dvt_top routing 7 |
| tile utilization, aspect | 58%, about 1:2 | 58.4% (checked as 58% within one point), 48.60 x 95.04 um (1:1.96) | check-utilization, dvt_tile routing 4 |
| die area | tile <= 4,850 um2, top <= 74,500 um2 (goals of the locked limits); top <= 65,000 um2 (release 1.1) | tile 4,618.9 um2, top 60,171 um2 (568.512 x 105.84 um) | both sign-offs (goals) |
| channels | <= 10 um | 5.40 um | check-utilization |
| SLVT share per level | <= 28% of cells | tile 23.6%, top 5.5% | check-vt |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | as specified; sign-off routing passes at both levels | both sign-offs |
| static IR drop | <= 2% per rail (tile 0.3%, top 1.7%) | tile 0.19%; top 1.41% VDD, 1.34% VSS | both sign-offs |
| power | (none) | top 135.0 mW on test=workload at TT, tiles included; tile 6.40 mW | both sign-offs |
| per-jet latency | <= 96 cycles | 58 cycles from the `clk` edge that samples the `event_end` word to the edge at which `tag_valid` rises (56 from the first buffer read; 59 from the cycle of the `event_end` word on `trk_data` to the cycle of the tag word on `tag_data`) | bench, test=latency |
| full event | <= 504 cycles | 463 cycles for 16 jets of 16 tracks (JETS = 16), counted between the same edges (464 counted by cycles on the ports) | bench, test=workload |
| scan | 17 chains, shift at 200 MHz | 17 chains of 119 to 952 stages shift through the final netlists (check-scan, routing 7); the tile's 16 chains change clock net 14 times for 15 clock groups | check-scan, tile floorplan check |
| coverage | 90% of lines and branches | top lines 99.5%, branches 98.8%; tile 99.4% and 96.8% from the top-level bench alone, 100% and 100% with its own bench; no exclusion; the top's in CI | coverage, both sign-offs of release 1.1.1 (the present RTL's coverage item passes at both levels; its figures were not copied here) |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 30 of 30 and 17 of 20; tile 29 of 30 and 20 of 20 with its own bench (29 of 30 and 18 of 20 from the top-level bench alone, which binds at a release); every survivor has a review row | mutants, both sign-offs of release 1.1.1 (on the present RTL the top's item passes with the same survivors, 99, 102 and 103, and 22 and 27 set aside) |
| hand-off SDC | (the hand-off's) | every port slack of both levels, modes and corners equals sign-off's within 0.001 ps, the top's port-to-port paths in shift mode included | check-handoff-sdc, dvt_top routing 7 (hand-off of 409d8e9) |
| size | about 209,000 placed cells, 10 SRAMs | tile 17,337 placed cells (x 8) and the top's own 16,251, about 154,900 in all; 2 + 8 SRAMs | dvt_tile routing 4, dvt_top routing 7 |

## Status

The RTL is frozen (the specification's section "RTL freeze"). It has changed twice
since the freeze: commit fe15cf6 rewrote two constructs that Icarus could not read, and
commit 141afde mends the two faults of the AXI reset that the testbench's
`test=reset_axi` and `test=reset_both` showed. Closed:

- Specification, interface, integration notes, release notes and the review table in
  doc/, with every finding of the plan's review, the six cases of the second review and
  the reset and mutant rows, each with its test or run and its status.
- The bit-exact reference model (model/) and the RTL of both levels at full size. JETS is
  16, the value whose first synthesis came nearest the top's planned size.
- The AXI reset of the present RTL: with the locked testbench, `signoff run --only
  lock,design,bench` passes on the top (16 of 16 bench items, the seven cases of an
  AXI reset around an event's start among them), where the RTL of 1.1.1 fails
  `test=reset_axi` and `test=reset_both`; mutants and coverage pass with the
  survivors of 1.1.1; `signoff --early` passes on the new synthesized top.
- The testbench: twelve runs pass on the RTL and, in gate simulation, on the synthesized
  and the final netlists. A tile testbench drives one tile at its own ports, for the
  configuration bus and reset cases that the top never produces. Each surviving mutant
  of either level's run is caught by a test or has a review row (doc/design_review.rst,
  V2 to V8).
- Release 1.1's layout: both levels routed to GDS at the derived outlines with scan
  stitched by clock group; the SRAMs clocked ahead of their registers, which
  check-clock measures and a planted late SRAM clock fails; hold buffers counted by
  `make check-hold-buffers`, with a planted fault; the top's ECO stage moves a register
  whose clock pin slew is over 60 ps at SS to the nearest leaf of its tree, and puts a
  repeater halfway on a long net whose far load is above 85% of the slew limit (four in
  routing 6); its router runs with the clock nets' non-default rules set aside (commit
  d8df63d), and its full reroute after `DRT-1231`, forced once on routing 6's base
  (`TOP_ECO_FULL_REROUTE=1`), converged from 4,131 violations to none in 18 minutes.
- Release 1.1.1's clock tree: each SRAM feed starts at a head buffer beside the driver
  of the net that it taps (commit fff670a), which brought the tile clock pins within
  3.9 ps of each other and the skew to 59.8 ps at SS; the ECO stage reads each SRAM on
  the routed top and corrects one that is too little ahead at FF (commit 0467874).
  check-clock tests the 13 ps between adjacent tiles at both corners, with a planted
  fault (`tile_clock_late`).
- Flat timing fails on a register clock pin without both edges and on a crossing group
  without a timed path unless it is listed as held constant, with its reason (commits
  e370982, 5c9f714); it was seen to fail on run F without the test-enable stand-in, and
  on routing 6 before tile 6's group was listed.
- The tile's chains end on buffers beside their `scan_out` pins, and check-view-timing
  compares each pin as well as each group (commit bd1e778; the planted optimistic view
  fails it).
- The tree script's fixed clock buffers step east past a tap or another fixed cell
  (commit 69c4a04); tried by placing a buffer on a tap of a placed top, and not needed
  by any build since.
- `make handoff` writes the hand-off of both levels, and its text views are committed in
  handoff/, which sign-off compares with each build. Under a `set_max_delay
  -ignore_clock_latency` bound, each port-to-port path gets the bound less the late
  clock arrival that its output delay carries (commit 409d8e9): without it the top's
  hand-off SDC in shift mode read 370.2 ps (SS) more slack than sign-off on the five
  paths from `s_axi_aresetn` to the gated AXI outputs, and check-handoff-sdc failed.
- Each own check has a planted fault in the top's sign-off configuration, and sign-off's
  faults item sees each one fail. The hand-off SDC check reads sign-off's own timing
  reports, which a fault's copy of the project lacks, so its failure on a shifted budget
  was shown by hand (run record "release 1.0.1").
- CI (`make ci`, about 22 minutes) passes from a clean clone.

Open and weaknesses:

- The lock item is not applicable in a clone that stands where sign-off finds no
  locked limits (run record "make signoff 8"); it passes in the work tree.
- The ECO stage's new rule for an SRAM too little ahead at FF (its head one net up,
  one delay stage on its last buffer) is not read before routing: the session's
  reading of a move is wrong, since the changed nets lose their parasitics, so the
  stage relies on check-clock after it. On routing 7 it brought banks 2 and 4 from
  51.3 and 47.5 ps ahead at SS to 81.4 and 84.1 ps.

- The tree step's placement estimate misses single SRAMs by up to 23 ps once routed
  (banks 2 and 4 on routing 7), so the top relies on the ECO stage for the SRAM
  windows. It reads FF about 6 ps lower than check-clock. On routing 7 the SRAMs
  came out 57.8 to 86.8 ps ahead at SS and 40.6 to 57.5 ps at FF, 8.2 ps inside the
  SS window's 95 ps end at bank 7.
- Setup at SS is +36.8 ps on routing 7 (+58.0 ps in 1.1, +38.1 ps in 1.1.1), on
  `u_peak_finder.sum_count[0][29]_reg/D` from bank 3's read data.
- The flat and view timing checks hold the clock gates' test enables at 0 in shift
  mode. OpenSTA in the installed OpenROAD disables the gate's unconditioned clock arc
  when the conditional arc's condition (ENA + !ENA * SE) is true at SE = 1, and that
  arc has a fall delay only (tests/probes/icg_test_enable); sign-off times those
  registers with the enable at 1.
- Flat timing judges groups, not pins: a pin without a timed path inside a timed
  group is not flagged (tile 0 takes scan_en, scan_mode and its tied-off result inputs
  in the group that the track stream times).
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
- Sign-off's DRC deck runs on a sample of windows, and the kit has no antenna rules;
  the router's own antenna check found no violation.
- The tile's views are pessimistic on the channels at SS, because their setup arcs are
  written at the data slew limit.
- The top's clock wire estimate is calibrated on one routed top. After the tree, the
  placement estimate put the parser's event-number path across the die at -76.5 ps,
  which the resistance-aware global route then closed; repair after the tree could not
  act on it.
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
| `make check-own` | the project's own checks: four-state simulation, scan shift, clock tree with the SRAM clock skew, utilization, SLVT share, flat timing, tile views against flat timing, hand-off SDC against sign-off's port slacks (needs both levels' sign-off reports), hold buffers by class |
| `make proofs` | the exhaustive argument for the tile's mutant 29 (doc/design_review.rst, V6) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the own checks |
| `make cases` | regenerates tests/cases/ from the reference model |

The flow redoes an ORFS stage when its inputs or its variables change, but not when
only a hook script that the stage sources (flow/dvt_top/*.tcl, flow/dvt_tile/*.tcl)
changes: after such a change, `make top-clean` or `make tile-clean` (or removing that
stage's results and those after it) makes the next build run it again. `make
top-final` always runs the top's ECO stage again. The ECO stage routes every signal net
outside the clock tree again with the changed clock nets (`TOP_ECO_FULL_REROUTE=1`, the
default); with `TOP_ECO_FULL_REROUTE=0` it routes the changed nets alone first, and
falls back to the full reroute when the router stops with `DRT-1231`.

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
