Release 1.0.1
=============

The rebuild of release 1.0 from a clean checkout showed that the tile's own sign-off
leaves five mutant survivors that no record listed, since the mutant figures of the
release came from the top's run only. This run record covers the tests and checks
added for them and for the hand-off SDC files, and the sign-off runs of both levels
that followed. No input of the layout changed, so every run here reads the databases
of run records "dvt_tile routing 2" and "dvt_top routing 2".

Tile mutants
------------

The tile's survivors in the sign-off run of the release commit:

=======  =======  ==================================================================
Mutant   Draw     Change
=======  =======  ==================================================================
29       all      ratio tree, level 5 group 0, ``a[6]`` stuck at 0 in ``a ^ b``
30       all      sine adder, ``propagate_span[88]`` stuck at 1
31       all      numerator normalizer, ``g_position[1].check[5]`` stuck at 1
95       control  ``cfg_out_valid`` stuck at 1 as the condition of the bus write, for
                  ``shadow_ip_min``
104      control  ``scan_mode`` stuck at 1 in ``~scan_mode``, so the tile is never reset
=======  =======  ==================================================================

Mutant 30 is read in the netlist as the propagate of operand bit 3 taken as 1 where it
combines with bit 4 at the adder's first level. The adder then passes a carry out of
bits 2:0 that bit 3 should kill, and gives S + 32. The existing vectors reach that
condition, but only at S of 14,808 and more, where 32 moves no bin. Mutant 31 keeps bit
1 of NF as a leading-one candidate when bits 31 to 2 are clear and a higher word is
not, which needs NF of 2 or 3 modulo 2^32. Both got a group of pairs in
``cut_pairs.memh`` that the model solved for. With the sign-off's compiled mutant
bench and the new cases, ``+test=pairs``::

   mutant 30: ERROR at cycle 44263: ... event 219 slot 7: got bin 23 count 8 tag 1, the model's pair votes bin 30 in each of 8 tiles
   mutant 31: ERROR at cycle 44172: ... event 219 slot 0: got bin 5 count 8 tag 1, the model's pair votes bin 3 in each of 8 tiles
   unmutated: pairs: 2836 tags checked (at least 2836 needed) ... BENCH PASS

Mutant 29 changes P = mN * y1 by 64 whenever the dropped bit is 1. A bit-level copy of
the tree was compared with the netlist's cone on 3000 random operand pairs, with the
fault on and off, and then run over every normalized operand pair
(``tests/proofs/ratio_tree_offset.py``, 44 s on 6 processes)::

   level 5 group 0 bit 6: 2^30 operand pairs, P changed in 532676608, bin offset changed in 0
   PASS
   level 5 group 0 bit 7: 2^30 operand pairs, P changed in 534773760, bin offset changed in 1
     mN 34813 y1 53246: P 0x6e7c8006 against 0x6e7c7f86
   FAIL: a bin offset changed

Track pairs built to put P within 64 of each bin edge passed with the mutant as well.
Row V6 of the design review table gives the argument.

Mutants 95 and 104 cannot be seen inside the top, because the configuration sender
drops ``cfg_valid`` with address ``IP_MIN`` only under core reset and sends the whole
map again after every reset (rows V7 and V8). At the tile's own ports both are visible,
so ``tb/dvt_tile_tb.sv`` now drives one tile with bus words whose valid is low and with
a reset under a strict map. Applied by hand to a copy of the RTL, each fault fails it::

   m95:  ERROR at cycle 8795 (valid low, after): lane 0 valid 1 bin 2, expected no vote of pair 359
   m104: ERROR at cycle 8870 (reset from strict cuts, after): lane 0 valid 0, expected bin 15 of pair 372

Sign-off counts the tile bench as an extra bench, for mutants and coverage but not at a
release.

Every other check of the tile bench was then shown to fail on a hand fault in a copy of
the RTL: ``cfg_out_data`` bit 15 tied to bit 14, ``result_out_parity`` taken from the
slot, the anchor rotated the wrong way, the result lanes shifted the wrong way, the
anchor flag kept over a reset, ``COS_CUT`` off by one at the cut, a strict ``IP_MIN``
compare, a multi-bit quality mask that accepts any one bit (caught by the cut groups
alone), and a write at event start that reaches the active cuts. The probe also found a
gap: the step "write at event start" wrote only ``IP_MIN`` in that cycle, so the same
fault on any one of the other four registers passed, on seeds 1 to 8. Commit c63b116
writes each of the five cuts in the cycle of an event's first word, and each again a
cycle before a later event. Each one-register fault then failed on seeds 1 to 8, for
example::

   xevsin: ERROR at cycle 9316 (write at event start, SIN_CUT at start, COS_CUT a cycle before): lane 0 valid 1 bin 21, expected no vote of pair 370

