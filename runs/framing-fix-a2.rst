The 2-word frame rate in metal (a2)
===================================

Revision ``a2`` fixes the one defect of function that the five released revisions carry: a stream of 2-word frames (H = 1, W = 1) on a continuous input left 2 idle cycles after every frame on both lanes of its carrier (runs/short-frame-gaps.rst).
The fix is made on ``a0``'s routed framing partition in metal alone, with four spare cells, and the top keeps ``a1``'s layout.
Figures below come from the runs of commits 2d8dd66 to a89ba69 on this machine unless a line names another run; the release run of release 1.3 repeats them (runs/release-1.3.rst).

Seed regression before the change
---------------------------------

``make regress-released`` ran every test of the top-level bench and of the framing partition's bench at the sign-off seed and seeds 4, 8 and 13 to 28, in the simulator and in a Verilator build made as sign-off makes the bench's (494 runs, 9 failures):

.. list-table::
   :header-rows: 1

   * - Failure class
     - Simulator
     - Seeds
   * - ``carrier N: N idle cycles between frames of a continuous stream`` (``widths``)
     - simulator; Verilator
     - 4, 27, 28; 4, 8, 19
   * - ``presetn at N ns into a write of N to N: reads N, was N`` (``apb_reset``)
     - simulator; Verilator
     - 15; 4
   * - ``read of N gave N, expected N`` (``apb_reset``)
     - Verilator
     - 20

The first class is the defect that ``a2`` fixes.
The ``apb_reset`` failures have their cause in the APB bridge, not in the stream logic: when ``presetn`` falls while an access is still in its wait state, the bridge's reset, which is a register behind the reset synchronizer, arrives one ``pclk`` edge late, and from that state the bridge launches the request with whatever address and data the bus then carries, so the core writes a value that was never requested (seed 20 writes 0x488).
Its fix lies outside this change and stands in the README's open list.

Cause
-----

A waveform of ``widths`` at seed 4 with the released RTL shows stream 1's frame state during the 2-word phase, every payload already buffered (``packet_start`` at 26,224.8, 26,233.1, 26,241.5 and 26,249.8 ns, 9 cycles apart)::

    t (ns)    state    packet_start  frame_end  payload_ready  loaded
    26224.8   WAIT     1             0          1              2
    26225.7   PRIME    0             0          0              0
    ...       PRIME (6 cycles, the window fills at 26230.3)
    26231.3   HEADER   0             0          0              2
    26232.2   PAYLOAD  0             1          1              2
    26233.1   WAIT     1             0          1              2

The reader makes a 1-word payload ready again 8 cycles after its start, but the builder spends 9: one in ``WAIT``, six in ``PRIME`` waiting for the gearbox window to be full, one header and one payload word.
So the stream makes a frame every 9 cycles, 7 of them per-frame cost, and a carrier whose lanes take a 2-word frame every 8 cycles runs dry.

The fix lets the builder leave ``PRIME`` in the cycle that fills the window (``ready | loaded == 1 & available``), since no payload word leaves before the next edge: 5 cycles of ``PRIME``, 8 cycles a frame and a per-frame cost of 6.
With the fix (same seed, ``a1``'s bench on ``a2``'s RTL) ``packet_start`` comes at 26,227.6, 26,235.0, 26,242.4, 26,249.8 and 26,257.2 ns, 8 cycles apart, and ``xbar2_valid`` and ``xbar3_valid`` alternate with no gap.
A frame's first lane word now leaves 9 cycles after its start, in place of 10.

A first form of the fix started the next frame in the cycle that ends the one before.
It was right in function, but put ``frame_end``, which waits on the lanes' ready, in front of the start of every counter and of the reader; on ``a0``'s spares its worst path missed setup by 127.0 ps (``swap`` to ``u_reader.words_left[5]``, 1,018.4 ps of arrival), so it was dropped before any sign-off.

The change and the count
------------------------

eco/a2/rtl.patch adds ``ready_next`` to the gearbox and uses it for the ``PRIME`` exit; eco/a2/bench.patch and framing_bench.patch add the benches' checks (below).
``make a2-source`` applies eco/a1/ and then eco/a2/ to a copy in build/a2/source, and rtl/, tb/, model/ and tests/framing stay as released.

