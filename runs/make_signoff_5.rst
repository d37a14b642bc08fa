make signoff 5
==============

``make signoff`` was run from a fresh clone of this repository at the release commit
f7a93e4, with an empty build folder and ``HOME`` unset (``env -u HOME make
signoff``), from 22:36 to 01:27 UTC (2 hours 51 minutes, 10,241 s; the make returned 0), on that one commit from its
start to its end, with no step run again by hand. It ran beside other work on the
machine (the release runs of both levels and CI, in folders of their own).

The clone rebuilt both levels to the databases of the work tree (sha1 of the files)::

   dvt_tile  base/6_final.odb   77cd106204b2ddf3d024   (work tree: the same)
   dvt_top   base/6_1_fill.odb  a58f9be940bbcc6bb476   (work tree: the same)
   dvt_top   eco/6_final.odb    53f81656220d09f47aa8   (work tree: the same)

Its sign-off lines::

   SIGNOFF PASS dvt_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS dvt_top: 32 passed; not applicable: frozen, antenna (faults 11 of 11, record 17 of 17, rebuilt 11 of 11)
   check-own: PASS

The commits after f7a93e4 change only records and documents (run records, README,
doc/release.rst), and no input of a database.
