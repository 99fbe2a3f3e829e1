Kirriemuir-MOD specification
============================

Kirriemuir-MOD is the dual-polarization downlink modulator of a high-rate Earth-observation transmitter.
It takes two 64-bit AXI4-Stream frame streams from the mass-memory controller, builds physical-layer frames from them, and shapes four sample streams at one symbol per cycle: two carriers, each on polarizations X and Y.
We close it in ASAP7 at 1.08 GHz (0.9259 ns) and take it to 1.125 GHz (888.8 ps, 1.12511 GHz) by timing ECO, so every lane runs at 1.08 GBd in the base revision and 1.125 GBd in the ECO revision.
A faster speed grade of the same logic, 1.2 GHz (833.3 ps, 1.20005 GHz, revision ``1200``), is reached by a second timing ECO on the same routed databases (see Speed grade at 1.2 GHz).
The tape-out database ``a0`` is the grade's layouts with spare cells, and ``a1`` is its first change of function in metal alone, ``CTRL.OFFSET`` (see Tape-out database and metal fix).

The ports and registers, with the outcome wherever requests meet, are in the interface document (Kirriemuir-MOD interface).
This document gives the function, the numbers that verification needs, and the physical plan.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Macros
     - Planned cells
     - First estimate
   * - lane partition
     - ``lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 2
     - 12,326
     - 26,000
   * - framing partition
     - ``framing``
     - 1 (``u_framing``)
     - 4
     - 10,348
     - 19,000
   * - top
     - ``modulator``
     - 1
     - none of its own
     - 1,324
     - 9,000

Lane 0 is carrier 0 X, lane 1 carrier 0 Y, lane 2 carrier 1 X and lane 3 carrier 1 Y.
The four lanes are one hardened block, placed four times without mirroring, and the top instantiates every partition with no parameter override.
The planned cells are the synthesized cells at ``SPAN`` = 10, built for the ECO revision's 888.8 ps (``make LEVEL-synth``, commit "Time the ECO revision at 888.8 ps, hold it to its own goals, and run the own checks on it").
The first estimates were made before any RTL at 0.13 um2 a cell, and no function was added or removed to approach them.

Every memory is a 128 x 64 register file with one read and one write port (``fakeregfile_128x64``), used through the wrapper ``sram_128x64``.
Its Liberty view is typical only, so its timing is derated by 10% at every corner and every figure that depends on it is an estimate.
The design never reads a word in the cycle in which it is written, so the macro's read-during-write behaviour is never used.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Domain
   * - ``clk``
     - 0.9259 ns (ECO revision 0.8888 ns, grade 1200 0.8333 ns)
     - 10 ns
     - all of ``lane`` and ``framing``, the core side of the top
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the APB side of the bridge, in the top only

``rst_n`` resets the core domain and ``presetn`` the APB domain.
Both are asserted asynchronously and released through two-flop synchronizers in the top.
The partitions receive the synchronized core reset on their ``rst_n`` pin and retime it once.
All other flip-flops use a synchronous reset or none, because the ASAP7 scan flip-flop has no asynchronous reset.

Minimum reset lengths:

* ``rst_n`` must stay low for at least 8 ``clk`` cycles.
  The synchronizer asserts at once, the partition retiming flop follows at the next edge, and the synchronous resets and the port gates need two more edges, so 8 cycles leave a margin of 4.
* When ``presetn`` is asserted together with ``rst_n``, as at power-up, ``rst_n`` must also stay low for at least 2 ``pclk`` cycles.
  The bridge's request flop is cleared by the APB side's synchronous reset at the second ``pclk`` edge; a core side that left reset earlier would sample the request's power-up value and could carry out an access that nobody issued.
* ``presetn`` must stay low for at least 4 ``pclk`` cycles.
  The synchronizer and the bridge's synchronous reset need 2 edges.

A reset of one domain alone:

