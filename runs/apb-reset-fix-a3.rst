The APB reset fix in metal (a3)
===============================

Revision ``a3`` fixes a defect of the APB bridge that every earlier revision carries: a request that waits in the bridge's ``WAIT`` state when ``presetn`` falls is launched in the next ``pclk`` edge with whatever the bus then carries.
The fix is made on ``a2``'s routed top in metal alone, with three spare cells of group 27, and the partitions are ``a2``'s (lanes ``a0``, framing ``a2``).
Figures below come from the runs of this change on this machine (commits f39016f to the commit that adds this record) unless a line names another run.

Cause
-----

``presetn`` reaches the bridge through the reset synchronizer, whose output falls at once, and a retiming flop, so the bridge's own ``reset`` rises at the first ``pclk`` edge after the fall.
In the released bridge, ``launch`` out of ``WAIT`` is ``handshake_idle`` alone, so in that edge a waiting access is launched even though the requester has dropped ``psel`` and ``penable`` at the reset.
The request, its clock gate and its held address and data then take whatever the bus carries.

A trace of ``apb_reset`` at seed 15 in the simulator (``a2``'s bench, a monitor on the bridge; times in ns)::

    a2's RTL
    10335.77  presetn falls: state WAIT, psel 1, penable 1, paddr 154, pwrite 1 (the requester's write)
    10343.20  pclk edge: state WAIT, launch 1, reset 0, psel 0, penable 0, paddr 155
    10343.20  request rises: address 155, write, data 938b068f (the bus's idle values)
    10353.20  pclk edge: reset 1, request 1 (drained as released)
    10465.20  ERROR presetn at 20.57 ns into a write of 6c851534 to 154: reads 938b068f, was caad9d71

    a3's RTL
    10335.77  presetn falls: state WAIT, psel 1, penable 1, paddr 154, pwrite 1
    10343.20  pclk edge: state WAIT, launch 0, reset 0, psel 0, penable 0
    10353.20  pclk edge: reset 1, state IDLE; no request rises until the requester's own access at 10423.20

The write to 0x154 was in ``WAIT`` because the handshake of the access before it was not yet seen idle; the byte address 0x155 selects the same word, so the stale write of 938b068f lands on the register under test.

The fix adds the access phase to the ``WAIT`` term: ``launch = IDLE & access_phase & ~local & handshake_idle | WAIT & access_phase & handshake_idle`` (eco/a3/rtl.patch).
APB holds the phase until ``pready`` and drops it only at a reset, so ordinary operation is unchanged, and the condition comes from ``psel``, ``penable`` and the bridge's state, all synchronous to ``pclk``; ``presetn`` reaches the request path only through the retiming flop.
The specification's section "APB reset fix (a3)" states the rule in every bridge state.

Benches
-------

eco/a3/bench.patch keeps every check and the twelve runs of ``a2``'s bench and appends to ``apb_reset``, after its drawn steps and with no random call, a fixed phase of 53 cases.
On a disabled, idle block, ``presetn`` falls in each bridge state, for a write and for a read, 0.5, 1.0, 1.5 or 5.0 ns before the edge that would launch, with the access phase held until answered, held across the next edge, or dropped at the fall.
While the phase is dropped the bench drives ``pwrite`` at 1 and a write of C3A55A3C to 0x154 (stream 1's header pattern), and after each case it reads back the interrupted access's register (old value, or the written one where the rule allows the access), 0x154 and every other register that the phase touches.
Case 52 runs with frames going (fixed tables, taps and packets) and the bus carrying a ``CTRL`` write with ``ENABLE`` at 0; frames must go on and ``CTRL`` must read 1.

The bench sees only the ports, as sign-off requires, so it places each fall by counting ``pclk`` edges from its own setup edge, with each case's leading access started at a fixed phase of ``clk``, or from the access's own ``apb_pready`` for ``RESPOND`` and ``CONFIRM``; a case whose access is answered before the fall fails.
A first form read the bridge's state through the hierarchy, which sign-off's ``design`` check refused and which the netlists lack.
A monitor outside the bench, compiled as a second top for this record only, printed the bridge's state at each fall: every case reached its intended state (``IDLE`` with the phase up or dropped, ``WAIT`` with the handshake idle or busy, the first and last cycle of ``REQUEST``, ``RESPOND``, ``CONFIRM``) on both RTLs, at seeds 8, 15, 4 and 20 and at ``clk`` periods of 0.8333, 0.9259 and 1.0 ns.
On ``a2``'s RTL a request rose at the first edge in exactly the ``WAIT`` cases with the phase dropped; on ``a3``'s in none of them.

eco/a3/bench_power_up.patch holds ``rst_n`` low for 2 ``pclk`` cycles at power-up and in ``reset_length``'s first joint reset, as the interface requires when both resets are asserted together.
The released bench released ``rst_n`` after 8 to 16 ``clk`` cycles (7 to 15 ns), so the core side left reset before the APB side had cleared the bridge's request, which starts unknown.
On ``a2``'s RTL the unknown launch opened the request gate at start-up and loaded the bus's idle values, so the runs passed; on ``a3``'s RTL the gate stays shut and unknown address and data reach the register file, and ``workload`` 1, ``widths`` 2, ``alignment`` 4 and ``reset_length`` 9 fail in the four-state simulator with the released power-up.
The patch makes no random call, so every drawn step is as before.

.. list-table::
   :header-rows: 1

   * - Run
     - ``a2``'s RTL
     - ``a3``'s RTL
   * - ``a2``'s bench, ``apb_reset`` at seed 15, simulator
     - fails (above)
     - passes
   * - ``a2``'s bench, ``apb_reset`` at seeds 4 and 20, sign-off's Verilator build (``make a3-on-a2-bench-verilator``)
     - fails at both (9 and 8 errors)
     - passes at both
   * - ``a3``'s bench, ``apb_reset`` at seeds 8 (its sign-off seed), 15, 4 and 20, simulator
     - fails 9 of the 53 cases at each: 4, 9, 14, 19 (``WAIT`` write, 1.5, 1.0, 0.5 and 5.0 ns, phase dropped), 30, 35, 40, 45 (the same for a read) and 52 (frames running: ``CTRL`` reads 0, frames stopped)
     - passes all 53
   * - ``a3``'s bench, ``apb_reset`` at seeds 8, 4 and 20, sign-off's Verilator build
     - 
     - passes
   * - ``a3``'s bench, the hand-made fault that drops the access phase from the ``WAIT`` launch (tests/cases/a3_wait_launch_fault.tcl)
     - 
     - caught: the same 9 cases fail
   * - ``a3``'s bench, all twelve sign-off runs, simulator
     - 11 pass, ``apb_reset`` fails in the fixed phase alone
     - pass

In the failing ``WAIT`` cases 0x154 reads C3A55A3C where it held 1ACFFC1D: the write that the bus carried in the reset was taken.
Every ``IDLE``, ``REQUEST``, ``RESPOND`` and ``CONFIRM`` case passes on both RTLs, as do the ``WAIT`` cases with the phase still up at the edge (the access is then its own) and those where the handshake was still busy at the edge.
``make a3-bench-cases`` runs the fault, ``a3``'s bench on ``a2``'s RTL, and ``a2``'s bench on ``a3``'s RTL in both simulators; each part must give the result above, and ``a3-on-a2-bench-verilator`` was seen to fail on ``a2``'s RTL.
Checks of the phase that no plausible fault made fail: "written value required" in the ``REQUEST``, ``RESPOND`` and ``CONFIRM`` cases.

The count
---------

The count (scripts/eco_count_a3.py, build/modulator/a3/count.rpt) starts from a proof of ``a2``'s synthesis of the top against ``a3``'s, with the partitions compared at their pins, which differs at 4 points: ``u_apb_bridge.request``, ``state[0]``, ``state[1]`` and the request gate's enable (``u_request_gate.u_icg``).
All four take ``launch``, and ``IDLE``'s term already holds the access phase, so the new fan-in is one term, ``launch & psel & penable``.
In ``a2``'s routed netlist, ``launch`` is one net (``_1179_``, an ``AND5x1``) with three loads and an inverter, found by its function from 8,192 random register and input states simulated with the kit's cell functions; ``psel`` and ``penable`` are taken at the ends of their port buffer chains (``net125`` and ``net122``).
The term maps onto a ``NAND2xp5`` (``psel``, ``penable``), a ``NOR2xp67`` (the inverse of ``launch``, the NAND's output) and an ``INVx2`` for its inverse.
The patched netlist gives ``a3``'s launch at every moved pin over the same states, and the four points differ from ``a2``'s only where ``launch`` is high without the access phase.

.. list-table::
   :header-rows: 1

   * - Group within 25 um of the bridge
     - Distance from the moved pins
     - Cells left after ``a1`` (NAND2, NOR2, INV)
   * - ``spare_27``
     - 3.9 um
     - 2, 1, 2
   * - ``spare_26``
     - 22.4 um
     - 2, 2, 2
   * - ``spare_28``
     - 30.0 um
     - 0, 0, 0
   * - ``spare_14``
     - 30.2 um
     - 2, 2, 2
   * - ``spare_25``, ``spare_24``, ``spare_23``
     - 48.5, 74.7, 100.8 um
     - 2, 2, 2 each

``spare_27`` holds every cell that the change needs, so it is made in metal alone: ``spare_27_nand_0``, ``spare_27_nor_1`` (``a1`` used ``nor_0``) and ``spare_27_inv_0``.
No cell is added, moved or resized, no register is added, and no cell is left without a load: the inverter of ``launch`` (``_2496_``) stays and feeds the NOR2.
The pins that the change moves are ``_2031_/B`` (the request gate's enable and the request's next state) and ``_2500_/B1`` (the state logic), from ``launch`` to the new term, and ``_2497_/C1`` (the state logic) from the inverse of ``launch`` to the new inverse; the spares' inputs leave their group's tie nets.
The top keeps 509 of its 544 spare cells; ``spare_27`` keeps 12 of 17 (runs/spare-groups.txt, doc/images/spares_modulator_after_a3.png).

Layout
------

flow/modulator/a3.tcl rewires the three spares in flow/steps/metal_eco.tcl's session on ``a2``'s routed top (``BASE_REVISION=a2``, with lane ``a0``'s and framing ``a2``'s timing views), and the stage routes the touched nets again, fewest layers first (build/modulator/a3/layer_tries.rpt)::

    M2-M3: routed clean, but FAIL layers M4 V3 lie outside M2-M3
    M2-M4: routed clean within its layers

``psel`` and ``penable`` run about 42 um from the last buffers of their port chains to the bridge (``penable`` on M2 to M6, ``psel`` on M2 to M4), and only gain the NAND2's input, so the script lists them in ``keep_wires``: they keep their wires and the router adds a branch.
A first try without that destroyed their wires and routed them again, which changed M5, M6 and V5 even with their global routes held to M2-M5; no range up to M2-M5 passed.
The kept try changes 9 nets (``_1179_``, ``_1645_``, the three new nets, ``net122``, ``net125`` and the group's tie nets ``spare_27_high`` and ``spare_27_low``) on M2 to M4 and V1 to V3: 6 masks, where ``a1`` changed 12 and ``a2`` 8 (build/modulator/a3/changed_layers.rpt).
The router left no violation and ``check_wiring`` found no fault.

.. image:: ../doc/images/modulator_a3_change.png
   :alt: the top with the nets that the change touched, under the second lane, and the three spares of group 27

The nets that the change touched over the top, by layer, and the spares used (build/modulator/a3/change_map.png from ``make modulator-a3``, scripts/change_map.py, copied to doc/images/modulator_a3_change.png).
The map draws every wire of those nets; the M5 and M6 pieces are the kept wires of ``penable``, unchanged.

The top's GDS is merged from ``a3``'s DEF with lane ``a0``'s and framing ``a2``'s GDS.
scripts/compare_cell.py shows its ``framing`` cell equal to framing ``a2``'s GDS and different from ``a0``'s on 8 layers, and its ``lane`` cell equal to lane ``a0``'s and different from the base revision's (build/modulator/a3/framing_cell.rpt, lane_cell.rpt).
The netlist is proved equal to the synthesised patched netlist (``equiv``) and to the patched RTL (``rtl``) in modulator-a3's sign-off.

Timing of the change
--------------------

The new paths run from ``apb_psel`` and ``apb_penable`` (minimum input delay 0) through the spares into ``request``, the state and the request gate's enable.
The request crossing has no hold check (a false path between the clocks); its bound is the ``set_max_delay`` of one core period at SS.
The stage reads them on ``a2``'s routed wires before the change (build/modulator/a3/bridge_paths_before.rpt) and on the extracted change after it (change_paths.rpt):

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``request`` to the core side's first synchronizer flop, ``set_max_delay`` at SS
     - +629.8 ps
     - +629.6 ps
   * - hold at FF, bus to ``state[0]``
     - +79.3 ps
     - +81.2 ps (+87.0 ps through the spares)
   * - hold at FF, bus to ``state[1]``
     - +99.7 ps
     - +94.4 ps
   * - hold at FF, bus to ``request``
     - +111.7 ps
     - +107.0 ps
   * - hold at FF, bus to the request gate's enable
     - +189.9 ps
     - +184.8 ps

Sign-off reports the worst paths of each check and clock group, and the change's own paths are not among them.
In the group from ``pclk`` to ``clk``, which the same ``set_max_delay`` bounds, its worst paths are the request's held address into the core side: ``request_address[7]`` to ``access_address[7]`` at +448.4 ps at SS in both modulator-a2 and modulator-a3 (``request_address[2]`` +455.5 and +455.2 ps).
At FF, the worst hold paths from the APB inputs are ``apb_pwdata[3]`` to ``request_wdata[3]`` at +7.3 ps and ``apb_paddr[6]`` to ``request_address[4]`` at +8.3 ps in both; the paths from ``apb_psel`` and ``apb_penable`` lie above them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a2``
     - ``a3``
   * - top setup at SS, func (sign-off)
     - +70.4 ps
     - +70.4 ps
   * - top hold at FF, func (sign-off)
     - +6.7 ps
     - +6.7 ps
   * - top hold at SS, func (sign-off)
     - +28.0 ps
     - +28.0 ps
   * - flat setup at SS and hold at FF, func
     - +4.1 and +6.4 ps
     - +4.1 and +6.4 ps
   * - insertion and skew at SS, across the hierarchy
     - 289.3 and 46.6 ps
     - 289.3 and 46.6 ps
   * - SLVT share
     - 10.2%
     - 10.2%
   * - power at the workload (sign-off, estimate)
     - 163.25 mW
     - 163.25 mW
   * - static IR drop of the top (sign-off, estimate)
     - 1.761%
     - 1.761%
   * - top wire length
     - 72,622.9 um
     - 72,641.6 um
   * - lane rate
     - 1.2000 GBd
     - 1.2000 GBd

The sign-off figures are from modulator-a2's run of release 1.3's working build and modulator-a3's ``--record`` run (runs/signoff.csv); the flat, hierarchy and SLVT figures from ``make a2-hierarchy-checks`` and ``make a3-hierarchy-checks``.
The stage's own reading of the top at one corner a session gives setup +63.9 ps at SS and hold +7.3 ps at FF (build/modulator/a3/corner_timing_SS.rpt and _FF.rpt), 6.5 ps from sign-off's setup, as the port budgets count from the register that each extraction puts nearest the mean clock arrival.
modulator-a3's sign-off passed every check: ``frozen`` (every cell of ``a2``'s top keeps its master and place, and the base layers, pins, outline and clock tree are ``a2``'s), ``equiv`` and ``rtl`` with every compare point decided, and the function checks on ``a3``'s copy, where the mutants' survivors are 7 (a framing reader term) and control 91 and 94, as in ``a2``, none in the new logic.

Seed regression
---------------

``make regress REGRESS_JOBS=3`` ran once the RTL patch and the first form of the bench were in, beside the stage (which had been built to find the count) and before any sign-off of ``a3``: 1,976 runs on four sets in 1,199 s, 21 failures, and none of the table's checks failed.
The ``a3`` set ran 494 runs with no failure, so it shows no ``apb_reset`` failure and no class that ``a2``'s sources lack; the released, ``a1`` and ``a2`` sets gave release 1.3's failures exactly (``a2``: ``apb_reset`` at 15 in the simulator, 4 and 20 in the Verilator build).
The table's new check, that a named test fail at no seed, failed on ``a2``'s results (``modulator_tb apb_reset poppy: fails at seeds 15``, ``verilator: fails at seeds 4 20``).
The bench's final form, which times the falls from the ports, came after this run; the release record gives the regression of the released commit.

Faults in a2's new term
-----------------------

The review of release 1.3 found three hand-made faults in ``a2``'s window term that both benches passed.
The framing bench's gap check was loose: it allowed a gap of up to 4 cycles inside a frame after any cycle with ``xbar<n>_ready`` low.
eco/a2/framing_bench.patch now holds it exact: once a frame's first lane word is out, a lane may miss cycle c only where its ready was low in cycle c-2, since the partition sends only while its registered copy of the lanes' ready is high.
A crossbar that registers ready twice fails it (``lane 0: gap at word 17 of 59 ... with xbar0_ready high two cycles before``), where the old check passed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``ready | loaded == 0 & available`` (a frame starts a cycle early)
     - caught by both benches' latency checks, as before: 13 cycles to the lane where the framing bench expects 14, 40 edges to ``dac_frame`` where the top bench expects 41 (``make a2-bench-cases``)
   * - ``ready | loaded == 1`` (``available`` dropped)
     - equivalent to ``a2`` from reset (proof below)
   * - the payload step taking the new term in place of ``ready``
     - equivalent to ``a2`` from reset (proof below)

No stimulus at the partition's ports can make a frame's second queue word late: the reader issues a frame's buffer reads on consecutive cycles from the cycle after ``packet_start``, with up to 4 in flight and its queue empty, so the second word is queued the cycle after the first, and a frame starts only once its whole payload is buffered.
So in ``a2`` the window never holds one word in ``PRIME`` with nothing available, nor one word with a queue word at hand in a packet frame's payload, and those are the only states where the two faults differ from ``a2``.
``make a2-term-proof`` proves both properties, with the supporting invariants, on ``a2``'s ``framing_stream`` with every input and the register files' read data free and reset in the first cycle (PDR, 26 to 42 s), and ``make a2-term-proof-case`` shows the proof failing on a reader with one read in flight (both properties, at steps 10 and 17).
In simulation, both faults gave output identical to ``a2``'s in all 15 sign-off runs of the two benches.
The new check found no defect in ``a2``'s RTL, which passes both benches at every sign-off run and the framing bench at all 39 regression runs in both simulators; the released framing RTL shows its idle cycles between frames, never inside one.
``a2``'s layout does not change.

Open
----

* The stage reads the top's port paths a few ps from sign-off (setup +63.9 ps at SS with one corner a session, against sign-off's +70.6 ps), from the reference register that each extraction picks, as in ``a2``; the change's own paths are read from the stage alone.
* The a2 set of ``a1``'s bench on ``a2``'s RTL is unchanged, and ``a2``'s bench on ``a3``'s RTL fails ``workload`` 1, ``widths`` 2, ``alignment`` 4 and ``reset_length`` 9 in the four-state simulator from the released power-up, which ``a3``'s bench corrects.
