make signoff 8
==============

``make signoff`` was started from a fresh clone of commit 9628380 with an empty build
folder and ``HOME`` unset (``env -u HOME make signoff``) at 20:57 UTC. At 21:10, while
the tile was in its flow, the clone was fast-forwarded to 409d8e9, whose commits after
9628380 change the documents, the hand-off SDC writer (flow/handoff/write_sdc.tcl)
and the committed hand-off SDC files, and no input of a database; every stage from
``make handoff`` on ran on 409d8e9. The make ended at 00:47 UTC (3 hours 49 minutes)
with every step passing, no step run again by hand. It ran beside other work on the
machine (the top's sign-off and own checks in the work tree, and both levels' release
bars, each in a folder of its own).

Stage times: the tile from synthesis to its final database 23 minutes (to 21:21), the
tile's views for the top 3, the top from synthesis to global route 22 (21:25 to
21:47), its detailed route 36, its ECO stage 32 (to 22:57), ``make handoff`` 11,
the tile's sign-off 19, the top's 52 and ``make check-own`` 28.

The clone rebuilt both levels to the databases of the work tree's build of run record
"dvt_top routing 7", ECO run 4 (sha1 of the files)::

   dvt_tile  base/6_final.odb   77cd106204b2ddf3d024   (work tree: the same)
   dvt_top   base/5_1_grt.odb   126267250ce3a35f4009   (work tree: the same)
   dvt_top   base/5_2_route.odb c34c8bed521c1b292768   (work tree: the same)
   dvt_top   base/6_final.odb   13c4279c2296cb7182bc   (work tree: the same)
   dvt_top   eco/6_final.odb    d444b4a344e43e7aebb3   (work tree: the same)

and the top's hand-off SDC files to the same files as the work tree's ``make
handoff`` of 409d8e9. Its sign-off lines::

   SIGNOFF PASS dvt_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS dvt_top: 31 passed; not applicable: lock, frozen, antenna (faults 11 of 11, rebuilt 11 of 11)
   check-handoff-sdc: PASS (twelve sets, each within 0.001 ps)
   check-own: PASS

The lock item is not applicable in the clone, which stands where sign-off finds no
locked limits to compare; in the work tree both levels' lock items pass. The release
bars were run in the work tree, not in the clone (run record "dvt_top routing 7",
"The hand-off SDC in shift mode").
