======================
Mahanadi-DVT interface
======================

``dvt_top`` has three functional interfaces. Tracks come in from the track-jet
finder as a 64-bit valid stream on the west edge, one tag word per jet goes out as a
32-bit valid stream on the east edge, and an AXI4-Lite slave on the south edge holds
the cuts, thresholds and status. The track and tag streams run on ``clk`` and have
no back-pressure. The AXI4-Lite slave runs on ``clk_axi``, which is ``clk`` divided
by two with aligned rising edges. The design itself is described in
the Mahanadi-DVT specification.


Top ports
=========

=====================  =====  =====  ===========  ==============================================
Port                   Dir    Width  Clock        Meaning
=====================  =====  =====  ===========  ==============================================
``clk``                in     1                   core clock, 0.891 ns
``clk_axi``            in     1                   ``clk`` / 2, rising edges aligned with ``clk``
``rst_n``              in     1      async        core reset, active low
``s_axi_aresetn``      in     1      async        AXI domain reset, active low
``trk_valid``          in     1      ``clk``      ``trk_data`` holds a word
``trk_data``           in     64     ``clk``      track or marker word
``tag_valid``          out    1      ``clk``      ``tag_data`` holds a tag word
``tag_data``           out    32     ``clk``      tag word
``s_axi_awvalid``      in     1      ``clk_axi``  write address valid
``s_axi_awready``      out    1      ``clk_axi``  write address ready
``s_axi_awaddr``       in     8      ``clk_axi``  write byte address
``s_axi_wvalid``       in     1      ``clk_axi``  write data valid
``s_axi_wready``       out    1      ``clk_axi``  write data ready
``s_axi_wdata``        in     32     ``clk_axi``  write data
``s_axi_wstrb``        in     4      ``clk_axi``  write byte strobes
``s_axi_bvalid``       out    1      ``clk_axi``  write response valid
``s_axi_bready``       in     1      ``clk_axi``  write response ready
``s_axi_bresp``        out    2      ``clk_axi``  write response
``s_axi_arvalid``      in     1      ``clk_axi``  read address valid
``s_axi_arready``      out    1      ``clk_axi``  read address ready
``s_axi_araddr``       in     8      ``clk_axi``  read byte address
``s_axi_rvalid``       out    1      ``clk_axi``  read data valid
``s_axi_rready``       in     1      ``clk_axi``  read data ready
``s_axi_rdata``        out    32     ``clk_axi``  read data
``s_axi_rresp``        out    2      ``clk_axi``  read response
``scan_en``            in     1                   scan shift enable, 1 in ``shift``, 0 in ``func``
``scan_mode``          in     1                   test mode, 1 in ``shift``, 0 in ``func``
``scan_in``            in     17     see Meaning  chains 0 to 15 on ``clk``, chain 16 on ``clk_axi``
``scan_out``           out    17     see Meaning  chains 0 to 15 on ``clk``, chain 16 on ``clk_axi``
=====================  =====  =====  ===========  ==============================================

There is no ``s_axi_awprot`` or ``s_axi_arprot``. The ``trk_`` pins are on the west
edge, the ``tag_`` pins on the east edge and all others on the south edge.


Track stream
============

An event holds at most JETS jets of at most 16 tracks, where JETS is a parameter of
``dvt_top`` (16 in this design, legal 8 to 16). While ``trk_valid`` is 1 the word on
``trk_data`` is taken in that cycle. Words with
``trk_valid`` = 0 are ignored, so a jet or an event may have idle cycles inside it.

===========  =============  ================================================================
Bits         Field          Meaning
===========  =============  ================================================================
[13:0]       ``cos``        cos phi, signed Q1.13 (value = raw / 8192)
[27:14]      ``sin``        sin phi, signed Q1.13
[41:28]      ``ip``         impact parameter, signed, 20 um a step
[45:42]      ``quality``    quality bits
[60:46]                     spare, stored with the track and never used
[61]         ``empty``      marker word for an empty jet, carries no track
[62]         ``jet_end``    last word of a jet
[63]         ``event_end``  last word of an event
===========  =============  ================================================================

A jet is the words up to and including one with ``jet_end``, and an event is the jets
up to and including the word with ``event_end``. An empty jet is one word with
``empty`` = 1 and ``jet_end`` = 1. The parser also accepts these forms:

