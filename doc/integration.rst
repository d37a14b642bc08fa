===============================
Mahanadi-DVT integration notes
===============================

``dvt_top`` is a hardened block of 568.512 x 105.84 um on ASAP7. It contains eight
hardened intersection tiles (``dvt_tile``, 48.600 x 95.040 um each) in one row and ten
SRAM macros, and it runs at 1.122 GHz. Its ports, registers and behaviour are
specified in the Mahanadi-DVT interface, and its design in the Mahanadi-DVT
specification. These notes cover what the chip must provide and what it gets.

The present databases are the tile of run record "dvt_tile routing 4" and the top of
run record "dvt_top routing 7" (ECO run 4), on the RTL of commit 141afde. Both give
SIGNOFF PASS, and the own checks pass on them.
Figures marked as measured come from the present databases and from the project's own
checks on them, and each names its run. The hand-off views committed in ``handoff/``
are those of the present databases.


Hand-off views
==============

``make handoff`` collects every view of both levels in ``build/handoff/dvt_tile/``
and ``build/handoff/dvt_top/``. The tile's come from
``build/dvt_tile/results/asap7/dvt_tile/base/`` and ``build/dvt_top/views/``, and
the top's from its database after the ECO stage,
``build/dvt_top/results/asap7/dvt_top/eco/``.

=========  ==================================  ==================================  ========================
View       ``dvt_tile``                        ``dvt_top``                         Built by
=========  ==================================  ==================================  ========================
GDS        ``dvt_tile.gds``                    ``dvt_top.gds``, with the tile's    ``make tile-final``,
                                               GDS merged in                       ``make top-final``
netlist    ``dvt_tile.v``                      ``dvt_top.v``                       the same
SPEF       ``dvt_tile.spef``                   ``dvt_top.spef``                    the same
LEF        ``dvt_tile.lef``                    ``dvt_top.lef``                     ``make top-tile-views``,
                                                                                   ``make handoff``
Liberty    ``dvt_tile_slow.lib``,              ``dvt_top_slow.lib``,               the same
           ``dvt_tile_typical.lib``,           ``dvt_top_typical.lib``,
           ``dvt_tile_fast.lib``               ``dvt_top_fast.lib``