The count (scripts/eco_count.py, build/framing/a2/count.rpt) starts from a proof of the released synthesis against the patched one, which differs in 4 registers: ``state[0]`` and ``state[1]`` of each stream's builder.
Their new fan-in is one term a stream, ``ready | loaded[0] & ~loaded[1] & available``, which maps onto one ``NOR2xp67`` (``loaded[0]`` and ``available``, both taken inverted) and one ``AO22x1``.
The nets of the term are found in ``a0``'s netlist by their function, from 8,192 random register states simulated with the kit's cell functions, and the one input of the state logic that takes ``ready`` for the ``PRIME`` exit (``_17673_/A1`` in stream 0, ``_17656_/A1`` in stream 1) is the only one whose move to the term gives the patched next state.

.. list-table::
   :header-rows: 1

   * - Stream
     - Registers that change
     - Need
     - Groups within 23 um of the builder's registers
     - Used
   * - 0
     - ``state[0]``, ``state[1]``
     - NOR2 1, AO22 1
     - 7, each with NOR2 2 and AO22 1; ``spare_06`` 6.0 um from the state logic's input
     - ``spare_06_nor_0``, ``spare_06_ao_0``
   * - 1
     - ``state[0]``, ``state[1]``
     - NOR2 1, AO22 1
     - 7; ``spare_08`` 7.0 um from the input
     - ``spare_08_nor_0``, ``spare_08_ao_0``

The spares suffice, so the change is made in metal alone, as ``a1`` was: no flop is added, no cell of ``a0`` moves or changes master, and no cell is left without a load (``ready`` keeps its other loads).
The framing partition keeps 166 of its 170 spare cells: groups 06 and 08 keep 15 of their 17 (both flops, inverters, buffers, NAND2s, XORs, the AOI22, the OAI22 and one NOR2 each), and the other eight groups are whole.
runs/spare-groups.txt lists them with each spare flop's clock arrival and its offset from its leaf's mean; ``a2`` needed no flop, so it used no arrival.

Layout
------

flow/framing/a2.tcl rewires the four spares in flow/steps/metal_eco.tcl's session on ``a0``'s routed database, and the stage routes the 16 touched nets again.
It tried the fewest layers first, each try a session of its own (build/framing/a2/layer_tries.rpt)::

    M2-M3: routed clean, but FAIL layers M4 M5 V3 V4 lie outside M2-M3
    M2-M4: routed clean, but FAIL layers M5 V4 lie outside M2-M4
    M2-M5: routed clean within its layers

The global routes of the touched nets were held to the try's layers, but the detailed router, which must keep the partition's own range or route anew every net with wires above it (1,272 nets at M2-M4), still took M4 and M5 for some of them, so the kept try changes 18 nets (the 16 and 2 neighbours that the router moved) on M2 to M5 and V1 to V4: 8 masks, where ``a1`` changed 12.
Holding the upper masks would need the other nets' wires made special for the routing session, which we did not do.

.. image:: ../doc/images/framing_a2_change.png
   :alt: framing partition with the four register-file macros and the rerouted nets of the two streams' changes

The rerouted nets of the change over the framing partition (register files in blue-grey), M2 blue, M3 red, M4 green and M5 purple, with squares at the four spares; stream 0's change is on the left, stream 1's on the right (build/framing/a2/change_map.png from ``make framing-a2``, scripts/change_map.py, copied to doc/images/framing_a2_change.png).

Before the routing, the fix's own paths had at least +192.7 ps of setup at SS with placement-estimated wires (build/framing/a2/change_paths_placed.rpt), and after it at least +201.1 ps at SS and +104.0 ps of hold at FF (change_paths.rpt).

The stage's timing of port paths and sign-off's do not agree within 1 ps.
With both corners in one session, the stage reads setup at -0.6 ps (``a0``: -1.1 ps), and flow/steps/corner_timing.tcl, with one corner a session as sign-off times, reads -6.9 ps at SS on ``xbar3_data[2]``, against sign-off's +5.2 ps on ``cfg_wdata[26]``.
The port budgets count from the register that the sign-off helper takes as nearest the mean clock arrival, and with its own extraction sign-off takes ``g_stream[0].u_stream.u_ingress.data_in[2]`` (138.4 ps), while on the flow's parasitics the same helper takes ``g_stream[0].u_stream.u_reader.queue_entry[2][51]``; the gap is that choice on two extractions, not the change, which touches no port path.