* A word with ``event_end`` = 1 and ``jet_end`` = 0 is taken as ``jet_end`` = 1.
* A word with ``empty`` = 1 and ``jet_end`` = 0 is taken as a marker with
  ``jet_end`` = 1.
* A word with ``empty`` = 1 is never stored as a track. If tracks of the same jet came
  before it, the jet keeps them and ends there.

The first jet of an event goes to slot 0 and the next ones to slots 1, 2 and so on.

Event numbers
-------------

After a core reset the parser discards every word up to and including the first
word with ``event_end``. Every event after that gets the next event number, 10 bits
wide, starting at 0 and wrapping after 1023. Taken, dropped and disabled events all
use up a number, so the numbers in the tags skip exactly the events that gave no
tags. The event parity in the tag is bit 0 of the event number.


Tag stream
==========

Each jet of a taken event gives one tag word, with ``tag_valid`` high for one cycle.
Events are tagged in arrival order and the tags of an event leave in slot order, so
the first tag of an event follows the last tag of the one before. ``tag_valid`` and
``tag_data`` are driven straight from flops.

===========  ===================================================================
Bits         Field
===========  ===================================================================
[4:0]        top bin (the lowest bin among those with the largest count)
[15:5]       count of the top bin, summed over the eight banks
[16]         tag: count >= ``COUNT_THRESHOLD`` and bin >= ``BIN_THRESHOLD``
[20:17]      jet slot
[21]         event parity (event number bit 0)
[31:22]      event number
===========  ===================================================================

An empty jet gives count 0 and bin 0. The bin and the votes are defined bit-exactly
in the specification's section "Pair arithmetic", and the Python model in ``model/``
gives the expected tags of any input.


AXI4-Lite slave
===============

The slave has one outstanding write and one outstanding read. It takes a write only
with both its address and its data, so ``s_axi_awready`` and ``s_axi_wready`` are 1
together, and only in a cycle in which ``s_axi_awvalid`` and ``s_axi_wvalid`` are both 1
and no write response is pending. ``s_axi_arready`` is 1 only in a cycle in which
``s_axi_arvalid`` is 1 and no read response is pending. The ready signals come from
flops, one ``clk_axi`` cycle after the slave sees the valid signals, because the port
budgets of 890 ps on each side leave no time for a path from a valid to a ready. A
response is held until its ready is 1.

Only the strobed bytes of a writable register change. Bits that a register does not
define are ignored on writes and read as 0, and no field is sign-extended on a read.

=======  ========  =====================================================================
Code     Name      Returned for
=======  ========  =====================================================================
``00``   OKAY      every access to a mapped, aligned address that the register allows
``10``   SLVERR    an unmapped address (0x3C and up), an address with bits [1:0] not 0,
                   or a write to a read-only register
=======  ========  =====================================================================

A write answered with SLVERR changes nothing, and a read answered with SLVERR
returns 0. ``bresp[0]`` and ``rresp[0]`` are always 0.

Register map
------------

=======  ===================  ======  ======  ==========================================================  ==========
Address  Name                 Access  Bits    Field                                                       Reset
=======  ===================  ======  ======  ==========================================================  ==========
0x00     ``CONTROL``          rw      [0]     enable                                                      1
0x04     ``COS_CUT``          rw      [14:0]  minimum c13, signed Q2.13                                   0x0000
0x08     ``SIN_CUT``          rw      [13:0]  minimum s13, unsigned                                       0x0008
0x0C     ``IP_MIN``           rw      [13:0]  minimum abs(d), 20 um                                       0x0000
0x10     ``IP_MAX``           rw      [13:0]  maximum abs(d), 20 um                                       0x2000
0x14     ``QUALITY``          rw      [3:0]   quality bits both tracks must have                          0x0
0x18     ``COUNT_THRESHOLD``  rw      [10:0]  minimum count for the tag                                   3
0x1C     ``BIN_THRESHOLD``    rw      [4:0]   minimum bin for the tag                                     4
0x20     ``EVENTS_TAKEN``     ro      [31:0]  events taken into a buffer                                  0
0x24     ``EVENTS_DROPPED``   ro      [31:0]  events dropped, both buffers busy                           0
0x28     ``TAGS_SENT``        ro      [31:0]  tag words sent                                              0
0x2C     ``TRACKS_DROPPED``   ro      [31:0]  tracks beyond the 16th of a kept jet                        0
0x30     ``JETS_DROPPED``     ro      [31:0]  jets beyond the JETS-th of an event                         0
0x34     ``STATUS``           ro      [0]     map in step with the tiles                                  live
0x34     ``STATUS``           ro      [1]     bank zero sweep running, and 1 while the core is in reset   live
0x34     ``STATUS``           ro      [2]     core in reset                                               live
0x38     ``ID``               ro      [31:0]  identifier                                                  0x44565401
=======  ===================  ======  ======  ==========================================================  ==========

