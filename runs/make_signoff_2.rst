make signoff 2
==============

``make signoff`` ran from a fresh clone of commit 5ac4eef, with an empty build folder
and no copy of the locked limits beside the checkout (so the ``lock`` check had nothing
to compare, N/A). It rebuilt the tile, the tile's views, the top with its ECO stage, the
bump feed points and the hand-off, ran ``signoff run`` on both levels and then ``make
check-own``. While the flow ran, before its sign-off step, the checkout was
fast-forwarded to commit 457f144, which changes only runs/signoff.csv (the top's
recorded figures), so that the record item had the top's row to compare with. The run
took 147 minutes, from 16:01 to 18:28 UTC.

The rebuilt databases are those of run records "dvt_tile routing 2" and "dvt_top
routing 2". ORFS's hashes of the stage databases and the final databases agree::

   level     database                 this run               work tree
   dvt_tile  5_2_route                8bafd73f06da0409ffe4   8bafd73f06da0409ffe4
   dvt_tile  6_1_fill                 a640717c9c474fb65e9b   a640717c9c474fb65e9b
   dvt_top   5_2_route                d4f891da35eadd025836   d4f891da35eadd025836
   dvt_top   6_1_fill                 ecd16d554f01564d7a63   ecd16d554f01564d7a63
   dvt_top   eco/6_final.odb (sha1)   c093663396c4addcfe20   c093663396c4addcfe20

The GDS files differ, in their time stamps. The ECO stage again had nothing to change.

Results::

   SIGNOFF FAIL dvt_tile (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF FAIL dvt_top (not signed off): 30 passed; failed: levels; not applicable: lock, frozen, antenna
   check-own: PASS

The tile failed one item, ``rebuilt``::

   fail handoff/dvt_tile/dvt_tile.lef: differs from build/handoff/dvt_tile/dvt_tile.lef

The first line of the tile's LEF and Liberty views named the tile database by its
absolute path, which differs between checkouts (the Liberty views passed within the
item's tolerance, the LEF did not). The top failed only ``levels``, which reads the
tile's verdict. Every recorded figure of both levels was equal to the record (tile 16
of 16, top 17 of 17), the top's rebuilt views and its eight faults passed, and the own
checks passed.

Commit 13c01f1 writes the path from the project root and rebuilds the committed tile
views with it (no other line changes). In the same checkout, moved to 13c01f1, the
tile's views and the hand-off were built again and both levels signed off again::

   make top-tile-views && make handoff
   signoff run signoff/dvt_tile.toml -j 12
   signoff run signoff/dvt_top.toml -j 12

This took 43 minutes::

   SIGNOFF PASS dvt_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS dvt_top: 31 passed; not applicable: lock, frozen, antenna

with the rebuilt views 11 of 11 at each level, the top's faults 8 of 8 and every
recorded figure equal to the record.

The top's database was not rebuilt after the views were written again: the views
differ from the ones it was built with only in that first comment line.

After this run, ``signoff run --release`` gave SIGNOFF PASS on both levels in the work
tree (dvt_tile: 29 passed; dvt_top: 32 passed, record 17 of 17), and ``.ci/run`` passed
from a fresh clone of commit 13c01f1 with ``HOME`` unset, in 22 minutes.
