Release 1.1.1
=============

Release 1.1.1 balances the top's clock tree with its SRAM feeds (run record "dvt_top
routing 6"). The tile's database is that of release 1.1 (run record "dvt_tile routing
4"); the RTL, the targets and the locked testbench are unchanged (``signoff lock``
passes). This record lists the runs of the release and their commits.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ``signoff run signoff/dvt_top.toml -j 8 --record`` (work tree)
     - 0467874, with the hand-off of f7a93e4; 5c9f714 landed during the run
     - SIGNOFF PASS, 31 passed; faults 11 of 11; figures written to runs/signoff.csv
       (committed in f7a93e4)
   * - ``make check-own`` (work tree, sign-off's extraction)
     - f7a93e4 (records and documents uncommitted)
     - check-own: PASS
   * - ``signoff run signoff/dvt_top.toml -j 6 --release`` (a worktree of f7a93e4)
     - f7a93e4
     - SIGNOFF PASS, 32 passed (faults 11 of 11, record 17 of 17, rebuilt 11 of 11, mutants 2 of 2); not applicable: frozen, antenna
   * - ``signoff run signoff/dvt_tile.toml -j 4 --release`` (a worktree of f7a93e4)
     - f7a93e4
     - SIGNOFF PASS, 29 passed; not applicable: frozen, macros, antenna, levels, faults
   * - ``env -u HOME make signoff`` (clean clone)
     - f7a93e4
     - rc 0 in 2 h 51 min: both levels rebuilt to the work tree's databases; SIGNOFF PASS dvt_tile (29) and dvt_top (32), check-own: PASS (run record "make signoff 5")
   * - ``.ci/run`` (clean clone, ``HOME`` unset)
     - dbee33d (later commits change only records and documents)
     - passed (rc 0), 25.4 minutes

The worktree of f7a93e4 shares the work tree's build folder, and each of its runs
wrote its reports to a folder of its own (``--out``). The tile's figures in
runs/signoff.csv are those of ``--record`` at f350195 (release 1.1), since its
database did not change.

Not run
-------

- ``--record`` on the tile (its database and its figures are those of 1.1).
- The flow's ``make lvs``, which fails as installed; sign-off's own LVS item ran.
