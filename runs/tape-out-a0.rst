Tape-out database a0
====================

Revision ``a0`` is the 1.2 GHz grade's routed layouts with groups of spare cells, so that a later change of function can be made in metal alone.
This record covers the spare stage (flow/steps/spares.tcl with flow/steps/spare_groups.tcl and each level's flow/LEVEL/spares.tcl) and the first sign-off of ``a0`` at every level, on the commits from "Build the tape-out database a0 and write its partition views" to "Record the a0 sign-off figures and the spare map".
Its first metal fix is recorded in runs/metal-fix-a1.rst.

Groups
------

Every group holds the same 17 RVT cells: two ``SDFHx1``, two each of ``INVx2``, ``BUFx2``, ``NAND2xp5``, ``NOR2xp67`` and ``XOR2xp5``, one each of ``AO22x1``, ``AOI22xp5`` and ``OAI22xp5``, and its own ``TIEHIx1`` and ``TIELOx1``.
The plan names ``NOR2xp5``, which the kit does not have (its NOR2 cells are xp33, xp67, x1, x1p5 and x2), so the group takes ``NOR2xp67``, the nearest drive.
Flop pins, inverters, buffers, NOR2 and XOR2 inputs sit on the low tie (18 pins) and the NAND2 and AND-OR inputs on the high tie (16 pins); outputs are open.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Grid
     - Cells added
     - Area added
     - Fill cells replaced
     - Nets routed
   * - ``lane`` (each copy)
     - 9
     - 3 x 3 over 79.92 x 62.64 um, 26.6 x 20.9 um pitch
     - 153
     - 17.45 um2
     - 638
     - 28
   * - ``framing``
     - 10
     - 5 x 2 over 113.62 x 47.52 um, 22.7 x 23.8 um pitch
     - 170
     - 19.39 um2
     - 709
     - 31
   * - ``modulator``
     - 32
     - 14 along the DAC strip (25.0 um), 3 in each lane channel (20.9 um), 9 in the band under the lanes (26.1 um)
     - 544
     - 62.05 um2
     - 2,241
     - 82
   * - block
     - 78 (4 lane copies)
     -
     - 1,326
     - 151.2 um2
     -
     -

The band under the lanes runs from the west end of the bridge, register file and alignment controller cells (x = 1.4 um) to the framing partition's east edge, so the corners beside the framing partition, which hold no logic, get no group.
Each cell takes the free sites nearest its group's point, widest cell first; only the fill under it goes, and the stage refuses to write a database if any cell of the grade has moved or changed master.
runs/spare-groups.txt lists every group's point and every cell's master, place and orientation; doc/images/spares_lane.png, spares_framing.png and spares_modulator.png draw them.

In the first build the framing partition's third point (56.8, 11.9 um) fell in the 2 um gap between the two middle register files, and its cells went to both sides of the pair, about 21 um apart.
A point on a macro or within 2 um of one now moves to the nearer side of the macros there; that group stands whole at (45.4, 11.9 um), and no other point moved.

Spare flops and their leaves
----------------------------

Each spare flop's clock pin joins the leaf net of the nearest register on a leaf that the tree reaches from ``clk`` through buffers alone, so no spare flop sits behind a clock gate.
The lane's 18 spare flops are on 10 leaves, the framing partition's 20 on 11 and the top's 64 on 18, each leaf with its driver in runs/spare-groups.txt.
In the top, the group at (92.9, 57.2 um) near the register file's decode gate takes ``clknet_leaf_16_clk``, which the buffer tree drives directly, and group 28, in the register file's region, ``clknet_leaf_36_clk``, the leaf of the idle counter.
No spare flop is on a scan chain; the floorplan check counts them as unused spares off the chains (18, 20 and 64) and would fail a used one that is off a chain.

Proofs and frozen checks
------------------------

Each level's ``a0`` netlist is proved equal to the grade's routed netlist with every compare point decided; the only unpaired registers are the spare flops, which drive nothing.

.. list-table::
   :header-rows: 1

   * - Level
     - Compare points
     - Result
     - Registers paired
     - Unpaired in ``a0``
   * - ``lane``
     - 12,206 of 12,206
     - UNSAT
     - 2,964
     - 18
   * - ``framing``
     - 11,317 of 11,317
     - UNSAT
     - 2,611
     - 20
   * - ``modulator``
     - 2,794 of 2,794
     - UNSAT
     - 464
     - 64

Sign-off's ``frozen`` holds each level to the grade's routed database with ``placement``, ``logic``, ``pins``, ``outline`` and ``clock_tree``, with the spare flops excepted as new registers and clock sinks.
A first run also excepted the fill (``FILLER_*``) and failed, since the ``placement`` item does not count fill, so only the spare flops are excepted.

Timing, clock, power and IR, before and after
---------------------------------------------

Grade from its sign-off runs in runs/signoff.csv; ``a0`` from the ``--record`` runs of lane-a0, framing-a0 and modulator-a0 and from ``make 1200-hierarchy-checks`` and ``make a0-hierarchy-checks`` on the same layouts::

    SIGNOFF PASS lane-a0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS framing-a0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS modulator-a0: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 1200
     - ``a0``
   * - Setup at SS, lane / framing / top
     - +8.0 / +5.6 / +70.6 ps
     - +8.8 / +5.2 / +70.6 ps
   * - Hold at SS, lane / framing / top
     - +23.9 / +27.0 / +27.9 ps
     - +23.9 / +27.0 / +28.1 ps
   * - Hold at FF, lane / framing / top
     - +8.5 / +7.7 / +5.8 ps
     - +8.5 / +7.5 / +6.7 ps
   * - Flat timing, setup at SS / hold at FF
     - +4.1 / +6.9 ps
     - +4.1 / +7.1 ps
   * - Clock insertion across the hierarchy, SS / FF
     - 266.9 / 152.1 ps
     - 289.0 / 166.0 ps
   * - Clock skew across the hierarchy, SS / FF
     - 25.7 / 13.9 ps
     - 46.4 / 27.1 ps
   * - SLVT share of the design
     - 10.4%
     - 10.2%
   * - Power at the workload, lane / framing / block
     - 29.37 / 44.05 / 162.93 mW
     - 29.41 / 44.09 / 163.24 mW
   * - Static IR drop, lane / framing / top
     - 0.413 / 0.413 / 1.759%
     - 0.413 / 0.413 / 1.761%

Three things moved:

* The framing partition lost 0.4 ps of setup at SS (its worst path is now ``cfg_wdata[26]`` to ``u_config.access_wdata[26]``, where the grade's was ``xbar1_ready`` to ``u_crossbar.lane_ready[1]``), and the lane gained 0.8 ps. Of the grade's nets, only the clock leaves that gained spare flops were routed again. The framing partition's margin of +5.2 ps is the thinnest of the revision.
* The latest clock pin across the hierarchy is now a spare flop, ``spare_20_flop_1`` in the channel between lanes 2 and 3, at 289.0 ps at SS, 22 ps after the latest register of the grade, which widens the spread from 25.7 to 46.4 ps (at most 100). It clocks no path, and the earliest pin moved from 241.2 to 242.6 ps.
* Power rises by the spares' leakage and the spare flops' clock load, 0.3 mW for the block.

The flow's own timing read framing setup at -1.1 ps after the spares (the flow's port constraints take one register as the mean clock arrival, and that register's leaf gained a flop), where sign-off, which takes the mean of all registers, gave +5.2 ps.

Own checks
----------

On the ``a0`` layouts (``make a0-scan-shift a0-four-state a0-hierarchy-checks a0-floorplan-checks``): scan shift through all 42 chains in 866 cycles, the four-state run of the RTL and of the netlists, flat timing in func and shift at SS and FF, the clock check, the SLVT share, the lane's input hold budgets (tightest at FF: ``u_lane1`` word 47.8 ps against 35.0, ``u_lane0`` configuration 31.7 ps against 20.0) and the floorplan checks of every level all pass.

Not checked
-----------

* The spare cells' own function: they drive nothing, so no simulation or proof reaches them, and a faulty spare would first show in the fix that uses it.
* The spares' tie nets and outputs are left to sign-off's structure check, which passed at every level; no outside tool has read the ``a0`` views.