SDC        ``dvt_tile_MODE_CORNER.sdc``,       ``dvt_top_MODE_CORNER.sdc``,        ``make handoff``; the
           MODE ``func`` or ``shift``, CORNER  the same six;                       flow's from the flow
           ``slow``, ``typical`` or ``fast``;  ``dvt_top.sdc`` (the flow's)
           ``dvt_tile.sdc`` (the flow's)
pin order  ``dvt_tile_pin_order.txt``          ``dvt_top_pin_order.txt``           ``make handoff``
=========  ==================================  ==================================  ========================

``signoff run signoff/LEVEL.toml`` also writes its own extraction for each corner
(``build/signoff/LEVEL/parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``) and the
netlist that goes with it (``build/signoff/LEVEL/layout/final.v``). These are the
parasitics that the signed-off timing used.

The Liberty models of both levels are written as described in `Tile timing views`_.
The hand-off SDC files stand alone. ``flow/handoff/write_sdc.tcl`` reads the level's
final database and SPEF at one corner, applies the project's constraints of one mode
as sign-off does, and writes them out again with their comments and groups, with the
clock reference of every port budget written as numbers (see `Clock reference`_).
Since that reference differs between corners, each mode has one file per corner,
which is read with the Liberty files of the same corner. Read with the level's
netlist, SPEF and Liberty files alone, they give sign-off's port slacks.

``make check-handoff-sdc`` checks that for both levels, both modes and all three
corners. ``flow/handoff/check_sdc.tcl`` times the level in OpenSTA from its hand-off
folder alone, with the kit's Liberty files of the corner (the clock gates mended as
described below) and, for the top, the SRAM models and the tile's hand-off Liberty.
``scripts/compare_port_slacks.py`` then takes every endpoint whose worst path starts
or ends at a port, for setup and hold, and compares its slack with sign-off's own
report of the level (``build/signoff/LEVEL/timing/MODE/CORNER/sta.tsv``). Each must
agree within 0.001 ps, which is one step in the last place of that report, and a row
found on one side only fails the check, as does a missing or unreadable file. Since
the check reads sign-off's reports, ``make signoff`` runs it in ``make check-own``
after both levels' sign-off runs.

One bound needs more than numbers. Under ``set_max_delay -ignore_clock_latency``,
sign-off drops the output delay's reference arrival at an output port, as capture
latency, and keeps the input delay's at the start. With ``scan_mode`` at 1 the top has
such paths, from ``s_axi_aresetn`` through the reset synchronizer's scan bypass and
the AND gates to ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid``. Since the output delays are written with the
late arrival in them, the writer adds, for each such bound and each group of outputs,
a ``set_max_delay -from -to`` of the bound less that late arrival, at the end of the
file.

On the present databases (run records "dvt_tile routing 4" and "dvt_top routing 7",
ECO run 4, hand-off of the writer of this version) every level, mode and corner
passes, with a largest difference of 0.001 ps in each. The differences come from the
clock arrivals, which the SDC files give to 0.001 ps, and from the rounding of both
reports. The worst slacks are sign-off's, in ps:

==========  =====  =======  ==========  ===========  ==========
Level       Mode   Corner   Port paths  Worst setup  Worst hold
==========  =====  =======  ==========  ===========  ==========
dvt_tile    func   slow     580         123.217      20.906
dvt_tile    func   typical  580         213.856      16.448
dvt_tile    func   fast     580         264.900      11.197
dvt_tile    shift  slow     580         2177.217     20.906
dvt_tile    shift  typical  580         2267.856     16.448
dvt_tile    shift  fast     580         2318.900     11.197
dvt_top     func   slow     553         141.925      29.668
dvt_top     func   typical  559         287.626      23.646
dvt_top     func   fast     560         328.314      18.132
dvt_top     shift  slow     1042        1371.138     29.668
dvt_top     shift  typical  1048        1555.751     23.646
dvt_top     shift  fast     1049        1659.988     18.132
==========  =====  =======  ==========  ===========  ==========

The top's count changes with the corner because some endpoints' worst path starts at
a port at one corner and at a register at another (the hold path into
``s_axi_rdata[9]``, for example, starts at ``s_axi_araddr[1]`` at FF and at a
register at SS).

In the shift mode OpenSTA passes no rising edge through the kit's clock gates
(``ICGx*_ASAP7_75t_*``) with the Liberty files as shipped, because SE is held at 1
and the condition ``when : "(ENA) + (!ENA * SE)"`` on the falling CLK to GCLK arc then
disables the arc, so every gated register goes unclocked. Sign-off and the SDC
generator remove that condition in a copy of the SEQ libraries, and a chip-level
run in the shift mode must do the same.

The views have these limits. The SRAMs inside the top have a typical Liberty view only,
so the top's own Liberty views carry timing through them with the margins of the
specification's "SRAM timing margin", and no more. The tile's views read no boundary
pin better than flat timing, and they read up to 62.7 ps worse on the channels' setup
at SS and 59.7 ps worse on the top's setup paths into tile 0 at SS, in both modes
(`Tile timing views`_). Sign-off's DRC deck ran on a sample of windows of each GDS
(126 of the top's 627), and the kit has no antenna rules.
The power figures (6.4 mW a tile, 135.0 mW for the top with each tile counted at its
own figure) come from the testbench's workload run at TT without cell delays, so
glitch power is left out, and the SRAMs count with what their typical Liberty states.
They are not a worst case.

``flow/handoff/pin_order.tcl`` writes each level's pin order from its final database.
It lists the pins of every edge with their direction, layer, offset from the edge's
south or west end and order, and for the tile each west pin beside its east partner.
``make handoff`` fails when a tile's east pin is not at exactly its west partner's
offset, or when the ports in the database and in the port tables of the
Mahanadi-DVT interface differ in any bit, in direction or, for the tile, in side.


The tile as a hardened block
============================

The top places the tiles unrotated at x = 34.56 + 54.0 k, y = 8.64 (lower left,
k = 0 to 7), which leaves 5.4 um channels with hard placement blockages between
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
outside the tile on each side, with minimum delays of 20 ps on inputs and -25 ps on
outputs, counted from the tile's mean clock arrival at its port flops. The top's clock
tree must therefore bring the mean arrivals of adjacent tiles within 13 ps of each
other. The Mahanadi-DVT specification derives these budgets in its section "Tile
port budgets". Inside the routed tile the clock reaches its flops 160.2 to 212.1 ps
after the clock pin at SS in the tile's slow view. Sign-off, with the SDC's driving
cell, measures a mean arrival of 202.2 ps and a skew of 26.1 ps at SS (run record
"dvt_tile routing 4"). In the present top the eight tile pins are reached at
173.9, 173.7, 172.0, 172.1, 172.8, 173.2, 175.3 and 175.1 ps at SS and at 104.9,
104.8, 103.6, 103.7, 104.2, 104.5, 105.9 and 105.7 ps at FF, west to east, with
sign-off's parasitics (``make check-clock``, run record "dvt_top routing 7", ECO
run 4). Adjacent tiles lie at most 2.2 ps apart at SS (tiles 5 and 6) and 1.3 ps apart at FF,
so the 13 ps is met with a wide margin. ``make check-clock`` fails when any two
adjacent tile pins are more than 13 ps apart at either corner. The top of release 1.1
did not meet it (tiles 1 and 2 were 17.1 ps apart at SS and tiles 5 and 6 16.6 ps),
because the SRAM clock feeds loaded nets of the tree that had already been balanced.
Run record "dvt_top routing 6" describes the cause and the fix.

Flat timing of both netlists, which is the reference, closes every channel. The worst
is the channel from tile 3 to tile 4, with +442.3 ps of setup at SS and +39.6 ps of
hold at FF (``make check-flat-timing``, which times the two levels together from
their netlists and parasitics).


Tile timing views
=================

The top is built and signed off with the tile's Liberty views, one per corner, which
``flow/dvt_top/tile_views.tcl`` writes from the routed tile database with its
parasitics and propagated clocks, one corner a session. Every arc refers to the
tile's ``clk`` pin, so the tile's own clock insertion is inside the setup and hold
values and the clock-to-output delays. ``write_timing_model`` alone gives a model
that reads better than flat timing, for three reasons, and the script deals with each:

* It sets the SDC's derates aside, and the top derates no timing check. The script
  measures each input's setup and hold margin again with the tile's 5% derates (late
  data against the early capture clock, and the reverse for hold) and writes those.
* It gives each output one arc, from the latest arrival, which the top's hold
  analysis then takes as well. The script adds a second arc from the earliest
  arrival (marked ``sdf_cond : "earliest"``, so that OpenSTA keeps the two apart),
  and the top takes the earlier of the two for hold. Output arcs stay nominal,
  because the top derates them.
* It counts a driving cell's delay into every arc, the clock's included, so the SDC's
  ``set_driving_cell`` lines are left out, and without them every pin would see an
  ideal edge. The views are therefore written at the edges of the slews that the top
  may bring: data at 0 ps for hold and at the kit's limit of 320 ps for setup, and
  the clock at 0 to 40 ps (the tile's own sign-off driver, ``BUFx4_ASAP7_75t_L``,
  gives 35 ps at SS). Every data input carries ``max_transition : 320`` in the view,
  so the top's slew check holds the top to that range.

The SDC's case analysis is left out as well, so that one view serves both modes
with the worse of each arc. The same script writes the top's hand-off models, with
the top's functional SDC.

``make check-view-timing`` times the top twice at each corner and mode, flat with
both netlists and sign-off's parasitics and then through the views, and compares the
worst slack of every boundary group: the top into each tile, each channel, and tile 7
into the top. A group fails when the views read it more than 3 ps better than flat
timing, when any one of its pins reads more than 3 ps better through the views (since
commit bd1e778: the group's worst alone let the views' pessimism at one pin hide a
planted optimism at another), or when a pin that flat timing times has no arc in the
view. The views may
read worse, and they do where the slew range or the clock's range is wide of the
top's real slews.

On the signed-off databases (run records "dvt_tile routing 4" and "dvt_top routing
6"), every group passes at both corners in both modes, and no pin reads better
through the views (``make check-view-timing`` at commit f7a93e4). In the functional
mode:

====================================  ======  =====  =====  =================
Group and check                       Corner  Flat   Views  Views minus flat
====================================  ======  =====  =====  =================
top to ``u_tile_0``, setup            SS      457.1  397.4  -59.7
top to ``u_tile_0``, hold             SS      69.7   53.2   -16.5
top to ``u_tile_0``, setup            FF      630.1  590.8  -39.3
top to ``u_tile_0``, hold             FF      18.3   10.7   -7.6
channels, setup                       SS      442.3  379.6  -62.7
channels, hold                        SS      104.9  90.8   -14.1
channels, setup                       FF      652.2  611.1  -41.1
channels, hold                        FF      39.6   31.3   -8.3
``u_tile_7`` to top, setup            SS      463.5  458.0  -5.5
``u_tile_7`` to top, hold             SS      56.2   52.5   -3.6
``u_tile_7`` to top, setup            FF      639.5  635.6  -3.9
``u_tile_7`` to top, hold             FF      19.7   18.2   -1.5
====================================  ======  =====  =====  =================

All figures are worst slacks in ps. The channel rows give the channel whose flat slack
is worst, which is the one from tile 3 to tile 4 in every row. Every group reads
worse through the views, the nearest being tile 7's hold into the top at FF, 1.5 ps
worse. The largest pessimism is on the channels' setup at SS, where every setup arc
is written at the 320 ps slew limit. The shift mode gives the same differences within
0.1 ps. On the first databases of release 1.1 (run records "dvt_tile routing 3" and
"dvt_top routing 4") tile 7's setup into the top read 3.6 ps (func) and 22.1 ps
(shift) better through the views at FF, at ``u_tile_7/scan_out[14]`` and
``scan_out[9]``, whose chain output buffers then sat up to 88 um from their pins; the
stitch now places them beside their ports (commit d00f4ee).

In shift mode the SDC holds every clock gate's test enable at 1, and OpenSTA passes no
clock edge through an ASAP7 ICG so held, so both sessions of the check, and
check-flat-timing, hold those enables at 0 instead (commit 7f79e5d); sign-off times
the gated registers with the enable at 1.

The script's three measures came from the first databases (run records "dvt_tile
routing 1" and "dvt_top routing 1"). There, the views of ``write_timing_model`` alone,
with which that top was signed off, read every channel, the top's paths into tile 0
and tile 7's paths into the top 4.8 to 72.2 ps better than flat timing in at least one
corner and mode. The largest, top to tile 0 setup at SS (flat 114.8 ps, views
187.0 ps), was 61 ps of input slew (the top drives ``cfg_in_data[2]`` with a 297 ps
edge, which the model had taken as ideal) and 15 ps of the missing derates, less 3 ps
from the ideal clock edge.


Power and IR drop
=================

The block's supply pins are its M9 straps, 2.0 um wide at a pitch of 6.25 um per
VDD and VSS pair, over M8 straps of 2.0 um at 6.0 um. M8 and M9 carry power alone,
and M7 straps (0.544 um at 2.7 um) join the tiles' M6 pins. The static IR drop limit of 2%
per rail is shared between the levels, because their drops add.

=========================  ======================================================
Item                       Value
=========================  ======================================================
limit inside a tile        0.3% per rail (routed tile: 0.18% VDD, 0.15% VSS)
limit in the top           1.7% per rail (routed top: 1.39% VDD, 1.42% VSS,
                           worst at ``clk_sram_5`` near the east edge)
SRAM power for the drop    2 mW each, full rate, ten macros
feed points                bumps every 50 um on each rail in three rows, at the
                           middle of the die and 50 um above and below it, each
                           a 16 um pad modelled as points along one M9 strap of
                           its rail, five in the middle row and three in the
                           outer rows, whose pads reach past the ends of the
                           straps (``signoff/dvt_top.bumps.toml``, written by
                           ``make top-bumps`` from the routed grid)
=========================  ======================================================

The routed figures are those of run records "dvt_tile routing 4" and "dvt_top routing
6". The bump pitch and footprint are an assumption of this design, which the chip's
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
present top with sign-off's parasitics (``make check-clock``, run record "dvt_top
routing 7", ECO run 4), ``clk`` reaches its 15,123 flops, the tiles' included, in
336.3 to 399.1 ps at SS (skew 62.7 ps) and 201.9 to 241.1 ps at FF (skew 39.2 ps),
and ``clk_axi`` its 119 flops in 346.9 to 366.2 ps at SS (skew 19.3 ps). The
Mahanadi-DVT specification describes how the top's tree is balanced to the tiles and
what the ECO stage may change, in its section "Balancing the top's tree". Both clock
pins are on the south edge. In shift mode both pins run at 200 MHz with rising edges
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

The ``trk_`` inputs reach their register through buffers alone (an input buffer and
two to four hold buffers on the present top). The ``tag_`` outputs and the other
AXI4-Lite outputs are driven straight from flops, but ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are each a
flop ANDed with the inverted AXI reset. That reset comes from the last flop of its
synchronizer in functional mode and from ``s_axi_aresetn`` itself while
``scan_mode`` is 1, so in scan mode the five outputs follow that pin combinationally.
``scan_en`` and ``scan_mode`` are held static in each mode.

Clock reference
---------------

The mean arrival of a clock is taken over all of its registers, on the routed
database with its extracted parasitics and the 5% derates, and counted from the edge
at the block's clock pin. The timer counts the budgets from the register nearest
that mean, using its early arrival for minimum delays and its late arrival for
maximum delays. The hand-off SDC files give the figures of the databases that they
are written from and add them to the budgets, so an input delay there is the budget
plus the arrival and an output delay the budget minus it. The figures are the same in
both modes. On the present databases (run records "dvt_tile routing 4" and
"dvt_top routing 7", from the hand-off SDC files) they are:

=======  ============  ===========  =========  ==========  =========
Corner   Level         Clock        Mean (ps)  Early (ps)  Late (ps)
=======  ============  ===========  =========  ==========  =========
slow     ``dvt_top``   ``clk``      347.4      323.1       371.7
slow     ``dvt_top``   ``clk_axi``  347.1      322.5       370.2
slow     ``dvt_tile``  ``clk``      202.2      183.0       221.4
typical  ``dvt_top``   ``clk``      264.6      246.5       282.7
typical  ``dvt_top``   ``clk_axi``  253.0      236.0       269.9
typical  ``dvt_tile``  ``clk``      149.7      136.4       163.0
fast     ``dvt_top``   ``clk``      216.4      202.1       230.7
fast     ``dvt_top``   ``clk_axi``  197.8      185.1       210.8
fast     ``dvt_tile``  ``clk``      121.3      110.6       131.9
=======  ============  ===========  =========  ==========  =========

With the edge at the block's clock pin as time zero, the chip must hold the
following at each port. The figures are remeasured, and the SDC files rewritten,
whenever the block's clock tree or parasitics change.

* An input with budget B and minimum Bmin must settle at the pin by B plus the late
  arrival, and must not change before Bmin plus the early arrival. A ``trk_`` word,
  for example, must be at the pin by 400 + 371.7 = 771.7 ps at the slow corner and
  must hold until 0 + 202.1 = 202.1 ps at the fast corner.
* For an output with budget B and minimum Bmin, the chip's path from the pin to its
  capturing register, setup time included, may take at most B minus the late
  arrival, plus the arrival of the chip's own clock at that register. With the hold
  time taken off, the same path must take at least Bmin minus the early arrival,
  plus that clock arrival. For ``tag_`` at the slow corner this leaves
  360 - 371.7 = -11.7 ps, so a capturing register clocked 347.4 ps after the edge,
  as the block's own are on average, has 335.7 ps for the wire and its setup.
* A tile's bus and scan ports count from the tile's own figures, so the top's
  clock tree must keep the mean arrivals of adjacent tiles within 13 ps of each
  other (see `The tile as a hardened block`_).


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
delays by 10% and multiply their setup checks by 1.5 and their hold checks by 1.2 at
every corner, as the Mahanadi-DVT specification derives in its section "SRAM timing
margin". Every figure that rests on these models is an estimate. They have no
layout, so the top's GDS leaves them empty. The kit's simulation model of the register file has the
wrong ports, so the project uses its own (``sim/fakeregfile_128x64.v``). The chip
must put real macros with the same ports and the same or better timing in their
place, and repeat the top's timing and IR analysis with their own models.
