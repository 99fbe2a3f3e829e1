Speed grade at 1.2 GHz
======================

The grade ``1200`` is release 1.0's logic at 833.3 ps (1.20005 GHz), reached by one timing round on each level's routed base database.
This record covers the rounds, their first sign-off and the checks on the grade's layouts, on the commits from "Add the 1.2 GHz grade: ECO rounds at 833.3 ps with cone swaps, lane input hold budgets, and its configurations" to "Record the grade's sign-off figures: lane-1200, framing-1200 and modulator-1200 pass at 833.3 ps".
The clean run of every revision is recorded in runs/release-1.1.rst.

Start
-----

Release 1.0's layouts, timed at 833.3 ps with the 27.8 ps setup uncertainty that the locked clock entry binds:

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup WNS at SS
     - TNS
     - Failing endpoints
   * - flat, func (``scripts/flat_timing.tcl`` at ``CORE_PERIOD=833.3``)
     - -42.4 ps
     - -14,421.5 ps
     - in the lane copies and the framing partition
   * - lane, its own constraints (ECO stage, before the round)
     - -42.4 ps
     - -3,624.9 ps
     - 197, on 1,533 distinct instances
   * - framing, its own constraints
     - -39.8 ps
     - -294.3 ps
     - 52, on 240 instances
   * - top, its own constraints with the base views
     - none
     - 0
     - 0

The lane's worst paths run through the pre-emphasis multipliers (``lower_product`` and ``upper_product``) and the shaper's adder trees, and many share the multipliers' carry chains.
Of the instances on failing lane paths 412 were already SLVT, 717 LVT and 404 RVT.
The lane's own constraints also show what flat timing cannot: the inputs with hold padding (``cfg_addr[1]``, ``cfg_wdata``, 12 ``in_data`` bits) fail there, because the lane keeps 25% of the period at its inputs and 90 to 140 ps of each of these paths is delay cells at SS.

Lane input hold budgets
-----------------------

``scripts/boundary_arrivals.tcl`` gives, for each lane copy in flat timing, the earliest data arrival behind each input group less the copy's mean register clock arrival.
On release 1.0 at FF the lane word arrived 49.4 ps after that mean at the earliest (``u_lane1/in_data[43]``) and the configuration inputs 31.8 ps (``u_lane0/cfg_wdata[7]``); at SS 102.8 and 73.0 ps.
The grade's lane constraints (constraints/lane/func_1200.sdc and shift_1200.sdc) give these inputs minimum input delays of 4.2% and 2.4% of the period, 35.0 and 20.0 ps, which keep 10 ps of the measured arrivals for the rounds, and the lane's grade configuration has port entries with the same bounds ahead of its ``*`` entry.
The lane's round first takes out the padding on every input whose worst setup path is below the round's aim, largest cell first, where the worst hold path through the cell keeps 1 ps at SS and FF without it.
It removed 23 delay cells and returned 5 port buffers that hold repair had made delay cells to ``BUFx2``.

On the grade's layouts the check holds each copy to the budgets (``make 1200-hierarchy-checks``); the tightest groups at FF::

    PASS  arrival       FF u_lane1   word      earliest   47.9 ps after the copy's mean register arrival (budget 35.0), at u_lane1/in_data[28]
    PASS  arrival       FF u_lane0   config    earliest   31.8 ps after the copy's mean register arrival (budget 20.0), at u_lane0/cfg_wdata[7]

