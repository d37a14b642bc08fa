===============================
Mahanadi-DVT integration notes
===============================

``dvt_top`` is a hardened block of 585.8 x 129.6 um on ASAP7. It contains eight
hardened intersection tiles (``dvt_tile``, 50.49 x 98.82 um each) in one row and ten
SRAM macros, and it runs at 1.122 GHz. Its ports, registers and behaviour are
specified in the Mahanadi-DVT interface, and its design in the Mahanadi-DVT
specification. These notes cover what the chip must provide and what it gets.

Both levels are signed off (run records "dvt_tile routing 1" and "dvt_top routing
1"). Figures marked as measured come from those runs and from the project's own
checks on the same databases.


Hand-off views
==============

``make handoff`` collects every view of both levels in ``build/handoff/dvt_tile/``
and ``build/handoff/dvt_top/``. The tile's come from
``build/dvt_tile/results/asap7/dvt_tile/base/`` and ``build/dvt_top/views/``, and
the top's from its database after the ECO stage,
``build/dvt_top/results/asap7/dvt_top/eco/``.

========  ==================================  ==================================  ========================
View      ``dvt_tile``                        ``dvt_top``                         Built by
========  ==================================  ==================================  ========================
GDS       ``dvt_tile.gds``                    ``dvt_top.gds``, with the tile's    ``make tile-final``,
                                              GDS merged in                       ``make top-final``
netlist   ``dvt_tile.v``                      ``dvt_top.v``                       the same
SPEF      ``dvt_tile.spef``                   ``dvt_top.spef``                    the same
LEF       ``dvt_tile.lef``                    ``dvt_top.lef``                     ``make top-tile-views``,
                                                                                  ``make handoff``
Liberty   ``dvt_tile_slow.lib``,              ``dvt_top_slow.lib``,               the same
          ``dvt_tile_typical.lib``,           ``dvt_top_typical.lib``,
          ``dvt_tile_fast.lib``               ``dvt_top_fast.lib``
SDC       ``dvt_tile_func.sdc``,              ``dvt_top_func.sdc``,               committed in
          ``dvt_tile_shift.sdc`` (sign-off),  ``dvt_top_shift.sdc`` (sign-off),   ``constraints/``; the
          ``dvt_tile.sdc`` (the flow's)       ``dvt_top.sdc`` (the flow's)        flow's from the flow
========  ==================================  ==================================  ========================

``signoff run signoff/LEVEL.toml`` also writes its own extraction for each corner
(``build/signoff/LEVEL/parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``) and the
netlist that goes with it (``build/signoff/LEVEL/layout/final.v``). These are the
parasitics that the signed-off timing used.

The Liberty models of both levels are written from the routed databases with
propagated clocks, one corner a session and without the SDC's driving cells, so their
arcs include the level's own clock insertion. They keep the SDC's 5% derates, which a
timing run that reads them applies again. Compared on the routed top, the tile's views
read the top-to-tile and tile-to-top paths 7 to 72 ps better than flat timing of both
netlists with sign-off's parasitics (top to tile 0 setup at SS: 187.0 ps by the views,
114.8 ps flat; tile 7 to top hold at FF: 23.6 against 16.1 ps), so the views are not
pessimistic. Flat timing is the reference at the boundary: every channel and
boundary passes there, with at least 114.8 ps of setup at SS and 16.1 ps of hold at
FF.
The SDC files take their port delays from the mean clock arrival at the level's port
registers with ``at_mean_arrival``, which they source from the sign-off
installation. A chip-level timing run that reads them needs the same procedure, or
the delays restated against its own clock arrivals.


The tile as a hardened block
============================

The top places the tiles unrotated at x = 49.248 + 55.728 k, y = 21.6 (lower left,
k = 0 to 7), which leaves 5.24 um channels with hard placement blockages between
them. Neighbouring tiles connect by straight wires across each channel.

