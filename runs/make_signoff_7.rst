make signoff 7
==============

``make signoff`` was started from a fresh clone of commit ef0b479 with an empty build
folder, at 14:47 UTC, and stopped at 16:55 during the top's detailed route, once the
top's sign-off on the work tree's database of the same flow had shown that its ECO
result fails check-clock (run record "dvt_top routing 7"). It is not a pass. Until it
was stopped it rebuilt the databases to the same files as the build of run record
"dvt_top routing 7"::

   dvt_tile  base/6_final.odb   77cd106204b2ddf3d024   (release 1.1.1 and routing 7: the same)
   dvt_top   base/5_1_grt.odb   126267250ce3a35f4009   (routing 7: the same)

The tile took 46 minutes to its final database, and the top 36 minutes from
synthesis to global route. No ``make signoff`` has run from a clean clone to its end
on the RTL of 141afde.