and the unfaulted tile passed on the same seeds. The earlier faulted copies still fail.
The bench now lasts 9,429 to 9,651 cycles.

Hand-off SDC check
------------------

``make check-handoff-sdc`` times each level from its hand-off folder alone and compares
every port slack with sign-off's report. On the release databases all twelve level,
mode and corner runs passed, with a largest difference of 0.001 ps (the table is in
the integration notes). A copy of the hand-off with the ``tag_`` output budget of
``dvt_top_func_slow.sdc`` moved by 1 ps failed::

   handoff_sdc dvt_top func slow: FAIL  33 of 556 port slacks differ by more than 0.001 ps, most by 1.000 ps (output setup at tag_data[0] from u_peak_finder.tag_data[0]_reg/QN)
   check-handoff-sdc: FAIL

A [[fault]] entry for it was tried and dropped: sign-off's fault copies hold no
``build/signoff``, so the check failed without the fault as well.

Sign-off
--------

The runs below were made in the work tree, the first five at commit 5b63804 and the
last two, of the tile, at commit c63b116, which changes only the tile bench (the top's
configuration does not read it). The other later commits change only documents and
run records. Threads were pinned per run (``-j``).

================================================  =====  =======  ==================================
Run                                               -j     minutes  verdict
================================================  =====  =======  ==================================
``signoff run signoff/dvt_tile.toml --record``    6      15.7     SIGNOFF PASS, 28 passed
``signoff run signoff/dvt_top.toml --record``     8      37.2     SIGNOFF FAIL, 30 passed, levels
``signoff run signoff/dvt_tile.toml --release``   6      16.7     SIGNOFF PASS, 29 passed
``signoff run signoff/dvt_top.toml --record``     7      40.0     SIGNOFF PASS, 31 passed
``signoff run signoff/dvt_top.toml --release``    7      39.8     SIGNOFF PASS, 32 passed
``signoff run signoff/dvt_tile.toml --record``    6      16.4     SIGNOFF PASS, 28 passed
``signoff run signoff/dvt_tile.toml --release``   7      13.8     SIGNOFF PASS, 29 passed
================================================  =====  =======  ==================================

The first run of the top failed one item::

   FAIL  levels       0 of 1 items passed, 0 s
           fail dvt_tile: no run of its own has judged this GDS; see 'signoff help levels'

The tile's release run had been started beside it, into its own folder under
``build/signoff``, and was still running when the top's levels item looked for the
tile's verdict. Without the tile's run the top also counted no tile power, and it wrote
83.7 mW for the top to ``runs/signoff.csv`` in place of 135.6 mW. That line was put back,
the levels item passed alone once the tile's run had ended, and the top was run again in
full, beside its release run. From then on no run of the top overlapped a run of the
tile.

Every recorded figure of both levels equals the record (the tile's release runs 16 of
16 and the top's 17 of 17), the rebuilt views pass at both levels (11 of 11) and the top's
faults item passes (8 of 8). The mutant and coverage figures:

=======================  ===============================  ===========================
Figure                   ``dvt_tile``                     ``dvt_top``
=======================  ===============================  ===========================
all modules, caught      27 of 30 before, 29 of 30 now    30 of 30
control logic, caught    18 of 20 before, 20 of 20 now    17 of 20
  at a release           18 of 20                         17 of 20
survivors                29; at a release 29, 95, 104     99, 102, 103
set aside and redrawn    17                               22, 27
lines, branches          100%, 100% (99.4%, 96.8% from    99.5%, 98.8%
                         the top-level bench alone)
=======================  ===============================  ===========================

The tile's "all" draw was 96.7% at the release as well, since mutants 30 and 31 are
caught by the top-level bench.

Own checks and CI
-----------------

``make check-own`` passed after the top's full run, at commit 5b63804 (commit c63b116
changes nothing it reads), in 17 minutes: four-state, scan shift, clock tree,
utilization, SLVT share, flat timing, views against flat timing and the new hand-off
SDC check, whose twelve lines equal the table in the integration notes, for example::

   handoff_sdc dvt_top func fast: PASS  565 port slacks, largest difference 0.001 ps, worst setup 315.165 ps, worst hold 10.030 ps

``.ci/run`` passed from fresh clones of commits 5b63804 and c63b116 with ``HOME``
unset, in 22.5 and 21.8 minutes (lock, model selftest, the bench of both levels, the
top's mutants and coverage, the tile's flow through placement with its checks, and
``signoff --early`` on both levels). CI runs the top's mutant item only, so the tile
bench runs in the tile's sign-off and not in CI.