The cuts are compared with c13, s13, abs(d) and the quality bits as the
specification's section "Pair arithmetic" defines. With the reset values a pair
passes the cuts when cos(phi1 - phi2) >= 0 and s13 >= 8 (an opening angle of about
0.06 degrees or more), and a jet is tagged when its top bin has at least 3 votes and
lies at r >= 1 mm (bin 4). The register map is reset by ``s_axi_aresetn`` only.

The five counters count in the core domain, are reset by the core reset, wrap at
2^32 and are read directly from ``clk_axi``. They count events, jets and tracks only
of events that the parser takes. A disabled event is counted nowhere, even when both
buffers are busy. An event dropped because both buffers were busy counts once in
``EVENTS_DROPPED`` and nowhere else, and a dropped jet counts once in
``JETS_DROPPED`` whatever its length.


Configuration in the tiles
==========================

The tile cuts reach the tiles over the configuration bus, and the thresholds go to
the peak finder. Every tile and the peak finder keep a shadow copy, which the bus
writes, and an active copy, which is used. The first stream word of each event
copies shadow to active. The configuration sender in the core compares the map with
what it has sent and sends every register that differs, so the map and the tiles
come back into step after any write or reset.

An event uses exactly the map's values of the cycle before the one in which the
scheduler issues its first stream word, and the scheduler starts it only when the map
is in step with the tiles in that cycle. A write is first used by the first event
whose first stream word the scheduler issues after the write is in the map and has
been sent. At the ports
this gives the rule that every tag of an event agrees with one configuration, which
is the map as it stood in some cycle between that event's ``event_end`` word on
``trk_data`` and its first tag word.

``CONTROL.enable`` is read by the parser at each event's first word. It is not sent
over the configuration bus.


Resets at the ports
===================

``rst_n`` and ``s_axi_aresetn`` are asynchronous at the pins. Each is synchronized in
its own domain by three plain flops, in assertion and in release, so the logic
enters and leaves reset three cycles of its own clock after the pin changes. Each
reset must stay low for at least 16 cycles of its own clock (``clk`` for ``rst_n``,
``clk_axi`` for ``s_axi_aresetn``), and both clocks must run throughout.

While the core is in reset, words on ``trk_`` are ignored. ``tag_valid`` is 0 from the
second cycle in which the core is in reset. In the first, a tag word can still be on
``tag_data``.
While the AXI domain is in reset, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are 0, so no transfer is accepted, and ``s_axi_bvalid`` and
``s_axi_rvalid`` are 0. The master resets its own side with ``s_axi_aresetn`` as AXI
requires, and a transfer already accepted when the reset reaches the slave gets no
response.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - After
     - Outcome
   * - Core reset alone
     - The banks are swept to zero (128 cycles) and the whole map is sent again.
       Input is discarded up to and including the first ``event_end``, and the events
       after it are numbered from 0. The map keeps its values, and AXI4-Lite
       transfers go on throughout.
   * - AXI reset alone
     - The map returns to its reset values while the core keeps running. Events
       already started keep their configuration. The defaults are sent and apply
       from the next event.
   * - Both together
     - Both of the above, with the default map sent in full.


Timing at the ports
===================

