==========================
Mahanadi-DVT specification
==========================

Mahanadi-DVT is the displaced-vertex tagger of a Level-1 track-trigger processor.
For every jet it intersects each pair of tracks in the transverse plane, votes the
distance of each crossing from the beam line into a 32-bin logarithmic histogram,
and tags the jet when one bin collects enough votes. It is built on ASAP7 at
1.122 GHz as eight identical intersection tiles (``dvt_tile``, ``u_tile_0`` in the
west to ``u_tile_7`` in the east) in one row under a top (``dvt_top``), with ten
SRAM macros in the top. The plan estimated the block at about 209,000 placed cells.
It came out smaller, at about 151,000 cells after synthesis (see `Units and cells`_).

Events are time-multiplexed over 18 trigger boards, so the tagger gets at most one
event every 18 bunch crossings, which is 504 cycles of the core clock (28 times the
40.079 MHz crossing rate). An event holds up to JETS jets of up to 16 tracks each.
JETS is a parameter of ``dvt_top``, planned as 12 and legal from 8 to 16. It is set
after the first synthesis to the value that brings the top nearest its planned size.
The first synthesis of the top's own logic (Yosys, ASAP7 LVT at SS, tiles and SRAMs as
black boxes) gave 12,958 cells at JETS = 8, 13,129 at 12 and 13,206 at 16, all well
under the planned 17,000, so JETS is 16. The slots and the scheduler cost little, and
most of the top's cells are in the eight bank units and the peak finder.

What is seen at the ports and registers, including the outcome wherever two
requests meet, is specified in the Mahanadi-DVT interface document. The Python model
(``model/dvt_model.py``) is the bit-exact reference for the pair arithmetic and the
tags.

::

   trk_data --> parser --> event buffers 0, 1 --> scheduler
                                                      |  stream bus
                                                      v
                   +--------+   +--------+        +--------+
                   | tile 0 |-->| tile 1 |--...-->| tile 7 |
                   +--------+   +--------+        +--------+
                                                      |  result bus
                                                      v
                         tag_data <-- peak finder <-- bank units 0 to 7

   s_axi_* --> register map --> configuration sender --> cfg bus to the tiles,
                                                         thresholds to the peak finder


Normal operation
================

Track input and event buffers
-----------------------------

The track-jet finder sends one 64-bit word per cycle on ``trk_data`` while
``trk_valid`` is high, with no back-pressure. A word carries one track (cos phi and
sin phi as signed Q1.13, the impact parameter as signed 14 bits of 20 um, and four
quality bits) together with marks for the last track of a jet and the last jet of
an event. A jet without tracks is sent as one marker word.

The parser writes the tracks of the filling event into one of two event buffers
(``dvt_sram_sp256x64``, a 256 x 64 single-port SRAM). Track t of jet slot j goes to
address {j, t}, and a descriptor per slot keeps the jet's track count (0 to 16).
At the event's last word the buffer becomes full. The scheduler drains full buffers
in arrival order, and a buffer is free again only when the scheduler's last read of
it is done. The filling event therefore never overwrites the draining one. The
parser also numbers the events (10 bits), counting dropped ones, so that every tag
names its event.

Pair scheduler and passes
-------------------------

The scheduler drains one jet at a time. For a jet of T tracks it streams tracks 0 to
T-1 in pass 1 and, when T > 8, tracks 8 to T-1 in pass 2. A jet thus takes T stream
cycles for T <= 8 and 2T - 8 cycles above that, which is 24 cycles for a full jet.
After every jet the scheduler leaves G = 3 idle stream cycles (the reason is given
under `Gap and bank window`_). An empty jet is streamed as one word without a track
(``valid`` = 0) that still carries its jet end, so it gets its tag like any other.

The scheduler starts an event, meaning that it issues the event's first stream
word, only when all of these hold:

* a full buffer is waiting,
* the bank zero sweep after a core reset has finished,
* the register map is in step with the tiles (the configuration sender is idle),
* the previous event's last tag word has left ``tag_data``.

The last condition keeps an event's thresholds from changing under the previous
event's tags. The scheduler counts ``tag_valid`` pulses to see it.

The bank units and the tag port sit at the east end of the top, about 480 um from
the scheduler. The sweep's busy signal and the ``tag_valid`` strobe therefore pass
through a register at the scheduler before the start condition reads them, so that
each of these long wires has a whole cycle. This costs one cycle at every event
start. The next event's first read can follow the previous event's last tag by
three cycles at the earliest.

Anchor select and pairing
-------------------------

The stream bus runs west to east through the tiles with one register stage per
tile. Each word carries an eight-bit one-hot anchor select. A tile keeps the word's
track as its anchor when bit 0 is set, and its ``stream_out_anchor`` carries the
select rotated right by one bit, by wiring alone. In pass 1 the word of track i
carries ``1 << i`` for i < 8 and zero otherwise, and in pass 2 the word of track
8+i carries ``1 << i``. After k hops only the word meant for tile k has bit 0 set,
so tile k holds track k in pass 1 and track 8+k in pass 2, with no tile number
strapped in.

The first word of each pass carries ``pass_start``, which clears every tile's anchor
before the word is used. A tile that gets no track in pass 2 therefore cannot pair
its pass-1 anchor with pass-2 tracks. A tile pairs its anchor with each later valid
word of the same pass, one pair per cycle. The word that becomes an anchor is not
paired with anything.

As an example, take a jet of 10 tracks. Pass 1 streams tracks 0 to 9, tiles 0 to 7
take tracks 0 to 7 as anchors, and tile k makes 9 - k pairs (44 in all). Pass 2
streams tracks 8 and 9, tile 0 takes track 8, tile 1 takes track 9, and tile 0 makes
the pair (8, 9). The 45 pairs are every pair of the jet exactly once, in 12 stream
cycles.

Result bus
----------

Each pair goes through the tile's intersection pipeline (see `Pair arithmetic`_),
which gives a vote (valid and a 5-bit bin) L cycles after the later word entered
the tile. L is ``TILE_LATENCY`` in ``rtl/dvt_pkg.sv`` and is P + 2 = 14: the P = 12
pipeline stages, the stream register behind the west pins and the result register
in front of the east pins.

The result bus has eight lanes of (valid, bin) and one jet tag (jet end, jet slot,
event parity). Each tile shifts the lanes east by one, drops lane 7 and puts its own
vote in lane 0. A stream word needs k hops to reach tile k, and the vote made there
needs 7 - k more hops to leave tile 7, so every vote of one stream word leaves the
row in the same cycle, with lane j holding the vote of tile 7-j. The top puts each
word's jet tag on tile 0's ``result_in`` exactly L - 1 cycles after the word entered
tile 0's ``stream_in``, and the tiles pass it on with the lanes. The tag therefore
rides once per result word and labels all eight votes. Jet end is set on the last
word of a jet, which is the last word of pass 2 when T > 8 and the marker word of an
empty jet.

Histogram banks
---------------

Eight bank-update units sit in the top. Unit b owns bank b (``dvt_sram_2p128x64``, a
128 x 64 register file with one read and one write port) and takes lane b of tile
7's result bus, which carries the votes of tile 7-b. A bank holds two events (by
parity) of 16 jet slots of 32 eight-bit counts. A vote reads the 64-bit word at
{parity, slot, bin[4:3]}, increments byte bin[2:0] and writes the whole word back.

Votes to one word can come in consecutive cycles. Each unit forwards the whole word
from every write that is not yet readable, so the read, increment and forwarding
form a one-cycle loop and no vote is ever stalled. A read of the word written at
the same clock edge is never relied on. A count wraps at 256, but a bank takes at
most 22 votes of a jet, so it never wraps in use.

After every core reset each unit writes zero to its 128 words, which takes 128
cycles, and the scheduler starts no event before that sweep ends. Nothing else
clears a word before its first vote, and memories start at arbitrary values (gate
simulation starts them at all ones). Input that arrives during the sweep is parsed
and buffered as usual.

Peak finder and tags
--------------------

On the result word that carries jet end, the peak finder issues four read-and-clear
operations, for the words {parity, slot, 0} to {parity, slot, 3}, into all eight
bank-update units in lockstep, one in each of the four following cycles. These four
cycles carry no vote (see `Gap and bank window`_). The operations take the same
forwarding as votes, so they see the jet's last write-backs, and they write zero in
the write slots that follow, which leaves the slot clean for its next use.