``scripts/port_slack.tcl`` on the lane's grade layout with its grade constraints gives every ``in_data`` bit at least +12.6 ps of setup at SS (``in_data[55]``) and at least +41.5 ps of hold at FF; the tightest inputs are ``cfg_addr[3]`` (+7.3 ps setup) and ``cfg_wdata[21]`` (+13.4 ps hold at FF).
The crossbar group in flat timing (the grade's timing by group, build/handoff/1200/timing) keeps +125.1 ps of hold at SS and +52.4 ps at FF, against +177.2 and +74.5 ps on release 1.0, and +199.3 ps of setup at SS.

Rounds
------

A round (flow/steps/eco.tcl with flow/LEVEL/eco_1200.tcl and the procedures of flow/steps/eco_repair.tcl) reads the routed base and its parasitics at SS and FF, keeps the clock nets and their drivers out of every change, and then:

* scores every cell on a setup path below the aim by its own delay there times the share that SLVT saves (30% from RVT, 15% from LVT), bounded by what that path still lacks, summed over all such paths, and swaps the best 10 to SLVT before timing again;
* takes back each swap where the worst setup path through the cell keeps the aim and 2 ps more without it, and swaps again for the paths still below the aim, until recovery takes nothing back;
* repairs hold at SS and FF with the delay cells freed;
* legalizes with every unchanged cell locked, routes again only the nets of resized, added or removed cells (a threshold swap keeps the kit's pin shapes and its wires), fills, and writes the layout, netlist and parasitics.

It stops before it writes anything if more than 4% of the level's instances changed or SLVT passes 28%.
``make eco-cap-case`` runs the lane's round with a script that swaps 600 cells and ends with ``the round changed 4.44% of the instances, over the 4% cap`` and no database.

Three lane rounds came before the final one, all timed by the flow after their incremental route:

.. list-table::
   :header-rows: 1

   * - Lane round
     - Changed instances
     - Setup at SS after
     - Outcome
   * - swaps in batches of 20, registers excluded, aim 2 ps, no recovery
     - 510 (3.77%)
     - -0.3 ps
     - missed; the cap was spent while 15 paths stayed below the aim
   * - registers allowed, batches of 10
     - 530 (3.92%)
     - -0.1 ps
     - missed; the swaps went almost the same way
   * - recovery of needless swaps added, aim 2 ps
     - 289 (2.14%)
     - +1.8 ps
     - met; recovery took back 245 of the first 507 swaps
   * - final: aim 5 ps, for sign-off's own extraction and the top's views
     - 326 (2.41%)
     - +4.1 ps
     - met

Recovery is what made the grade fit: swaps bought early for paths that later swaps on a shared cone also fixed were the larger part of the first rounds' changes.
The flow's setup read 3.9 ps lower than the lane's sign-off (+4.1 against +8.0 ps), and 1.8 ps lower in the framing partition (+3.8 against +5.6 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Changed (cap)
     - Added
     - Removed
     - Threshold swaps
     - Resized
     - Moved
     - Nets routed again
   * - lane
     - 13,510
     - 326 of 540 (2.41%)
     - 0
     - 23
     - 298
     - 5
     - 0
     - 33
   * - framing
     - 12,134
     - 195 of 485 (1.61%)
     - 17
     - 0
     - 178
     - 0
     - 0
     - 34
   * - top's own
     - 4,267
     - 0 of 170
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The framing partition's 17 added cells are hold buffers after its swaps.
The top's round, timed with the partitions' grade views, found +65.4 ps of setup and +6.6 ps of hold and changed nothing.
Each changed netlist was proved equal to release 1.0's routed netlist with every compare point decided (lane 12,206 of 12,206, framing 11,317 of 11,317, top 2,794 of 2,794, UNSAT), and ``make eco-equivalence-case`` shows the proof ending ``NOT-EQUIVALENT`` on the grade's lane netlist with one AND2 made an OR2.

Hold
----

Each round writes its worst setup paths and worst hold paths at SS and FF before and after (build/LEVEL/1200/paths_before.rpt and paths_after.rpt), in the round's own timing.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst hold at FF before
     - After
     - Path after
   * - lane
     - +8.4 ps
     - +8.5 ps
     - ``u_datapath.u_shaper_q.delay_line[60]`` to a shaper leaf's SI (scan stitch)
   * - framing
     - +7.4 ps
     - +7.5 ps
     - ``xbar3_ready`` to ``u_crossbar.lane_ready[3]``
   * - top's own
     - +6.6 ps
     - +6.6 ps
     - ``scan_in[39]`` to ``u_register_file.response_rdata[19]`` (SI)

Sign-off of the grade
---------------------

The first whole run of lane-1200 failed ``slack`` in shift::

    fail hold/shift/FF: -0.0068 ns (at least 0), cfg_wdata[21] to access_wdata[21]$_DFF_P_/D; 23 of 6053 endpoints miss, by 0.09574 ns in all

The budgets were first given in func only, and the D pins of the configuration registers are timed in shift too, where the inputs still had a minimum delay of 0.
In shift the same top registers drive these inputs over the same tree, so the budgets hold there as well; shift_1200.sdc gives them in ps and the configuration's shift port entries match.
``signoff run signoff/lane-1200.toml --only timing`` then passed, and the three configurations passed whole with ``--record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - framing
     - top
   * - setup at SS, func
     - +8.0 ps
     - +5.6 ps
     - +70.6 ps
   * - hold at SS, func
     - +23.9 ps
     - +27.0 ps
     - +27.9 ps
   * - hold at FF
     - +8.5 ps
     - +7.7 ps
     - +5.8 ps
   * - SLVT share
     - 12.3% (10.1% before)
     - 2.7% (1.2%)
     - 7.6% (7.6%)
   * - power at the workload
     - 29.4 mW a copy (27.9 at 888.8 ps)
     - 44.1 mW (42.1)
     - 162.9 mW for the block (155.2)
   * - static IR drop, worst rail
     - 0.413% of 0.5% (0.396%)
     - 0.413% of 0.5% (0.396%)
     - 1.759% of 2.0% (1.672%)

``goals`` evaluated ``period_ns`` 0.8333 at every level and ``lane_rate_gbaud`` 1.20005 at the top.
Power, IR drop and paths through the register files rest on the typical-only register-file model and are estimates.

The project's own scripts on the grade's layouts (``make 1200-scan-shift 1200-four-state 1200-hierarchy-checks``) passed: every chain shifted, the four-state run found no unknown control output, flat timing gave +4.1 ps of setup at SS and +6.9 ps of hold at FF in func and shift, insertion 266.9 ps at SS and skew 25.7 ps as in release 1.0 (the tree is unchanged), SLVT 10.4% over the design, and every lane copy met its input budgets.
