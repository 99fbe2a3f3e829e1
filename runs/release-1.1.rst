Release 1.1
===========

Release 1.1 adds the 1.2 GHz grade (revision ``1200``, 833.3 ps) to the base revision at 925.9 ps and the 1.125 GHz revision at 888.8 ps of release 1.0.
The grade's rounds and their first sign-off are recorded in runs/speed-grade-1200.rst.

Clean sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=4 SYNTH_THREADS=4``, as one command in the background, on a fresh clone of commit dc08772 ("Record the grade's sign-off figures: lane-1200, framing-1200 and modulator-1200 pass at 833.3 ps") beside the project's working folder, so that ``lock`` compared the locked files, with build/ a link to an empty folder under /var/cache.
It rebuilt every level and the three revisions from the committed files and passed all 36 steps in 118 minutes; CI ran on another fresh clone beside it for the first 12 minutes.
Every step, with its wall time::

    lane                         passed     57 s
    framing                      passed     56 s
    modulator                    passed     54 s
    lane-eco                     passed     12 s
    framing-eco                  passed     11 s
    modulator-eco                passed     26 s
    lane-1200                    passed     18 s
    framing-1200                 passed     13 s
    modulator-1200               passed     47 s
    eco-cap-case                 passed      5 s
    eco-equivalence-case         passed      3 s
    signoff-lane                 passed    666 s
    signoff-framing              passed    506 s
    signoff-modulator            passed    979 s
    signoff-lane-eco             passed    730 s
    signoff-framing-eco          passed    482 s
    signoff-modulator-eco        passed    992 s
    signoff-lane-1200            passed    723 s
    signoff-framing-1200         passed    475 s
    signoff-modulator-1200       passed    996 s
    lane-floorplan-check         passed      3 s
    framing-floorplan-check      passed      3 s
    modulator-floorplan-check    passed      4 s
    floorplan-check-case         passed      3 s
    scan-shift                   passed     10 s
    scan-shift-case              passed      5 s
    four-state                   passed      3 s
    four-state-case              passed      2 s
    hierarchy-checks             passed     39 s
    hierarchy-cases              passed     39 s
    eco-scan-shift               passed     13 s
    eco-four-state               passed      5 s
    eco-hierarchy-checks         passed     41 s
    1200-scan-shift              passed     12 s
    1200-four-state              passed      5 s
    1200-hierarchy-checks        passed     35 s
    36 passed, 0 failed

All nine configurations ended SIGNOFF PASS, and ``--record`` wrote figures equal to the committed runs/signoff.csv, so the file did not change.
The layouts of every level are the same as those that the grade's first runs signed off (equal DEF files), and the base and 1.125 GHz revisions' layouts are equal to release 1.0's.

The run found nothing to fix.
The faults that the grade's work found before it, each fixed at its cause and rerun from the stage that changed:

* The first whole run of lane-1200 failed hold in shift at the configuration inputs (-6.8 ps at FF), because the lane's input hold budgets were given in func only; shift_1200.sdc gives them in shift too (runs/speed-grade-1200.rst).
* The ECO stage wrote the grade's lane and framing databases over the 1.125 GHz revision's (a folder name fixed to ``eco``); the stage now writes to the revision's folder, and the 1.125 GHz rounds were run again and gave release 1.0's layouts exactly.
* The stage kept the wires of any cell whose master changed within the same footprint, which let five port buffers change from delay cells to buffers without routing their nets again; only threshold swaps of one kit cell keep their wires now, and the five nets are routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - framing
     - top
     - lane-eco
     - framing-eco
     - top-eco
     - lane-1200
     - framing-1200
     - top-1200
   * - setup at SS (ps)
     - +17.5
     - +30.6
     - +141.0
     - +8.2
     - +19.6
     - +122.4
     - +8.0
     - +5.6
     - +70.6
   * - hold at FF (ps)
     - +8.4
     - +7.4
     - +5.8
     - +8.4
     - +7.4
     - +5.8
     - +8.5
     - +7.7
     - +5.8
   * - power (mW)
     - 27.0
     - 40.9
     - 150.3
     - 27.9
     - 42.1
     - 155.2
     - 29.4
     - 44.1
     - 162.9
   * - IR drop, worst rail
     - 0.385%
     - 0.385%
     - 1.619%
     - 0.396%
     - 0.396%
     - 1.672%
     - 0.413%
     - 0.413%
     - 1.759%

The top's figures cover the whole block; power and IR drop rest on the typical-only register-file model and are estimates.
The lane rate is 1.0800, 1.1251 and 1.2000 GBd.
Flat timing across the hierarchy gave +50.2, +13.1 and +4.1 ps of setup at SS and +6.7, +6.7 and +6.9 ps of hold at FF; insertion 266.9 ps at SS and skew 25.7 ps in every revision; SLVT 8.4%, 8.4% and 10.4% of the design's cells.

Release run
-----------

``make release SIGNOFF_CORES=14 PNR_THREADS=4 SYNTH_THREADS=4`` on a fresh clone of commit 92eaad1 ("Record the grade's rounds, their first sign-off and its checks"), beside the project's working folder, with build/ a link to an empty folder, passed all four of its steps in 72 minutes::

    signoff-release              passed   4201 s
    handoff                      passed    102 s
    timing-groups-case           passed      9 s
    compare-top-view             passed      7 s
    4 passed, 0 failed

``signoff-release`` is ``make signoff`` with ``--release`` on all nine configurations: every one of its 36 steps passed again from an empty build folder, with the same wall-time pattern as the clean run (the sign-off runs at 14 cores, 278 to 556 s each).
Every configuration ended SIGNOFF PASS, with ``lock`` comparing the locked files and ``record`` comparing every figure with runs/signoff.csv::

    SIGNOFF PASS lane-1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS framing-1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS modulator-1200: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` wrote build/handoff/base, eco and 1200, 38 files in each MANIFEST.
The grade's timing by interface group at 833.3 ps passed every group; the crossbar group, from the framing partition's crossbar registers to the lanes' FIFO write registers, gave::

    PASS  crossbar      func  SS setup worst   199.3 ps  paths   264
    PASS  crossbar      func  SS hold  worst   125.1 ps  paths   264
    PASS  crossbar      func  FF hold  worst    52.4 ps  paths   264

The figures of the release run equal those of the clean run in the table above.
The commits after 92eaad1 change only the README and the records.
