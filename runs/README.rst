Runs
====

One row a run that decided something. Slack is the worst at SS for setup and at FF for hold, in ps, at 925.9 ps unless marked.
Overflow is global-route overflow in edges; DRC is the router's violation count.
A short record of each decision is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - span 8 trial
     - lane
     - placement
     - +17.6 (888.9: -18.0)
     - 0
     - not timed
     - not routed
     - not routed
     - 2,410 (synthesis)
     - span-selection.rst
   * - span 10 trial
     - lane
     - placement
     - +36.8 (888.9: +2.5)
     - 0
     - not timed
     - not routed
     - not routed
     - 2,504 (synthesis)
     - span-selection.rst
   * - framing, first route
     - framing
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 3,286
     - not routed
     - not recorded
     - first-route.rst
   * - top, first route
     - modulator
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 4,246
     - not recorded
     - first-route.rst
   * - first full pass
     - lane
     - sign-off
     - +28.9 (888.9: +14.0)
     - 0
     - +7.0
     - 0
     - 0
     - 2,268
     - first-signoff.rst
   * - first full pass
     - framing
     - sign-off
     - +25.5 (888.9: +12.3)
     - 0
     - +7.5
     - 0
     - 0
     - 1,833
     - first-signoff.rst
   * - first full pass
     - modulator
     - detailed route
     - +88.0 (888.9: +69.5)
     - 0
     - +6.8
     - 0
     - 0
     - 488 (own cells)
     - first-route.rst
   * - grid fix
     - framing, lane, modulator
     - sign-off groups
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - grid-and-hierarchy.rst
   * - trial ECO at 888.9 ps
     - lane, framing, modulator
     - ECO stage
     - lane +7.5, framing +20.6, top +128.9 (888.9)
     - 0
     - lane +6.0, framing +4.5, top +5.4
     - 0
     - 0
     - unchanged (0 instances)
     - trial-eco.rst
   * - final pass
     - lane
     - sign-off PASS
     - +16.8 (888.9: +8.2 by the ECO stage)
     - 0
     - +6.0
     - 0
     - 0
     - 2,268
     - final-signoff.rst
   * - final pass
     - framing
     - sign-off PASS
     - +29.9 (888.9: +14.9 by the ECO stage)
     - 0
     - +4.5
     - 0
     - 0
     - 1,819
     - final-signoff.rst
   * - final pass
     - modulator
     - sign-off PASS
     - +147.5 (888.9: +106.9 by the ECO stage)
     - 0
     - +5.4
     - 0
     - 0
     - 483 (own cells)
     - final-signoff.rst
   * - end-to-end, base
     - lane
     - sign-off PASS
     - +17.5 (888.8: +7.3 by the ECO stage)
     - 0
     - +8.4
     - 0
     - 0
     - 2,269
     - end-to-end-signoff.rst
   * - end-to-end, base
     - framing
     - sign-off PASS
     - +30.6 (888.8: +7.8 by the ECO stage)
     - 0
     - +7.4
     - 0
     - 0
     - 1,824
     - end-to-end-signoff.rst
   * - end-to-end, base
     - modulator
     - sign-off PASS
     - +141.0 (888.8: +93.1 by the ECO stage)
     - 0
     - +5.8
     - 0
     - 0
     - 485 (own cells)
     - end-to-end-signoff.rst
   * - end-to-end, ECO at 888.8 ps
     - lane, framing, modulator
     - ECO stage, sign-off PASS after a configuration fix at the top
     - lane +8.2, framing +19.6, top +122.4 (888.8)
     - 0
     - lane +8.4, framing +7.4, top +5.8
     - 0
     - 0
     - unchanged (0 instances)
     - eco-revision.rst
   * - release 1.0
     - lane, framing, modulator, both revisions
     - sign-off PASS with --release, hand-off
     - base lane +17.5, framing +30.6, top +141.0; 888.8: +8.2, +19.6, +122.4
     - 0
     - lane +8.4, framing +7.4, top +5.8
     - 0
     - 0
     - unchanged from the end-to-end run
     - release-1.0.rst
   * - grade 1200, rounds and first sign-off
     - lane, framing, modulator
     - ECO rounds at 833.3 ps, sign-off PASS after a shift budget fix in the lane
     - 833.3: lane +8.0, framing +5.6, top +70.6 (before the rounds: -42.4, -39.8)
     - 0
     - lane +8.5, framing +7.7, top +5.8
     - 0
     - 0
     - lane 326, framing 195, top 0 instances changed
     - speed-grade-1200.rst
   * - clean sign-off and release 1.1
     - lane, framing, modulator, three revisions
     - sign-off PASS with --record, then with --release, hand-off of three revisions
     - base +17.5, +30.6, +141.0; 888.8: +8.2, +19.6, +122.4; 833.3: +8.0, +5.6, +70.6
     - 0
     - lane +8.5 (833.3), framing +7.7 (833.3), top +5.8
     - 0
     - 0
     - as in the grade's first runs
     - release-1.1.rst
   * - tape-out database a0
     - lane, framing, modulator
     - spare groups on the grade's layouts, sign-off PASS with --record
     - 833.3: lane +8.8, framing +5.2, top +70.6
     - 0
     - lane +8.5, framing +7.5, top +6.7
     - 0
     - 0
     - lane +17.45, framing +19.39, top +62.05 of spares
     - tape-out-a0.rst
   * - metal fix a1 (CTRL.OFFSET)
     - modulator
     - 32 spares rewired in metal, sign-off PASS with --record
     - 833.3: top +70.4
     - 0
     - top +6.7
     - 0
     - 0
     - unchanged from a0
     - metal-fix-a1.rst
   * - release 1.2
     - lane, framing, modulator, five revisions
     - sign-off PASS with --release on 13 configurations, hand-off of five revisions
     - as recorded for each revision (figures equal)
     - 0
     - as recorded
     - 0
     - 0
     - as recorded
     - release-1.2.rst
   * - seed regression before the framing fix
     - benches of the top and of the framing partition
     - 494 runs a source set in both simulators, released and a1: 9 failures each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - framing-fix-a2.rst
   * - first form of the framing fix (frame start in the last payload cycle)
     - framing
     - metal change on a0, dropped before sign-off
     - 833.3: -127.0 on the new start logic
     - -5,550
     - +6.6
     - 0
     - 0
     - unchanged
     - framing-fix-a2.rst
   * - framing fix a2 (2-word frame rate)
     - framing, modulator
     - 4 spares rewired in metal on M2 to M5, sign-off PASS with --record
     - 833.3: framing +5.2, top +70.4
     - 0
     - framing +7.7, top +6.7
     - 0
     - 0
     - unchanged from a0
     - framing-fix-a2.rst
   * - release 1.3
     - lane, framing, modulator, six revisions
     - make release on 60cab24: all 62 sign-off steps with --release and the hand-off passed in 153 min; make regress as before (a2: apb_reset only). First run on 5276e40: 60 of 62, then framing-a2 and modulator-a2 passed with --release at 279c4e4
     - as recorded for each revision (figures equal)
     - 0
     - as recorded
     - 0
     - 0
     - as recorded
     - release-1.3.rst
   * - APB reset fix a3 (stale request at presetn)
     - modulator
     - 3 spares of group 27 rewired in metal on M2 to M4, sign-off PASS with --record
     - 833.3: top +70.4
     - 0
     - top +6.7
     - 0
     - 0
     - unchanged from a2
     - apb-reset-fix-a3.rst
   * - release 1.4
     - lane, framing, modulator, seven revisions
     - make release on 0bb967c: all 69 sign-off steps with --release and the hand-off passed in 202 min at the first try; make regress on four sets (a3: 494 runs, no failure)
     - as recorded for each revision (figures equal)
     - 0
     - as recorded
     - 0
     - 0
     - as recorded
     - release-1.4.rst
   * - APB answer fix a4 (answer at a core reset)
     - modulator
     - 5 pins moved and the AO22 of group 26 rewired in metal on M2 to M5, sign-off PASS with --record
     - 833.3: top +70.4
     - 0
     - top +6.7
     - 0
     - 0
     - unchanged from a3
     - apb-answer-fix-a4.rst
   * - partition edges (all revisions of the top)
     - modulator
     - the partitions' shapes past their outlines made obstructions of the top after routing; net874 routed again on M3; make metal-spacing passes on 17 layouts
     - as recorded for each revision (stage slack reports equal)
     - 0
     - as recorded
     - 0
     - 0
     - unchanged
     - partition-edges.rst
