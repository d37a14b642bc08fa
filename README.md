# Mahanadi-DVT

Mahanadi-DVT is the displaced-vertex tagger of a Level-1 track-trigger processor ASIC.
For each jet it intersects every pair of tracks in the transverse plane, votes the
distance of each crossing from the beam line into a 32-bin logarithmic histogram, and
tags the jet when one bin collects enough votes. It is built on ASAP7 for a 1.122 GHz
core clock (0.891 ns) as eight identical intersection tiles (`dvt_tile`) in one row
under a top (`dvt_top`) with two event buffers and eight histogram banks.

![dvt_top, routed](runs/dvt_top.png)

Release 1.1 (doc/release.rst) takes back the area and power that release 1.0.1 spent
for no function: hold buffers are fixed at their causes (the SRAMs are clocked ahead of
their registers, the chains are stitched by clock group, the hold margin is kept where
flat timing needs it), the tile's outline follows its measured growth, and the top's
outline is derived from what it holds. The RTL, the targets and the testbench are those
of 1.0.1. Both levels gave **SIGNOFF PASS** from the installed `signoff` command
(version 1.6d), also with the release bars (`signoff run --release`), on the databases
of commits 29f341b and 2a01b36 (run records "dvt_tile routing 3", "dvt_top routing 4"
and "release 1.1"); the figures in the table below come from those runs unless a row
names another.