The peak finder sums the eight counts of each bin (11 bits), keeps the largest sum
(the lowest bin wins a tie) and sends one tag word per jet on ``tag_data`` with
``tag_valid``, both driven straight from flops. The tag bit is set when the count is
at least ``COUNT_THRESHOLD`` and the bin at least ``BIN_THRESHOLD``. An empty jet
gives count 0 and bin 0. The tags of an event leave in slot order.

Configuration
-------------

Cuts, thresholds and the enable sit in an AXI4-Lite register map on ``clk_axi``.
The five tile cuts (``COS_CUT``, ``SIN_CUT``, ``IP_MIN``, ``IP_MAX``, ``QUALITY``)
reach the tiles over the configuration bus, which carries a valid, a 3-bit address,
16 data bits and the core reset, and is registered once per tile like the stream
bus. The two thresholds go straight to the peak finder.

Every tile and the peak finder keep a shadow and an active copy of each cut or
threshold. A write lands in the shadow copy, and only the active copy is used. The
``event_start`` mark on an event's first stream word copies shadow to active in each
tile as the word arrives there, and in the peak finder when the scheduler issues
the word. A write arriving at a tile in the same cycle as ``event_start`` lands in
the shadow after the copy. An event therefore runs with one configuration from its
first pair to its last tag.

The configuration sender runs on ``clk`` and reads the map directly, since the two
clocks are synchronous. It keeps a sent copy of the seven registers with a valid bit
each. In every cycle it sends the lowest register whose map value differs from its
sent copy or whose valid bit is clear. The map is in step with the tiles when no
register differs and all valid bits are set. A core reset clears the valid bits, so
the whole map is sent after every core reset. An AXI reset returns the map to its
defaults, and every register that then differs is sent. Because the sender compares
rather than walks a pointer, a write accepted during such a resend is always sent.

The scheduler looks at this state only in the cycle in which it decides to start an
event, the cycle before it issues the event's first stream word, so an event uses
exactly the map's values of that cycle. A register sent in the next cycle would reach
tile 0's shadow one edge before the first word copies it there, so the sender sends
nothing in a cycle that follows one in which the map was in step. This delays the
first register of every change by one cycle. A register sent later reaches each
tile's shadow at the earliest at the edge at which the word copies it, and lands
after the copy, because the bus and the stream both advance one tile a cycle.


Pair arithmetic
===============

Track 1 is the anchor (c1, s1, d1, q1) and track 2 the later word (c2, s2, d2, q2).
c and s are signed Q1.13 (value = raw / 8192), d is signed with a step of 20 um and
q has four bits. All arithmetic truncates, ``>>`` on a signed value is an
arithmetic (floor) shift, and every quantity below is an exact integer of the width
given.

::

   Angle
     C    = c1*c2 + s1*s2              signed 28 bits, cos(phi1 - phi2) * 2^26
     S    = s1*c2 - c1*s2              signed 28 bits, sin(phi1 - phi2) * 2^26
     c13  = C >> 13                    signed 15 bits
     sa   = abs(S)                     unsigned 27 bits
     s13  = sa >> 13                   unsigned 14 bits

   Cuts (all must hold)
     c13 >= COS_CUT                                  COS_CUT signed 15 bits
     s13 >= SIN_CUT                                  SIN_CUT unsigned 14 bits
     IP_MIN <= abs(d1) <= IP_MAX, IP_MIN <= abs(d2) <= IP_MAX   abs(d) 14 bits, 0 to 8192
     (q1 & QUALITY) == QUALITY, (q2 & QUALITY) == QUALITY

   Numerator
     dd   = d1 - d2                    signed 15 bits
     K    = (c1-c2)^2 + (s1-s2)^2      unsigned 30 bits, abs(u1 - u2)^2 * 2^26
     NF   = dd^2 * 2^26 + d1*d2*K      signed 58 bits, N * 2^26 in (20 um)^2

   Normalization, for x > 0
     norm16(x): e = position of the leading one of x
                m = x >> (e-15) if e >= 15, else x << (15-e)    16 bits, bit 15 set
     (eN, mN) = norm16(NF)             eN 0 to 57
     (es, ms) = norm16(sa)             es 0 to 26

   Square of the sine
     m2 = ms * ms                      32 bits, 2^30 <= m2 < 2^32
     m2 >= 2^31:  e2 = 2*es + 1,  mm = m2 >> 16
     otherwise:   e2 = 2*es,      mm = m2 >> 15               mm 16 bits, bit 15 set

   Reciprocal (seed table and one Newton step)
     t  = TABLE[mm[14:8]]              10 bits
     p  = mm * t                       26 bits
     e  = 2^26 - p                     27 bits, positive
     y1 = (t * e) >> 19                17 bits, y1 ~ 2^31 / mm

   Distance and bin
     P    = mN * y1                    33 bits, 2^30 <= P < 2^32
     lp   = 31 if P >= 2^31, else 30
     E    = lp + eN - e2 - 5           signed
     mant = P >> (lp - 15)             16 bits, bit 15 set
     bin  = 2*E - 19 + (mant >= 40000) + (mant >= 56569)

   Vote when the cuts hold, sa != 0, NF > 0 and 0 <= bin <= 31

A crossing outside the 32 bins gives no vote. It is not clamped into bin 0 or
bin 31, because near-parallel pairs piled up in bin 31 would tag jets falsely.

Numerator
---------

The crossing of the lines x sin(phi) - y cos(phi) = d of the two tracks lies at

.. math::

   r^2 = \frac{N}{s^2},\qquad
   N = d_1^2 + d_2^2 - 2 d_1 d_2 \cos(\phi_1 - \phi_2)
     = (d_1 - d_2)^2 + d_1 d_2 \lvert u_1 - u_2 \rvert^2

where u is the unit vector (cos phi, sin phi). We use the second form. The first
subtracts two nearly equal numbers at small opening angles, and with quantized
components c can come out above 1, which makes N negative. The second is computed
from differences of the inputs, so it keeps N's precision. C is still used for the
angle cut.

The following pair shows the difference. Track 1 is (c, s, d) = (5822, 5764, 1000)
and track 2 is (5764, 5822, 1000), about 0.57 degrees apart and both 20 mm from the
beam line.

=========================  =====================================================
Quantity                   Value
=========================  =====================================================
C                          67,116,016, above 2^26 = 67,108,864, so c = 1.000107
S, sa                      -671,988, 671,988
N, first form              1000^2 + 1000^2 - 2 * 1000 * 1000 * 1.000107 = -213
dd, K                      0, 58^2 + 58^2 = 6728
NF                         1000 * 1000 * 6728 = 6,728,000,000
N, second form             NF / 2^26 = 100.25 steps^2
eN, mN                     32, 51330
es, ms, m2                 19, 41999, 1,763,916,001 (below 2^31)
e2, mm                     38, 53830
TABLE index, t             82, 623
y1                         39893 (2^31 / mm = 39893.8)
P, lp, E, mant             2,047,707,690, 30, 19, 62491
bin                        2 * 19 - 19 + 1 + 1 = 21
=========================  =====================================================

The result is r^2 = 62491 * 2^(19-15) = 999,856 steps^2, so r = 20.0 mm, inside
bin 21 (19.03 mm to 22.63 mm). The exact value is 999,868. With the first form the
pair would give no vote at all.

Reciprocal and exponent
-----------------------

The seed table has 128 entries of 10 bits. Entry i is the reciprocal of the middle
of the interval that mm[14:8] selects, scaled by 2^10 and rounded half up:

.. math::

   \mathrm{TABLE}[i] = \left\lfloor \frac{1024}{1 + (i + 0.5)/128} + 0.5 \right\rfloor,
   \qquad i = 0 \ldots 127

Its values run from 1020 down to 513, and a seed is within 0.43% of the reciprocal.
With x = mm / 2^15 and t' = t / 2^10 we have p = 2^25 x t' and e = 2^25 (2 - x t'),
so y1 = 2^16 t'(2 - x t'), which is one Newton step towards 2^16 / x = 2^31 / mm.
Over every mm, y1 is within 3.7e-5 of 2^31 / mm.