The netlist of framing-a2 is proved equal to the synthesised patched netlist (``equiv``) and to the patched RTL (``rtl``), with every compare point decided, in its sign-off.

The top keeps ``a1``'s layout, copied to build/modulator/a2 and compared byte for byte (same_as_a1.rpt), and its GDS is merged anew with framing ``a2``'s GDS.
scripts/compare_cell.py flattens the ``framing`` cell of that GDS layer by layer: it is equal to framing ``a2``'s GDS and differs from ``a0``'s on 8 layers (20, 21, 25, 30, 35, 40, 45 and 50, 442 shapes), and ``make framing-cell-case`` shows the comparison refusing ``a0``'s cell (build/modulator/a2/framing_cell.rpt).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a0`` / ``a1``
     - ``a2``
   * - framing setup at SS (sign-off)
     - +5.2 ps
     - +5.2 ps
   * - framing hold at FF (sign-off)
     - +7.5 ps
     - +7.7 ps
   * - flat setup at SS, func
     - +4.1 ps
     - +4.1 ps
   * - flat hold at FF, func
     - +6.4 ps (``a1``)
     - +6.4 ps
   * - insertion and skew at SS, across the hierarchy
     - 289.3 and 46.6 ps (``a1``)
     - 289.3 and 46.6 ps
   * - SLVT share
     - 10.2%
     - 10.2%
   * - framing power at the workload
     - 44.09 mW
     - 44.09 mW
   * - framing IR drop
     - 0.413%
     - 0.413%

Framing's figures are from framing-a0's and framing-a2's sign-off runs; the flat and hierarchy figures from ``make a1-hierarchy-checks`` and ``make a2-hierarchy-checks``.
The top's sign-off figures of ``a2`` (modulator-a2 in runs/signoff.csv) equal ``a1``'s: setup +70.4 ps at SS, hold +6.7 ps at FF, 1.2000 GBd, 163.2 mW and 1.761% of IR drop.

Benches
-------

eco/a2/bench.patch keeps every check and the twelve runs of ``a1``'s bench and appends to ``widths``, after its seeded draws and with no random call, a fixed phase of continuous 2-word frames on both streams (stream 0 at 3 bits a symbol, stream 1 at 5 bits with a pilot period of 2), first with ``SWAP`` at 0 and then at 1, in which every lane's symbols must fill every cycle from its carrier's first pair.
Ahead of that phase, lone pairs of 1-word packets, each sent once the block is quiet, must reach ``dac_frame`` exactly 41 cycles after the Y packet's ``tlast`` is accepted (43 with the released timing), on both streams and with either ``SWAP``.
It also clears the bench's record of a carrier's frames when an enabling write is issued, not when its APB response returns.
``a1``'s bench cleared it only after the response, and the core takes the write some ``pclk`` cycles earlier, so with frames one cycle sooner after an enable the first pair of a new phase started before the bench's bookkeeping and was judged against the phase before (``carrier 1: 3208 idle cycles between frames of a continuous stream`` at seed 4).
eco/a2/framing_bench.patch appends to ``frames`` a fixed phase of 16 two-word frames on each stream, with ``SWAP`` at 0 and then 1, and holds each stream to one frame every 8 cycles at the partition's ports.
After it, isolated 1-word packets, each sent once its stream is idle, must reach their lane exactly 14 cycles after their ``tlast`` is accepted (15 with the released timing), in X and Y and with either ``SWAP``.

