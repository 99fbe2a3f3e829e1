Release 1.4
===========

Release 1.4 adds revision ``a3``, the APB bridge's stale request at an APB reset fixed in metal alone on ``a2``'s top (runs/apb-reset-fix-a3.rst), to the six revisions of release 1.3, with ``a3`` as the revision meant for tape-out.
It also makes the framing bench's gap check exact and proves the two surviving faults of ``a2``'s window term equal to ``a2`` (runs/apb-reset-fix-a3.rst, Faults in a2's new term).
Release 1.4 is commit 0bb967c ("Record modulator-a3's sign-off figures: SIGNOFF PASS with --record"): one whole ``make release`` of a fresh clone of it passed every step.
Commits after it change records and documents only.

Release run of commit 0bb967c
-----------------------------

``make release SIGNOFF_CORES=12 PNR_THREADS=8 SIM_THREADS=4`` on a fresh clone of commit 0bb967c beside the project's working folder, with build/ a link to an empty folder under /var/cache, as one command in the background, took 12,140 s (202 minutes); the seed regression ran beside it for its first 32 minutes::

    signoff-release              passed  11468 s
    handoff                      passed    646 s
    timing-groups-case           passed     13 s
    compare-top-view             passed     10 s
    4 passed, 0 failed

Its first step is ``make signoff`` with ``--release``, the one clean run of this release: it rebuilt every level of all seven revisions from the committed files and ran its 69 steps, and all 69 passed, so nothing had to be fixed or run again.
Wall times of the sign-off runs (the other 53 steps, stages and the project's own scripts with their failing cases, took 3 to 318 s each; ``a3-cases`` 318 s and ``modulator-a3`` 282 s)::

    signoff-lane                 passed    607 s
    signoff-framing              passed    435 s
    signoff-modulator            passed    826 s
    signoff-lane-eco             passed    638 s
    signoff-framing-eco          passed    442 s
    signoff-modulator-eco        passed    799 s
    signoff-lane-1200            passed    578 s
    signoff-framing-1200         passed    400 s
    signoff-modulator-1200       passed    782 s
    signoff-lane-a0              passed    578 s
    signoff-framing-a0           passed    368 s
    signoff-modulator-a0         passed    651 s
    signoff-modulator-a1         passed    712 s
    signoff-framing-a2           passed    344 s
    signoff-modulator-a2         passed    723 s
    signoff-modulator-a3         passed    756 s

All 16 configurations ended SIGNOFF PASS with the release bars::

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
    SIGNOFF PASS modulator-a3: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed in all 16 runs: every figure equals its row of runs/signoff.csv, modulator-a3's included.
At the release bars, framing-a2's mutants caught 26 of 30 with the top-level bench (86.7%, bar 85%; 3 others proved equivalent) and 20 of 20 control mutants, as in release 1.3; modulator-a2 and modulator-a3 each caught 29 of 30 (96.7%, 2 set aside by rule and redrawn) and 18 of 20 control mutants (90%), none surviving in ``a3``'s new logic.
framing-a2 passed again with its exact gap check, and its layout and figures are release 1.3's.

The project's own scripts passed on every revision's layouts with their failing cases and gave the README's figures: flat setup at SS +50.2, +13.1, +4.1, +4.1, +4.1, +4.1 and +4.1 ps and flat hold at FF +6.7, +6.7, +6.9, +7.1, +6.4, +6.4 and +6.4 ps (base, 1.125 GHz, grade, ``a0``, ``a1``, ``a2``, ``a3``); insertion and skew at SS 266.9 and 25.7 ps up to the grade, 289.0 and 46.4 ps in ``a0``, 289.3 and 46.6 ps in ``a1``, ``a2`` and ``a3``; SLVT 8.4%, 8.4%, 10.4%, 10.2%, 10.2%, 10.2% and 10.2%.
``a2-cases`` ran the bench cases (the early frame start and the crossbar that registers ready twice refused) and the proof of ``a2``'s window term (``DONE (PASS, rc=0)``) with its failing case (``DONE (FAIL, rc=2)``).
``a3-cases`` ran ``a3``'s netlists with the OFFSET register off its chain (the shift fails), the four-state, flat-timing, boundary and SLVT cases, and ``a3-bench-cases``: ``a3``'s bench on ``a2``'s RTL failed 9 of 53 fixed cases (4 9 14 19 30 35 40 45 52), the hand-made fault was caught, and ``a2``'s bench on ``a3``'s RTL passed ``apb_reset`` at seed 15 in the simulator and at 4 and 20 in sign-off's Verilator build.

The 14 routed DEF files of the lane, framing and top levels of the base, 1.125 GHz, grade and ``a0`` revisions, ``a1``'s top and ``a2``'s framing partition are byte for byte equal to those of release 1.2's and 1.3's runs, ``a2``'s top equals ``a1``'s, and ``a3``'s top equals the working build's from which modulator-a3's figures were recorded.
The hand-off wrote all seven revisions (38 files in each MANIFEST, 40 in ``a2``'s and 43 in ``a3``'s with their checks); in build/handoff/a3/checks the top's framing cell equals framing ``a2``'s GDS (8 layers differ from ``a0``'s) and its lane cell equals lane ``a0``'s (18 layers differ from the base revision's), beside the spare record, the spare map after ``a3`` and ``a3``'s change map.
``compare-top-view`` held the base revision's slow view to flat timing (frame setup worst -0.11 ps of difference), and ``timing-groups-case`` refused a core clock of 700 ps.

CI (``bash .ci/run`` with an empty HOME on a fresh clone) passed 12 of 12 steps on commit fcf012e in 880 s and on commit 9075672, which holds the release's Makefile, tools and sources, in 787 s.