Release 1.1 is not complete, and this commit is not a signed-off state of the top.
The work after 2a01b36 (commits d00f4ee to 772a965) fixes what release 1.1 left open:
the tile's chains now end on buffers beside their `scan_out` pins, which makes
check-view-timing pass (run record "dvt_tile routing 4"); that check now also compares
each pin; the top keeps 10 ps more hold margin at its inputs; each SRAM's clock feed is
chosen nearest its goal; the top's ECO stage adds repeaters on long nets with a high
slew at their far loads; and each view's timing groups are written in a fixed order.
The tile at this commit gives SIGNOFF PASS in full (`--record`) and with `--release`.
The top built by this commit (run record "dvt_top routing 5", run D) had not finished
its ECO stage's routing at the time of this commit; its two earlier builds failed
sign-off (runs A and B of that record), and `signoff/pending` lists what is open at
the top. `make signoff` from a clean checkout rebuilt both levels to the same
databases as the work tree, but has not run to its end on one commit (run record
"make signoff 3").

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.891 ns (1.122 GHz) | tile +53.0 ps, top +60.4 ps setup at SS, routed, sign-off's extraction | dvt_tile routing 3, dvt_top routing 4 |
| hold at every corner | >= 0 | tile +4.4 ps at FF, +22.6 ps at SS; top +0.9 ps at FF, +2.4 ps at SS (both from `scan_in[6]` to the scan input of the first flop of its chain) | the same |
| across the hierarchy | every channel and boundary | flat timing of both netlists: channels >= 437.4 ps setup at SS and >= 44.0 ps hold at FF; top to tile 0 420.1 ps setup at SS and 19.4 ps hold at FF; tile 7 to top 459.6 ps setup at SS and 33.1 ps hold at FF | check-flat-timing, dvt_top routing 4 |
| tile views against flat timing | (the hand-off's) | passes at both corners in both modes, per group and per pin, on the tile of routing 4 with the top of routing 5 run A (no pin reads better through the views than flat); on release 1.1's databases it failed at FF on tile 7's `scan_out` paths (3.6 ps func, 22.1 ps shift, tolerance 3 ps) | check-view-timing, dvt_tile routing 4 |
| uncertainty | setup 27 ps, hold 8 ps | in every SDC; sign-off sdc passes at both levels | both sign-offs |
| port budgets | trk_ 400 ps in, tag_ 360 ps out, s_axi_ 890 ps each way | met: setup at SS trk_ +235.2, tag_ +294.3, s_axi_ +269.0 in and +621.5 out; hold at FF +9.4, +32.0, +10.6 and +53.5 ps | dvt_top routing 4 |
| SRAM check margin | setup x1.5, hold x1.2 (specification, "SRAM timing margin") | SRAM pins: setup +138.1 ps at SS, hold +14.2 ps at FF and +84.3 ps at SS | dvt_top routing 4 |
| SRAM clock skew | 50 to 95 ps ahead of the launching registers at SS, 30 to 65 ps at FF (specification, "SRAM clock skew") | 55.6 to 93.9 ps at SS, 35.4 to 56.3 ps at FF | check-clock, dvt_top routing 4 |
| core insertion delay | <= 595 ps to any flop, tiles included | 335.2 to 394.6 ps at SS, 195.6 to 251.2 ps at FF over 15,122 flops | check-clock, dvt_top routing 4 |
| clk_axi insertion | <= 420 ps | 352.4 to 368.7 ps at SS | the same |
| skew | <= 100 ps per clock | clk 59.5 ps at SS, 55.6 ps at FF; clk_axi 16.4 ps at SS; tile alone 26.1 ps | the same |
| hold buffers | tile <= 800, top <= 1,500 (release 1.1) | tile 405 (1,419 in 1.0.1), top 1,019 (3,976) | check-hold-buffers |
| tile utilization, aspect | 58%, about 1:2 | 58.4% (checked as 58% within one point), 48.60 x 95.04 um (1:1.96) | check-utilization, dvt_tile routing 3 |
| die area | tile <= 4,850 um2, top <= 74,500 um2 (goals of the locked limits); top <= 65,000 um2 (release 1.1) | tile 4,618.9 um2, top 60,171 um2 (568.512 x 105.84 um) | both sign-offs (goals) |
| channels | <= 10 um | 5.40 um | check-utilization |
| SLVT share per level | <= 28% of cells | tile 23.5%, top 7.1% | check-vt |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | as specified; sign-off routing passes at both levels | both sign-offs |
| static IR drop | <= 2% per rail (tile 0.3%, top 1.7%) | tile 0.18%; top 1.42% VDD, 1.52% VSS | both sign-offs |
| power | (none) | top 134.6 mW on test=workload at TT, tiles included (135.6 mW in 1.0.1); tile 6.40 mW (6.48 mW) | both sign-offs |
| per-jet latency | <= 96 cycles | 58 cycles from the event-end word (56 from the first buffer read) | bench, test=latency |
| full event | <= 504 cycles | 463 cycles for 16 jets of 16 tracks (JETS = 16) | bench, test=workload |
| scan | 17 chains, shift at 200 MHz | 17 chains of 119 to 951 stages shift through the final netlists; the tile's 16 chains change clock net 14 times for 15 clock groups | check-scan, tile floorplan check |
| coverage | 90% of lines and branches | top lines 99.5%, branches 98.8%; tile 99.4% and 96.8% from the top-level bench alone, 100% and 100% with its own bench; no exclusion; the top's in CI | coverage, both sign-offs |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 30 of 30 and 17 of 20; tile 29 of 30 and 20 of 20 with its own bench (29 of 30 and 18 of 20 from the top-level bench alone, which binds at a release); every survivor has a review row | mutants, both sign-offs |
| hand-off SDC | (the hand-off's) | every port slack of both levels, both modes and three corners equals sign-off's within 0.001 ps | check-handoff-sdc |
| size | about 209,000 placed cells, 10 SRAMs | tile 17,366 placed cells (x 8) and the top's own 15,987, about 154,900 in all; 2 + 8 SRAMs | dvt_tile routing 3, dvt_top routing 4 |

## Status

The RTL is frozen (the specification's section "RTL freeze"); its one change since the
freeze, at commit fe15cf6, rewrote two constructs that Icarus could not read. Closed:

- Specification, interface, integration notes, release notes and the review table in
  doc/, with every finding of the plan's review, the six cases of the second review and
  the reset and mutant rows, each with its test or run and its status.
- The bit-exact reference model (model/) and the RTL of both levels at full size. JETS is
  16, the value whose first synthesis came nearest the top's planned size.
- The testbench: twelve runs pass on the RTL and, in gate simulation, on the synthesized
  and the final netlists. A tile testbench drives one tile at its own ports, for the
  configuration bus and reset cases that the top never produces. Each surviving mutant
  of either level's run is caught by a test or has a review row (doc/design_review.rst,
  V2 to V8).
- Release 1.1's layout: both levels routed to GDS at the derived outlines with scan
  stitched by clock group; the SRAMs clocked ahead of their registers, which
  check-clock measures and a planted late SRAM clock fails; hold buffers counted by
  `make check-hold-buffers`, with a planted fault; the top's ECO stage moves a register
  whose clock pin slew is over 60 ps at SS to the nearest leaf of its tree.
- The tree script's fixed clock buffers step east past a tap or another fixed cell
  (commit 69c4a04); tried by placing a buffer on a tap of a placed top, and not needed
  by any build since.
- `make handoff` writes the hand-off of both levels, and its text views are committed in
  handoff/, which sign-off compares with each build.
- Each own check has a planted fault in the top's sign-off configuration, and sign-off's
  faults item sees each one fail. The hand-off SDC check reads sign-off's own timing
  reports, which a fault's copy of the project lacks, so its failure on a shifted budget
  was shown by hand (run record "release 1.0.1").
- CI (`make ci`, about 22 minutes) passes from a clean clone.

Open and weaknesses:

- The top at this commit is not signed off. Routing 5 run A failed the faults item
  (bank 0's SRAM clock 32.8 ps ahead at SS, outside its window, and the planted
  optimistic view not caught by the group-only comparison); run B failed one slew
  (`place2164/A`, 344.6 ps at SS against 320) and two faults whose copies were taken
  while its ECO stage was being rerun. Run C adds four repeaters in the ECO stage; its
  routing went through three `DRT-1231` rounds, about 15 minutes each, and was stopped.
  Run D (commit 5ec4305) reroutes every signal net after the first such stop; it was
  still running at this commit. `signoff/pending` lists the top's electrical, rebuilt
  and record items.
- `make check-own` and `signoff run --release` of the top have not been run at this
  commit. check-view-timing, run alone on the tile of routing 4 with the top of
  routing 5 run A, passes at both corners in both modes, per group and per pin.
- `make signoff` from a clean checkout has not run to its end on one commit (run
  record "make signoff 3"); its clones rebuilt the databases of the work tree exactly.
- In routing 5 run B four SRAMs are clocked through four to seven delay buffers in a
  chain from the H-tree, which the nearest-goal choice prefers over a net lower down
  that lands further from the goal; the clock skew at SS rose to 78.4 ps (59.5 ps in
  routing 4, limit 100) and setup to +39.4 ps, neither traced to its cause yet.
- The top's ECO stage routed only the changed nets, and the router stopped with
  `DRT-1231` on untouched scan inputs beside them, each stop costing a fresh start;
  since commit 5ec4305 one such stop leads to a reroute of every signal net outside
  the clock tree, which has not yet completed on a build.
- The top's hold margin in release 1.1 is +0.9 ps at FF and +2.4 ps at SS, on the path
  from `scan_in[6]` to the first flop of its chain; with 10 ps more input margin
  (routing 5, runs A and B) the worst hold is +6.2 to +6.4 ps at FF, inside the top.
- Bank 7's SRAM clock in release 1.1 is 93.9 ps ahead of its registers at SS, 1.1 ps
  inside the window's upper end (run record "dvt_top routing 4"); in routing 5 run B
  every SRAM lies between 59.8 and 74.4 ps.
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
