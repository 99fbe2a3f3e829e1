The APB answer fix in metal (a4)
================================

Revision ``a4`` fixes two defects of the APB bridge that every earlier revision carries, both where ``rst_n`` falls around an access to a core register.
The fix is made on ``a3``'s routed top in metal alone, with five input pins moved and one spare ``AO22x1`` of group 26, and the partitions are ``a3``'s (lanes ``a0``, framing ``a2``).
Figures below come from the runs of this change on this machine, from commit c277e22 to the commit that adds this record, unless a line names another run.

Cause
-----

In ``a3`` and before, the response ports are ``ready_q & (local_q | core_alive)`` and ``error_q & ready``, where ``core_alive`` takes ``u_core_reset_sync``, a ``pclk`` reset synchronizer that ``rst_n`` clears without a clock.
So ``apb_pready`` falls at the moment ``rst_n`` falls, between ``pclk`` edges.
A requester whose capture of ``apb_pready`` comes through most of its 4.5 ns budget still takes the answer at the next edge, while the bridge samples ``core_alive_q`` at 0 there, goes from ``CONFIRM`` back to ``REQUEST``, and answers the access a second time after the reset, which the requester takes as the answer to its next access.

The request also stays up after the answer until the ``CONFIRM`` edge, two ``pclk`` cycles later.
A core reset clears the core side's request synchronizer and ``engaged``, and the core side takes any request that it sees raised after its reset.
With the 8-cycle minimum the core side samples the request again 11 to 12 ``clk`` cycles after the fall (9.2 to 10.0 ns at 833.3 ps, 9.8 to 10.7 ns at 888.8 ps), before the request drops, so an answered write, or one refused with ``PSLVERR``, takes effect again after the reset.
At 925.9 ps the sample comes after the drop.

The fix
-------

eco/a4/rtl.patch changes the bridge in four places:

* ``ready = ready_q`` and ``error = error_q & ready_q``, so both ports come from registers;
* the request falls at the edge that registers a core answer (``respond_core``), in place of the ``CONFIRM`` edge;
* ``CONFIRM`` always returns to ``IDLE``;
* the core side sees ``core_request = request & core_reset_released``, the request gated by the bridge's view of the core reset.

The last one covers a cycle that no registered answer can.
The APB side sees ``rst_n`` only at the first ``pclk`` edge after the fall, since ``core_alive_q`` is sampled one edge before the answer edge, so an answer registered at that edge stands for an access that the core side finished before the fall.
The core side's 8-cycle reset can end within that cycle, and without the gate it took the still-raised request again.
A first form of the patch without the gate did so in a sweep of the fall across that cycle at 833.3 ps: the access was carried out twice at 4 to 6 of 500 offsets a kind, about 9.65 to 9.99 ns before the answer edge, and a configuration write answered with ``PSLVERR`` landed after the reset.
With the gate the core side sees no request from the fall until the second ``pclk`` edge after ``rst_n`` rises, by which time the request of an answered access has fallen, while an access still in flight has its request raised and is taken after the reset.
The gate's input from the reset synchronizer is listed as a ``reset`` crossing and the request's synchroniser crossing names it in ``gated_by`` (signoff/modulator-a4.toml).

The interface (Where requests meet) gives the outcome for a fall in flight, in the cycle before the answer edge, and in the cycle that shows the answer or later; the specification's section "Core reset and the APB answer (a4)" describes the change.
The handshake returns to idle two cycles sooner, so an access set up in the cycle after a core answer takes 4 wait states in ``a4`` where ``a3`` takes 6 (5 one cycle later, 4 after two), at 925.9, 888.8 and 833.3 ps; a lone read takes 5 and a lone write 4 in ``a4`` (probe runs of the top-level bench on both RTLs).

The count
---------

The count (scripts/eco_count_a4.py, build/modulator/a4/count.rpt) starts from a proof of ``a3``'s synthesis of the top against ``a4``'s, which differs at 5 points::

    apb_pready
    apb_pslverr
    u_apb_bridge.request$_DFFE_PP_:data
    u_apb_bridge.state[1]$_SDFFE_PP0P_:data
    u_bridge_core.u_request_sync.stage[0]$_SDFF_PP0_:data

The nets are found in ``a3``'s routed netlist by their function over 8,192 random register and input states, simulated with the kit's cell functions.
Three of the terms are already nets of ``a3``, so they move pins:

.. list-table::
   :header-rows: 1

   * - Point
     - Gate in ``a3``
     - Move
   * - ``~ready``
     - ``_1950_`` (``AO21x1``: ``~ready_q | ~local_q & ~core_alive``)
     - ``A1`` from ``~local_q`` (``_0449_``) to ``~ready_q`` (``_0457_``), which gives ``~ready_q``
   * - the request's clear
     - ``_2548_`` (``AO331x1``), whose ``B`` term is ``CONFIRM & ~reset & core_alive_q``
     - ``B1`` and ``B3`` from ``~s0 & ~s1 & ~reset`` and ``s2`` to ``respond_core`` (``_1168_``), which gives ``respond_core & core_alive_q``, that is ``respond_core``
   * - ``state[1]``'s next state
     - ``_2500_`` (``OA332x1``), which takes ``~core_alive_q`` for ``CONFIRM``'s return to ``REQUEST``
     - ``A2`` and ``A3`` from ``~core_alive_q`` (``net209``) to ``~(s1 & s0) & ~s2 & ~reset`` (``_1644_``), which is 0 in ``CONFIRM`` and leaves the other states' terms as they are

The gate takes ``spare_26_ao_0`` with ``A2`` and ``B2`` left on its group's tie-high net: ``A1`` takes ``~request`` (``net218``) and ``B1`` ``~released`` (``_0414_``), and its output replaces ``~request`` at ``_2503_/A``, the ``NOR2x1`` in front of the core side's first synchronizer stage.
Group 26 is the nearest (33.1 um from that gate) with an AO22 that no earlier revision used; group 27's went to ``a1``.
The patched netlist gives ``a4``'s function at all five points and ``a3``'s at every other register input and response port over the same states.
No cell is added, moved or resized and no register is added, so the scan chains are ``a3``'s; the gates that lose loads keep others.
The top keeps 508 of its 544 spare cells (runs/spare-groups.txt, doc/images/spares_modulator_after_a4.png).

Layout
------

flow/modulator/a4.tcl makes the change in flow/steps/metal_eco.tcl's session on ``a3``'s routed top (``BASE_REVISION=a3``), and the stage routes the touched nets again, fewest layers first (build/modulator/a4/layer_tries.rpt)::

    M2-M3: routed clean, but FAIL layers M4 M5 M6 V3 V4 V5 lie outside M2-M3
    M2-M4: routed clean, but FAIL layers M5 V4 lie outside M2-M4
    M2-M5: routed clean within its layers

A first try kept the wires of the nets that only gain pins, as ``a3`` did for the bus inputs, but the incremental global route removed the wires of two of them and the router put ``~released`` back on M2 to M6, so no range passed; every touched net is now routed again with its global route held to the range.
The change reroutes 11 nets (the five moved-pin nets, ``~request``, ``~released``, the AO22's output and the group's tie-high net among them) on M2 to M5 and V1 to V4: 8 masks, as ``a2``; ``~released`` and the AO22's output reach M5 on the 33 um run to group 26 (build/modulator/a4/changed_layers.rpt).
The router left no violation and ``check_wiring`` found no fault.

.. image:: ../doc/images/modulator_a4_change.png
   :alt: the top with the nets that a4 touched, under the second lane, and the AO22 of group 26

The nets that the change touched over the top, by layer, and the spare used (build/modulator/a4/change_map.png from ``make modulator-a4``, scripts/change_map.py, copied to doc/images/modulator_a4_change.png).