* ``rst_n`` alone returns the framing partition, the lanes, the alignment controller, the configuration and status registers and the DAC registers to their reset state.
  ``s0_axis_tready`` and ``s1_axis_tready`` go low in the cycle in which ``rst_n`` falls and stay low until the framing partition is out of reset (Kirriemuir-MOD interface, Frame inputs).
  An APB access to a core register that is pending or arrives during the core reset waits with ``apb_pready`` low and is carried out after the reset ends, on the reset values.
  The APB side sees the reset at the first ``pclk`` edge after ``rst_n`` falls, so an answer registered at that edge or before stands (Kirriemuir-MOD interface, Where requests meet).
  The APB-side registers (``ID`` and ``BRIDGE``) answer as usual.
* ``presetn`` alone returns the APB side of the bridge to idle with ``apb_pready`` low.
  The APB side takes its first access at the fourth ``pclk`` edge after ``presetn`` rises; an access that started earlier completes from there.
  An access whose request had already reached the core side may still take effect there.
  After the reset the bridge sends no new request until the core side has dropped its acknowledge of the old one, so no access is repeated or invented.

After ``rst_n`` each stream drops its input up to and including the first word with ``tlast``, so that the fragment of a packet cut by the reset is never sent as a frame.

Modes
-----

In mode ``func`` both clocks run as above, and ``scan_en`` and ``test_mode`` are 0.
In mode ``shift`` ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
Capture is not a separate timing mode.

Frame format
------------

A frame is built from one packet of a stream (the words up to and including ``tlast``) and is a whole number of 64-bit lane words.
Its geometry is programmed per stream in lane words:

* ``HEADER_WORDS`` (H) header words,
* ``PAYLOAD_WORDS`` (W) payload words,
* a pilot block of ``PILOT_WORDS`` (L) words after every ``PILOT_PERIOD`` (P) payload words, but never after the last payload word. ``PILOT_PERIOD`` of 0 means no pilots.

The frame length is T = H + W + L * floor((W - 1) / P) words (the last term is 0 when P is 0).
A geometry is legal when ``SYMBOL_BITS`` is 1 to 5, H and W are at least 1, L is at least 1 where P is not 0, and T is at most 224.
The longest frame is therefore 224 words or 1,792 symbols.
Geometry is checked when framing is enabled, not at each register write, so that a legal set can be written in any order.

A lane word holds eight 8-bit slots, slot j in bits [8j+7:8j], and slot 0 is sent first.
A slot is ``{frame_start, header, pilot, index[4:0]}``:

