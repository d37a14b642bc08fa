Release 1.1
===========

Release 1.1 takes back the area and power that the layout of 1.0.1 spent for no
function, with the same RTL, targets and testbench. This record covers the sign-off
runs and own checks of the release. The first layouts were those of run records
"dvt_tile routing 3" (run B) and "dvt_top routing 4", and the sections up to "Not run"
are about them. The release's layouts are the tile of "dvt_tile routing 4" and the
top of "dvt_top routing 5" run F (section "Tile of routing 4 and top of routing 5").

Hold buffers
------------

``make check-hold-buffers`` (``scripts/count_hold_buffers.tcl``) follows each instance
named ``hold*`` back to its source and forward through buffers and inverters to the
pins that it finally drives. On the databases of 1.0.1 it fails both limits::

   FAIL  hold_buffers         1419 of 18373 cells (7.7%), at most 800
   FAIL  hold_buffers         3976 of 19125 cells (20.8%), at most 1500

and on those of 1.1 it passes::

   pass  hold_buffers         405 of 17366 cells (2.3%), at most 800
   pass  hold_buffers         1019 of 15987 cells (6.4%), at most 1500

The check also fails on a database that is not routed, on one of the other level, on a
missing database and on a limit that is not a count. Its planted fault
(``tests/faults/tile_hold_buffers_added.tcl``) renames 500 of the tile's other
buffers as hold buffers, and the check then counts 906 and fails.

SRAM clock skew
---------------

check-clock measures each SRAM's clock pin against the mean clock arrival of the
registers whose outputs reach its other inputs. On the top of 1.0.1 all ten SRAMs fail
at both corners (1.0 to 16.7 ps behind their registers). With the first window of 50
to 90 ps at SS, the routed top of 1.1 failed at bank 7, 94.3 ps ahead; the window's
upper end was then derived again as 114.6 ps of setup at zero skew less the flow's
20 ps setup margin, 95 ps (specification, "SRAM clock skew"). Bank 7's pins keep
+228.8 ps of setup at SS. The planted fault (``tests/faults/sram_clock_late.tcl``) swaps
the buffer that clocks the first event buffer for a weak cell, and the check then
reads that SRAM 169.9 ps behind at SS on a placed database and fails.

Sign-off
--------

=======================================  =========  =====================================
run                                      commit     verdict
=======================================  =========  =====================================
``dvt_tile.toml --record -j 7``          63cd2b1    SIGNOFF PASS, 28 passed
``dvt_tile.toml --release -j 6``         63cd2b1    SIGNOFF PASS, 29 passed
``dvt_top.toml --record -j 8``           63cd2b1    SIGNOFF FAIL: clocks (one clock pin
                                                    slew), faults (check-clock's clean
                                                    run); the ECO fix followed
``dvt_top.toml --record -j 8``           2a01b36    SIGNOFF PASS, 31 passed, faults 10
                                                    of 10, rebuilt 11 of 11
``dvt_top.toml --release -j 8``          2a01b36    SIGNOFF PASS, 32 passed, record 17 of 17
=======================================  =========  =====================================

The tile's database is the same for both commits; commit 2a01b36 changed only the top's
ECO stage, the SRAM skew window, the hand-off views of the top and documents. The top's
``--release`` run wrote to ``build/signoff/release11/dvt_top``. Mutants: tile 29 of 30
and 18 of 20 at the release (the tile bench is not counted there), top 30 of 30 and 17
of 20, the survivors of 1.0.1 (review rows V2 to V8). Coverage: top 99.5% of lines and
98.8% of branches, tile 99.4% and 96.8% from the top-level bench.

Own checks
----------

``make check-own`` on commit 2a01b36, after the top's sign-off, failed one check::

   check-own: FAIL: check-view-timing

