Release 1.2
===========

Release 1.2 adds the tape-out database ``a0`` (the grade's layouts with spare groups) and its first metal fix ``a1`` (``CTRL.OFFSET``) to the base revision at 925.9 ps, the 1.125 GHz revision at 888.8 ps and the 1.2 GHz grade at 833.3 ps of release 1.1.
The two new revisions are recorded in runs/tape-out-a0.rst and runs/metal-fix-a1.rst.

Release run
-----------

``make release SIGNOFF_CORES=12`` on a fresh clone of commit 8d8d2b9 ("Record a1's sign-off figures") beside the project's working folder, so that ``lock`` compared the locked files, with build/ a link to an empty folder under /var/cache, as one command in the background.
It passed all 4 steps in 115 minutes: ``make signoff`` with ``--release`` on all 13 configurations (53 steps, 6,681 s), then the hand-off of all five revisions (205 s) and the hand-off scripts' cases::

    signoff-release              passed   6681 s
    handoff                      passed    205 s
    timing-groups-case           passed     10 s
    compare-top-view             passed      8 s
    4 passed, 0 failed

The sign-off steps of the new revisions, with their wall times::

    lane-a0                      passed     12 s
    framing-a0                   passed      9 s
    modulator-a0                 passed     39 s
    modulator-a1                 passed     30 s
    signoff-lane-a0              passed    450 s
    signoff-framing-a0           passed    261 s
    signoff-modulator-a0         passed    552 s
    signoff-modulator-a1         passed    579 s
    a0-scan-shift                passed     12 s
    a0-four-state                passed      4 s
    a0-hierarchy-checks          passed     29 s
    a0-floorplan-checks          passed      7 s
    a1-scan-shift                passed     10 s
    a1-four-state                passed      5 s
    a1-hierarchy-checks          passed     34 s
    a1-floorplan-checks          passed      7 s
    a1-cases                     passed     27 s
    53 passed, 0 failed

Every configuration ended SIGNOFF PASS with the release bars, with ``lock`` and ``record`` passed::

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

Every figure of the 13 report files equals its row of the committed runs/signoff.csv.
The base, 1.125 GHz and grade layouts of every level are equal to release 1.1's (equal DEF files), so the released revisions stand as they were, and the ``a0`` and ``a1`` layouts are equal to those that their first sign-off runs passed.
build/handoff/a0 and build/handoff/a1 each hold 38 files in their MANIFEST.

CI (``bash .ci/run`` with an empty HOME) passed 12 of 12 steps on another fresh clone of the same commit, beside the release run for its first minutes.

The run found nothing to fix.
What the two revisions' work found before it, each fixed at its cause and rerun from the stage that changed, is in their records: the framing group that split around two register files, the scan chain script that read a partition of ``a1`` from a folder that does not exist, the floorplan check that counted unused spare flops as flops off the chains, and a change report that left four of the 16 sign bits out.

Open
----

* Back-to-back 2-word frames on a continuous stream leave 2 idle cycles between frames (runs/short-frame-gaps.rst), in every revision; sign-off's bench seeds draw no such frames.
* ``a1``'s bench accepts the switch of format at any idle cycle while the ``CTRL`` write is in flight, so the exact cycle rests on the proofs.
* Margins stay thin: ``a0``'s framing setup +5.2 ps at SS, hold at FF +6.7 to +8.5 ps, the top's IR drop 1.761% of its 2.0%.
* Power, IR drop and register-file paths rest on the typical-only model; the register files are empty in the GDS; no outside tool has read the views; no test exercises the spare cells that no fix uses.
* Mutant survivors stay within the bars: framing mutant 7 and the top's control mutants.