==================  =====  ==================================================================
Pins                Layer  Place
==================  =====  ==================================================================
bus and scan pins   M4     west inputs and east outputs at exactly matched heights, one pin
                           every 8 tracks, stream and configuration from the top of the
                           edge down, result from the bottom up, scan chain i in the middle
                           of the i-th sixteenth of the edge
``clk``             M5     middle of the south edge
``scan_en``         M5     one strap pitch (2.7 um) west of ``clk``
``scan_mode``       M5     one strap pitch east of ``clk``
``VDD``, ``VSS``    M6     straps across the tile, 5.4 um pitch, joined by the top's M7 straps
==================  =====  ==================================================================

The tile routes its signals on M2 to M5. Every bus and scan port is timed with 460 ps
outside the tile on each side, with minimum delays of 10 ps on inputs and -25 ps on
outputs, counted from the tile's mean clock arrival at its port flops. The top's clock
tree must therefore bring the mean arrivals of adjacent tiles within 23 ps of each
other. The Mahanadi-DVT specification derives these budgets in its section "Tile
port budgets". Inside the routed tile the clock insertion is 200 to 227 ps at SS,
measured from the tile's clock pin with its SDC's driving cell. In the routed top the
eight tile pins are reached within 6 ps of each other (170.5 to 176.4 ps at SS).
``make check-flat-timing`` times the two levels together from their netlists and
parasitics.


Power and IR drop
=================

The block's supply pins are its M9 straps, 2.0 um wide at a pitch of 6.25 um per
VDD and VSS pair, over M8 straps of 2.0 um at 6.0 um. M8 and M9 carry power alone,
and M7 straps (0.544 um at 2.7 um) join the tiles' M6 pins. The static IR drop limit of 2%
per rail is shared between the levels, because their drops add.

=========================  ======================================================
Item                       Value
=========================  ======================================================
limit inside a tile        0.3% per rail (routed tile: 0.17% VDD, 0.16% VSS)
limit in the top           1.7% per rail (routed top: 1.53% VDD, 1.50% VSS, worst
                           over the bank columns at the east edge)
SRAM power for the drop    2 mW each, full rate, ten macros
feed points                bumps every 50 um on each rail in three rows, each a
                           16 um pad modelled as five points along one M9 strap
                           of its rail (``signoff/dvt_top.bumps.toml``, written
                           by ``make top-bumps`` from the routed grid)
=========================  ======================================================

The bump pitch and footprint are an assumption of this design, which the chip's
bump plan and package must meet. A coarser bump pitch over the block, or feeds that
reach the M9 straps through a narrower footprint, will raise the drop above the
top's share, and the static analysis must then be repeated with the chip's own feed
points.


Clocks
======

=============  ============  ==============================  =================
Clock          Period        Source                          Insertion limit
=============  ============  ==============================  =================
``clk``        0.891 ns      chip's clock controller         595 ps to any flop,
                                                             tiles included
``clk_axi``    1.782 ns      chip's clock controller,        420 ps
                             ``clk`` / 2
=============  ============  ==============================  =================

``clk_axi`` is generated outside the block by the chip's clock controller as ``clk``
divided by two, with its rising edges aligned to those of ``clk`` at the pins. The
two are timed as synchronous clocks, and transfers between them are single-cycle
paths, so the chip must deliver them from one source with matched latency. The
insertion limits let the chip balance the tagger with the track-jet finder and the
decision logic, and skew over each clock's flops is at most 100 ps. Measured on the
routed top with sign-off's parasitics (``make check-clock``), ``clk`` reaches its
15,122 flops, the tiles' included, in 338 to 403 ps at SS (skew 65 ps) and 210 to
249 ps at FF (skew 39 ps), and ``clk_axi`` its 119 flops in 338 to 353 ps at SS
(skew 15 ps). Both clock pins
are on the south edge. In shift mode both pins run at 200 MHz with rising edges
aligned.


Port timing
===========

