==========================
Mahanadi-DVT design review
==========================

Before any design work the plan was reviewed independently, by working concrete
cases through it step by step (areas and pin counts against the floorplan, budgets
across boundaries and corners, the clock and power plans and the design's own
hazards). Rows R1 to R16 are the failing cases that this review found, and rows C1
to C6 those of a second review of the refined design. Rows V1 to V8 come from the
reset sweeps and the mutant runs of both levels on the frozen RTL (V2 to V5 from the
top's run, V6 to V8 from the tile's). Each row gives the fix that
the specification now holds, the testbench run (``test=NAME``), sign-off check or
flow run that covers it, and its status. The status is that of the sign-offs of both
levels in run record "release 1.0.1", which ran every testbench run on the RTL and on
the netlists, and passed. A later change to the
architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 19 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Banks 1 to 7 take a jet's last vote in its last stream slot, and the write-back
       lands one or two cycles later. Lockstep peak reads in the next two cycles
       return counts one short (up to 13 votes lost a jet), and the clears meet those
       write-backs on the one write port.
     - serious
     - Four read-and-clear operations per bank go through the bank-update forwarding
       and write zero in the following write slots. G stays 3.
     - ``test=peak_window``, with the last vote in each bank falling in each of the
       four words
     - passing
   * - R2
     - Only the peak finder clears a word. Gate simulation starts memories at all
       ones, so a first vote reads 255 and the first tags are wrong. A core reset in
       mid-event also leaves counts behind.
     - serious
     - After every core reset each bank unit writes zero to its 128 words, and the
       scheduler starts no event before the sweep ends.
     - sign-off ``gatesim`` (from all ones), ``test=reset_core``
     - passing: ``reset_core``, and gatesim of the top, every run on the synthesized
       and the final netlist from all ones and from three random starts
   * - R3
     - A full event arrives in cycles 0 to 191 and drains until about 513. A one-jet
       event arriving at 504 ends at 507, and a buffer swap there cuts pass 2 of
       jet 11.
     - serious
     - Buffers swap only when the filling event has ended and the draining event's
       last read is done. An event that starts while both are busy is dropped whole
       and counted.
     - ``test=buffers``
     - passing
   * - R4
     - A jet without tracks streams nothing, so no result word carries its jet end
       and a 12-jet event gives 11 tags.
     - serious
     - An empty jet is streamed as one marker word, followed by the usual gap.
     - ``test=jets``, with empty jets first, in the middle, last and two in a row
     - passing
   * - R5
     - ``COS_CUT`` = 0x0800 is written, then ``rst_n`` is pulsed alone. The tiles
       return to defaults while the map still reads 0x0800. ``s_axi_aresetn`` alone
       gives the reverse.
     - serious
     - After either reset the map is sent to the tiles again before the next event
       starts.
     - ``test=reset_core``, ``test=reset_axi``, each with read-back, a checked event
       and an access in the first cycle after the reset
     - passing
   * - R6
     - ``rst_n`` ends at track 9 of jet 6. Tracks 9 to 15 become slot 0 and six tags
       of a partial event go out.
     - serious
     - After a core reset the parser discards input up to and including the first
       ``event_end``.
     - ``test=reset_core``, with releases at several points of an event and input in
       the first cycle after the reset
     - passing
   * - R7
     - The configuration bus and the stream both advance one tile a cycle. A cut
       written at cycle s + 10 of a jet gives 21 pairs the old cut and 99 the new,
       which matches the model for neither.
     - serious
     - Each tile and the peak finder keep shadow and active copies, and an event's
       first stream word copies shadow to active.
     - ``test=axi``, with writes at random cycles during traffic
     - passing
   * - R8
     - A 14 x 14 partial-product tree counts about 460 ps at SS with LVT, and a 28-bit
       add 200 to 250 ps more. Placed paths run about 1.25 times the count, and the
       stage margin left out clock derate, local skew and the reset gate in every D
       path.
     - serious
     - At most one partial-product tree per stage, ending in carry-save form, with
       the carry-propagate add in the next stage. Datapath registers have no reset.
       The plan put P at 22 to 26, and the RTL has 12.
     - first synthesis and placed timing of the tile (run record "dvt_tile
       placement 1"), ``test=latency``
     - passing, with P = 12, +61.5 ps placed and +50.7 ps routed at SS, latency
       58 cycles
   * - R9
     - Four banks of 33.6 um stack to 134.4 um, and the top has 130 um above its
       south strip.
     - serious
     - Four columns of two banks (67.2 um), as two facing pairs with the bank-update
       logic between them.
     - sign-off ``macros`` on the top
     - passing: ten SRAMs and eight tiles inside the die, on grid, without overlap
   * - R10
     - Eight banks at 2 mW in a strip of 35 x 134 um give 3.4 W/mm2, twice the
       density at which feeds modelled as points 50 um apart already gave 2.7% drop.
     - serious
     - The banks are spread (R9), each bump is modelled as its pad footprint on M9,
       and the budget is split into 0.3% for the tile and 1.7% for the top.
     - sign-off ``ir`` at both levels
     - passing: tile 0.17% and 0.16%, top 1.53% and 1.50% (180 feed points a rail)
   * - R11
     - Synthesis maps flops to ``DFFHQNx1``. The scan swap adds 0.073 um2 a flop,
       taps about 1% and tree and repair 8 to 24%, so a core sized to 58% at
       synthesis ends near 66 to 78%.
     - serious
     - Utilization is judged on the routed tile, and the outline is sized as
       (synthesized area + scan swap + taps) x 1.1 / 0.58.
     - ``make check-utilization`` (``scripts/check_utilization.tcl``) on both
       routed levels
     - passing: tile at 55.8% after routing, channels of 5.24 um in the routed top
   * - R12
     - An anchor countdown needs a subtractor between the west pin and the flop or
       between the flop and the east pin.
     - minor
     - An eight-bit one-hot anchor select, rotated by one bit in the wiring.
     - ``test=pairs``
     - passing
   * - R13
     - A core event pulse lasts one ``clk`` cycle and ``clk_axi`` samples every
       other one, so a tag counter reads 6 for 12 jets.
     - minor
     - Counters count in the core domain and are read from ``clk_axi``. Each AXI
       write reaches the core once.
     - ``test=workload``, with the counters read back against the testbench's own
       counts
     - passing
   * - R14
     - Slot, parity, bin, count and tag fill 22 of the 32 tag bits, and fixed AXI
       responses are constant outputs, which the structure check rejects.
     - minor
     - The spare tag bits carry the event number, and unmapped addresses answer
       SLVERR. ``bresp[0]`` and ``rresp[0]`` stay 0 and are listed with that reason.
     - sign-off ``structure`` at both levels
     - passing at both levels, with ``bresp[0]`` and ``rresp[0]`` listed
   * - R15
     - VDD and VSS of both macros are M4 stripes across the whole macro, which the
       grid does not reach.
     - minor
     - M5 straps over each macro, tied up to the grid.
     - sign-off ``macros`` and ``grid`` on the top
     - passing: supplies of all ten macros connected, grid fed and connected
   * - R16
     - If the top synthesizes large, the sizing rule picks JETS = 8 and a 12-jet event
       cannot be held, so the 504-cycle target cannot be measured as stated.
     - minor
     - A full event is JETS jets of 16 tracks at 42 cycles a jet. The 504-cycle bound
       holds at every JETS, and below 12 jets the scaled bound JETS x 42 holds too.
     - ``test=workload``
     - passing, 463 cycles at JETS = 16
   * - C1
     - Tracks (5822, 5764, 1000) and (5764, 5822, 1000) have a dot product of
       67,116,016, above 2^26, so c = 1.000107 and N = d1^2 + d2^2 - 2 d1 d2 c is
       -213 instead of +100. At small opening angles N loses its precision.
     - serious
     - N = (d1 - d2)^2 + d1 d2 ((c1 - c2)^2 + (s1 - s2)^2). C is kept for the angle
       cut.
     - ``test=pairs`` and the model's self-test
     - ``pairs`` passing
   * - C2
     - Event B's ``event_start`` loads a new threshold into the peak finder before
       event A's last tag, so A's last tags use B's threshold.
     - serious
     - The scheduler issues an event's first word only after the previous event's
       last tag has left.
     - ``test=axi`` and ``test=workload``, with thresholds written while an event
       drains
     - passing
   * - C3
     - A configuration write accepted during the map resend after a reset, to a
       register that the resend has passed, is never sent.
     - serious
     - A compare-and-send sender sends every register that differs from its sent
       copy, so a write accepted during a resend is sent too.
     - ``test=reset_core`` and ``test=reset_axi``, with a write during the resend
     - passing
   * - C4
     - An asynchronous reset assertion reaches synchronous-reset flops that feed
       logic still running, which gives metastable control flops and partly cleared
       writes.
     - serious
     - Both resets are synchronized in assertion and release by plain flops, and the
       minimum reset lengths include those cycles.
     - ``dvt_reset_sync`` has no asynchronous clear (sign-off ``crossings``),
       ``test=reset_both``
     - passing: ``reset_both``, and crossings of the top (both resets synchronized)
   * - C5
     - Nothing said whether a crossing outside the 32 bins votes. Clamping into bin 0
       or 31 and giving no vote produce different tags.
     - serious
     - A pair votes only if s != 0 and 0.5 mm <= r < 128 mm.
     - ``test=pairs``, with no-vote cases below 0.5 mm, at 128 mm and at s = 0
     - passing
   * - C6
     - The tag's event number had no defined source and slipped by one after a
       dropped event.
     - serious
     - The parser numbers every event after its first ``event_end`` from 0, dropped
       ones included.
     - ``test=buffers``, checking the numbers around dropped events
     - passing
   * - V1
     - ``rst_n`` rises and an ``event_end`` word follows within four cycles. The
       specification left its effect open over those four cycles, so a source could
       not tell which word ends the discarding and which event is number 0, and the
       testbench sent no ``event_end`` there.
     - minor
     - The specification states the first word taken: the one at the third edge after
       the edge that first samples ``rst_n`` high. A rise inside the synchronizer's
       setup and hold window moves that edge by one cycle. No RTL change.
     - ``test=reset_core`` and ``test=reset_both``, with ``event_end`` at edges 2 and
       3 after every release (testbench case 8), and the reset sweeps in all three
       reset runs (case 7)
     - passing: 30 releases with edge 2 ignored and edge 3 taken, and 45 sweep rounds
       with the reset in every cycle of a write and of two reads
   * - V2
     - Mutant 22: tile 0's anchor capture with ``word_valid`` stuck at 1, so a word
       with anchor select bit 0 and no track would become the anchor.
     - none
     - None needed, as no sequence at the ports tells it apart. Tile 0's stream
       register copies ``stream_valid`` and ``stream_anchor`` of the scheduler, which
       are reset together. The scheduler's select is zero unless the word has a track,
       and ``stream_valid`` is set for exactly those words, so ``word_anchor[0]`` = 1
       implies ``word_valid`` = 1 in every cycle from the first core reset on. A stray
       capture before that reset is undone by the tile's reset, which clears
       ``anchor_held``, and only a capture sets it again, loading a new anchor.
     - this argument; sign-off ``mutants`` sets it aside as a change that only scan mode
       shows, or lists it as a survivor when that analysis does not finish
     - set aside, equal at the ports
   * - V3
     - Mutant 99: tile 0's ``cfg_out_reset`` register stuck at 0. Each tile's reset is
       the registered bus reset of the tile before it, so no tile is ever reset.
     - none
     - None needed, as no sequence at the ports tells it apart. A tile's reset clears
       ``anchor_held``, the pipeline's valid bits and its own vote, and returns the
       shadow and active cuts to the defaults. After every core reset the sender
       sends all five cuts again, and no event starts before the map is in step, so
       each event's first word copies freshly sent shadows into the active copies. The
       first word of every pass carries ``pass_start``, which clears ``anchor_held`` in
       every tile that does not capture and makes no pair, so a stale anchor never
       pairs. Votes and jet ends still in the row drain within L + 7 = 21 cycles of the
       scheduler's reset, while the bank units take no vote and no read-and-clear
       during the reset and the 128-cycle zero sweep after it. They write no count and
       return no data, so the peak finder sends no tag.
     - this argument; sign-off ``mutants`` lists it as a survivor
     - survivor, equal at the ports
   * - V4
     - Mutant 103: tile 5's internal reset (``cfg_out_reset & ~scan_mode``) with
       ``cfg_out_reset`` stuck at 0. Tile 5 is never reset, and it still passes the
       reset east.
     - none
     - None needed, as no sequence at the ports tells it apart, by the argument of V3
       for one tile.
     - this argument; sign-off ``mutants`` lists it as a survivor
     - survivor, equal at the ports
   * - V5
     - Mutant 102: the scheduler's ``event_number_q`` loads ``drain_event_number`` in
       every cycle without ``event_go`` instead of only at ``event_go``.
     - none
     - None needed, as no sequence at the ports tells it apart. ``event_number_q`` is
       read at the peak finder's ``event_start``, two cycles after ``event_go``, and
       into the jet tag's parity one cycle after each word is read from the buffer.
       All these reads fall between the second cycle after ``event_go`` and the cycle
       after the event's last word. In each of them the mutant holds
       ``drain_event_number`` of the cycle before, which is the number of the buffer
       being drained. That buffer is busy from ``event_go`` until ``buffer_release``
       after the last word, so the parser cannot write its number, and
       ``drain_buffer`` changes only at ``buffer_release``. The original holds the
       same number, latched at ``event_go``.
     - this argument; sign-off ``mutants`` lists it as a survivor
     - survivor, equal at the ports
   * - V6
     - Tile mutant 29: in the binning's ratio tree (``u_ratio_tree``), bit 6 of the
       first row of level 5 is left out of that level's sum, so the ratio
       P = mN * y1 is off by 64 whenever the bit is 1.
     - none
     - None needed, as no input changes a vote or a bin. Only P[31:15] is kept, and
       only to compare the mantissa with 40000 and 56569 and to take the octave bit.
       Every vote comes from normalized operands (mN and y1 in [2^15, 2^16)), and over
       all 2^30 such pairs the error never moves P across an edge. Near an edge it
       always points away from it. The tree copy in the proof was compared with the
       netlist's cone of the two tree registers on 3000 random operand pairs, with the
       fault on and off.
     - ``tests/proofs/ratio_tree_offset.py`` (``make proofs``): P changes in
       532,676,608 pairs and the bin offset in none. With bit 7 in its place the same
       run finds one pair whose offset changes, and fails.
     - survivor in the tile's sign-off, equal at the ports
   * - V7
     - Tile mutant 95: the shadow ``IP_MIN`` register is written by a bus word with
       address ``IP_MIN`` whether ``cfg_in_valid`` is set or not.
     - minor
     - None in the design. Inside the top no sequence tells it apart: the sender
       drops ``cfg_valid`` only under core reset or when no tile cut differs (address
       0, 5 or 6), so address ``IP_MIN`` with valid low reaches a tile only together
       with its reset, which wins. At the tile's own ports a word with valid low must
       write nothing (interface, "Configuration bus addresses"), so the tile testbench
       now drives such words at every address.
     - ``dvt_tile_tb``, step "valid low"; it fails on this fault applied by hand to a
       copy of the RTL
     - caught by the tile testbench; at a release, where the top-level bench alone
       counts, a survivor, equal at the top's ports
   * - V8
     - Tile mutant 104: the tile's internal reset is held inactive as though
       ``scan_mode`` were set, so the tile is never reset.
     - minor
     - None in the design. Inside the top no sequence tells it apart, by the argument
       of V3 for tile 0. At the tile's own ports the reset must return the shadow and
       active cuts to the reset values and cancel the pairs in flight, so the tile
       testbench writes a map stricter than the defaults in every cut, resets the tile
       and checks the next event against the reset values.
     - ``dvt_tile_tb``, steps "reset from strict cuts" and "open cuts"; they fail on
       this fault applied by hand to a copy of the RTL
     - caught by the tile testbench; at a release, where the top-level bench alone
       counts, a survivor, equal at the top's ports
