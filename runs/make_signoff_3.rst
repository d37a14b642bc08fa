make signoff 3
==============

``make signoff`` was started from fresh clones of this repository, each with an empty
build folder, for the changes that follow release 1.1. It has not run to its end on one
commit; this record says how far each attempt went.

Attempt 1, commit bc23c63 (08:47 to 10:36 UTC). The clone rebuilt the tile and the top
with its ECO stage and the hand-off. The databases were the same as the work tree's
(sha1 of the files)::

   dvt_tile  6_final.odb        77cd106204b2ddf3d024   (work tree: the same)
   dvt_top   base/6_1_fill.odb  2543a26abaa65226c427   (work tree: the same)
   dvt_top   eco/6_final.odb    57bd92c359b2c7170ee4   (work tree: the same)

Its tile sign-off failed ``rebuilt`` (2 of 11 views passed), since the committed hand-off at
bc23c63 was still that of release 1.1. The attempt was stopped during the top's
sign-off, once the work tree's sign-off of the same top had failed (run record
"dvt_top routing 5", run A).

Attempt 2, commit bd1e778, fast-forwarded to d2f36a9 (the hand-off of run B) during the
flow (10:36 UTC on). It rebuilt the tile and the top to the work tree's databases::

   dvt_tile  6_final.odb        77cd106204b2ddf3d024   (work tree: the same)
   dvt_top   eco/6_final.odb    7cd82f3e71abe0e2af24   (work tree, run B: the same)

and gave::

   SIGNOFF PASS dvt_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The top's sign-off then failed ``rebuilt`` on one view: the top's slow Liberty view
held the two timing groups of ``rst_n`` (towards ``clk`` and ``clk_axi``) in the other
order than the committed one, from the same database. Commit 772a965 writes each pin's
groups in order of their related pin; the tile's views come out byte for byte as
before. The attempt's top sign-off was stopped there: its database was run B's, which
had failed a slew in the work tree.

The clone was then fast-forwarded to 772a965 and ran ``make top-final top-bumps
handoff`` again, which reruns only the ECO stage (with the repeaters of commit 6738761)
and what follows. Its ECO stage went through the same ``DRT-1231`` rounds as the work
tree's (run record "dvt_top routing 5", run C), stopping at the same two scan inputs,
and was stopped with run C.

Not done: ``make signoff`` from a clean checkout, in one run on one commit, to the end
of ``make check-own``.
