Trial ECO round at 888.9 ps
===========================

The 1.125 GHz revision is a timing round on each level's routed database (``make lane-eco framing-eco modulator-eco``).
The stage ``flow/steps/eco.tcl`` reads ``build/LEVEL/final.odb`` with its parasitics at SS and FF and the constraints at 888.9 ps, with the base revision's uncertainty (27.8 ps setup, 8 ps hold) and 5% derates.
It repairs only where the level misses 2 ps of setup or 1 ps of hold, because on both partitions the flow's timing read at most 0.7 ps better than sign-off's.
The round itself (``flow/LEVEL/eco.tcl``) sizes, swaps Vt and adds buffers, with the clock nets and their drivers set dont_touch, then routes again only the nets on changed cells, fills and writes ``build/LEVEL/eco``.
It stops before writing if more than 4% of the level's instances changed or SLVT passes 28%.
The lane's round holds for all four copies, since they are one hardened block.

Result
------

No level needed a change.
The routed base already meets 888.9 ps at SS and FF on every level, and sign-off's own timing agrees.
The stage logs of the lane, the framing partition and the top read::

    eco: the base meets 888.9 ps with setup 8.2 ps and hold 6.4 ps, so the round changes nothing
    eco: the base meets 888.9 ps with setup 14.9 ps and hold 4.8 ps, so the round changes nothing
    eco: the base meets 888.9 ps with setup 106.8 ps and hold 5.0 ps, so the round changes nothing

Slack below is sign-off's, in ps at 888.9 ps.
Before is ``signoff run signoff/LEVEL-eco.toml -D layout=build/LEVEL --only slack,clocks,electrical`` on the base layout, and after is the same configuration on ``build/LEVEL/eco``.
The top had no sign-off run on its base layout.
Its after figures stand for both, since the frozen check found no change.
Instances exclude taps and fillers, and the cap is 4% of them.
The flow's stage took 3 to 4 s a level, the whole make 29 s for three levels with GDS and proofs, and each sign-off run about 2 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Changed (of cap)
     - SLVT
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Sign-off time
   * - lane, before
     - 13,391
     -
     - 13.0%
     - +7.5
     - +108.4
     - +20.5
     - +6.0
     - 137 s
   * - lane, after
     - 13,391
     - 0 (of 535)
     - 13.0%
     - +7.5
     - +108.4
     - +20.5
     - +6.0
     - 133 s
   * - framing, before
     - 12,040
     -
     - 3.2%
     - +20.6
     - +110.4
     - +27.4
     - +4.5
     - 112 s
   * - framing, after
     - 12,040
     - 0 (of 481)
     - 3.2%
     - +20.6
     - +110.4
     - +27.4
     - +4.5
     - 118 s
   * - top, after
     - 4,051
     - 0 (of 162)
     - 6.8%
     - +128.9
     - +272.6
     - +27.4
     - +5.4
     - 113 s

The worst setup paths are port paths, whose budgets scale with the period (lane ``in_data[57]`` to ``write_data[57]``, framing ``xbar3_ready`` to ``u_crossbar.lane_ready[3]``).
Hold at FF is the narrowest figure on every level, at 4.5 to 6.0 ps.

Lines from the ECO sign-off runs (``--only slack,clocks,electrical,frozen,equiv``)::

    lane-eco       PASS  frozen  4 of 4 items passed
                   PASS  equiv   6 of 6 items passed
                   figures: period_ns=0.8889 setup_slack_ns=0.007513 hold_slack_ns=0.006041
    framing-eco    figures: period_ns=0.8889 setup_slack_ns=0.020636 hold_slack_ns=0.004461
    modulator-eco  PASS  slack   42 of 42 items passed
                   note: timed by the project's Liberty views as given, not flat: lane, framing
                   figures: period_ns=0.8889 setup_slack_ns=0.12893 hold_slack_ns=0.005398

Equivalence
-----------

Each ECO netlist is proved equal to the base revision's routed netlist by the rule in ``tools/eco.mk``, register by register and with no input held, so scan is compared as well.
All three levels ended ``EQUIVALENT (mode strict)`` in under a second, the top with its four lanes and the framing partition as boxes.
With no change these proofs compare equal netlists.
A netlist with one AND2 turned into an OR2 ended ``NOT-EQUIVALENT`` with the changed gate named.
Sign-off's ``equiv`` check against the synthesized netlist passed on all three levels.

Round on changed layouts
------------------------

Two runs exercised the round itself.
On the top's database as routed earlier the same day, the stage read FF hold at -1.4 ps over 32 endpoints, the worst at the framing partition's input ``u_framing/s0_axis_tdata[21]``.
The round turned 121 BUFx2 buffers, the top's input port buffers among them, into HB delay cells, resized one more and added 46 hold buffers, 168 instances in all (3.78% of that database's 4,448).
FF hold then read +6.8 ps.
That top was rebuilt before sign-off, and the rebuilt one meets hold as routed.
The 168 changes would exceed the current top's cap of 162, so a hold miss of that kind at the top uses the whole budget.

To test the path on a partition, the lane was run once in a scratch folder with the aims raised to 20 ps setup and 8 ps hold:

.. list-table::
   :header-rows: 1

   * - Lane, forced trial
     - Before
     - After
   * - Changed instances
     -
     - 313 (2.34%): 103 buffers added, 210 resized
   * - SLVT
     - 13.0%
     - 12.4%
   * - Nets routed again
     -
     - 955, 0 router violations
   * - Sign-off setup SS
     - +7.5
     - +8.0
   * - Sign-off hold FF
     - +6.0
     - +10.9

Setup did not move, because the worst path is the ``in_data`` port path, which sizing cannot shorten.
Sign-off's frozen check passed that layout with the changes it counted (``cells_added=103 cells_resized=210 cells_moved=13 nets_rerouted=725``), and the equivalence proof passed in 1 s.
The whole stage took 8 s.

What failed or went unchecked
-----------------------------

* The first ECO sign-off runs took the base's ``final.def`` as the frozen start and failed with ``error run: frozen.start is the final layout itself``, because an unchanged ECO layout is that file. The start is now the routed base before fill (``route.def``), which holds the same logic, pins, outline and clock tree. The runs in the table use it.
* The top's ECO stage times the top with the partitions' base views and stops if a partition's round changed a cell. ECO views of a changed partition are not written yet.
* Only slack, clocks, electrical, frozen and equiv were run. DRC, LVS, IR drop, routing, the bench and the rest of sign-off were not run on the ECO layouts. Flat timing across the hierarchy at 888.9 ps was not run, and the top's slack rests on the partitions' Liberty views.
* Hold at FF is 4.5 ps in the framing partition and 6.0 ps in the lane, inside the 4 to 6 ps that flat timing has lost against a block elsewhere.