* ``frame_start`` is 1 in slot 0 of the first header word and nowhere else.
* Header slots have ``header`` set and ``index`` = {4'b0, B}, where B is bit (i mod 32) of the stream's ``HEADER_PATTERN`` for header slot i of the frame (i counts from 0).
  A fill frame (below) uses the complement of that bit.
* Pilot slots have ``pilot`` set and ``index`` 0.
* Data slots have neither flag, and their ``index`` is the next ``SYMBOL_BITS`` bits of the payload.

The payload is the packet read as one bit stream, least significant bit of the first word first.
Data symbol k takes bits [k*b +: b] of that stream, b being ``SYMBOL_BITS``, so the first bit becomes bit 0 of the index.
A frame's payload takes exactly 8 * W * b bits:

* If the packet has fewer bits, the payload is padded with zero bits and ``PADDED`` counts the frame.
* If the packet has more words than the payload needs (more than ceil(8 * W * b / 64)), the excess words are dropped up to and including ``tlast`` and ``TRUNCATED`` counts the frame.
  Unused bits in the last word that the payload needs are dropped without a count.

A stream starts to build a frame only when the packet's whole payload is in its ingress buffer: either ceil(8 * W * b / 64) words of the packet, or the packet's ``tlast``.
The builder then writes one lane word per cycle while the lane accepts it, so no source pause can open a gap inside a frame.
The longest payload, 224 x 8 x 5 bits, is 140 words of the 256-word ingress buffer.
A frame can start three cycles after the word that completes its payload is taken.
Each stream keeps the positions of up to 16 packet ends beside its buffer, and ``tready`` also falls before that table is full (Kirriemuir-MOD interface, Frame inputs).
A packet longer than its payload has its excess words skipped as they arrive once its frame has started; until then, and while ``ENABLE`` is 0, the whole packet is kept in the ingress buffer.
The next frame waits for the packet's ``tlast``.
A frame takes its stream's geometry when it starts, so packets buffered while disabled are built, padded and truncated with the geometry set before the next enable.

Carriers, X and Y
-----------------

Stream s feeds carrier s, or carrier 1 - s when ``CTRL.SWAP`` is set.
A carrier's frames alternate between its X and Y lanes, starting with X after reset and after every stop.
X and Y frames of a carrier come in pairs of equal length.

When a stream has sent an X frame and cannot start its next frame for ``FILL_TIMEOUT`` cycles, it sends a fill frame to Y instead.
The count starts when the X frame's last word leaves the builder, and 0 means at once.
A packet whose payload is buffered by the cycle of the timeout wins over the fill frame.
A fill frame has the stream's geometry, the complemented header pattern, pilots as programmed, and index 0 in every data slot, and ``FILLS`` counts it.
This sends the last frame of an odd count, which the alignment of the carrier would otherwise hold back.

Enable and configuration
------------------------

``CTRL.ENABLE`` starts and stops frame building.
While it is low the streams still accept words into their ingress buffers, and no frame is started.
When it falls each stream stops at its next pair boundary: it finishes the frame it is building, and if that was an X frame it sends the Y frame, from the next packet if its payload is already buffered, or else as a fill frame at once.
Setting ``ENABLE`` again before a stream has stopped cancels its stop, and a Y frame still owed waits for a packet or ``FILL_TIMEOUT`` as usual.
``STATUS.IDLE`` is 1 when both streams are stopped at a pair boundary, every lane FIFO is empty and every lane's output has gone quiet (``dac_valid`` low).

Geometry, symbol width, header pattern, fill timeout, ``CTRL.SWAP``, the constellation tables and the pre-emphasis taps can be written only while ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1.
A write at any other time is refused with ``PSLVERR`` and changes nothing, so queued symbols are never mapped or filtered with new settings, and both frames of a pair always have the same geometry.
Setting ``CTRL.ENABLE`` with a stream geometry that is not legal is refused the same way, and ``STATUS`` shows which stream's geometry is not legal.

Lane
----

Each lane takes one symbol and gives two samples per cycle.

Skew FIFO
~~~~~~~~~

The lane FIFO holds 256 words in two ``sram_128x64`` (word address bit 7 selects the macro), written one word per transfer.
``in_ready`` is a registered almost-full flag: it is low while the FIFO holds 248 words or more, which leaves 8 words of room for the words in flight between the framing partition and the lane.
The framing partition may send a word in any cycle in which its registered copy of ``in_ready`` is high.
256 words hold one frame of at most 224 words and a reserve of 32 for words in flight and for the hold at a frame start.

The read side keeps a symbol pointer (word address and slot).
A word is fetched from the macros ahead of its first slot into a look-ahead register, and the read address is updated in one cycle (increment, hold, or select at reset) from a register that drives the macros' read address.

Alignment
~~~~~~~~~

A lane never starts a frame on its own.
When a word whose slot 0 has ``frame_start`` enters the look-ahead register, the lane pulses ``align_marker`` for one cycle and stops at that word's first slot until it is released.
The top's alignment controller has one channel for each carrier.
It releases both lanes of a carrier in the same cycle, once it holds both of their markers, and clears that channel.
The first symbol of the frame enters the mapper exactly ``RELEASE_DELAY`` = 5 cycles after the cycle in which the lane's release input flop is set.
Both lanes of a carrier therefore start the frame on the same sample.

In steady state both markers come in the same cycle, while the lanes still send the last word of the previous frame, and no symbol period is lost.
A lane whose marker comes early (at start-up, or after its partner ran empty) holds: its pointer stands still and it sends no symbol, so no symbol is ever sent twice or dropped, and a hold needs no FIFO room beyond the reserve.

The loop from the edge that sets the marker to the edge at which the first symbol of the frame enters the mapper:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - lane ``align_marker`` output flop
   * - 1
     - top marker input flop
   * - 2
     - top compare and release flop, which drives ``align_release``
   * - 3
     - lane release input flop
   * - 4 to 7
     - lane read pointer and slot counter advance (one-cycle update)
   * - 8
     - mapper input register holds the first symbol of the frame

The loop takes 8 cycles, within the fixed limit of 8.
The marker is sent when the frame-start word enters the look-ahead register, which happens eight symbols before the word would be due in a lane that is sending, so a carrier whose markers come together loses no symbol period.
If a top pipeline stage is ever added, both lanes of a carrier get the same number of flops, and ``RELEASE_DELAY`` shrinks by one.

If a lane's FIFO runs empty inside a frame, it sends no symbol in that cycle and ``UNDERRUNS`` counts the cycle.
The design's flow control keeps this from happening.
A lane cannot see where a frame ends, so cycles without a word are counted only when the next word continues a frame, and dropped when it starts one.

A release is taken only in the window that the loop gives, at least 3 cycles after the lane's marker; the top's two flops guarantee it.
After a reset a lane sends its first symbol only after at least ``SPAN`` + 1 cycles without one, which the 8-cycle reset and the alignment loop always give, so the filter registers, which have no reset, are clear.
``out_data`` is zero whenever ``out_valid`` is low.

Mapper
~~~~~~

The mapper turns each slot into 12-bit two's-complement I and Q:

.. list-table::
   :header-rows: 1

   * - Slot
     - I, Q
   * - data
     - ``TABLE[index]``
   * - header, index bit 0 = 0
     - +1448, +1448
   * - header, index bit 0 = 1
     - -1448, -1448
   * - pilot
     - +1448, +1448
   * - no symbol (hold, gap, underrun, reset)
     - 0, 0

1448 is 2048 / sqrt(2), rounded.

Shaper
~~~~~~

The shaper is a polyphase square-root raised-cosine filter with roll-off 0.25 at two samples per symbol.
It spans ``SPAN`` symbols with 2 * ``SPAN`` + 1 fixed coefficients C[0] to C[2 * SPAN]; ``SPAN`` is the lane's sizing parameter (6 to 10).
C[k] = round(1024 * h((k - SPAN) / 2) / h(0)), h being the filter's impulse response in symbol periods, so the centre coefficient is 1024.
The coefficients are generated into ``shaper_coefficients_pkg`` by ``scripts/srrc_coefficients.py``.
``SPAN`` is 10, the span of the trial synthesis that came nearest the planned lane size (runs/span-selection.rst), and the 21 coefficients are

    -7, -3, 20, -18, -36, 63, 51, -163, -62, 596, 1024, 596, -62, -163, 51, 63, -36, -18, 20, -3, -7.

With x[n] the mapper output of cycle n (I and Q alike), the two samples of cycle n are

    s0[n] = sum over j = 0 .. SPAN of C[2j] * x[n - j]

    s1[n] = sum over j = 0 .. SPAN - 1 of C[2j + 1] * x[n - j]

Each sum is exact, then rounded (add 512, shift right arithmetically by 10) and saturated to -2048 .. 2047.
s0[n] is sent first.
The filter advances in every cycle, with x[n] = 0 in cycles without a symbol, so the tail of a frame leaves the filter on time.

Pre-emphasis
~~~~~~~~~~~~

The pre-emphasis filter runs on the sample stream s[2n] = s0[n], s[2n + 1] = s1[n], for I and Q alike:

    y[m] = TAP0 * s[m] + TAP1 * s[m - 1] + TAP2 * s[m - 2]

The taps are 12-bit two's complement with 10 fractional bits (1024 is 1.0).
The sum is exact, then rounded (add 512, shift right arithmetically by 10) and saturated to -2048 .. 2047.
After reset the taps are 0, 1024 and 0, which delays the stream by one sample.
Each of the 12 multipliers has two pipeline stages.

Output
~~~~~~

Output cycle n of a lane carries y[2n] and y[2n + 1] on ``out_data`` and, one register later in the top, on the lane's slice of ``dac_data``:
I of y[2n] in bits [11:0], Q of y[2n] in [23:12], I of y[2n + 1] in [35:24] and Q of y[2n + 1] in [47:36].

* ``out_frame`` (``dac_frame``) is 1 in output cycle n when x[n] is the first symbol of a frame.
* ``out_valid`` (``dac_valid``) is 1 in output cycle n when any of x[n] to x[n - SPAN - 1] is a symbol, so it stays high until the tail of the last symbol has left both filters.

The lane's latency from the mapper to ``out_data`` is fixed, so the model aligns itself by ``dac_frame``.

Verification numbers
--------------------

* Throughput: in the sustained workload every lane sends one symbol per cycle from its carrier's first aligned frame start.
* Within a carrier, ``dac_frame`` is high in lane 2c and lane 2c + 1 in the same cycles.
* Between two ``dac_frame`` pulses of a lane lie at least 8 * T cycles, T being the frame's length in words, and the symbols of the frame are contiguous.

Physical plan
-------------

The routed figures below are from the end-to-end sign-off run (runs/end-to-end-signoff.rst), whose layouts serve both revisions.
The plan's outlines were first estimates at 0.13 um2 a cell; the outlines are now derived from each level's measured synthesized area, including the growth of every flop to its scan twin, at the starting utilization.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Starting utilization
     - Routed utilization
     - Routing layers
     - Supply pins
   * - ``lane``
     - 79.92 x 62.64
     - 54%
     - 57.0%
     - M1 to M5
     - M5
   * - ``framing``
     - 113.62 x 47.52
     - 52%
     - 55.1%
     - M1 to M5
     - M5
   * - ``modulator``
     - 359.86 x 133.92 (2.7:1)
     - none
     - 54.1% (blocks included)
     - M1 to M7
     - M9

The framing core is 113.6 x 47.5 um rather than a long thin strip, because at its measured area a 36.7 um tall core left 3.1 um above the 33.6 um macros, and the traffic between the two stream halves overflowed there; a band of 13 um above the macros at the same utilization routes clean.

Floorplan:

* The four lanes sit in a row under an 8.6 um north strip that holds the DAC registers, with channels of 9.9 um between them.
* The framing partition is centred on the south band, with a 10.8 um horizontal channel between it and the lanes that carries the lane words, the clock trunk, the alignment and configuration wires.
* APB pins are on the west edge, stream pins on the south edge under their stream's half of the framing partition, DAC pins on the north edge above their lane, and ``clk`` in the middle of the south edge.
* In a lane the two macros sit flush with the south edge at the west and east corners with their pins facing the centre (west macro MY). Input, alignment and configuration pins are on the south edge, samples on the north edge, and logic flows north.
* In the framing partition each stream's pair of macros sits flush with the south edge in its half, stream pins on the south edge, and lane words on the north edge in lane order.

Port budgets:

* Top ports have the specification's budgets against the mean clock arrival: frame inputs 50% of the period in and out, DAC outputs 40%, APB 45% of 10 ns.
* A partition port path gets 25% of the period inside the partition (an input or output delay of 75%), and every partition port is registered, so a top path runs flop to flop through at most the top's buffers.
  Across the top, the 75% left over holds 27.8 ps of uncertainty, 40 ps of clock OCV on the unshared tree and 20 ps of skew between partitions.

Clocking:

* ``clk`` enters at the middle of the south edge.
  Each partition has its own tree (LVT buffers, at most 300 ps of insertion and 40 ps of spread), and the top's trunk is balanced to each partition's measured mean register latency from its routed views.
* The 595 ps insertion limit and 100 ps skew limit apply across the hierarchy. The 100 ps window is split 40 ps inside a partition, 20 ps of trunk mismatch, 20 ps of macro lead and 20 ps for the top's own registers and corner drift.
* The macros' clock pins are left off the tree builder and hung on their own buffers near the register mean; macro input hold is met with delay cells.
* Registers on port paths stay within 30 ps of their level's mean arrival at every corner.

Power:

* Partitions have M1 and M2 rails and M5 straps, with supply pins on M5. The top adds M6 and M7 straps and carries power on M8 and M9, with supply pins on M9.
* The 2.5% static IR limit is shared out as 2.0% to the top and 0.5% to each partition, per rail, with 3 mW for each macro.
  The split was 1.75% and 0.75% up to release 1.0, and moved for the 1.2 GHz grade, whose higher power raises the top's drop while the partitions stay near 0.4%.
* Sign-off's power and IR analysis charges each register file 8.9 mW: the 5.9 mW that its typical Liberty view gives at the workload (5.8 mW internal, 0.13 mW leakage) plus the 3 mW that the requirements assume.
  The view's internal power is no measured figure of a real memory, so we keep both rather than choose one, and every IR and power figure is an estimate that bounds the assumed 3 mW from above.

Test:

* Full scan with ``SDFHx1`` flops swapped in after the floorplan and chains stitched by location after global placement. ASAP7's scan flop has only an inverted output, so chains invert.
* Chains stay inside one partition copy and one clock domain and hold at most 1,000 flops: 8 chains a lane, 6 in the framing partition, 3 ``clk`` chains and 1 ``pclk`` chain in the top. The reset synchronizers' flops are not on a chain.
* Clock gates are ``ICGx1`` with ``test_mode`` as their test enable.

Vt: flops and clock buffers are LVT, logic RVT where slack allows. The requirement allows 28% SLVT; the base revision keeps each level at or below 24%, which leaves the ECO rounds four points of swaps.

Measured size: the planned cells in the level table are the synthesized counts at ``SPAN`` = 10.
Scan, the clock trees and repair bring the routed instances to 13,510 in a lane, 12,134 in the framing partition and 4,267 in the top (the ECO stage's counts, taps and fillers aside).

Speed grade at 1.2 GHz
----------------------

The grade ``1200`` runs the same netlist function at 833.3 ps, 1.2 GBd a lane.
It is made by one timing round on each level's routed database of the base revision, under the rules of the late change: the function, the floorplan, the grid, the partition pins and the clock tree's structure stay as they are, a round changes at most 4% of the instances of each partition and of the top's own, and it adds no flop.
Lane and framing go first, each to its own sign-off and to views written from its ECO layout, one corner a session; the top's round is timed with those views.
Each round's netlist is proved equal to the base revision's routed netlist with every compare point decided.

Targets are those of the other revisions at 833.3 ps: setup at SS with 27.8 ps of uncertainty (more than 3% of the period, which the locked clock entry binds), hold at SS and FF with 8 ps, the port budgets as the same percentages of the period with APB unchanged, insertion at most 595 ps and skew at most 100 ps across the hierarchy, SLVT at most 28% of the cells, and static IR within the split of the Physical plan at the grade's workload power.
The grade's configurations hold ``period_ns`` at most 0.8333 at every level and ``lane_rate_gbaud`` at least 1.2 at the top.

The lane's inputs from the crossbar and the register file carry hold budgets in the grade, in place of 0: 4.2% of the period (35.0 ps) on ``in_valid`` and ``in_data``, and 2.4% (20.0 ps) on the ``cfg`` inputs, in func and, in ps, in shift.
We set them from the earliest arrival that flat timing of release 1.0 gives at FF, 49.4 ps and 31.8 ps after the lane's mean register arrival, less 10 ps for the grade's rounds.
The top must keep its earliest arrival at those pins at or above the budgets, which ``boundary-arrivals`` checks at SS and FF.

Tape-out database and metal fix
-------------------------------

The grade's routed databases are the tape-out candidate, since they are the fastest signed-off layouts.
Revision ``a0`` is those layouts at every level with groups of spare cells in their free sites, so that a later change of function can be made in metal alone.
Revision ``a1`` is the first such change, made on ``a0``: ``CTRL.OFFSET``, which gives the DAC samples in offset binary (Kirriemuir-MOD interface, Registers).
Both run at 833.3 ps with the grade's constraints, port budgets, the lane's input hold budgets and the grade's targets, and hold ``period_ns`` at most 0.8333 at every level and ``lane_rate_gbaud`` at least 1.2 at the top.

Every group holds the same cells, chosen before the change and not for it, all RVT.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied to
   * - ``SDFHx1`` (the design's scan flop)
     - 2
     - low (D, SI, SE)
   * - ``INVx2``, ``BUFx2``
     - 2 each
     - low
   * - ``NAND2xp5``
     - 2
     - high
   * - ``NOR2xp67``
     - 2
     - low
   * - ``XOR2xp5``
     - 2
     - low
   * - ``AO22x1``, ``AOI22xp5``, ``OAI22xp5``
     - 1 each
     - high
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - (the group's own ties)

The kit has no ``NOR2xp5``, so the group takes ``NOR2xp67``, the nearest drive.
Outputs are left open.
The groups stand at about 25 um pitch over the rows that hold each level's own logic: 9 in a lane and 10 in the framing partition over the whole core, and 32 in the top, 14 along the north strip of DAC registers, 3 in each channel between lanes and 9 in the band under the lanes that holds the APB bridge, the register file and the alignment controller.
The corners beside the framing partition hold no logic and get none.
A grid point on a macro or within 2 um of one moves to the nearer side of it, and each cell takes the free sites nearest its group's point, in place of the fill there.
Each spare flop takes its clock from the nearest ungated leaf of ``clk``, never a leaf behind a clock gate, which ticks only when its own registers load; the APB domain gets none.
Spare flops are on no scan chain.
Nothing of the grade moves, changes master or is removed, and each level's ``a0`` netlist is proved equal to the grade's with every compare point decided.
The maps of the groups are doc/images/spares_lane.png, spares_framing.png and spares_modulator.png (made by ``make LEVEL-a0`` with scripts/spare_map.py).

``a1`` changes only metal and vias on the top's ``a0`` layout: every cell, fill included, keeps its master and place, and the partitions are ``a0``'s.
The ``OFFSET`` register is the spare flop ``spare_28_flop_0`` in the register file's region, on the ungated leaf of the idle counter, and it joins scan chain 39 between bits 0 and 1 of that counter, which makes the chain 122 flops long.
Its next state, the refusal of a write that changes it while the block runs and its read-back use spares of groups 28 and 27, and each of the 16 sample sign bits passes an XOR of the strip's groups in front of its DAC register.
The RTL, bench and model of ``a1`` are the released ones with the patches in eco/a1/ applied to a copy, and rtl/, tb/ and model/ stay as released.

Frame rate of 2-word frames (a2)
--------------------------------

Revision ``a2`` is ``a0`` with ``a1``'s top and one change of the framing partition, made in metal alone on its ``a0`` layout.
A stream's builder leaves ``PRIME`` as soon as the gearbox window fills at the next edge, where it waited for the window to be full before, so the header goes out in the cycle that fills the window and the payload follows with no gap.
Nothing else changes: frame contents, the X and Y order, the fill frame and its timeout, the stop at a pair boundary, ``STATUS.IDLE``, the counters and the refusals are as released.

A stream with T words a frame needs T + k cycles a frame, k being its cost per frame, and a carrier of T-word frames takes one every 4T cycles, so the stream keeps up while k is at most 3T.
With every packet's payload already buffered:

.. list-table::
   :header-rows: 1

   * - Figure
     - Released revisions
     - ``a2``
   * - Builder cycles of a 2-word frame (wait, prime, header, payload)
     - 9 (1, 6, 1, 1)
     - 8 (1, 5, 1, 1)
   * - Cost per frame k
     - 7
     - 6
   * - Frame start to its first lane word at ``xbar<n>_data``
     - 10 cycles
     - 9 cycles
   * - Accepted ``tlast`` of a 1-word packet to the frame's first lane word, the stream idle before
     - 15 cycles
     - 14 cycles
   * - Accepted ``tlast`` of the Y packet of a lone pair of 1-word packets to the pair's ``dac_frame``, the block quiet before
     - 43 cycles
     - 41 cycles
   * - Idle cycles after each frame of a continuous stream of 2-word frames
     - 2 on both lanes of the carrier
     - none

The reader already takes 8 cycles for a 1-word payload, exactly the rate that a carrier of 2-word frames needs, so no register may be added between the reader and the builder.
Frames of 3 words and more were at full rate before and stay so.
The RTL, bench and model of ``a2``, and the framing partition's bench, are the released ones with the patches of eco/a1/ and eco/a2/ applied to a copy.

APB reset fix (a3)
------------------

Revision ``a3`` is ``a2`` with one change of the top, made in metal alone on ``a2``'s top layout, with ``a0``'s lanes and ``a2``'s framing partition.
It fixes a defect that every earlier revision carries.
``presetn`` resets the bridge through its synchronizer and a retiming flop, so the bridge's own reset arrives at the first ``pclk`` edge after the fall.
In the released bridge an access that waits in ``WAIT`` (the previous handshake not yet seen idle) launches its request at that edge without looking at the bus.
If the requester has already dropped ``psel`` and ``penable`` at the reset, the core side takes an access with whatever ``paddr``, ``pwrite`` and ``pwdata`` the bus then carries.
In ``a3`` a request leaves ``IDLE`` or ``WAIT`` only while the access phase (``psel`` and ``penable``) stands at the launching edge.

The rule is stated at the ports, by the first ``pclk`` edge after ``presetn`` falls:

.. list-table::
   :header-rows: 1

   * - Bridge state at the fall
     - Access phase still up at that edge
     - Access phase dropped before that edge
   * - ``IDLE`` in an access phase, or ``WAIT``
     - the access may be taken there with its own address and data, unanswered; a requester that keeps it up has it carried out again after the reset
     - never taken
   * - ``REQUEST``
     - the request had already risen with the access's own address and data, and is carried to its acknowledge and drained as released
     - the same
   * - ``RESPOND``, ``CONFIRM``
     - the access was taken before the fall; its response is withheld, and a requester that keeps it up has it carried out again after the reset
     - the same

The condition comes from ``psel``, ``penable`` and the bridge's state, all synchronous to ``pclk``.
``presetn`` and the synchronizer's asynchronously asserted output reach the request path only through the retiming flop, so ``request`` and its held address and data can never resolve differently.
Nothing else changes: the four-phase handshake, the wait states, ``apb_pready`` and ``apb_pslverr``, the core-reset behaviour, ``ID`` and ``BRIDGE``, and every access that no reset interrupts.
The RTL, bench and model of ``a3``, and the framing partition's bench, are the released ones with the patches of eco/a1/, eco/a2/ and eco/a3/ applied to a copy.

Core reset and the APB answer (a4)
----------------------------------

Revision ``a4`` is ``a3`` with one change of the top, made in metal alone on ``a3``'s top layout, with ``a0``'s lanes and ``a2``'s framing partition.
It fixes two defects that every earlier revision carries, both where ``rst_n`` meets a core access.

* The earlier bridges gate ``apb_pready`` and ``apb_pslverr`` with their view of the core reset, a ``pclk`` synchronizer that ``rst_n`` clears without a clock, so ``apb_pready`` falls between ``pclk`` edges when ``rst_n`` falls in the cycle that shows an answer.
  A requester whose capture sees the answer completes the access, while the bridge decides from its own flop that the answer was withheld, goes back to ``REQUEST`` and answers the access again after the reset, an answer that the requester takes for its next access.
* The earlier bridges keep the request up until the ``CONFIRM`` edge, two ``pclk`` cycles after the answer, and the core side takes a raised request after its reset, so a core reset in those cycles makes an answered access, a refused write included, take effect again.

In ``a4`` the response ports take ``ready_q`` and ``error_q & ready_q`` alone, the request falls at the edge that registers a core answer, and ``CONFIRM`` always returns to ``IDLE``.
The core side sees the request only while the bridge's view of the core reset is released, a ``pclk`` synchronizer that ``rst_n`` clears at once and that rises at the second ``pclk`` edge after ``rst_n`` rises.
The bridge and the requester then agree on every answer, and an answered access is never taken again.
The APB side sees ``rst_n`` only at the first ``pclk`` edge after the fall, so an answer registered at that edge still stands, for an access that the core side carried out before the fall; the gate keeps the core side, whose 8-cycle reset can end within that ``pclk`` cycle, from taking the still-raised request again (Kirriemuir-MOD interface, Where requests meet).
Nothing else changes: the handshake, ``ID`` and ``BRIDGE``, the ``presetn`` rules of ``a3`` and every access that no reset meets, apart from the wait states of an access set up right after a core access, which fall because the request drops two cycles sooner.
The RTL, bench and model of ``a4``, and the framing partition's bench, are the released ones with the patches of eco/a1/ to eco/a4/ applied to a copy.

RTL freeze
----------

The RTL is frozen at commit "Make the shaper's adder signs elaboration constants", after the first full pass through routing and sign-off at every level, the trial ECO round and coverage at every level.
A change of the RTL after it needs a reason from a report, a review finding or a failing test, and is recorded in runs/.
At freeze the die is 359.86 x 133.92 um (48,192 um2, 2.7:1), with the core filled to 54.1% by the partitions and the top's own cells; the lane partitions are at 57.0% and the framing partition at 55.1% after routing (end-to-end run).