For the exponent, NF = mN 2^(eN-15) and sa^2 = mm 2^(e2-15), and N / s^2 =
NF 2^26 / sa^2. With y1 = 2^31 / mm this gives

.. math::

   r^2 = m_N\,y_1\,2^{e_N - e_2 - 5} = \frac{P}{2^{lp}}\,2^{E}
       \quad\text{in } (20\ \mu\mathrm{m})^2

where P / 2^lp lies in [1, 2), and mant / 2^15 is the same value truncated to 16
bits.

Bin thresholds
--------------

There are four bins per octave of r from 0.5 mm. Bin j starts at r = 0.5 mm *
2^(j/4), and 0.5 mm is 25 steps of 20 um, so in steps^2

.. math::

   r_j^2 = 625 \cdot 2^{j/2},\qquad 625 = 512 \cdot \frac{40000}{32768}

For an even bin j = 2m the start is 2^(9+m) * 40000 / 32768, which lies in octave
E = 9 + m at mant = 40000. For the odd bin 2m + 1 it is a factor of sqrt(2) higher,
at mant = 40000 * sqrt(2) = 56568.5, and since mant is an integer the test is
mant >= 56569. A value in octave E with mant below 40000 belongs to the odd bin of
octave E - 1, which is 2E - 19. Hence

.. math::

   \mathrm{bin} = 2E - 19 + [\mathrm{mant} \ge 40000] + [\mathrm{mant} \ge 56569]

Bins 0 to 31 cover 0.5 mm <= r < 128 mm. The bounds apply to the computed r^2,
which truncation keeps just below the exact value at these points. Take the
perpendicular tracks (c, s) = (-8192, 0) and (0, -8192). With d1 = 25 and d2 = 0
(exactly 0.5 mm) they give mant = 39999 at E = 9 and no vote, and with d1 = 6400 and
d2 = 0 (exactly 128 mm) they give mant = 39999 at E = 25, which is bin 31. The start of every fourth bin is:

=======  ===========  ==================
Bin      r (mm)       r^2 (steps^2)
=======  ===========  ==================
0        0.5          625
4        1            2,500
8        2            10,000
12       4            40,000
16       8            160,000
20       16           640,000
24       32           2,560,000
28       64           10,240,000
32       128 (end)    40,960,000
=======  ===========  ==================

A run of this arithmetic over 200,000 random pairs, with opening angles up to
0.5 rad and impact parameters up to 30 mm, put r^2 within 0.5% of the exact value
for all but 37 near-parallel pairs, the worst of them 2.8% off.

Pipeline rules
--------------

A pipeline stage holds at most one partial-product tree, which ends in carry-save
form, and the carry-propagate add goes in the next stage. Datapath registers have no
reset, which keeps the reset gate out of their D paths. The leading-one detection
and normalizing shift of sa and NF use the merged scheme of "Fast floating-point
normalisation unit realised using NOR planes" (Han, Han and Yoon), section
"Proposed normalisation scheme". An OR-AND plane gives the one-hot position of the
leading one, which drives the shift multiplexer directly and is OR-reduced to the
exponent.

The depth P is the package constant ``PIPE_DEPTH`` and may not exceed 30. The plan
estimated 22 to 26 stages. The RTL has P = 12, and every stage met the clock at SS
after placement (+61.5 ps, run record "dvt_tile placement 1") and after routing
(+30.3 ps, run record "dvt_tile routing 2"), so no stage had to be split further.


Sizes and margins
=================

Units and cells
---------------

============  =======================  ============================================  ======
Level         Unit                     Function                                      Cells
============  =======================  ============================================  ======
tile          stream stage             stream register, anchor select and capture    1,500
tile          intersection pipeline    products, cuts, N, s^2, reciprocal, binning   19,000
tile          result stage             lane shift, vote insert, jet tag              1,500
tile          tile configuration       bus decode, cut copies, reset stage           800
top           track input parser       parsing, buffer writes, descriptors           2,000
top           pair scheduler           buffer reads, passes, anchor selects, gaps    2,500
top           bank update (8)          read, increment, write, forwarding, clear     4,000
top           peak finder              eight-bank sums, maximum, tag word            4,500
top           AXI4-Lite registers      slave, map, status, configuration sender      2,500
top           resets, clock gates      synchronizers and gate wrappers               500
============  =======================  ============================================  ======

