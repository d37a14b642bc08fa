dvt_tile routing 4
==================

The tile of release 1.1 (run record "dvt_tile routing 3", run B) ended each scan chain
on a buffer beside the chain's last flop. With the chains stitched by clock group, the
last flop of a chain can sit anywhere in the tile, and the buffer of chain 9 sat about
88 um from its ``scan_out`` pin. At FF the tile's timing views then read tile 7's
``scan_out`` paths to the top 3.6 ps (func) and 22.1 ps (shift) better than flat timing,
and check-view-timing failed (run record "release 1.1").

Commit d00f4ee places each chain's output buffer beside its port, inside the core, in
the stitch step after global placement (``flow/scripts/scan_stitch.tcl``); detailed
placement legalises it. The tile was built again from a clean work folder with ``make
tile-clean`` and ``make tile-final`` (8 threads) and signed off with ``signoff run
signoff/dvt_tile.toml -j 8 --record`` on commit f350195, whose hand-off views come from
this database.

.. image:: dvt_tile_route_4.png
   :width: 180

Scan output buffers
-------------------

After placement (``3_place.odb``) the sixteen buffers sit 1.3 to 2.6 um west of their
pins on the east edge, each within 0.4 um of its pin's height::

   scan_out_buffer_0   45.900   2.700 -> scan_out[0]   48.480   2.880
   scan_out_buffer_9   46.494  56.160 -> scan_out[9]   48.480  56.256
   scan_out_buffer_15  46.872  91.530 -> scan_out[15]  48.480  91.968

The whole wire from each chain's last flop now lies ahead of the buffer, inside the
tile's own timing, and the view's output arc drives only the short net to the pin.

Results
-------

Figures from sign-off, except hold buffers (``make check-hold-buffers``) and the flow's
logs (global route, detailed route).

.. list-table::
   :header-rows: 1

   * - figure
     - routing 3, run B
     - routing 4
   * - die (um)
     - 48.60 x 95.04 (4,618.9 um2)
     - 48.60 x 95.04 (4,618.9 um2)
   * - cell area (sign-off)
     - 2,494.6 um2
     - 2,492.8 um2
   * - placed cells
     - 17,366
     - 17,337
   * - hold buffers (from a port, scan input only, other)
     - 405 (372, 9, 24)
     - 375 (351, 6, 18)
   * - setup at SS (WNS, TNS)
     - +53.0 ps, 0
     - +56.9 ps, 0
   * - hold at SS, at FF
     - +22.6 ps, +4.4 ps
     - +20.9 ps, +3.6 ps
   * - global-route overflow
     - 0
     - 0
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - wire length
     - 59,750 um
     - 59,743 um
   * - IR drop (VDD, VSS)
     - 0.18%
     - 0.19%, 0.16% (limit 0.3%)
   * - clock arrival at SS, skew (sign-off)
     - mean 200.3 ps, skew 26.9 ps
     - mean 202.2 ps, skew 26.1 ps
   * - power on the workload
     - 6.40 mW
     - 6.40 mW

Repair after the tree inserted 367 hold buffers and repair at global route 8. Global
routing on M2 to M5 had no overflow (M2 37.5%, M3 29.7%, M4 10.2%, M5 2.4% of its
resources). Stage times: synthesis 71 s, floorplan 57 s, placement 139 s, clock tree and
repair 48 s, global route 94 s, detailed route 607 s, fill, final report and GDS 78 s,
18 minutes in all.

Sign-off: ``SIGNOFF PASS dvt_tile: 28 passed; not applicable: frozen, macros, antenna,
levels, faults, record`` (the record item wrote the figures to ``runs/signoff.csv``).
The worst hold path at FF is internal (``u_config.sin_cut[5]_reg`` to
``u_intersect.u_products.sin_cut_1[5]_reg``, +3.6 ps), as in routing 3; the flow
repairs internal paths to 5 ps.

With the release bars, ``signoff run signoff/dvt_tile.toml --release -j 4 --out
build/signoff/release12/dvt_tile``, run in the work tree at commit bd1e778 with the
renewed tile figures in ``runs/signoff.csv``: ``SIGNOFF PASS dvt_tile: 29 passed; not
applicable: frozen, macros, antenna, levels, faults``. The same database, rebuilt in a
clean clone, gave SIGNOFF PASS there too (run record "make signoff 3").

check-view-timing, run alone on this tile with the top of run A of run record "dvt_top
routing 5" (``make check-view-timing``, both corners and modes), passes every group;
tile 7's setup into the top reads 5.5 ps (func) and 5.7 ps (shift) worse through the
views than flat at SS, and 3.9 ps and 4.4 ps worse at FF, where release 1.1 read them
3.6 ps and 22.1 ps better.