Timing through the moved pins and the gate, from build/modulator/a4/moved_paths_before.rpt (``a3``'s wires) and change_paths.rpt::

    path                                          a3         a4
    request's next state, hold at FF          +71.7      +89.7 ps
    state[1]'s next state, hold at FF         +58.1      +81.4 ps
    apb_pslverr, hold at FF                  +156.6     +151.9 ps
    apb_pslverr, setup at SS               +4,737.8   +4,726.6 ps
    request crossing bound at SS             +629.6     +530.3 ps (set_max_delay of one core period)

The crossing's worst path now starts at the reset synchronizer and runs through the AO22 to group 26 and back.
The stage's own reading of the whole top gives setup +65.3 ps at SS and hold +7.1 ps at FF, as ``a3``'s.

The top's GDS is merged from ``a4``'s DEF with lane ``a0``'s and framing ``a2``'s GDS; scripts/compare_cell.py shows its ``framing`` cell equal to framing ``a2``'s GDS and its ``lane`` cell equal to lane ``a0``'s (build/modulator/a4/framing_cell.rpt, lane_cell.rpt).

Benches
-------

eco/a4/bench.patch keeps every check of ``a3``'s bench and adds a run, ``core_reset_answer`` at 833.3 ps (``+test=core_reset_answer +seed=7 +period_ns=0.8333``), in place of ``core_reset``'s second seed, since the bench list holds twelve runs at most; it runs seed 7's drawn core reset steps first.
Its fixed phase drives the bus itself and draws nothing from the seed:

* rst_n falls in 20 ps steps across the ``pclk`` cycle that shows a core access A's answer and the cycle after it, 8 ``clk`` cycles low (9 where that is needed to release it mid-cycle), with A a write of stream 0's ``HEADER_PATTERN`` on a disabled block, the same write refused with ``PSLVERR`` on an enabled one, or a ``CTRL`` write of ``ENABLE``, and an access B set up in the cycle after A's answer, a write of stream 1's ``HEADER_PATTERN`` or a read of its ``PAYLOAD_WORDS`` at alternate steps (3,000 cases);
* rst_n falls in the cycle before A's answer edge (270 cases) or in the 0.5 ns before that cycle (150), each case placed from the answer edge of a read of A's register started from a ``pclk`` edge of the same clock order;
* the requester captures ``apb_pready`` and ``apb_pslverr`` 4.5 ns before each edge, its whole 45% budget, and its capture must equal what the edge shows; A must be taken at the edge after its answer with the right ``PSLVERR``, B answered only after the core reset and read B must return 64; A's register must read its reset value afterwards and stream 1's hold B's value;
* the wait states of a lone access and of one set up in the cycle after a core answer, from setup edges in each twelfth of the ``clk`` phase, must be 4 or 5.

A monitor that ``apb_pready`` and ``apb_pslverr`` change only at rising ``pclk`` edges, apart from falling with ``presetn``, and a check that no answer comes at an edge without an access phase, run in every test.
On ``a4``'s RTL the released requester model in ``apb_serve`` (``core_reset``) takes an access whose answer stood before the bridge could see the fall as done before the reset, which is the interface's rule now; with ``a3``'s model ``core_reset`` failed at seeds 6 and 7 on ``a4``, for example ``read of 484 gave 00000400, expected 00000fef``.
The fixed ``presetn`` phase of ``apb_reset`` keeps its 53 cases; the ``WAIT`` points, which no bus that follows APB reaches on ``a4`` (below), sit right after the leading access's answer in ``IDLE`` and ``CONFIRM``, with the expectations of the same rows of ``a3``'s table.
A monitor outside the bench, compiled as a second top for this record only, showed every case at its point at clock periods of 0.8333, 0.9259 and 1.0 ns and seeds 8, 15, 4 and 20 in both simulators.

.. list-table::
   :header-rows: 1

   * - Run (``core_reset_answer`` at seed 7, 833.3 ps, simulator)
     - Result
   * - ``a4``'s RTL
     - passes all 3,420 cases; wait states 4 for every lone access and every access after an answer
   * - ``a3``'s RTL
     - fails 1,784 of 3,420: every fall in the cycle that shows the answer, a few just after it, and all 270 in the cycle before the answer edge; an access after an answer takes 6 wait states
   * - ``a4`` without the core request's gate
     - fails 34 of 3,420, all in the cycle before the answer edge with rst_n 10 to 370 ps into it: A is carried out again (``114 reads ..., expected 1acffc1d``)
   * - ``a4`` with ``apb_pready`` gated again by the core-alive view
     - fails 1,770 of 3,420

``make a4-bench-cases`` runs the three failing copies (tests/cases/a4_bridge_fault.tcl) and each must fail so.
In a first form of the phase, with the falls after the answer at 40 ps steps for each access B, two other copies failed in the Verilator build too: one that answers from the acknowledge without the core-alive view (150 cases, the falls before the cycle) and one that drops the request late without the gate (279 of 3,420).
Two faults pass every run, each for a reason:

* dropping the request one edge after the answer, since the core side no longer sees the late request after a reset and the access after an answer then takes 5 wait states, within the 4 or 5 of the interface;
* the launch out of ``WAIT`` without the access phase, as before ``a3``, since no bus that follows APB reaches ``WAIT`` on ``a4``: the request falls at the answer edge, so the handshake is idle before ``IDLE`` sees the next access, and a request that ``presetn`` leaves draining is acknowledged before the bridge leaves its reset. A search of 240,000 compliant trials (three periods, four ``pclk`` phases, random core resets, ``presetn`` of at least 40 ns) reached ``WAIT`` at no edge; with ``presetn`` held only 20 to 30 ns, below its minimum, it was reached and the faulty copy launched without the access phase.

All twelve runs of the list pass on ``a4``'s RTL in both simulators. With that first form, the other eleven tests at seeds 1 to 8 at three periods (264 runs), and ``core_reset`` and ``apb_reset`` at seeds 1 to 25 at three periods, passed in the simulator; the interleaved steps change ``core_reset_answer`` alone.

Sign-off and the project's own scripts
--------------------------------------

modulator-a4 was run with ``--record`` on the working build of the commit that adds this record (``signoff run signoff/modulator-a4.toml -j 12 --record``, 10 minutes), after lane-a0 and framing-a2 had passed on the same build with every figure equal to their recorded rows, so that ``levels`` judged their GDS::

    SIGNOFF PASS lane-a0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS framing-a2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS modulator-a4: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       5 of 5 items passed
    PASS  crossings    11 of 11 items passed
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught (2 set aside); control: 90 % (at least 70), 18 of 20 caught

Its figures are runs/signoff.csv's modulator-a4 rows: setup +70.4 ps at SS and hold +6.7 ps at FF, as ``a3``'s, 1.2000 GBd a lane, 163.2 mW and 1.761% of static IR drop (estimates), and ``bench_cycles`` 21,476 where ``a3`` gives 22,890, since the workload's configuration accesses take fewer wait states.
A first run with ``a3``'s bench on ``a4``'s RTL passed every check of the layout and failed ``bench``, ``gatesim``, ``coverage`` and ``mutants`` on ``core_reset`` at seeds 6 and 7 and ``apb_reset`` at seed 8 (Benches, above), and ``crossings`` until the gate's input from the reset synchronizer was listed.
Mutants 7 (the framing reader's ``read_enable`` stuck at 1 in its outstanding count), 16 (``bridge_core``'s ``engaged`` never set) and 21 (the framing partition's retimed ``enable`` reset to 1), and control mutants 91 and 94, survive; none lies in ``a4``'s changed lines.
Mutant 16 lets the core side take the request again in each cycle until it sees it fall, so an access is repeated as a write of the same value or a read; we found no port that tells this apart, and no test was added for it in this change.
Mutant 21 sets the enable while the streams are still in reset, and they take it again from ``CTRL`` at the next edge.

The project's own scripts on ``a4``'s layouts (``make a4-scan-shift a4-four-state a4-floorplan-checks a4-hierarchy-checks a4-cases``) passed: the scan shift through every chain, the four-state run, the floorplan checks, flat timing (setup +4.1 ps at SS, hold +6.9 ps at FF), insertion and skew (289.3 and 46.6 ps at SS), the lane's input budgets and the SLVT share (10.2%).
Each failing case failed as it must on ``a4``'s layouts, the clock spread, clock slew and channel cases among them, which ran on the base layouts only for ``a2`` and ``a3``; the clock spread case now takes the revision's own lane parasitics.
``make REVISION=a4 handoff-revision`` wrote build/handoff/a4 (43 files in its MANIFEST) with the framing cell equal to framing ``a2``'s GDS and the lane cell equal to lane ``a0``'s.

Every DEF of the earlier levels and revisions built on this machine is equal to the one built before the flow changes of this work (the final stage's stop on wiring faults, the constraints' comments), and ``a4``'s top is equal to the one that was signed off.
No clean ``make signoff`` and no ``make release`` of this commit has run.

Seed regression
---------------

``make regress-released regress-a1 regress-a2 regress-a3`` (742 s) and then ``make regress-a4`` (326 s), at ``REGRESS_JOBS=8`` on the working build, with the table of all five sets combined from their results::

    set       runs  failed  classes (seeds: simulator; Verilator build)
    released   494       9  idle cycles between frames (widths: 4, 27, 28; 4, 8, 19), apb_reset (15; 4, 20)
    a1         494       9  the same
    a2         494       3  apb_reset only (15; 4, 20)
    a3         494       0  none
    a4         530       0  none; core_reset_answer at its seed and 18 more in both simulators

The four earlier sets give release 1.4's table again; the a4 set's checks (no class that a3's lacks, no ``apb_reset``, ``core_reset`` or ``core_reset_answer`` failure) passed.
The released bench does not see either defect at its own seeds: its ``core_reset`` runs at 925.9 ps, where the core side cannot take the request again, and its requester samples ``apb_pready`` late in the cycle.

CI
--

``bash .ci/run`` with an empty HOME on a fresh clone of commit e96284c, with build/ a link to an empty folder, passed all 14 steps in 656 s; the two new steps, lock, design and bench of modulator-a4 and of framing-a2, took 86 and 54 s.
Commits after it change records only.