These are the plan's first estimates, which gave 24,000 cells a tile and 17,000 of
the top's own, or 8 x 24,000 + 17,000 = 209,000 cells. As built, the tile synthesized
to 17,186 cells (2,312.0 um^2, 1,542 flops), and the top's own logic to 13,647 cells
in the flow at JETS = 12 (run record "dvt_top placement 1"). That makes the block
about 8 x 17,186 + 13,647 = 151,000 cells after synthesis. The routed tile has
18,373 cells with its clock tree, hold buffers and taps (run record "dvt_tile routing
2"). JETS sizes the descriptor table and the scheduler, while the histogram keeps 16
slots at every JETS.

==================  ======================  =====  ============  ===================
Use                 Macro                   Count  Size (um)     Ports
==================  ======================  =====  ============  ===================
event buffer        ``fakeram_256x64``      2      16.72 x 42.0  one read/write
histogram bank      ``fakeregfile_128x64``  8      8.36 x 33.6   one read, one write
==================  ======================  =====  ============  ===================

The event buffers sit behind ``dvt_sram_sp256x64`` and the banks behind
``dvt_sram_2p128x64``. Both Liberty models are typical only (clock to read data
218 ps), so every figure that rests on them is an estimate, and their timing carries
the margins of `SRAM timing margin`_. The register-file model shipped with
the kit has the wrong ports, so the project has its own. Signal pins are on M4
along the left edge, and VDD and VSS are M4 stripes across the whole macro.

SRAM timing margin
------------------

Both SRAM models (``fakeram_256x64`` and ``fakeregfile_128x64``) have a typical
Liberty view only, with a constant setup and hold time of 50 ps at every pin. Their
delays are derated by 10% (early 0.90, late 1.10). Their checks get a margin as well,
in the SDC of both modes. Setup times are multiplied by 1.5
(``set_timing_derate -late 1.50 -cell_check``) and hold times by 1.2
(``-early 1.20``). An SDC derate cannot differ by corner, so both factors apply at
every corner.

The factors follow the kit's scan flop ``SDFHx1`` (LVT). The largest setup time in its
D-pin table is 40.3 ps at TT, 59.8 ps at SS and 33.6 ps at FF (the table means are
16.1, 21.0 and 13.8 ps), so setup grows about 1.5 times from TT to SS. Its hold time
reaches 18.7 ps at TT, 29.6 ps at SS and 15.3 ps at FF. At FF the typical value
therefore already covers the hold, and the 20% covers the model's own uncertainty.
At SS the flop's hold grows about 1.6 times. For the SRAM's 50 ps that would be 80 ps,
20 ps more than the 60 ps that the SDC checks, so SS is covered as long as the SRAM
pins keep more than 20 ps of hold slack at SS. On the signed-off top of release 1.1
(run record "dvt_top routing 4") the worst SRAM pins have +138.1 ps of setup at SS and
+460.4 ps at FF, and +84.3 ps of hold at SS and +14.2 ps at FF, so the SS hold is
covered with 64.3 ps to spare. Release 1.0.1 had +114.6, +411.0, +82.8 and +8.3 ps,
with the SRAMs clocked level with their registers (see `SRAM clock skew`_).

A hold factor of 1.6 would have been too costly at FF. In the first routed top (run
record "dvt_top routing 1") the worst hold was +7.8 ps at FF, at a bank's write
address. Timed with a hold derate of 1.6 at every corner, that database has 627 SRAM
pins failing hold at FF. That is why the hold factor is 1.2.

SRAM clock skew
---------------

Each SRAM is clocked ahead of the registers that launch into its write data, address
and enable pins. With the SRAM level with those registers, every such pin failed its
60 ps hold check at FF by 10 to 40 ps, because a register's clock to output and the
inverter after it take only about 55 ps there, and the 8 ps of uncertainty and the
flow's hold margin come on top. The top of release 1.0.1 had about 2,550 hold
buffers at these pins, while the same pins kept +114.6 ps of setup at SS.

The tree step gives each SRAM a clock buffer of its own beside its clock pins, fed
from a head buffer (``clk_sram_N_head``) that sits beside the driver of the net it
taps. A balanced net of the tree so gains one input pin and a short wire, and the
wire to the SRAM hangs behind the head. The step tries the feed on every net of the
path from the SRAM's nearest register leaf up to its region's tap and the H-tree net
that feeds the tap. On each net that is at least 70 ps early at SS
(``CLOCK_SRAM_EARLY``) it adds the delay buffers that bring the skew nearest 70 ps, and
the lowest net that lands within 8 ps of the goal is taken (``CLOCK_SRAM_NEAR``), else
the one that lands nearest. A delay buffer is worth 25 to 55 ps, so taking the first
early net alone could miss the goal by half of one. A feed from high in the tree has
few cells against the registers' many, and so less skew at FF than the ratio of the
corners would give. The lowest net keeps the two paths alike. Release 1.1 started
each feed beside its SRAM, and the feeds' wires then loaded the H-tree's first level
and the east region's root net after the tree step had balanced them, which spread
the tile clock pins over 23 ps (run record "dvt_top routing 5", "The clock skew").

The tree step reads placement estimates, and the routed top can move an SRAM by up
to 23 ps against them. The top's ECO stage therefore reads each SRAM on the routed
database at both corners. One that is less than 35 ps ahead at FF there has its
feed's head moved one net up the tree, unless that net is one of the H-tree's, with
one delay stage on the feed's last buffer; otherwise the buffers of its feed after
the head are sized up while it stays within 90 ps at SS. No head is resized (run
record "dvt_top routing 7", "The ECO stage again"). The routed top must have every
SRAM clock pin within these windows ahead of the mean clock arrival of its launching
registers:

======  ===========  =================================================================
Corner  Window       Limited by
======  ===========  =================================================================
SS      50 to 95 ps  setup at the SRAM pins: +114.6 ps at zero skew on the top of
                     1.0.1, less the flow's 20 ps setup margin
FF      30 to 65 ps  hold at the SRAM pins: 60 ps and 8 ps of uncertainty against
                     about 55 ps of clock to output, inverter and wire, with the
                     flow's hold margin on top
======  ===========  =================================================================

The lower ends keep the hold buffers off these pins, and the upper ends keep their
setup. The read side gains the same time. Each SRAM's output is valid 218 ps after
its clock in the model (196 ps with the early derate), so the read paths keep more
than 100 ps of hold, and their setup gains the skew. At SS the write pins' hold
grows with the skew, so the 20 ps asked for under `SRAM timing margin`_ is kept with
room. check-clock measures each window on the routed top at both corners.

On the routed top of routing 7 (ECO run 4, sign-off's extraction) the SRAMs are
57.8 to 86.8 ps ahead at SS and 40.6 to 57.5 ps at FF. Their pins keep +114.1 ps of
setup and +63.0 ps of hold at SS, and +13.3 ps of hold at FF (bank 0's read enable).
On the top of release 1.1.1 (run record "dvt_top routing 6") they were 60.8 to
94.5 ps and 30.5 to 56.6 ps ahead.

Stage budget
------------

At SS, 0.63 V and 100 C one stage has about 700 ps of logic:

===============================================  ==========
Item                                             ps
===============================================  ==========
clock period                                     891
setup uncertainty                                -27
clock to output                                  -75
setup                                            -25
5% OCV on data                                   -45
clock derate and local skew                      -20
logic                                            about 700
===============================================  ==========

That fits one partial-product tree, or one carry-propagate add with its multiplexer,
but not both. A 14 x 14 tree alone counts about 460 ps at SS with LVT cells, and
placed paths on this kit run about 1.25 times the count.

Anchor select
-------------

A countdown of the tile index would need a subtractor between the west pin and the
flop or between the flop and the east pin. The one-hot select is rotated by wiring,
so every tile output is driven straight by a flop and every tile input reaches a
flop through buffers only. This keeps the channel paths flop to flop, where they
close against the skew between neighbouring tiles alone.

Tile port budgets
-----------------

Every bus and scan bit crosses a channel from a port flop of one tile to a port flop
of the next, and each tile is timed alone against its own mean clock arrival at its
port flops. The constraints of the tile give each side of the crossing 460 ps of
the 891 ps period, for inputs and outputs alike. The launching tile must then have
its data at the pin by 891 - 27 - 460 = 404 ps after its mean arrival, and the
capturing tile accepts it up to 460 ps after its own. The 56 ps between the two
cover the wire across the 5.346 um channel (about 1 ps) and the amount by which the
launching tile's mean arrival is later than the capturing tile's.

For hold, the outputs have a minimum delay of -25 ps and the inputs one of 20 ps.
With the 8 ps hold uncertainty, data leaves a tile no earlier than 25 + 8 = 33 ps
after its mean arrival, and the next tile is safe for data that changes from 20 ps
after its own. The capturing tile's mean arrival may therefore be up to 13 ps later
than the launching tile's. The top's clock tree must keep the mean arrivals of
adjacent tiles within 13 ps of each other, which covers both limits.

The input minimum was 10 ps up to release 1.0.1, which allowed 23 ps between
adjacent tiles. The routed top of that release put its eight tile clock pins within
6.2 ps of each other at SS (170.3 to 176.5 ps, check-clock on the databases that
make signoff rebuilt), so 13 ps is twice the spread of the whole row.
The top of release 1.1 (run record "dvt_top routing 5", run F) did not meet it: its
SRAM clock feeds loaded the H-tree after it was balanced, and put tiles 1 and 2
17.1 ps and tiles 5 and 6 16.6 ps apart at SS. Release 1.1.1 starts each feed at a
head buffer beside the driver of the net that it taps (`SRAM clock skew`_). The
routed top of routing 7 (ECO run 4) has the eight tile clock pins at 172.0 to
175.3 ps at SS and 103.6 to 105.9 ps at FF, with adjacent tiles at most 2.2 ps apart
(tiles 5 and 6); its first ECO, which resized a head on the H-tree, had put tiles 3
and 4 15.3 ps apart. check-clock tests the 13 ps at both corners.

The flow repairs hold to 5 ps above zero at every endpoint and to 15 ps at the
ports. Its SDC counts the inputs from 10 ps and the outputs from -35 ps, because
flat timing at the top reads the channel paths a few ps lower than the tile's own
timing does. Inside the tile 5 ps is enough, since the routed fast corner ends about
4 ps lower than the flow's estimate.

The tile's sign-off limits give no port budgets, so the tile's sign-off configuration
sets its own. It holds every tile port, in both modes, to at least the 460 ps above
on each side with minimums of 20 ps in and -25 ps out, and drives every input, the
clock pin included, with ``BUFx4_ASAP7_75t_L`` and loads every output with 10 fF (the
neighbour's port buffer and the channel, with room for a detour). The 460 ps is half
the period less the setup uncertainty, plus 28 ps: (891 - 27) / 2 + 28 = 460. The
shift-mode SDC splits its 5 ns period the same way, (5,000 - 27) / 2 + 28 = 2,515 ps
on each side, and keeps the functional minimums because the crossing is the same wire
and the same flops. In shift mode the configuration's 460 ps is therefore only a
floor, which the SDC exceeds.

Top port budgets
----------------

The top's ports face the rest of the chip, and their budgets also count from the mean
clock arrival at the block's own port registers. The requirements give the budgets of
the functional ports in functional mode, and the top's sign-off limits hold them,
together with a ``BUFx4_ASAP7_75t_L`` driver (BUFx4 in the table) and a 10 fF load on
those ports in every mode. The limits leave open the scan chains, the clock, reset and
test control pins, and every port in shift mode. The block sets these in the top's
sign-off configuration, and the SDC of each mode applies them with the same values.
Every budget has a minimum of 0.

=====================================  =====  ===========  ======================  ============  ======
Ports                                  Mode   Clock        Budget (ps)             Driver, load  Set by
=====================================  =====  ===========  ======================  ============  ======
``trk_valid``, ``trk_data``            func   ``clk``      input 400               BUFx4         limits
``tag_valid``, ``tag_data``            func   ``clk``      output 360              10 fF         limits
``s_axi_*`` but ``s_axi_aresetn``      func   ``clk_axi``  890 each way            BUFx4, 10 fF  limits
``scan_in[15:0]``, ``scan_out[15:0]``  func   ``clk``      356 each way            BUFx4, 10 fF  block
``scan_in[16]``, ``scan_out[16]``      func   ``clk_axi``  712 each way            BUFx4, 10 fF  block
all of the above                       shift  as in func   2,000 each way          as in func    block
``rst_n``                              func   ``clk``      bound 891, no hold      BUFx4         block
``rst_n``                              shift  ``clk``      bound 4,000, no hold    BUFx4         block
``s_axi_aresetn``                      func   ``clk_axi``  bound 1,782, no hold    BUFx4         block
``s_axi_aresetn``                      shift  ``clk_axi``  bound 4,000, no hold    BUFx4         block
``clk``, ``clk_axi``                   both   (clocks)     none                    BUFx4         block
``scan_en``, ``scan_mode``             both   none         none, held by case      BUFx4         block
                                                           analysis
=====================================  =====  ===========  ======================  ============  ======

The chains carry no data in functional mode, but the flops at their ends are still
timed there, so each end needs a budget. A chain port gets 40% of its clock's period
on the outside, about the share of the ``tag_`` outputs (360 of 891 ps). That is
356 ps on ``clk`` for chains 0 to 15 and 712 ps on ``clk_axi`` for chain 16, and it
leaves 891 - 27 - 356 = 508 ps inside for a ``clk`` chain's path between the pin and
its end flop.

In shift mode both clocks run at the requirements' 200 MHz, a 5 ns period with rising
edges aligned. The ports then face the tester through the chip's pads, whose delay
and skew are not known at this level and are large against any path on the die. Every
port therefore gets the same 40% of the period, 2,000 ps each way, functional ports
included, and the block keeps 5,000 - 27 - 2,000 = 2,973 ps for its own side.

``rst_n`` and ``s_axi_aresetn`` are asynchronous at the pins and feed only the first
flop of their domain's synchronizer (see `Resets`_), so they have no budget against a
clock and no hold check. In functional mode each is bounded by one period of its own
domain, so that the wire from the pin cannot add a cycle to the three-cycle assertion
latency. With ``scan_mode`` = 1 each pin drives its domain's reset directly, past the
synchronizer. The tester holds both pins steady through a shift, so in shift mode the
bound is 4,000 ps of the 5,000 ps period. Sign-off takes both pins as asynchronous
inputs timed by the bound alone, although the ``s_axi_*`` name of the AXI4-Lite
budgets also matches ``s_axi_aresetn``.

``clk`` and ``clk_axi`` come from the chip's clock controller, and the resets, test
controls and chains from the chip's test control. They are modelled with
the same driver as the functional ports, and ``scan_out`` with the same 10 fF load.
``scan_en`` and ``scan_mode`` are held at 0 in functional mode and at 1 in shift mode,
so they need no budget.

On the signed-off top of release 1.1 with sign-off's parasitics (run record "dvt_top
routing 4"), the worst paths through each group of ports have these slacks. Setup is
worst at SS and hold at FF, and hold is the same in both modes.

=====================================  ==============  ===============  ==============
Ports                                  Setup, func,    Setup, shift,    Hold, FF (ps)
                                       SS (ps)         SS (ps)
=====================================  ==============  ===============  ==============
``trk_`` inputs                        235.2           2,744.2          9.4
``tag_`` outputs                       294.3           2,763.3          32.0
``s_axi_`` inputs                      269.0           2,377.0          10.6
``s_axi_`` outputs                     621.5           2,729.5          53.5
``scan_in[15:0]``                      219.2           2,684.2          0.9
``scan_out[15:0]``                     228.7           2,693.7          54.7
``scan_in[16]``                        827.8           2,757.8          24.9
``scan_out[16]``                       943.4           2,873.4          41.2
``rst_n``, against its bound           409.6           2,915.7          (no check)
``s_axi_aresetn``, against its bound   1,329.9         3,166.0          (no check)
=====================================  ==============  ===============  ==============

Result-bus alignment
--------------------

Let a stream word enter tile 0 at cycle t. It enters tile k at t + k, its vote in
tile k is on lane 0 of that tile's ``result_out`` at t + k + L, and after 7 - k more
hops it is on lane 7 - k of tile 7's ``result_out`` at t + L + 7, whatever k is. The
jet tag goes onto tile 0's ``result_in`` at t + L - 1, is on its ``result_out`` at
t + L and leaves tile 7 at t + L + 7 too. Lane j at the east end holds the vote of
tile 7-j, and bank unit b takes lane b.

Gap and bank window
-------------------

In a 16-track jet tile k pairs track k with 15 - k later tracks in pass 1 and track
8 + k with 7 - k later tracks in pass 2, so bank 7-k takes at most 22 - 2k votes in
the jet's 24 stream cycles. Bank 7 (tile 0) is free only in the two anchor cycles,
which fall inside the jet. The peak finder needs four reads of every bank. The
G = 3 idle cycles after the jet plus the next jet's first word, which is an anchor
and makes no pair, give every bank four vote-free cycles right after the jet's last
vote, and the four read-and-clear operations use exactly those. A jet therefore
costs 24 + 3 = 27 stream cycles, and an empty jet 1 + 3 = 4.

Per-jet latency
---------------

A jet of 16 tracks alone, from its first track read out of the event buffer to its
tag, takes 56 cycles:

=============================================  ===========
Step                                           Cycles
=============================================  ===========
buffer read and stream register, to tile 0     2
stream, first word to the 24th                 23
tile latency L = P + 2                         14
hops along the row                             7
banks and peak finder, to ``tag_valid``        10
total                                          42 + L = 56
=============================================  ===========

The plan estimated 45 + P with P = 22 to 26, at most 75 cycles. The built figure is
56 cycles against the limit of 96. The testbench measured 58 cycles from the jet's
``event_end`` word, counted as `Measured figures`_ gives, which adds two cycles for the
parser and the buffer hand-over.

Event time
----------

A full event is JETS jets of 16 tracks. Each jet after the first adds its 24 stream
cycles and the gap of 3, so the first read to last tag is

.. math::

   T_\mathrm{event} = 27\,(\mathrm{JETS} - 1) + 42 + L

=====  =========================  =================  ================
JETS   T_event at L = 14          Bound              Margin
=====  =========================  =================  ================
8      245                        336 (8 x 42)       91
12     353                        504                151
16     461                        504                43
=====  =========================  =================  ================

The plan estimated about 480 cycles at 16 jets, with P = 30. At JETS = 16 the
testbench measured 463 cycles from the ``event_end`` word to the last tag, counted as
`Measured figures`_ gives, which is 461 plus two cycles for the parser and the buffer
hand-over. The next event's first read follows the previous event's last tag by three cycles at the earliest (see `Pair scheduler and passes`_),
so a full event holds the row for 464 cycles. Full events fit in 504 cycles at every
JETS from 8 to 16. Below 12 jets we also hold the scaled bound of JETS x 42 cycles,
which is the 12-jet rate of 42 cycles per jet.

Tile outline
------------

The tile is judged on its routed state, with standard cells, taps, clock and repair
buffers and no fill, over the core area. The target is 58% utilization, with a
tolerance of one point either way (57% to 59%). The outline is sized from the first
synthesis as

.. math::

   A_\mathrm{core} = \frac{(A_\mathrm{synth} + 0.073\ \mu\mathrm{m}^2 \cdot n_\mathrm{flops}
                     + A_\mathrm{taps}) \times 1.02}{0.58}

The 0.073 um^2 per flop is the swap from ``DFFHQNx1`` to the scan flop. The factor
1.02 (``TILE_GROWTH``) covers the clock tree and repair. We first measured 1.06 on the
first routed tile (run record "dvt_tile routing 1"). Once hold was repaired at its
cause, a tile built at that outline grew only 1.019 times, from 2,449.7 um^2 of
synthesized cells with scan swap and taps to 2,496.2 um^2 of routed cells, and filled
only 55.6% of its core (run record "dvt_tile routing 3", run A). The aspect ratio is
about 1:2 (width to height). ``flow/dvt_tile/outline.tcl`` applies the formula to the
synthesized netlist.

For the built tile, 17,186 cells of 2,312.0 um^2 with 1,542 flops (112.6 um^2 of scan
swap) and about 848 taps (24.7 um^2) give 2,449.2 x 1.02 / 0.58 = 4,307.3 um^2. On the
site grid that is a core of 46.440 x 92.880 um (344 rows), and with 1.08 um of margin
on each side for the outer rails a die of 48.600 x 95.040 um, or 4,618.9 um^2 against
the goal of at most 4,850 um^2 in the tile's sign-off limits. The plan's 60 x 120 um
was an estimate for 24,000 cells. The routed tile has 2,494.6 um^2 of cells by
sign-off's count, which sign-off reports as 58.4% utilization (run record "dvt_tile
routing 3", run B).


Floorplan
=========

Tile
----

The tile is 48.600 x 95.040 um, sized by the formula under `Tile outline`_ (the plan's
first estimate was 60 x 120 um). The stream bus enters high on the west edge and
the result bus low, so the intersection pipeline runs down from the stream path to
the result path. The configuration and scan buses also enter on the west. Every
east pin is at the same offset as its west pin, on M4, so abutting tiles connect by
straight wires across the channel. The clock pin is in the middle of the south edge,
next to ``scan_en`` and ``scan_mode``. Signals route on M1 to M5. The grid has M1
and M2 rails with M5 and M6 straps, and the power pins are on M6. The M5 straps are
2.7 um apart, half the kit's usual pitch, because at 5.4 um the static drop between
them reached 0.42% against the tile's share of 0.3% (run record "dvt_tile routing 1").

Top
---

The top's die follows from the tile and SRAM outlines and from what each region has to
hold (``flow/dvt_top/plan.tcl``). It is 568.512 x 105.84 um (60,171 um^2). The top's
sign-off limits lock a goal of at most 74,500 um^2, and the top's own goal is at most
65,000 um^2. The plan's first estimate was about 660 x 150 um, and release 1.0.1 was
578.88 x 127.44 um (73,772 um^2).

==================  ====================================================================
Region              Contents
==================  ====================================================================
row of tiles        eight tiles in one row, with hard placement blockages in the
                    channels (rows that narrow get no taps)
west                the two event buffers, mirrored so that their pins face east, then a
                    column with the parser, the scheduler and the AXI4-Lite block
                    (register map, status counters, configuration sender) beside tile 0,
                    the ``trk_`` pins on the west edge in line with the stream bus and
                    the AXI4-Lite pins below
east                the eight banks in four columns of two on the core edge, as two
                    facing pairs with the bank-update logic in each gap, and the peak
                    finder next to the ``tag_`` pins on the east edge
south strip         6.48 um high below the tile row, with the clock trunk, its taps and
                    region roots, the repeaters of the west-east nets, and ``clk``,
                    ``rst_n``, ``scan_en`` and ``scan_mode`` at the middle of the south
                    edge
==================  ====================================================================

What the regions hold
~~~~~~~~~~~~~~~~~~~~~

The region sizes come from the routed top of release 1.0.1 (run record "dvt_top routing
2"). Cells are counted by unit, taps left out. A cell that synthesis left without a
unit name counts for the unit of most of its neighbours.

====================  ================  ============  ==========================================
Region                Size (um)         Cells (um^2)  Largest parts (um^2)
====================  ================  ============  ==========================================
west                  47.088 x 123.12   342.1         parser 157.8, scheduler 105.7, hold
                                                      buffers 43.2, clock 13.4, repair 10.0
south strip           433.566 x 19.44   410.6         status counters 122.7, configuration
                                                      sender 78.8, AXI4-Lite registers 71.3,
                                                      repair 33.4, hold 25.2, clock 22.7, parser
                                                      19.7, peak finder 14.6, scheduler 12.8
rows above the tiles  433.566 x 6.75    0             taps only
east                  93.744 x 123.12   1,863.2       bank units 1,298.8, peak finder 232.4,
                                                      hold 221.5, clock 71.0, repair 35.4
====================  ================  ============  ==========================================

Of the strip's cells, 374.1 um^2 form one cluster around the AXI4-Lite block at the
middle of the strip (x = 250 to 340 um), pulled there by its pins. The rest is the
clock trunk (9.5 um^2), 159 repeaters (20.0 um^2) and a few scheduler cells. Away from
the cluster, 43 to 48 nets cross the strip below the middle of each tile, most on M2,
4 to 14 on M4 and up to 8 on M6. No net crosses in the rows above the tiles or on M7.

The AXI4-Lite block belongs in the west. Its register map sends 77 bits of cuts and
thresholds to the configuration sender, which drives tile 0's configuration bus, and
reads 160 bits from the status counters, which count what the parser reports. With the
block in the west, about 32 nets still cross to the east: the shadow thresholds (16),
the event start and number (11), the tag strobe, the sweep flag, the core reset and
the scan controls.

Sizes
~~~~~

The south strip holds the clock trunk and the nets that cross between the west and
east regions, and there are no rows above the tile row. Counted in rows of 0.27 um from
the core edge, the strip has four rows for port buffers and repeaters, then the region
roots with their delay stages, the taps, the trunk and its leaves, four rows apart as in
the released tree, and three rows above the leaves before the tiles' 1.08 um row halo.
Its sixteen free rows offer 1,840 um^2 for about 35 um^2 of repeaters and clock cells,
and its 135 M4 and about 80 M6 tracks carry the crossing nets. Those nets must use
them. Left on M2 (46 ohm/um), one of the parser's event-number paths missed setup by
13 ps after global routing, so the global router assigns layers by wire resistance
(``ENABLE_RESISTANCE_AWARE``).

The west and east regions hold their routed cells (hold, clock and repair buffers
included) at 50% of their free rows. That is the top's placement density
(``PLACE_DENSITY``), which the placed cells, about 85% of the routed ones, then stay
under, and it is below the 58% at which the tile and the released bank gaps (59%)
routed.

The west region holds its own 342.1 um^2 and the AXI4-Lite cluster less the peak
finder's part, 359.5 um^2, so it needs 702 / 0.5 = 1,404 um^2 of rows. The rows above
and below the stack of event buffers (43.2 + 42 = 85.2 um high) give 18.88 x 14.16 =
267.3 um^2, and the rest is a column between the 2.16 um halos of the buffers and of
tile 0. Between the buffers and tile 0 this leaves 15.7 um of M3 and M5 for the 170 or
so nets that run up and down the column in the released top.

The east region holds 1,878 um^2: 1,578 of bank-update logic, 789 in each gap, and 300
of peak finder, each with its share of the hold, clock and repair buffers. The stacks
stand on the core edge, and the logic is sized over their height to stay level with
them. When a trial sized the gaps over the whole core height instead, the bank logic
spread into the rows above the stacks, and the banks' gated clock trees came out up to
100 ps away from the rest.

Macros sit on a grid of 0.432 um across and 2.16 um up, which keeps the rows and the
M4 and M5 tracks in step, and the core has 2.16 um of margin on every side.

==================  =====================================================  ==========
Part                Derivation                                             um
==================  =====================================================  ==========
south strip         24 rows of 0.27                                        6.48
die height          2.16 + 6.48 + 95.04 + 2.16                             105.84
tile pitch          48.6 tile + 5 channel, on the 0.432 grid               54.0
row                 7 x 54.0 + 48.6                                        426.6
west column         (1,404 - 267.3) / 101.52 core height                   11.20
west region         16.72 event buffer + 2 x 2.16 halos + 11.20, on the    32.4
                    grid
bank gap            2 x 2.16 halos + 789 / 0.5 / 68.16                     27.47
peak finder         2.16 halo + 300 / 0.5 / 68.16                          10.96
east region         5 channel + 4 x 8.36 banks + 2 gaps + peak finder,     105.192
                    columns on the grid
die width           2.16 + 32.4 + 426.6 + 105.192 + 2.16                   568.512
==================  =====================================================  ==========

The core runs from 2.16 to 566.352 um across and from 2.16 to 103.68 um up. The
channels come out at 5.4 um, and tile k is placed at x = 34.56 + 54.0 k, y = 8.64
(lower left, unrotated). The event buffers are placed mirrored (MY) at x = 2.16,
y = 8.64 and 51.84.

Each column of banks stacks to 34.56 + 33.6 = 68.16 um. The plan centres the stacks on
the result pins of tile 7, but those pins are low on the tile, so every column stands
on the core edge, with banks at y = 2.16 and 36.72. The columns are at x = 466.56
(MY), 502.416 (R0), 510.776 (MY) and 546.912 (R0), so that the first two and the last
two face each other across a gap. Four banks stacked would need 137.28 um, more than
the 101.52 um core, hence the columns of two. Spreading the banks also keeps their 16
mW off one narrow strip of the grid. Signals route on M1 to M7. M7 straps join the
tiles' M6 power pins, every macro gets M5 straps of its own tied up to the grid above,
and M8 and M9 carry power.

The AXI4-Lite pins run east on the south edge from the core's west edge to x = 52.7 um,
partly below tile 0: the write channels, ``s_axi_aresetn`` and ``clk_axi``, chain 16's
scan pins, then the read channels. The inputs of chains 0 to 15 follow, where the
chains start, and their outputs leave below the first gap of the east region.

The routed figures of this floorplan are in run record "dvt_top routing 4".


Clocking
========

=============  ======================  ============  ===========================
Clock          Source                  Period        Insertion delay
=============  ======================  ============  ===========================
``clk``        port, south edge        0.891 ns      at most 595 ps to any flop,
                                                     tiles included
``clk_axi``    port, ``clk`` / 2       1.782 ns      at most 420 ps
=============  ======================  ============  ===========================

``clk`` is 28 x 40.079 MHz. ``clk_axi`` is divided by two in the chip's clock
controller with its rising edges aligned to ``clk``, so the two are timed as
synchronous clocks. Transfers between them are single-cycle register paths in the
AXI4-Lite block and the configuration sender. Uncertainty is 27 ps for setup and
8 ps for hold, and skew over each clock's flops is at most 100 ps.

``clk`` is distributed as an H-tree of three levels from the pin at the south centre
to the eight tile clock pins, matched in length, with the west and east regions hung
from its ends. The plan budgeted 300 ps from the port to a tile pin and 250 ps inside
a tile, which leaves 45 ps under the 595 ps limit. The routed tile's own insertion is
159.0 to 212.2 ps at SS, from its clock pin to its earliest and latest flop in its
slow view (run record "dvt_tile routing 3"), so the top's tree has up to 382.8 ps to a
tile pin. The limit lets the tagger balance with the track-jet finder and the decision
logic. The ``clk_axi`` tree starts at its pin below the west region and stays beside
the AXI4-Lite block. About 150 signals cross each channel between tiles (57 stream, 54
result, 21 configuration and 16 scan), so their setup and hold must close against the
skew between adjacent tiles, as `Tile port budgets`_ derives.

Clock gates are ``ICGx1`` cells behind ``dvt_clock_gate``, with the test enable on
``scan_en``. Synthesis also inserts ``ICGx1`` gates for enable registers.

Balancing the top's tree
------------------------

The top's own registers are clocked with the tiles' flops, whose arrival is
taken as the H-tree's arrival at a tile pin plus the middle of the tile's own
insertion in its slow view. Every register and clock-gate root of ``clk`` is brought
to that target. Where the slowest register root is later, delay buffers go in front
of every tile pin until the tiles' flops reach it. The balance step adds one stage
first to learn its delay, and takes it out again when it overshoots the goal by more
than the gap it closes. ``clk_axi`` gets the same target, capped below its 420 ps
limit. The SRAMs are then clocked ahead of their registers, as `SRAM clock skew`_
describes.

The tree step estimates these arrivals on the placed design, with clock wires of
25.6 ohm/um and 0.118 fF/um. These values were calibrated on sign-off's SS extraction
of the first routed top's clock nets, over each net's placement-estimate length, on
the 33 nets above 8 fF. The platform's M5 values, used before, had put the top's
registers 62 ps and the tile pins 34 ps later than they came out routed, and the new
values leave 30 ps and 11 ps. On the present top (run record "dvt_top routing 4") the
tree step put no delay stage at the tile pins, and the tiles' flops were estimated at
379.8 ps, which was also the target.

The ECO stage then reads the routed top with the flow's own extraction. It takes out
delay stages in front of the tile pins while that lowers the skew over all flops of
``clk``, it moves a register whose clock pin slew is above 60 ps at SS to the nearest
leaf of its tree, and it sizes up every driver whose slew is near its limit. Only the
resized cells may move, and only the nets that the stage changes lose their wires and are
routed again. If the router stops with DRT-1231 (a pin without an access point) on a
net that no change touched, the stage names the pin and its net in its report and
routes that net again as well. On the present top the stage found 73.3 ps of skew
with no delay stage to take out, and moved one register of the peak finder, 126.1 um
from its leaf with 74.8 ps of clock slew, to a leaf 55.1 um away. Sign-off holds
clock pins to 60 ps at TT, which that pin exceeded by 6.9 ps before the move.


Power grid and IR drop
======================

Static IR drop is at most 2% per rail over the whole block. Because the drops of the
two levels add, the budget is split into 0.3% inside a tile and 1.7% in the top.
Each SRAM is taken at 2 mW, its full-rate power. The analysis feeds the grid at bump
sites every 50 um on each rail, each modelled as its pad footprint on the M9
straps. This is an assumption about the chip's bump plan, which the Mahanadi-DVT
integration notes state. The routed tile, fed at its M6 pins, has 0.18% at worst
(run record "dvt_tile routing 3"). The top has 1.42% on VDD and 1.52% on VSS (run
record "dvt_top routing 4"). The smaller die has fewer bump sites for the same
current, and the top of 1.0.1 had 1.35% and 1.42%.


Threshold voltage
=================

Flops, the clock tree and most logic use LVT cells. SLVT cells are used only where
LVT cannot close timing, on at most 28% of the cells of each level. The signed-off
tile has 23.5% SLVT cells and the top 7.1% of its own (``make check-vt``, run records
"dvt_tile routing 3" and "dvt_top routing 4"). The first routed tile had 18.8% (run
record "dvt_tile routing 1").


Modes and scan
==============

==========  ======================  ==================================================
Mode        Clocks                  Controls
==========  ======================  ==================================================
``func``    ``clk`` 0.891 ns,       ``scan_en`` = 0, ``scan_mode`` = 0
            ``clk_axi`` 1.782 ns
``shift``   both at 5.0 ns          ``scan_en`` = 1, ``scan_mode`` = 1
            (200 MHz)
==========  ======================  ==================================================

Every flop is a scan flop. There are 17 chains. Chains 0 to 15 are on ``clk`` and run
through the row, entering each tile on ``scan_in[15:0]`` and leaving on
``scan_out[15:0]``. Chain 16 is on ``clk_axi`` and stays in the top. The RTL ties the
scan outputs low and leaves the scan inputs unread, and the flow stitches the
chains. With ``scan_mode`` = 1 the synchronized resets are replaced by their pins and
a tile's internal reset is held inactive, so test controls reset during capture.


Resets
======

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both are active
low and asynchronous at the pins. Each passes through ``dvt_reset_sync``, three plain
flops (``dvt_sync``) in its own clock domain with no asynchronous clear, so both
assertion and release are synchronized. An asynchronous assertion would reach
synchronous-reset flops while the logic around them still runs, leaving metastable
control flops or a partly cleared write. Assertion and release reach the logic three
cycles after the pin changes. Inside, control and valid registers use a synchronous
reset, because no ASAP7 scan flop has an asynchronous one, and datapath registers
have no reset. No control output may be unknown after reset.

The minimum length of each reset is 16 cycles of its own clock (``rst_n`` 16 ``clk``
cycles, ``s_axi_aresetn`` 16 ``clk_axi`` cycles), and the clocks must run throughout.
The synchronizer delays assertion and release alike, and one cycle of a synchronous
reset clears a control register, so 16 cycles covers the three synchronizer stages
with wide margin. The tiles get the core reset over the configuration bus, so tile k
enters and leaves reset k + 1 cycles after the top, with the same length.

Core reset alone
   The parser, the buffers' state, the scheduler, the tiles, the bank units, the
   peak finder, the status counters and the configuration sender restart.
   Input on ``trk_`` is ignored while the core is in reset. ``tag_valid`` is 0 from
   the second cycle in which the core is in reset. In the first, a tag word can
   still be on ``tag_data``. The register map keeps its values and AXI4-Lite transfers go on. After release
   the banks are swept to zero (128 cycles), the whole map is sent again, and the
   parser discards input up to and including the first event end. The first whole
   event after that gets event number 0.

AXI reset alone
   The slave and the register map return to their defaults, and ``awready``,
   ``wready`` and ``arready`` stay low while the AXI domain is in reset. The core
   keeps running. Events already started keep their active copies, and every
   register that now differs from what the tiles hold is sent and applies from the
   next event.

Both together
   Both domains restart, and after release the default map is sent in full once the
   core is out of reset.

First input after a core reset
------------------------------

Count as edge 0 the rising edge of ``clk`` at which the synchronizer's first flop
first samples ``rst_n`` high. The parser ignores the words on ``trk_`` at edges 0, 1
and 2, which include the word in the cycle in which ``rst_n`` rises, and takes every
word from edge 3 on. A rise clear of the flop's setup and hold window is sampled at
the first rising edge after it. A rise inside the window of an edge is sampled at
that edge or at the next one, so the first word taken can move by one cycle and no
more.

Since the parser discards input up to its first ``event_end`` after the reset, only an
``event_end`` word shows the difference. At edge 2 it is ignored and the discarding
goes on. At edge 3 it ends the discarding, and the next event gets number 0.

Reset tests
-----------

The testbench applies every reset at its minimum length. The runs ``test=reset_core``,
``test=reset_axi`` and ``test=reset_both`` each end with a sweep of 15 resets of their
kind (core alone, AXI alone, both together). Before each reset, random events and
random register writes run for a random time and a map far from the defaults is
written, so that events are draining and pairs are in the row when the reset comes. A
``COS_CUT`` write and a ``TAGS_SENT`` read are then handshaken at one ``clk_axi`` edge
H, and a ``STATUS`` read at H + 8. The reset reaches the logic at H - 3 in the first
round and one ``clk`` cycle later in each round after, up to H + 11. This covers every
cycle of the write from its handshake until tile 7 holds the value at H + 11, and
every cycle of each read from the core-domain value that it returns (the one before
its handshake) to its response at H + 2 or H + 10. The AXI logic is reset at
``clk_axi`` edges only, so an AXI reset alone falls in each of the two ``clk`` cycles of
a ``clk_axi`` period and reaches the slave at the next ``clk_axi`` edge. With both
resets, the pins fall together and the slave is reset three or four cycles after the
core. Through an AXI reset the requests stay on the pins and a response is awaited
until the reset reaches the slave, as a master on another reset would behave.

After each reset both ports are used in the first cycle in which they can be, and the
next event must use the map exactly as it then stands. It is made of jets whose tags
differ under every map that keeps one register of the map before the write, of the
write or of the defaults.

.. list-table::
   :header-rows: 1
   :widths: 60 24 16

   * - Check
     - Runs
     - Testbench case
   * - Core reset alone in mid-traffic, with input and AXI access right after it
     - ``reset_core``
     - 3, 7, 8, 10
   * - AXI reset alone in mid-traffic, with requests held through it
     - ``reset_axi``
     - 7, 9, 10
   * - Both resets from random traffic
     - ``reset_both``
     - 4, 7, 8, 9
   * - Reset in each cycle of a write, from its handshake until tile 7 holds the value
     - all three
     - 7
   * - Reset in each cycle of a counter read and a ``STATUS`` read, from the value to
       the response
     - all three
     - 7
   * - ``event_end`` at edges 2 and 3 after ``rst_n`` is sampled high, then event
       number 0
     - ``reset_core``, ``reset_both``
     - 8
   * - AXI requests held through the AXI reset, taken at the fourth ``clk_axi`` edge
       after the rise
     - ``reset_axi``, ``reset_both``
     - 9
   * - AXI access in the first ``clk_axi`` cycle out of a core reset
     - ``reset_core``
     - 10
   * - Input in the first cycle after an AXI reset
     - ``reset_axi``
     - 10
   * - AXI reset clearing the map from three cycles after to three cycles before the
       scheduler's first chance to start an event: the event uses the map before the
       reset or the defaults, whole
     - ``reset_axi``
     - AXI reset at an event start
   * - Ready signals and response valids at 0 from the edge after the AXI logic enters
       reset until the edge after it leaves
     - ``reset_axi``, ``reset_both``
     - the AXI monitor

Every read of ``TAGS_SENT`` and ``STATUS`` in every run is checked against the edge at
which it was taken. A read taken at the edge at which the core reset reaches the
counters still returns the count before it, and ``STATUS[2]`` reads 1 at that edge.
Sign-off repeats every run on the netlists from three random starts and from all ones.


Measured figures
================

The testbench cannot see the buffer reads, so it counts from the ``clk`` edge that
samples an event's last word (with ``event_end``) to the ``clk`` edge at which
``tag_valid`` rises for the tag word. That adds two cycles for the parser and the
buffer hand-over to the figures above, so a measured figure is an upper bound of the
specified one. Counted instead from the cycle in which the ``event_end`` word is on
``trk_data`` to the cycle in which the tag word is on ``tag_data``, each figure is one
cycle larger (59 and 464, and 248 for a full event at JETS = 8).

.. list-table::
   :header-rows: 1
   :widths: 20 44 20 16

   * - Figure
     - Run
     - Expected
     - Measured
   * - ``jet_latency_cycles``
     - ``test=latency``: one jet of 16 tracks alone, from the edge that samples its
       ``event_end`` word to the edge at which ``tag_valid`` rises for its tag
     - 56 + 2 for the parser and the hand-over, against 96
     - 58
   * - ``event_cycles``
     - ``test=workload``: events every 504 cycles, four of them full (16 jets of 16
       tracks at JETS = 16), the largest time from the edge that samples an event's
       ``event_end`` word to the edge at which ``tag_valid`` rises for its last tag
     - 461 + 2 for the parser and the hand-over, against 504
     - 463

The measured figures are those of the testbench runs made with the sign-off of each
level (run records "dvt_tile routing 2" and "dvt_top routing 2", and the table of
runs), which gave the same counts as the first sign-offs. The workload run prints
``FIGURE event_cycles N`` and the latency run prints ``FIGURE jet_latency_cycles N``.
A latency run must send its jet after the zero sweep and the map resend have
finished, or it measures the wait for them.

RTL freeze
==========

The RTL (``rtl/``, with the SRAM model in ``sim/``) was frozen at commit 34203c1. Both
levels were first taken from that RTL to routed databases and GDS, and both gave
SIGNOFF PASS on it (run records "dvt_tile routing 1" and "dvt_top routing 1"). From
the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, which its commit message names, and is followed by
the bench, the mutants and coverage and a new sign-off of every level it touches.

Two changes have been made since the freeze. The first is this one. The four-state
simulation of the RTL failed
to elaborate in Icarus, which reads neither a function that returns an unpacked array
(the seed table of ``dvt_sine_square``) nor an unpacked array slice on a port (the
partial-product rows of ``dvt_pair_products``, ``dvt_distance`` and
``dvt_reciprocal``). The seed table is now a packed constant, and each row array is
copied element by element. The logic is unchanged, which sign-off's equivalence check
shows between the new RTL and both levels' netlists. Both levels
were taken through routing and sign-off again on the RTL of commit fe15cf6 at the
outline of `Tile outline`_, and both gave SIGNOFF PASS (run records "dvt_tile routing
2" and "dvt_top routing 2").

The second, at commit 141afde, mends two faults of the AXI reset in the top that the
runs ``test=reset_axi`` and ``test=reset_both`` showed (its commit message gives the
failing runs). The tile's RTL and database are unchanged. The top on this RTL was laid
out again from its synthesis (run record "dvt_top routing 7"), and both levels give
SIGNOFF PASS on it.

Coverage runs in CI with the mutants (``make mutants``). The twelve bench runs together
reach all but three points of the RTL's lines and branches, which is above the 90%
that sign-off's coverage check requires: the scan-mode arm of the reset
synchronizer's output mux (``dvt_reset_sync``, held low by every functional run), and
the empty ``default`` items of the tile configuration decoder and of the pair
scheduler's state machine, which no legal state reaches. No coverage exclusion is
used.
