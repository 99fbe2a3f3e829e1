Release 1.3
===========

Release 1.3 adds revision ``a2``, the 2-word frame rate fixed in metal alone on ``a0``'s framing partition with ``a1``'s top (runs/framing-fix-a2.rst), to the five revisions of release 1.2, and the seed regression of the benches.
Release 1.3 is commit 60cab24 ("Record CI on 0811a6d: 12 of 12 steps in 720 s from a fresh clone with an empty HOME"): one whole ``make release`` of a fresh clone of it passed every step.
Commits after it change records and documents only.

Release run of commit 60cab24
-----------------------------

``make release SIGNOFF_CORES=12 PNR_THREADS=8 SIM_THREADS=4`` on a fresh clone of commit 60cab24 beside the project's working folder, with build/ a link to an empty folder under /var/cache, as one command in the background, took 9,202 s (153 minutes)::

    signoff-release              passed   8813 s
    handoff                      passed    365 s
    timing-groups-case           passed     12 s
    compare-top-view             passed      9 s
    4 passed, 0 failed

``make signoff`` with ``--release`` rebuilt every level of all six revisions from the committed files and ran its 62 steps; all 62 passed.
Wall times of the sign-off runs (the other 47 steps, stages and the project's own scripts with their failing cases, took 3 to 115 s each)::

    signoff-lane                 passed    499 s
    signoff-framing              passed    296 s
    signoff-modulator            passed    608 s
    signoff-lane-eco             passed    429 s
    signoff-framing-eco          passed    336 s
    signoff-modulator-eco        passed    672 s
    signoff-lane-1200            passed    512 s
    signoff-framing-1200         passed    374 s
    signoff-modulator-1200       passed    614 s
    signoff-lane-a0              passed    495 s
    signoff-framing-a0           passed    381 s
    signoff-modulator-a0         passed    685 s
    signoff-modulator-a1         passed    687 s
    signoff-framing-a2           passed    426 s
    signoff-modulator-a2         passed    740 s

All 15 configurations ended SIGNOFF PASS with the release bars::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS framing: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS modulator: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS framing-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS modulator-eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lane-1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS framing-1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS modulator-1200: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lane-a0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS framing-a0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS modulator-a0: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS modulator-a1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS framing-a2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS modulator-a2: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed in all 15 runs: every figure equals its row of runs/signoff.csv.
With the top-level bench alone, framing-a2's mutants caught 26 of 30 (86.7%, bar 85%; 3 others proved equivalent) and 20 of 20 control mutants; the survivors are 6, 7, 9 and 32 as in the rerun below, none in ``a2``'s new logic. modulator-a2 caught 29 of 30 (96.7%, 2 set aside by rule and redrawn) and 18 of 20 control mutants (90%); its survivors are 7 (a framing reader term), and control 91 and 94, the survivors that the README's open list names.
The project's own scripts passed on every revision's layouts with their failing cases, and gave the figures that the README's tables hold: flat setup at SS +50.2, +13.1, +4.1, +4.1, +4.1 and +4.1 ps and flat hold at FF +6.7, +6.7, +6.9, +7.1, +6.4 and +6.4 ps (base, 1.125 GHz, grade, ``a0``, ``a1``, ``a2``); insertion and skew at SS 266.9 and 25.7 ps up to the grade, 289.0 and 46.4 ps in ``a0``, 289.3 and 46.6 ps in ``a1`` and ``a2``; SLVT 8.4%, 8.4%, 10.4%, 10.2%, 10.2%, 10.2%.
The 14 routed DEF files of the lane, framing and top levels of the base, 1.125 GHz, grade and ``a0`` revisions, ``a1``'s top and ``a2``'s framing partition are byte for byte equal to those of the working build that release 1.2's run matched, and ``a2``'s top equals ``a1``'s (same_as_a1.rpt).
The hand-off wrote all six revisions (38 files in each MANIFEST, 40 in ``a2``'s with its checks), and ``a2``'s framing cell check passed.

Seed regression of commit 60cab24
---------------------------------

``make regress REGRESS_JOBS=3`` on the same clone, beside the release run, took 1,008 s of wall time (released 293 s, ``a1`` 338 s, ``a2`` 365 s, Verilator builds fresh): 1,482 runs, 21 failures, and none of the table's own checks failed.

.. list-table::
   :header-rows: 1

   * - Set
     - Runs
     - Failed
     - Classes and seeds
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
     - ``apb_reset`` only (simulator 15; Verilator 4, 20); no idle-cycle failure and no class that the released sources lack

The table equals that of the first release run and of the rerun at commit 279c4e4 below.

CI (``bash .ci/run`` with an empty HOME) passed 12 of 12 steps in 749 s on a fresh clone of commit 9e9242c, the record of this run.

First release run, of commit 5276e40
------------------------------------


``make release SIGNOFF_CORES=12 PNR_THREADS=8 SIM_THREADS=4`` on a fresh clone of commit 5276e40 ("Record a2: framing-a2 and modulator-a2 pass sign-off with --record, and the fix's run record") beside the project's working folder, with build/ a link to an empty folder under /var/cache, as one command in the background, took 9,494 s (158 minutes)::

    signoff-release              FAILED   9199 s
    handoff                      passed    277 s
    timing-groups-case           passed      9 s
    compare-top-view             passed      7 s
    3 passed, 1 failed

``make signoff`` with ``--release`` ran its 62 steps; 60 passed and 2 failed.
Wall times of the sign-off runs (the other 47 steps took 2 to 105 s each)::

    signoff-lane                 passed    508 s
    signoff-framing              passed    346 s
    signoff-modulator            passed    747 s
    signoff-lane-eco             passed    523 s
    signoff-framing-eco          passed    379 s
    signoff-modulator-eco        passed    762 s
    signoff-lane-1200            passed    533 s
    signoff-framing-1200         passed    364 s
    signoff-modulator-1200       passed    724 s
    signoff-lane-a0              passed    529 s
    signoff-framing-a0           passed    378 s
    signoff-modulator-a0         passed    740 s
    signoff-modulator-a1         passed    706 s
    signoff-framing-a2           FAILED    334 s
    signoff-modulator-a2         FAILED    591 s

The 13 configurations of release 1.2 ended SIGNOFF PASS with the release bars, and so did every step of the project's own scripts on all six revisions, their failing cases among them (``a2-cases`` with ``framing-cell-case``).
framing-a2 and modulator-a2 failed::

    FAIL  mutants      1 of 2 items passed, 327 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 4 (all): .../a2/source/rtl/framing_gearbox.sv:47: g_stream[1].u_stream.u_gearbox.ready
                  inverted in 'ready || (loaded == 2'd1 && available)', in the logic of g_stream[1].u_stream.u_gearbox.ready_next
            note: survivor 6, 7, 9, 32 (status_idle, a clock gate's clock, a crossbar load, the pilot slot constant)
    SIGNOFF FAIL framing-a2 (not signed off): 29 passed; failed: mutants
    FAIL  levels       1 of 2 items passed
            fail framing: build/signoff/framing-a2/report.json says FAIL
    SIGNOFF FAIL modulator-a2 (not signed off): 30 passed; failed: levels

At a release, sign-off counts mutants against the design's own bench only, the top-level bench, and not against the framing partition's extra bench, which catches survivor 4 with its frame-start latency check; our own framing-a2 runs, without ``--release``, caught 29 of 30.
The patch's new expression in the gearbox also entered the draw.
Survivor 4 lies in ``a2``'s new logic: with ``ready`` inverted, a frame's header leaves ``PRIME`` before the window is near full and the payload follows after a gap, which the lanes absorb, so the top-level bench saw no difference.
modulator-a2 failed only because the framing partition's run had failed.

Every other figure of the 15 report files equals its row of runs/signoff.csv (``record`` passed in all 15).
Every layout of every level and revision is equal to those of the working build that release 1.2's run matched (equal DEF files): base, 1.125 GHz, grade, ``a0``, ``a1``, and ``a2``'s framing partition, whose stage again kept the M2 to M5 try.
The hand-off wrote all six revisions (38 files in each MANIFEST, 40 in ``a2``'s with its checks), and ``a2``'s framing cell check passed.

Seed regression of commit 5276e40
---------------------------------

``make regress REGRESS_JOBS=3`` on the same clone, beside the release run, took 1,059 s (released 337 s, ``a1`` 336 s, ``a2`` 377 s, Verilator builds fresh):

.. list-table::
   :header-rows: 1

   * - Set
     - Runs
     - Failed
     - Classes and seeds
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
     - ``apb_reset`` only (simulator 15; Verilator 4, 20); no idle-cycle failure and no class that the released sources lack

CI (``bash .ci/run`` with an empty HOME, at low priority beside the release run) passed 12 of 12 steps in 929 s on another fresh clone of commit 5276e40.
After the fix, CI passed 12 of 12 steps again in 720 s on a fresh clone of commit 0811a6d, with an empty HOME.

Fix and rerun at commit 279c4e4
-------------------------------

eco/a2/bench.patch (commit fda71d5) gives the top-level bench a check in ``widths``'s fixed phase that catches survivor 4: lone pairs of 1-word packets, sent once the block is quiet, must reach ``dac_frame`` exactly 41 cycles after the Y packet's ``tlast`` is accepted (43 with the released timing, 37 with survivor 4); the specification gives the figure (commit 279c4e4).
No layout changed.

The clone was brought to commit 279c4e4 and the two failed steps of ``make signoff`` were run again there with ``--release``, on the same layouts in the same build folder (``make signoff-framing-a2 signoff-modulator-a2 SIGNOFF_FLAGS=--release``)::

    SIGNOFF PASS framing-a2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS modulator-a2: 31 passed; not applicable: antenna, rebuilt, faults

The two runs took 1,061 s together, and ``record`` passed in both: every figure equals runs/signoff.csv.

With the top-level bench alone, framing-a2's mutants caught 26 of 30 (86.7%, bar 85%); the survivors are 6, 7, 9 and 32, none in ``a2``'s new logic.

We did not repeat the whole ``make release`` on commit 279c4e4 itself; the run of commit 60cab24 above, whose commits after 279c4e4 change only records, is that whole run.
The 60 passed steps of the first run ran on the same layouts, and commits after 5276e40 change the two benches' patch, documents and a map of the change (scripts/change_map.py and its rule), none of the stages or of the other 13 configurations' inputs.

``make regress-a2`` on the clone at commit 279c4e4, with the final benches, took 352 s: 494 runs and 3 failures, all in ``apb_reset`` at the released seeds, and no idle-cycle failure.

Open
----

* The APB bridge's stale request when ``presetn`` falls during a wait state (``apb_reset`` at seeds 15; 4 and 20), in every revision.
* ``a1``'s bench on ``a2``'s RTL fails ``widths`` at 4, 27 and 28 (simulator) and 4 and 8 (Verilator) from its bookkeeping race; ``a2``'s bench passes them.
* framing-a2's survivors with the top-level bench alone are 6, 7, 9 and 32, within the bar; three hand-made faults in the new term survive the benches (runs/framing-fix-a2.rst).
* The stage's port-path reading stands 12 ps from sign-off's; ``a2`` changes 8 masks.
* Thin margins, the typical-only register-file model and empty register files in the GDS, as in release 1.2.
