# Mahanadi-DVT

Mahanadi-DVT is the displaced-vertex tagger of a Level-1 track-trigger processor ASIC.
For each jet it intersects every pair of tracks in the transverse plane, votes the
distance of each crossing from the beam line into a 32-bin logarithmic histogram, and
tags the jet when one bin collects enough votes. It is built on ASAP7 for a 1.122 GHz
core clock (0.891 ns) as eight identical intersection tiles (`dvt_tile`) in one row
under a top (`dvt_top`) with two event buffers and eight histogram banks.

![dvt_top, routed](runs/dvt_top.png)

Both levels give **SIGNOFF PASS** from the installed `signoff` command (version 1.6d),
also when rebuilt by `make signoff` from a clean checkout, and the project's own checks
pass (`make check-own`). The figures below come from the
runs named in the table; "Status" gives their commits. With the release bars
(`signoff run --release`) both levels pass as well.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.891 ns (1.122 GHz) | tile +50.7 ps, top +19.0 ps setup at SS, routed, sign-off's extraction | dvt_tile route 1, dvt_top route 1 |
| hold at every corner | >= 0 | tile +11.0 ps at FF; top +7.8 ps at FF, +32.1 ps at SS | the same |
| across the hierarchy | every channel and boundary | flat timing of both netlists: channels >= 399.3 ps setup at SS and >= 38.3 ps hold at FF; top to tile 0 114.8 ps setup, tile 7 to top 16.1 ps hold at FF | check-flat-timing, dvt_top route 1 |
| uncertainty | setup 27 ps, hold 8 ps | in every SDC; sign-off sdc passes at both levels | both sign-offs |
| port budgets | trk_ 400 ps in, tag_ 360 ps out, s_axi_ 890 ps each way | met; output setup +110.1 ps, output hold +44.1 ps at the top | dvt_top route 1 |
| core insertion delay | <= 595 ps to any flop, tiles included | 338.2 to 403.3 ps at SS, 210.1 to 248.8 ps at FF over 15,122 flops | check-clock, dvt_top route 1 |
| clk_axi insertion | <= 420 ps | 337.8 to 352.7 ps at SS | the same |
| skew | <= 100 ps per clock | clk 65.1 ps at SS, 38.6 ps at FF; clk_axi 14.8 ps at SS; tile alone 26.7 ps | the same |
| tile utilization, aspect, channels | 58%, about 1:2, <= 10 um | 55.8%, 50.49 x 98.82 um (1:1.96), channels 5.24 um | check-utilization |
| SLVT share per level | <= 28% of cells | tile 18.8%, top 4.9% | check-vt |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power | as specified; sign-off routing passes at both levels | both sign-offs |
| static IR drop | <= 2% per rail (tile 0.3%, top 1.7%) | tile 0.17% VDD, 0.16% VSS; top 1.53% VDD, 1.50% VSS | both sign-offs |
| power | (none) | top 136.0 mW on test=workload at TT, each tile counted at 6.5 mW | dvt_top route 1 |
| per-jet latency | <= 96 cycles | 58 cycles from the event-end word (56 from the first buffer read) | bench, test=latency |
| full event | <= 504 cycles | 463 cycles for 16 jets of 16 tracks (JETS = 16) | bench, test=workload |
| scan | 17 chains, shift at 200 MHz | 17 chains of 119 to 951 stages shift through the final netlists | check-scan |
| coverage | 90% of lines and branches | all but 3 points, no exclusion; in CI | coverage, `make mutants` |
| size | about 209,000 placed cells, 10 SRAMs | tile 18,454 cells routed (x 8) and the top's own 18,878, about 166,500 in all; 2 + 8 SRAMs | dvt_tile route 1, dvt_top route 1 |

## Status

The tile's figures come from commit f0d2a5a (run record "dvt_tile routing 1"), the
top's from the database built by commits 0ae0a9a and 0c432df and recorded in commit
2092477 (run record "dvt_top routing 1"), and the own checks from the same databases.
The RTL is frozen at commit 34203c1 (the specification's section "RTL freeze"). Closed:

- Specification, interface, integration notes and the review table in doc/, with every
  finding of the plan's review and the six cases of the second review, each with its
  test or run and its status.
- The bit-exact reference model (model/) and the RTL of both levels at full size. JETS is
  16, the value whose first synthesis came nearest the top's planned size.
- The testbench: twelve runs pass on the RTL and, in gate simulation, on the synthesized
  and the final netlists; mutants 29 of 30 and 17 of 20 in control logic; coverage passes
  and runs in CI.
- Both levels routed to GDS at full size, with scan stitched, the top's matched H-tree
  and an ECO stage on the routed top (`flow/dvt_top/eco.tcl`); both give SIGNOFF PASS,
  in both modes, and every own check passes.
- `make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty per corner,
  netlist, SPEF, SDC) to build/handoff/.
- `make signoff` from a clean checkout rebuilt both levels to the same databases in 170
  minutes; the tile gave SIGNOFF PASS, the top failed only its record item (the checkout
  predated the commit that recorded its figures), and the top's sign-off run again on
  commit 7e2a39a gave SIGNOFF PASS with every figure equal to the record; the own checks
  passed (run record "make signoff 1").
- CI (`make ci`, about 22 minutes) passes from a clean clone.

Open and weaknesses:

- The four-state simulation runs on the synthesized netlists (and passes there), not on
  the RTL, because Icarus 13 rejects parts of the tile RTL (a function returning an
  unpacked array, unpacked array slices on ports): signoff/pending.
- Four mutants survive, judged unobservable at the ports: a valid bit in the tile's
  anchor capture, the tile's own reset in tiles 0 and 5 (the top resends the map and
  sweeps the banks after every core reset), and the event-number latch.
- The tile's Liberty views read the boundary paths 7 to 72 ps better than flat timing
  (the views carry the tile SDC's derates, and the top derates them again, yet they are
  not pessimistic). Flat timing passes at every boundary and is the reference there.
- Timing through the SRAMs rests on their typical-only Liberty, derated 10%, and is an
  estimate; so is their power (2 mW each for the IR drop).
- Sign-off's DRC deck runs on a sample of windows (154 of the top's 767; a second draw,
  `--seed 2`, passes too), and the kit has no antenna rules; the router's own antenna
  check found no violation.
- The top's tree step balances on placement estimates, which came out about 40 ps
  slower than routed; the ECO stage corrects that on the routed database.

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
| `make check-own` | the project's own checks: four-state simulation, scan shift, clock tree, utilization, SLVT share, flat timing |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the own checks |
| `make cases` | regenerates tests/cases/ from the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: rtl/tile/, rtl/top/, wrappers in rtl/lib/ |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | test inputs generated by model/make_cases.py |
| sim/ | the project's model of fakeregfile_128x64 |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | ORFS configurations and hook scripts by level, shared synthesis and scan scripts |
| scripts/ | the project's own checks and the layout picture script |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review table |
| runs/ | the table of runs and a record of each decisive run |