Every other check passed: four-state, scan shift (tile 16 chains of 96 to 97 stages,
top 17 of 119 to 951), clock (with the SRAM windows: 55.6 to 93.9 ps ahead at SS, 35.4
to 56.3 ps at FF), utilization (tile 58.4%, channels 5.40 um), SLVT (tile 23.5%, top
7.1%), flat timing (channels at least 437.4 ps of setup at SS and 44.0 ps of hold at
FF), hand-off SDC (every port slack within 0.001 ps of sign-off's) and hold buffers.

check-view-timing reads tile 7's setup into the top better through the tile's views
than flat timing at FF::

   FAIL  u_tile_7 to top setup       70     637.5     641.1     +3.6  u_tile_7/scan_out[14]    (func)
   FAIL  u_tile_7 to top setup       70    4769.6    4791.7    +22.1  u_tile_7/result_out_jet_end  (shift)

The pins that flat timing reads worst are ``scan_out[14]`` and ``scan_out[9]``. The
chains now end where their last clock group ends, and the stitch places each chain's
output buffer beside its last flop. In the tile of 1.0.1 the buffer of chain 9 sat
1.8 um from its pin; now it sits at (3.4, 13.2) um and its net runs to the pin at
(48.5, 56.3) um, about 88 um. That long net at the tile's boundary, which the view
turns into a table of delays against the outside load, is the likely cause; no run has
shown how the difference arises. The fix is to place the buffer beside its port, which needs the tile
and the top built again. The check stays failing and is listed in
``signoff/pending``, as a row of the project's own. That row was added after the
``--release`` runs above, which ran with the list empty.

Not run
-------

``make signoff`` from a clean checkout was not run on release 1.1. Its two and a half
hours did not fit the session after the layouts were built. The databases were built
in work trees: the tile with ``make tile-final`` into a folder of its own and moved to
``build/dvt_tile``, and the top's ECO stage in a copy of the top's work folder, whose
results were copied back. Release 1.0.1's clean rebuild reproduced its databases
exactly (run record "make signoff 2"), but for 1.1 this is still to be shown. For the layouts of the last section it was shown: run record "make
signoff 4".

Tile of routing 4 and top of routing 5
--------------------------------------

The failure above was fixed at its cause in the tile's scan stitch, and both levels
were built again (run records "dvt_tile routing 4" and "dvt_top routing 5"). The top
of routing 5 run F, on that tile, replaces the databases named at the head of this
record; its flow is that of commit d8df63d, the tile's that of d00f4ee onwards.

==================================================  =========  =========================================================
run                                                 commit     verdict
==================================================  =========  =========================================================
``dvt_tile.toml --record -j 8``                     f350195    SIGNOFF PASS, 28 passed
``dvt_tile.toml --release -j 8``                    f350195    SIGNOFF PASS, 29 passed
``dvt_tile.toml -j 8`` (clean clone, make signoff)  d8df63d    SIGNOFF PASS, 29 passed
``dvt_top.toml --record -j 8``                      f2f418c    SIGNOFF PASS, 31 passed
``dvt_top.toml --release -j 8``                     671b9d3    SIGNOFF PASS, 32 passed, record 17 of 17
``dvt_top.toml -j 8`` (clean clone)                 671b9d3    SIGNOFF PASS, 32 passed
``dvt_top.toml --release -j 8``                     7f79e5d    SIGNOFF PASS, 32 passed, faults 10 of 10, record 17 of 17
``dvt_top.toml -j 8`` (clean clone, make signoff)   7f79e5d    SIGNOFF PASS, 32 passed, faults 10 of 10, record 17 of 17
``dvt_tile.toml --release -j 8``                    7f79e5d    SIGNOFF PASS, 29 passed
==================================================  =========  =========================================================

Commit f2f418c committed run F's hand-off views and emptied ``signoff/pending``;
671b9d3 renewed runs/signoff.csv from the ``--record`` run; 7f79e5d changed the flat and
view timing checks (below). The ``--release`` runs wrote to
``build/signoff/release12/dvt_tile``, ``build/signoff/release13/dvt_top``,
``build/signoff/release13b/dvt_top`` and ``build/signoff/release13b/dvt_tile``. The ``--release`` run at 671b9d3 was still in
its faults item when the check scripts of 7f79e5d were written into the work tree, so
its copies may hold either version; it is listed, and the run at 7f79e5d stands.

Hold buffers, before and after (``make check-hold-buffers`` on each final database)::

   1.0.1        tile 1,419   top 3,976
   1.1 (first)  tile   405   top 1,019   (dvt_tile routing 3, dvt_top routing 4)
   1.1          tile   375   top 1,208   (dvt_tile routing 4, dvt_top routing 5 run F)

The top's 1,208 are 238 from ports, 53 at SRAM pins, 254 at scan inputs only, 5 at
tile pins and 658 other; the 10 ps of input hold margin added in routing 5 cost about
190 of them.

Own checks on run F: ``make check-own`` at 671b9d3 passed every check but
check-view-timing, which failed four items in shift mode (two scan connections from
tile 5 to tile 6 through top hold buffers, launched behind a clock gate whose test
enable shift mode holds at 1, untimed flat; run record "dvt_top routing 5", "Own
checks on run F"). Commit 7f79e5d lets the clock through such gates in the flat and
view sessions; check-flat-timing and check-view-timing then passed at both corners and
modes on the same databases. ``make check-own`` in the clean clone of run record "make signoff 4", at 7f79e5d,
after its top sign-off, passed every check (``check-own: PASS``).