The external delays are counted from the mean clock arrival at the port registers
(the clock's insertion delay is not charged to them). Neighbouring blocks drive the
functional inputs with ``BUFx4_ASAP7_75t_L`` and load the outputs with 10 fF.

===================  ===========  ===========================================  =====
Ports                Clock        Delay outside the block                      Min
===================  ===========  ===========================================  =====
``trk_*``            ``clk``      input 400 ps                                 0 ps
``tag_*``            ``clk``      output 360 ps                                0 ps
``s_axi_*``          ``clk_axi``  input 890 ps, output 890 ps                  0 ps
===================  ===========  ===========================================  =====

Inside, the ``trk_`` inputs reach their register within two buffers of the pin, and
the ``tag_`` outputs are driven straight from a flop. The AXI4-Lite ready and
response valid outputs are each a flop gated by the synchronized AXI reset, and the
other AXI4-Lite outputs come straight from flops. The resets are synchronized and
are only bounded from the pin to the synchronizer's first flop, and ``scan_en`` and
``scan_mode`` are static in each mode. The scan chain ports have budgets of the
block's own, which the specification's "Top port budgets" section gives.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, the table says so and gives what the testbench
may rely on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - AXI write and read to one register in the same cycle
     - Both are taken. The read returns the value before the write. A write is in the
       map from the ``clk_axi`` edge of its address and data handshake, so a read taken
       at a later edge returns the new value.
   * - Two writes to one register
     - The later one wins. With one outstanding write they complete in the order of
       their write responses.
   * - Read of a counter near what it counts
     - The order is free. A counter registers its increment first, so
       ``TAGS_SENT`` includes a tag word from the second ``clk`` cycle after its
       ``tag_valid``. ``EVENTS_TAKEN`` and ``EVENTS_DROPPED`` include an event from the
       third ``clk`` cycle after its first word is on ``trk_data``, ``TRACKS_DROPPED`` a
       track from the third cycle after that track, and ``JETS_DROPPED`` a jet from the
       third cycle after its last word. A read in between returns the count before or after the
       increment, never a mixture.
   * - Write to a cut or threshold while jets are in flight
     - The write goes to the shadow copies. Events already started finish with their
       configuration, and the write applies from the first event started after it is
       in the map and sent. Every tag of an event agrees with one configuration (see
       `Configuration in the tiles`_).
   * - Write accepted while the map is being sent again after a reset
     - It is sent too, whichever registers the resend has already sent.
   * - Write to ``CONTROL`` near an event's first word
     - An event whose first word arrives after the write response handshake uses the
       new enable. One whose first word arrives at least two ``clk`` cycles before
       the write's address and data handshake uses the old enable. In between the
       order is free, and the event is taken whole or discarded whole.
   * - ``CONTROL.enable`` = 0
     - Events whose first word arrives while it is 0 are discarded whole. They are not
       counted, give no tags and use up an event number. Events already taken drain
       and give their tags as usual.
   * - An event starts while both buffers are busy (filling, full or draining)
     - The whole event is dropped, ``EVENTS_DROPPED`` counts it once and its event
       number is used up. It gives no tags. A draining buffer is free for an event
       whose first word is on ``trk_data`` at most 32 cycles before the last tag word
       of the event that it held is on ``tag_data``.
   * - A jet of more than 16 tracks
     - The first 16 tracks are kept. Each further track is counted in
       ``TRACKS_DROPPED``.
   * - An event of more than JETS jets
     - The first JETS jets are kept. Each further jet is dropped whole and counted in
       ``JETS_DROPPED``. The event gets JETS tags.
   * - Input during the bank zero sweep
     - Taken and buffered as usual. The scheduler starts the event when the sweep
       has ended.
   * - Input while the core is in reset
     - Ignored.
   * - First input after a core reset
     - Discarded up to and including the first word with ``event_end``, which is not
       counted. The next event is number 0. Counting as edge 0 the ``clk`` edge at
       which the reset synchronizer first samples ``rst_n`` high, words at edges 0 to
       2 are ignored with the reset and every word from edge 3 on is taken. A rise
       inside the synchronizer's setup and hold window moves this by one cycle at
       most.
   * - AXI access while the AXI domain is in reset
     - Not accepted. Inside the block the reset ends in the third ``clk_axi``
       cycle after the one in which ``s_axi_aresetn`` rises, and the registered ready
       signals rise one cycle later. A request held at the pins is therefore
       accepted in the fourth cycle after the rise.
   * - AXI access while the core is in reset
     - Accepted as usual. Counters read 0 and ``STATUS[2]`` reads 1. Writes are sent
       to the tiles after the core's reset ends.
   * - Core reset while tags or events are in flight
     - Every event in the buffers or the row is lost without tags. Counts restart
       from 0.


Tile ports
==========

This section is for integrating the hardened ``dvt_tile``. The eight tiles sit in
one row, and each tile's east outputs drive the next tile's west inputs straight
across the 5.4 um channel. Every tile output is driven straight by a flop, and every
tile input reaches a flop through buffers only. Each east pin is on M4 at the same
offset as its west pin. The power pins are on M6. Every bus and scan port is timed
with 460 ps outside the tile on each side (minimum 20 ps on inputs, -25 ps on
outputs), counted from the tile's mean clock arrival at its port flops, so the mean
arrivals of adjacent tiles must lie within 13 ps of each other. The
Mahanadi-DVT specification derives these budgets in its section "Tile port
budgets".

=========================  =====  =====  ==============  ==============================================
Port                       Dir    Width  Side            Meaning
=========================  =====  =====  ==============  ==============================================
``clk``                    in     1      south, middle   core clock
``scan_en``                in     1      south           scan shift, test enable of the clock gates
``scan_mode``              in     1      south           holds the tile's internal reset inactive
``scan_in``                in     16     west            scan chains 0 to 15
``scan_out``               out    16     east            scan chains 0 to 15
``stream_in_valid``        in     1      west, high      the word carries a track
``stream_in_cos``          in     14     west, high      cos phi, Q1.13
``stream_in_sin``          in     14     west, high      sin phi, Q1.13
``stream_in_ip``           in     14     west, high      impact parameter, 20 um
``stream_in_quality``      in     4      west, high      quality bits
``stream_in_anchor``       in     8      west, high      one-hot anchor select, bit 0 for this tile
``stream_in_pass_start``   in     1      west, high      first word of a pass, clears the anchor
``stream_in_event_start``  in     1      west, high      first word of an event, copies shadow to active
``stream_out_*``           out    57     east, high      the same fields, registered, anchor rotated
                                                         right by one bit
``result_in_valid``        in     8      west, low       lane valid
``result_in_bin``          in     40     west, low       lane j at [5j+4:5j]
``result_in_jet_end``      in     1      west, low       last word of a jet
``result_in_slot``         in     4      west, low       jet slot
``result_in_parity``       in     1      west, low       event parity
``result_out_*``           out    54     east, low       lanes shifted by one, own vote in lane 0, tag
                                                         registered
``cfg_in_valid``           in     1      west            write strobe
``cfg_in_addr``            in     3      west            tile register address
``cfg_in_data``            in     16     west            value, in the low bits, upper bits 0
``cfg_in_reset``           in     1      west            core reset
``cfg_out_*``              out    21     east            the same fields, registered
=========================  =====  =====  ==============  ==============================================

``result_in`` lane 7 (``result_in_valid[7]`` and ``result_in_bin[39:35]``) is unread,
because the shift moves every lane east by one and lane 7 has no place to go. In the
row it never carries a vote, since a vote made in tile k reaches lane 7 only at tile
7's ``result_out``. In the RTL ``scan_out`` is tied low and ``scan_in`` is unread
until the flow stitches the chains.

A vote of the pair (anchor, w) is on ``result_out`` lane 0 exactly L cycles after w
is on the tile's ``stream_in``, where L is ``TILE_LATENCY`` in ``rtl/dvt_pkg.sv``
(14 in this design). The result tag (``jet_end``, ``slot``, ``parity``) is
registered once, so the top puts a word's tag on tile 0's ``result_in`` L - 1
cycles after the word on its ``stream_in``.

While ``cfg_in_reset`` is 1 the tile clears its anchor, the valid bits of its pair
pipeline and its own vote, and its shadow and active copies return to the reset values
of the register map. The reset acts one cycle later, at the registered bus, the same
stage as the words on ``stream_in`` in the cycle it arrives, so those words make no
pair. The pass-through registers of ``stream_out``, ``result_out`` lanes 1 to 7 and
``cfg_out`` are not reset and copy their inputs, which the top holds idle during a
core reset. Tile k sees the core reset k + 1 cycles after the top.

Configuration bus addresses
---------------------------

=======  =============  ====================
Address  Register       Bits of cfg_data
=======  =============  ====================
0        ``COS_CUT``    [14:0]
1        ``SIN_CUT``    [13:0]
2        ``IP_MIN``     [13:0]
3        ``IP_MAX``     [13:0]
4        ``QUALITY``    [3:0]
5 to 7   none           write ignored
=======  =============  ====================

A write with ``cfg_in_valid`` = 1 goes to the shadow copy of the addressed register.
The thresholds have no tile address, because the sender writes them straight into
the peak finder's shadow copies.
