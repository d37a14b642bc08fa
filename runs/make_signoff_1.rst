make signoff 1
==============

``make signoff`` ran from a fresh clone of commit 0c432df, with an empty build folder
and no copy of the locked limits beside the checkout, so the ``lock`` check had
nothing to compare (N/A). It rebuilt the tile, the tile's views, the top with its ECO
stage, the bump feed points and the hand-off views, ran ``signoff run`` on both
levels and then ``make check-own``. It took 170 minutes.

The rebuilt databases are the ones of the run records "dvt_tile routing 1" and
"dvt_top routing 1": ORFS's own hashes of every stage's database agree, for example::

   level     stage          this run               work tree
   dvt_tile  5_2_route      7aa5bd02b9b91d5b20c1   7aa5bd02b9b91d5b20c1
   dvt_top   4_1_cts        b37ce1252c21055482fb   b37ce1252c21055482fb
   dvt_top   5_2_route      4d0fe8216cb44a2f7714   4d0fe8216cb44a2f7714

and the ECO stage made the same eight tile-stage removals, the same two resizes and
the same 4,565 first-pass violations, routed to 0.

Results::

   SIGNOFF PASS dvt_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL dvt_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
   check-own: PASS

The top's only failure is the ``record`` item: ``runs/signoff.csv has no row for
dvt_top``. Commit 0c432df predates the commit that recorded the top's figures
(2092477), so the clone had no row to compare with. Every figure of the run equals the
recorded one (setup +18.96 ps, hold +7.80 ps, power 135.96 mW, 13,671 synthesized
cells). The top's sign-off was then run again in the same checkout, moved to commit
7e2a39a (documents, records and the copying of the mode SDCs into the hand-off; no
flow, constraint or RTL change), with its own output folder:

``signoff run signoff/dvt_top.toml -j 8 --out build/signoff/dvt_top_record``, 28
minutes::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dvt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

So both levels, rebuilt from a clean checkout, give SIGNOFF PASS, and the own checks
pass.

The own checks gave the figures of "dvt_top routing 1": clock insertion 338.2 to
403.3 ps and skew 65.1 ps at SS over 15,122 flops, scan shift through all 17 chains
of the final netlists, the four-state run on the netlists, tile utilization 55.8%,
SLVT 18.8% and 4.9%, and flat timing at both corners in both modes.

``make`` exits with an error because the top's sign-off failed the record item; the
own checks still ran, as the target runs each of its last three steps whatever the
others give.

After this run, in the work tree on the same databases, ``signoff run --release``
gave SIGNOFF PASS for both levels (dvt_tile: 27 passed; dvt_top: 30 passed), and
``signoff run signoff/dvt_top.toml --only drc --seed 2`` passed on another 154 of the
top's 767 windows.
