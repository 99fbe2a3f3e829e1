Sign-off of the base revision at RTL freeze
===========================================

After the grid fix, every level was built with ``make lane framing modulator`` and run through the whole sign-off with ``--record``, partitions first, on the layouts of commit "Add the partition grid fix, the hierarchy checks, the trial ECO stage, and mutants in CI" (RTL at freeze).
The recorded figures are in runs/signoff.csv.

Partitions
----------

Both partitions passed every check that applies to them::

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS framing: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - framing
   * - Synthesized cells
     - 12,306
     - 10,364
   * - Placed cells
     - 13,389
     - 12,036
   * - Utilization
     - 57.0%
     - 55.0%
   * - Setup slack, SS, 925.9 ps
     - +16.8 ps
     - +29.9 ps
   * - Hold slack, FF
     - +6.0 ps
     - +4.5 ps
   * - Clock latency and skew
     - 136 ps, 10.0 ps
     - 141 ps, 11.7 ps
   * - Port register skew
     - 3.3 ps
     - 4.5 ps
   * - Clock slew at registers, TT
     - 25.7 ps
     - 28.8 ps
   * - Static IR drop (share 0.75%)
     - 0.385%
     - 0.385%
   * - Power at the workload
     - 27.1 mW
     - 40.9 mW

Power and IR drop count each register file at the 5.9 mW of its Liberty view plus the specification's 3 mW, and rest on a typical-only macro model, so they are estimates.
Mutants, coverage and gate-level simulation ran the top's twelve bench runs through each partition where it stands.

The lane's setup slack fell from +28.9 ps in the first pass to +16.8 ps after the grid fix rebuilt its layout; the paths were not compared, so the cause is not known. It still meets 888.9 ps by the ECO stage's timing (+8.2 ps).
Hold at FF is thin at both partitions.
