Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show.
A second reading of the plan added cases 14 to 18, our own reading while writing the specification added 19 to 21, and a review of what landed at the base revision's first full sign-off added 23 to 28.
Reviews of the plan's later sections added 29 to 34 (speed grade), 35 to 40 (spare cells and the metal fix), 41 to 46 (the functional fix in the framing partition) and 50 to 55 (the APB reset fix, ``a3``); 47 to 49 came from our own work on the framing fix, 56 from the review of release 1.3, 57 to 61 from our own work on the APB answer fix (``a4``), and 62 to 64 from a spacing fault found in the top's GDS after ``a4``.
Each row gives the failing case, its severity, the fix now in the specification (or the reason for none) and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A frame that ends inside a lane word sends filler slots on air (8PSK, 64-symbol header, 10-word payload: the 35th word carries 3 spare slots, so every frame is 3 symbols late).
     - serious
     - Geometry is programmed in whole lane words, so every frame starts in slot 0. The payload takes exactly its programmed bits, padded if ``tlast`` is early and cut if late, both counted.
     - bench ``widths``
   * - 2
     - A frame longer than a lane FIFO can never be aligned (3,000 symbols leave a carrier 984 samples apart at every frame).
     - serious
     - Frames are at most 224 words; a longer geometry is refused when framing is enabled; the FIFO keeps a 32-word reserve.
     - bench ``longest``
   * - 3
     - A rewinding slip sends symbols twice (128 symbols of frame 0 re-sent at start-up) and has no room near almost-full.
     - serious
     - Each lane holds at every frame start until the carrier's release; the pointer never rewinds.
     - bench ``alignment``
   * - 4
     - A slip near full overwrites unread words (a rewind of 120 symbols at 240 words with 4 words in flight), and an 11-bit pointer cannot tell a rewind from a skip.
     - serious
     - Holds only, which need no FIFO room; almost-full at 248 words leaves 8 words for words in flight.
     - bench ``alignment`` (hold at the almost-full threshold)
   * - 5
     - The frame inputs accept words for two edges after ``rst_n`` falls, because ``tready`` is a registered partition output.
     - serious
     - The top gates ``tready`` and ``apb_pready`` with their domain's reset, which asserts asynchronously, and keeps the port closed until the logic behind it is out of reset.
     - bench ``core_reset``, ``apb_reset``
   * - 6
     - A core reset alone mid-frame sends the fragment as a short frame on X while Y gets a whole one.
     - serious
     - After ``rst_n`` each stream drops input up to and including the first ``tlast``; the alignment controller is cleared.
     - bench ``core_reset``
   * - 7
     - The 100 ps clock window is spent before partitions are matched (50 ps macro lead, 25 ps spread, 20 ps trunk), and the lead shrinks at FF so it does not cover the macro's 50 ps hold.
     - serious
     - Window split 40 ps inside a partition, 20 ps trunk, 20 ps macro lead, 20 ps top sinks; trunk balanced to each partition's measured mean register latency; macro hold met with delay cells.
     - project clock script over the routed hierarchy (not yet run)
   * - 8
     - A base revision recovered against 0.9259 ns with 28% SLVT leaves the 1.125 GHz ECO no room inside the 4% instance cap.
     - serious
     - Logic depth and repair are judged against 0.8889 ns; the base keeps each level at or below 24% SLVT; a trial ECO round runs on the first routed base.
     - trial ECO record (not yet run); placement reports at both periods
   * - 9
     - A pipeline stage on one marker wire leaves a carrier one symbol apart for good.
     - minor
     - Both lanes of a carrier get the same number of flops on the marker and release paths, and ``RELEASE_DELAY`` follows the loop.
     - bench ``alignment`` and ``workload`` (``dac_frame`` coincidence)
   * - 10
     - Building frames before the gearbox needs a second bit shifter (at 3 bits a symbol a pilot falls at bit 32).
     - minor
     - The gearbox runs first; header and pilots are inserted at slot level.
     - bench ``widths`` (pilots at 3 and 5 bits)
   * - 11
     - The partition port budgets add up to the whole period, leaving clock OCV and skew between partitions unbudgeted.
     - minor
     - A partition port path gets 25% of the period inside the partition; the top gets the rest less uncertainty, 40 ps of clock OCV and 20 ps of skew.
     - partition constraints; flat timing script (not yet run)
   * - 12
     - The framing floorplan came to 50.3%, not 52%.
     - minor
     - The framing outline is derived from its measured synthesized area at 52%.
     - CI floorplan check
   * - 13
     - The plan's port-register window was looser than sign-off's (5% of the period or 30 ps).
     - minor
     - Port registers within 30 ps of their level's mean arrival at every corner.
     - sign-off ``clocks`` at every level (not yet run)
   * - 14
     - A carrier that gets an odd number of frames never sends the last one: X holds it waiting for a Y marker that never comes.
     - serious
     - After an X frame, a stream with nothing to send for ``FILL_TIMEOUT`` cycles sends a fill frame (complemented header pattern, zero data) to Y.
     - bench ``alignment`` (odd frame count)
   * - 15
     - A source pause puts a gap inside a transmitted frame (ten words of payload, then ``tvalid`` low for 3,000 cycles).
     - serious
     - A frame is started only when its whole payload or its ``tlast`` is in the ingress buffer; the longest payload needs 140 of the 256 words.
     - bench ``pause``
   * - 16
     - New settings corrupt queued frames (a table write reaches 1,600 queued symbols), and a legal geometry change is refused when written in the wrong order.
     - serious
     - Configuration is written only while disabled and idle, and any other write is refused; geometry is checked when framing is enabled, not at each write.
     - bench ``config``, ``alignment`` (reconfiguration)
   * - 17
     - Shaper and DAC behaviour in cycles without a symbol is undefined, so a frozen filter sends the last four symbols' peaks 100 cycles late.
     - serious
     - The mapper gives zero in every cycle without a symbol, both filters always advance, and ``dac_valid`` stays high until the tail has left.
     - bench ``alignment``, ``widths`` (tails checked against the model)
   * - 18
     - A reset of one domain alone can hang APB, lose a write or repeat an access with a toggle handshake.
     - serious
     - Four-phase handshake; ``apb_pready`` stays low during a core reset and the pending access is carried out afterwards; after ``presetn`` no request is sent until the acknowledge is low; minimum reset lengths stated.
     - bench ``core_reset``, ``apb_reset``, ``reset_length``
   * - 19
     - With a release offset longer than 8 minus the marker-to-release latency, every frame start costs symbol periods, and the lane no longer sustains one symbol a cycle.
     - serious
     - ``RELEASE_DELAY`` is 5, so a carrier whose markers come together starts the next frame in the cycle after the last symbol of the previous one.
     - bench ``workload`` (``symbols_per_cycle`` of 1.0)
   * - 20
     - A port gate released together with the synchronized reset would accept a word into a partition whose retimed reset is still asserted.
     - serious
     - The port gate releases only after the partition's retimed reset has released.
     - bench ``core_reset``, ``reset_length``
   * - 21
     - The plan's loop table ends at a corrected SRAM read, which a hold-only scheme never makes.
     - minor
     - The loop is counted to the mapper input register, 8 edges, and the read-address update stays one cycle.
     - bench ``alignment``
   * - 22
     - At power-up with both resets at their minimum lengths, the core side leaves reset about 9 ns in, before the APB side's synchronous reset has cleared the bridge's request at its second ``pclk`` edge (up to 20 ns), so it can carry out an access that nobody issued (a forced power-up request set ``CTRL.ENABLE``).
     - serious
     - ``rst_n`` asserted together with ``presetn`` must also span 2 ``pclk`` cycles; the specification's reset lengths say so.
     - four-state run on RTL and netlist (``make four-state``); bench ``reset_length``
   * - 23
     - The ECO period of 888.9 ps is 1.12499 GHz, just under the required 1.125 GHz, so a revision signed off there misses the target.
     - serious
     - The ECO revision is built, repaired and signed off at 888.8 ps (1.12511 GHz): the Makefile's ``ECO_CORE_PERIOD``, the ECO stage, the ECO configurations' modes and power workload, and the specification.
     - ECO stage record and the end-to-end sign-off (runs/end-to-end-signoff.rst)
   * - 24
     - The ECO configurations state their period in a clock entry that follows the locked entry of the same clock and mode, and the first matching entry binds, so nothing held that revision to 1.125 GHz.
     - serious
     - Each ECO configuration has goals of its own: ``period_ns`` at most 0.8888 at every level, and ``lane_rate_gbaud`` at least 1.125 at the top.
     - ``goals`` in the ECO revision's sign-off runs (runs/end-to-end-signoff.rst)
   * - 25
     - The project's own scripts (flat timing, clock insertion and skew across the hierarchy, SLVT share, scan shift, four-state run) ran on the base layouts only, so the ECO revision's layouts were never checked by them.
     - serious
     - With ``REVISION=eco`` every one of them reads the ECO stage's layouts and netlists, timed at 888.8 ps, and ``make signoff`` runs them after the ECO sign-off.
     - ``make eco-scan-shift eco-four-state eco-hierarchy-checks`` in ``make signoff``
   * - 26
     - The sign-off configurations said that the register file's Liberty view has no power, while the run record said that power counts each macro at its Liberty's 5.9 mW plus 3 mW.
     - minor
     - The power report shows 5.94 mW for each register file from its Liberty view (5.81 mW internal, 0.13 mW leakage), and the IR analysis charges 8.94 mW, with the 3 mW of ``power.macro_mw`` added. The configurations and the specification's Physical plan now say so.
     - ``power`` and ``ir`` in the partitions' sign-off runs (instances.tsv and the IR scripts in the run folders)
   * - 27
     - The lane's setup slack fell from +28.9 ps to +16.8 ps when the grid fix rebuilt its layout, and the record gave no cause.
     - minor
     - The worst paths of the two layouts were compared; the cause is recorded in the grid record (runs/grid-and-hierarchy.rst, Lane setup slack after the grid fix).
     - timing of both lane layouts with the same constraints
   * - 28
     - Hold at FF is 4.5 to 6 ps at every level, with no record of the paths behind it.
     - minor
     - None needed, as nothing is violated. The worst hold paths at FF of every level and revision are recorded, and the ECO record says whether the round keeps them.
     - ``slack`` at FF in every sign-off run (runs/end-to-end-signoff.rst)
   * - 29
     - At the 1.2 GHz grade the lane's input ports lose a quarter of the 55.5 ps cut, so ``cfg_addr[1]`` and several ``in_data`` bits miss the lane's own budget by up to 5.7 ps, while flat timing, which has no partition budget, shows nothing there. Each of those inputs carries 90 to 140 ps of hold padding at SS, added against a lane input hold budget of 0.
     - serious
     - The grade's lane constraints give the lane word and configuration inputs hold budgets of 4.2% and 2.4% of the period (35.0 and 20.0 ps) in func, and the same in ps in shift. They come from the earliest arrival that flat timing measures at FF (49.4 and 31.8 ps after the lane's mean register arrival) less 10 ps. The lane's round takes out the padding that this frees on every failing input (28 cells).
     - ``slack`` of lane-1200 on every ``in_data`` and ``cfg`` bit; ``boundary-arrivals`` at SS and FF on the grade's layouts, with ``boundary-case``; flat hold of the crossbar group in the grade's timing by group
   * - 30
     - The plan gave two IR splits, 1.75% and 0.75% in its documents and 2.0% and 0.5% in the locked limits; at 833.3 ps the top is expected near 1.76%, over the old share.
     - minor
     - The locked split of 2.0% to the top and 0.5% to each partition is copied unchanged, and the specification, the integration notes and the configurations' comments give it. Release 1.0's figures meet it.
     - ``ir`` in all nine sign-off configurations
   * - 31
     - No ECO round had changed an instance, so its sizing, threshold swaps, buffering, incremental routing, its stop at the 4% cap and the proof of a changed netlist had never run.
     - serious
     - The grade's rounds are their first use, and each is recorded with its changed instances against the cap. A round over the cap stops before it writes a database, and the proof of each changed netlist must compare every compare point.
     - ``eco-cap-case`` (600 swaps in the lane stop the stage), ``eco-equivalence-case`` (an AND gate made an OR gate is refused), the grade's proofs (runs/speed-grade-1200.rst)
   * - 32
     - Hold at FF stands at +5.8 to +8.4 ps, on scan stitches and on inputs with a minimum input delay of 0, and upsizing and threshold swaps in a round move hold.
     - minor
     - Every round writes its worst setup paths at SS and its worst hold paths at SS and FF before and after the round (``paths_before.rpt``, ``paths_after.rpt``), and repairs hold after its swaps.
     - the grade's record (runs/speed-grade-1200.rst), ``slack`` at FF in every sign-off run
   * - 33
     - The top's ECO round stopped when a partition's round changed cells, because it had no partition views of that revision.
     - serious
     - The grade writes each partition's views from its ECO layout, one corner a session, and the top's round reads them wherever that partition's round changed cells; the top's grade configuration names them.
     - modulator-1200 sign-off; the top's round log names the views it read
   * - 34
     - Framing mutants 6, 7, 9 and 31 survive the top-level bench, while the hardened framing partition is handed over with its own views, so its ports are an interface that nothing checked.
     - minor
     - A bench of the framing partition alone checks its lane words against the model, its status and read-back in every defined cycle, and inputs that settle at 75% of the period; the interface now defines ``xbar<n>_data`` between words and the latency of ``status_idle``. It catches 6, 9 and 31. Mutant 7, a clock gate's clock inverted on one configuration register, shows at the ports only as ``status_geometry_ok`` one cycle early, whose latency the interface leaves free, and stays a listed weakness.
     - extra bench of the three framing configurations (runs/framing-mutants.rst)
   * - 35
     - A spare flop on a gated clock leaf cannot hold a new bit: near the register file the nearest leaf sits behind the register file's decode gate, which ticks only in the access cycle, and some lane grid points have a gated table or tap register as their nearest flop.
     - serious
     - Spare flops take the nearest leaf that the tree reaches from ``clk`` through buffers alone, and the ``a0`` record lists each one's leaf. The ``OFFSET`` register of ``a1`` is on ``clknet_leaf_36_clk``, an ungated leaf.
     - ``a1``'s gate simulation of the patched bench and its ``equiv`` and ``rtl`` proofs (runs/metal-fix-a1.rst)
   * - 36
     - The nearest chain to a spare flop can be the APB chain or a synchronizer's pair, and a ``clk`` flop behind a ``pclk`` flop misses shift hold that the shift constraints hide, while one behind a synchronizer's first stage fails ``crossings``.
     - serious
     - The ``OFFSET`` register joins ``clk`` chain 39 between two flops of its own leaf (``idle_cycles[0]`` and ``[1]``), and the change script checks both their leaf and that one follows the other in the chain.
     - ``a1``'s ``crossings`` and shift ``slack``, and the scan shift through chain 39 at 122 flops
   * - 37
     - The project's own scripts looked for every level under build/LEVEL/REVISION, took chain lengths from the base flow's stitch report and read rtl/, so they could not check ``a1``.
     - serious
     - For ``a1`` they take the partitions' ``a0`` layouts, the chain lengths from ``a1``'s own stitch report and the patched RTL and benches.
     - ``make a1-scan-shift a1-four-state a1-hierarchy-checks a1-floorplan-checks`` and ``make a1-cases``
   * - 38
     - A refusal rule that refuses every write changing ``OFFSET`` while enabled would refuse a plain disable (0x0) with ``OFFSET`` at 1, so the block could not be stopped.
     - minor
     - A write that clears ``ENABLE`` and leaves ``SWAP`` and ``OFFSET`` as they are is always taken, and the patched bench's and model's ``CTRL`` writes carry bit 2.
     - the patched bench, disabling with ``OFFSET`` at 1
   * - 39
     - The side of the inversion was left to timing, but ``equiv`` and ``rtl`` compare register by register, and an inversion after the DAC registers would also break the promise that ``dac_data`` comes straight from registers.
     - minor
     - The inversion sits in front of the DAC registers in the RTL and in the layout.
     - ``a1``'s ``equiv``, ``rtl`` and ``slack``
   * - 40
     - The integration notes and the README did not say which revision is meant for tape-out.
     - minor
     - They name ``a0`` for tape-out and ``a1`` as its first metal fix, and give the spare map that a later fix would use.
     - doc/integration.rst, Tape-out revision and spare cells
   * - 41
     - A count of the fix's cells by kind always sends it to an all-layer ECO: synthesis bars the xp masters and the scan flop, six of the nine spare kinds, a one-cycle change of the builder synthesises to cells that no group holds, and two syntheses rename gates across a re-optimised module. It also pooled ten groups, while the two streams' builders lie in different halves of the partition.
     - serious
     - The count starts from the registers whose next state changes (a proof of the released synthesis against the patched one: the frame state's bits 0 and 1 in each stream), maps their new fan-in onto the spare masters (one ``NOR2xp67`` and one ``AO22x1`` a stream) and counts it against the groups near each stream's logic. The change fits groups 06 and 08 and is made in metal alone.
     - the stage's count (build/framing/a2/count.rpt, runs/framing-fix-a2.rst) and ``frozen`` of framing-a2 on ``a0``'s layout (``base_layers``, ``pins``, ``outline``, ``clock_tree``)
   * - 42
     - The framing partition's bench lies outside the patched copy, so a rate check written into it would run on the released RTL in four released configurations and fail their bench and mutants.
     - serious
     - tests/framing is copied into ``a2``'s sources and patched there, and only framing-a2 names the copy; the released configurations keep the released bench.
     - ``make signoff`` with all 15 configurations
   * - 43
     - Sign-off's bench runs may never draw a 2-word frame, and draws placed ahead of the released ones would change what every seed draws.
     - serious
     - A fixed phase of continuous 2-word frames on both streams, with ``SWAP`` at 0 and then at 1, is appended after the released draws of ``widths``; ``a1``'s bench runs on ``a2``'s RTL at the seeds where the released RTL fails.
     - sign-off's bench on modulator-a2, and the seed regression (runs/framing-fix-a2.rst)
   * - 44
     - The top merges its partitions' GDS into its own, so ``a2``'s top GDS would still hold framing ``a0`` while DRC, LVS and ``levels`` pass on the same pins.
     - serious
     - build/modulator/a2/final.gds is merged anew from ``a1``'s top DEF with framing ``a2``'s GDS; scripts/compare_cell.py shows its framing cell equal to framing ``a2``'s GDS and different from ``a0``'s on 8 layers.
     - build/modulator/a2/framing_cell.rpt, ``framing-cell-case`` (the comparison refuses ``a0``'s cell) and the hand-off's checks
   * - 45
     - Run after layout sign-off, the regression on ``a2``'s sources would find a defect of the fix only after both sign-offs, at the cost of a new mapping.
     - minor
     - ``make regress-a2`` runs once the patch and its benches are in, before any sign-off of ``a2``, and again for the release record. Here the layout stage was built beside the benches from the same RTL patch, so the regression came after it but before either sign-off.
     - runs/framing-fix-a2.rst (regression before layout) and the release record
   * - 46
     - On the all-layer path, ``[frozen]`` without ``placement`` would pass an ECO placement that shifts a neighbour by a site.
     - minor
     - The all-layer path keeps ``placement`` with removed cells excepted by name. ``a2`` took the metal path, whose ``[frozen]`` keeps ``base_layers`` and with it every cell's master and place.
     - none: the all-layer path was not taken
   * - 47
     - The first form of the fix started a frame in the cycle that ends the one before. It put ``frame_end``, which waits on the lanes' ready, in front of the start logic of every counter and the reader, and on ``a0``'s spares it missed setup by 127 ps, while no register may be added on the reader's path to the builder.
     - serious
     - The builder leaves ``PRIME`` as the gearbox window fills at the next edge (``ready | loaded == 1 & available``), a change of two state bits a stream whose inputs are registers; the fix's paths then have +190 ps of setup after the change and before routing.
     - framing-a2 ``slack`` and the change's path reports (runs/framing-fix-a2.rst)
   * - 48
     - ``a1``'s bench clears its record of a carrier's last frame only when the enabling ``CTRL`` write completes on APB, after the core took it. With frames one cycle sooner after an enable, the first pair of a new phase can start before that and is judged against the phase before, a false gap of thousands of cycles.
     - minor
     - ``a2``'s bench patch removes the race; ``a1``'s bench stays as released with ``a1`` and is listed as a weakness.
     - ``a1``'s bench on ``a2``'s RTL (runs/framing-fix-a2.rst)
   * - 49
     - At a release, sign-off counts mutants against the design's own bench alone, not the framing partition's extra bench. framing-a2's draw, which the new gearbox term entered, then caught 25 of 30 (bar 26), and one survivor, ``ready`` inverted in the new term, lies in the new logic: it sends a header before the window is near full, which the lanes absorb.
     - serious
     - The top-level bench's patch holds lone pairs of 1-word packets to ``dac_frame`` exactly 41 cycles after the Y packet's ``tlast`` (43 released, 37 with that mutant), and the specification gives the figure.
     - framing-a2 with ``--release`` (26 of 30; runs/release-1.3.rst)
   * - 50
     - With ``presetn`` falling 1 ns before an edge while the bridge waits in ``WAIT`` (or sits in ``IDLE``) with the handshake idle, ``psel`` and ``penable`` still stand at that edge and the retimed reset is still 0, so the access launches with its own address and data. Dropping it whole would take the asynchronously asserted reset into the request path, and the interface says that a transfer kept up across ``presetn`` is carried out again.
     - serious
     - The rule is stated at the ports by the first ``pclk`` edge after the fall: an access whose phase still stands there may be taken with its own address and data, unanswered; one whose phase has dropped before it is never taken (specification, APB reset fix).
     - ``apb_reset``'s fixed phase in ``a3``'s bench: falls 0.5 to 1.5 ns before the launching edge in ``WAIT`` and ``IDLE`` with the transfer held, accepting the old or the written value and no change elsewhere (runs/apb-reset-fix-a3.rst)
   * - 51
     - A fixed phase on a running block would pass the defective RTL, since with ``CTRL.ENABLE`` at 1 every configuration write is refused, and the requester's idle values are drawn at random (half of them reads, most addresses unmapped).
     - serious
     - The read-back cases run on a disabled, idle block with the bus driven to a fixed configuration write during the reset; one running case carries a ``CTRL`` write with ``ENABLE`` at 0 and checks that frames go on.
     - the fixed phase fails on ``a2``'s RTL in the ``WAIT`` cases and passes on ``a3``'s; ``a3-bench-cases`` (a copy of ``a3``'s bridge without the access phase in the ``WAIT`` launch is refused)
   * - 52
     - "Only spare and tie cells take new connections" is never true of a metal fix: the input that takes the new term moves to a spare's output.
     - minor
     - No cell is added, moved or resized; the spare and tie cells and the pins that the change moves are reconnected, and the record lists them.
     - build/modulator/a3/change_nets.rpt, sign-off ``frozen`` on modulator-a3 (runs/apb-reset-fix-a3.rst)
   * - 53
     - The request crossing was to be read at FF, where it has no check: the constraints make hold between ``pclk`` and ``clk`` a false path, and the crossing's bound is a ``set_max_delay`` at SS.
     - minor
     - The bound is read at SS before and after, and FF hold on the new paths from ``apb_psel`` and ``apb_penable`` into ``request``, the state and the request gate's enable.
     - build/modulator/a3/bridge_paths_before.rpt and change_paths.rpt, sign-off ``slack`` (runs/apb-reset-fix-a3.rst)
   * - 54
     - The bar on ``presetn`` in the request path would also bar the retiming flop, through which the bridge's reset must come.
     - minor
     - "Other than through the retiming flop".
     - the fix takes ``psel`` and ``penable`` alone (eco/a3/rtl.patch); sign-off ``crossings`` on modulator-a3
   * - 55
     - "No random call" and "while frames run" conflicted, since starting traffic draws tables, taps and packets from the seed.
     - minor
     - The running case uses fixed tables, taps and packets.
     - ``apb_reset``'s fixed phase in ``a3``'s bench (runs/apb-reset-fix-a3.rst)
   * - 56
     - Three hand-made faults in ``a2``'s new term survive both benches (``ready | loaded == 1``, ``ready | loaded == 0 & available``, and the payload step taking the new term), since no run makes the gearbox's second word late and neither bench looks for a gap inside a frame at the framing partition's lane ports.
     - minor
     - The framing bench's gap check is made exact: once a frame's first word is out, a lane may miss a cycle only where its ready was low two cycles before. The second fault starts every packet frame a cycle early and was already caught. The other two are proved to behave as ``a2`` from reset: the reader queues a frame's second word the cycle after its first, so the window never holds one word in ``PRIME`` with nothing available, nor one word with a queue word at hand in a packet frame's payload.
     - ``a2-bench-cases`` (the early start and a crossbar that registers ready twice are refused), ``a2-term-proof`` and ``a2-term-proof-case`` (runs/apb-reset-fix-a3.rst)
   * - 57
     - The bridge decides an answer at an edge from ``core_alive_q``, sampled one edge before, so a fall of ``rst_n`` in the ``pclk`` cycle before the answer edge leaves the answer standing. With registered ports it can no longer be withdrawn, and the core side's 8-cycle reset can end inside that cycle: without more, the core side took the still-raised request again, and a write answered with ``PSLVERR`` landed after the reset (4 to 6 of 500 offsets a kind at 833.3 ps).
     - serious
     - The core side sees the request only while the bridge's view of the core reset is released, which rises two ``pclk`` edges after ``rst_n`` does; the interface states that an answer registered at the first edge after the fall stands and the access is not carried out again.
     - ``core_reset_answer``'s cases before the answer edge; ``a4-bench-cases`` (a copy without the gate fails 34 of 6,420 cases)
   * - 58
     - The released bench's requester treats an answer withdrawn before the edge as not given and its model carries such an access out after the reset, which is ``a3``'s behaviour; on ``a4``'s RTL ``core_reset`` at seeds 6 and 7 failed on accesses answered in the cycle before the fall could be seen.
     - minor
     - ``a4``'s bench patch takes an access whose answer stood before the bridge could see the fall as done before the reset, the rule that the interface now states.
     - ``core_reset`` at seed 6 in ``a4``'s bench list (runs/apb-answer-fix-a4.rst)
   * - 59
     - With the request dropped at the answer edge, the handshake is idle before an access that follows can be seen, and a request that ``presetn`` leaves draining is acknowledged before the bridge leaves its reset, so no bus that follows APB reaches ``WAIT``; ``a3``'s fixed reset points in ``WAIT`` put the bridge in ``REQUEST`` instead, and five of them (cases 4, 9, 14, 17 and 19) failed there on ``a4``.
     - minor
     - ``a4``'s bench keeps those points right after the leading access's answer, in the states that such an access passes through; the access-phase term in the ``WAIT`` launch stays in the RTL and no stimulus reaches it.
     - ``apb_reset``'s fixed phase in ``a4``'s bench (runs/apb-answer-fix-a4.rst)
   * - 60
     - The issue's sweep (20 ps steps over two ``pclk`` cycles, three kinds of access, two kinds of next access) has 6,000 cases, and the bench may have twelve runs of 40 s at most in all.
     - minor
     - A run of its own, ``core_reset_answer`` at 833.3 ps, takes the place of ``core_reset``'s second seed.
     - sign-off ``bench`` on modulator-a4
   * - 61
     - Dropping the request one edge later than the answer passes every case once the core side's view is gated, since the core side then never sees the late request after a reset.
     - minor
     - The early drop stays for the wait states (4 in place of 6 for an access set up right after a core answer); the record lists the fault as not caught.
     - runs/apb-answer-fix-a4.rst
   * - 62
     - A partition's abstract stops its obstructions at the outline, while the lane and framing layouts draw their rail via stacks up to 23 nm past it, so the top's router ended ``net874`` on M3 14 nm from a via-stack pad of lane 3 (the kit's spacing is 18 nm), in every revision of the top.
     - serious
     - The top's route stage makes each partition's shapes past its outline obstructions of the top, once the router's check has passed, and routes again the nets that the check then names against them (``net874`` alone); the obstructions stay for every later route.
     - ``make metal-spacing`` on all 17 layouts and ``metal-spacing-case``; the router's check in the route stage (runs/partition-edges.rst)
   * - 63
     - Sign-off's DRC runs the kit's deck on some windows of a large die (101 of the top's 504), and the deck's minimum spacing rule on M1 to M3 drops every marker that touches an edge of 36 nm or less, so the gap of row 62 passed sign-off.
     - serious
     - The project's own check measures each metal layer's minimum spacing between every two edges over the whole die; the short-edge spacings Mn.S.2 to Mn.S.5 and the deck's other rules stay judged in sign-off's windows only.
     - ``make metal-spacing`` and ``metal-spacing-case``, in ``make signoff``; the case in CI
   * - 64
     - The top's own hand-off LEF also stops its obstructions at the outline, while the top's GDS draws shapes up to 23 nm past its south and north edges.
     - minor
     - None in the views; the integration notes (Outline and pins) give the shapes and how to keep the chip's wires from them.
     - not covered by a test
