make signoff 6
==============

``make signoff`` was started twice from a fresh clone of this repository with an
empty build folder and ``HOME`` unset (``env -u HOME make signoff``). Neither run
reached its sign-off step, and neither is a pass.

The first, on commit 185bb99 (the mended RTL), started at 07:55 UTC. It rebuilt the
tile to the database of release 1.1.1 (sha1 ``77cd106204b2ddf3d024``) and was stopped
during the top's detailed route at 09:48, after its tree step had left bank 4 outside
its window (run record "dvt_top routing 7").

The second, on commit f9fde34 (the tree step that takes late nets), started at 09:51
UTC and was stopped at 12:36, in the top's ECO stage. Until then it rebuilt every
database to the same file as the build of run record "dvt_top routing 7"::

   dvt_tile  base/6_final.odb   77cd106204b2ddf3d024   (release 1.1.1: the same)
   dvt_top   base/5_1_grt.odb   126267250ce3a35f4009   (routing 7: the same)
   dvt_top   base/6_1_fill.odb  384dccd2553c36a8d18a   (routing 7: the same)
   dvt_top   base/6_final.odb   13c4279c2296cb7182bc   (routing 7: the same)

It was stopped because the ECO stage of f9fde34 leaves 9 cut spacing violations on
this top (run record "dvt_top routing 7", "ECO"), which commit 6ae17ab mends. No
``make signoff`` has run from a clean clone on 6ae17ab or a later commit.