External delays are counted from the mean clock arrival at the block's port
registers, so the block's own insertion is not charged to them. For example, a
``trk_`` word must be at the pin no later than 400 ps after the clock reaches the
``trk_`` input registers on average. Neighbouring blocks drive every input with
``BUFx4_ASAP7_75t_L`` and load every output with 10 fF.

=================================  ===========  ===========================  ===========
Ports                              Clock        Functional mode              Shift mode
=================================  ===========  ===========================  ===========
``trk_valid``, ``trk_data``        ``clk``      input 400 ps, minimum 0      2,000 ps
``tag_valid``, ``tag_data``        ``clk``      output 360 ps, minimum 0     2,000 ps
``s_axi_*``                        ``clk_axi``  890 ps each way, minimum 0   2,000 ps
``scan_in[15:0]``,                 ``clk``      356 ps each way, minimum 0   2,000 ps
``scan_out[15:0]``
``scan_in[16]``, ``scan_out[16]``  ``clk_axi``  712 ps each way, minimum 0   2,000 ps
=================================  ===========  ===========================  ===========

The ``trk_`` inputs reach their register within two buffers of the pin, and the
``tag_`` outputs and every AXI4-Lite output, the ready signals included, are driven
straight from flops. ``scan_en`` and ``scan_mode`` are held static in each mode.


Resets
======

``rst_n`` (core) and ``s_axi_aresetn`` (AXI4-Lite) are active low and asynchronous at
the pins. Inside, each is synchronized in its own clock domain by three plain flops,
in assertion as well as release, so the logic enters and leaves reset three cycles
of its own clock after the pin changes. Each reset must be held low for at least
16 cycles of its own clock (``clk`` for ``rst_n``, ``clk_axi`` for
``s_axi_aresetn``), with the clocks running throughout. Either reset may be used
alone, with the outcome that the Mahanadi-DVT interface gives in its section
"Resets at the ports". In the functional mode the path from each pin to its
synchronizer is bounded to one period of its domain, and it has no hold
requirement. In scan mode the pins drive the resets
directly, past the synchronizers.


Scan
====

Every flop is a scan flop, and there are 17 chains:

=================  ===========  ============================================================
Chains             Clock        Path
=================  ===========  ============================================================
0 to 15            ``clk``      from ``scan_in[i]`` through the top's flops west of the
                                row's middle, the eight tiles from west to east and the
                                top's flops east of the middle, to ``scan_out[i]``
16                 ``clk_axi``  the AXI4-Lite domain of the top
=================  ===========  ============================================================

The chains shift at 200 MHz with ``scan_en`` = 1 and ``scan_mode`` = 1. The scan
flops are ``SDFH`` cells whose scan output is their inverting ``QN``, so the data
is inverted at every stage. A chain delivers its pattern inverted when its flops
and inverters add up to an odd number. ``scripts/scan_chains.tcl`` lists each
chain's length and inversions from the database, and ``make check-scan`` shifts a
pattern through every chain in simulation. A tile holds 1,542 flops, about 96 a
chain. Clock gates take their test enable from ``scan_en``. Only the functional and
shift modes are constrained, so capture at speed is not covered by this hand-off.


SRAM models
===========

The event buffers (two ``fakeram_256x64``, 16.72 x 42.0 um) and the histogram banks
(eight ``fakeregfile_128x64``, 8.36 x 33.6 um) are the kit's SRAM models, behind the
wrappers ``dvt_sram_sp256x64`` and ``dvt_sram_2p128x64``. Their Liberty files give the
typical corner only (clock to read data 218 ps, setup and hold 50 ps), which serves
both the slow and the fast corner. The top's SDC files therefore derate their
timing by 10%, and every figure that rests on it is an estimate. They have no
layout, so the top's GDS leaves them empty. The kit's simulation model of the register file has the
wrong ports, so the project uses its own (``sim/fakeregfile_128x64.v``). The chip
must put real macros with the same ports and the same or better timing in their
place, and repeat the top's timing and IR analysis with their own models.
