make signoff 4
==============

``make signoff`` was started at 14:04 UTC from a fresh clone of this repository at
commit 121095d, with an empty build folder and ``HOME`` unset (``env -u HOME make
signoff``). While its top was at the base flow's detailed route, the clone was
fast-forwarded to commit d8df63d, whose only change to the flow is the ECO stage's
handling of non-default rules (run record "dvt_top routing 5", runs E and F), so that
the ECO stage ran with it. Every stage before the ECO stage has the same inputs at
both commits.

The clone rebuilt both levels to the databases of the work tree (sha1 of the files)::

   dvt_tile  base/6_final.odb   77cd106204b2ddf3d024   (work tree: the same)
   dvt_top   base/6_1_fill.odb  539432b8650a79361a0c   (work tree, run F: the same)
   dvt_top   eco/6_final.odb    e23524d23667f128f521   (work tree, run F: the same)

and its hand-off text views equal those that the work tree wrote for run F. Its ECO
stage routed as the work tree's did (53 nets' rules set aside, no ``DRT-1231``).

The tile's sign-off in the clone, at d8df63d::

   SIGNOFF PASS dvt_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The make's next step, the top's sign-off, started on the committed files of d8df63d,
whose hand-off, pending list and runs/signoff.csv were still those of run B. It was
stopped after its first items (electrical had failed on the pending row that asks for
its own removal), and so was the make.

The clone was then fast-forwarded to 671b9d3 (run F's hand-off, the empty pending
list and runs/signoff.csv renewed), and the make's last two steps were run in it by
hand, in the make's order, with ``HOME`` unset::

   signoff run signoff/dvt_top.toml -j 8
   SIGNOFF PASS dvt_top: 32 passed; not applicable: frozen, antenna

Its ``make check-own`` was stopped, since commit 7f79e5d had by then changed the flat
and view timing checks (run record "dvt_top routing 5", "Own checks on run F"). The
clone was fast-forwarded to 7f79e5d, and the same two steps were run again::

   signoff run signoff/dvt_top.toml -j 8
   SIGNOFF PASS dvt_top: 32 passed; not applicable: frozen, antenna (faults 10 of 10, record 17 of 17, rebuilt 11 of 11)

   make check-own
   check-own: PASS

Between 121095d and 7f79e5d the only changes that reach a database are those of
d8df63d to the ECO stage, which the clone ran with; the rest are hand-off views, the
pending list, runs/signoff.csv, the two check scripts and records. So the databases
and the results above are those that ``make signoff`` gives on 7f79e5d, but the make
itself did not run on that one commit from its start to its end: it ran on 121095d
and d8df63d, and its last two steps were rerun by hand.