.. list-table::
   :header-rows: 1

   * - Run
     - Released / ``a1`` RTL
     - ``a2`` RTL
   * - ``a2``'s top bench, ``widths`` at seed 2, simulator
     - fails: ``lane N: 14 idle cycles in 126 cycles of continuous 2-word frames with SWAP 0`` (and SWAP 1), all four lanes
     - passes: ``112 symbols in 112 cycles``
   * - ``a2``'s framing bench, ``frames`` at seed 1
     - fails: ``stream 0: 15 of 15 2-word frames began more than 8 cycles after the one before, up to 9``
     - passes, longest interval 8
   * - ``a2``'s framing bench, latency of isolated frames, ``frames`` at seeds 1 and 2
     - fails: ``6 of 6 isolated 2-word frames with swap 0 reached their lane other than 14 cycles after tlast (X 15 15 15, Y 15 15 15)``
     - passes, 14 on all 48 frames
   * - ``a2``'s top bench, lone pairs, ``widths`` at seed 2
     - fails: ``stream 0: dac_frame of lone pairs at 43 43 43 edges after the Y tlast with SWAP 0, expected 41``
     - passes, 41 on every pair at seeds 1, 2, 3, 4 and 7
   * - ``a1``'s bench, ``widths`` at 4, 27, 28 (simulator) and 4, 8 (Verilator)
     - fail, 2 idle cycles after each 2-word frame
     - fail, the bookkeeping race above (a listed miss of ``a1``'s bench)
   * - ``a2``'s benches, all sign-off runs and ``widths``, ``frames`` at seeds 1 to 40
     -
     - pass in both simulators

Hand-made faults in the new term, each run on ``widths``, ``config``, ``alignment``, ``longest`` and ``pause`` of the top bench and ``frames`` at seeds 1 and 2 of the framing bench (the simulator):

.. list-table::
   :header-rows: 1

   * - Fault in ``ready_next``
     - Result
   * - the released term, ``ready``
     - caught by ``widths`` and both ``frames`` runs
   * - ``ready | available``, a header one cycle early
     - caught by the framing bench's latency check (13 cycles) and the top bench's lone pairs (40), once they were added; it had passed every other check
   * - ``!ready | loaded == 1 & available`` (sign-off's survivor 4 at a release)
     - caught by both latency checks (top bench 37 cycles)
   * - ``ready | loaded == 1``, ``ready | loaded == 0 & available``, and the payload step taking ``ready_next``
     - survive: they differ only when the gearbox's second word comes later than the cycle after its first, which no run makes
   * - ``loaded == 1 & available`` without ``ready``
     - equivalent: the window is never full in ``PRIME``, since the frame start empties it

Sign-off's mutants on the patched sources, with the framing bench counted, leave the survivors of release 1.2 (framing 7; top 7, 91 and 94).
At a release only the top-level bench counts, and there framing-a2's draw left 5 survivors, 25 of 30 against a bar of 26 (runs/release-1.3.rst); one of them, ``ready`` inverted in the new term, lies in the new logic.
It sends the header before the window is near full, which the lanes absorb, so the top-level bench gained the lone-pair check above, which fails it at 37 cycles (and ``ready | available`` at 40).

Seed regression after the change
--------------------------------

``make regress`` on the three source sets, once the benches' patches of 474e7ce had landed (142 s with kept builds).
The layout stage had already been built beside the benches, from the same RTL patch, but no sign-off had run:

.. list-table::
   :header-rows: 1

   * - Set
     - Runs
     - Failed
     - Classes
   * - released
     - 494
     - 9
     - idle cycles between frames (``widths``: simulator 4, 27, 28; Verilator 4, 8, 19); ``apb_reset`` (simulator 15; Verilator 4, 20)
   * - ``a1``
     - 494
     - 9
     - the same as released
   * - ``a2``
     - 494
     - 3
     - ``apb_reset`` only, at the released seeds; no idle-cycle failure and no class that the released sources lack

Unchecked and open
------------------

* The framing partition's port paths read 12 ps apart in the stage and in sign-off, from the reference register that each extraction gives; the stage has no reading that matches sign-off's.
* The fix's masks were not held below M5: 8 masks change.
* Three hand-made faults in the new term survive the benches, because no run makes the gearbox's second word late; the benches do not check for a gap inside a frame at the partition's ports.
* ``a1``'s bench fails ``widths`` at seeds 4, 27 and 28 on ``a2``'s RTL from its bookkeeping race, so the plan's run of ``a1``'s bench on ``a2``'s RTL passing those seeds is not met; ``a2``'s own bench passes them.
* The APB bridge launches a stale request when ``presetn`` falls during an access's wait state (``apb_reset`` at seeds 15, 4 and 20); it is not fixed here.
