First sign-off of the partitions
================================

Both partitions had a full ``signoff run`` on their routed databases and GDS from the first routing pass.

Lane
----

The lane passed 26 checks and failed two:

* ``structure``: 4 constant outputs (``cfg_rdata[31:28]``) and 8 unread inputs (``cfg_wdata[15:12]`` and ``[31:28]``). These are reserved bits of the 32-bit configuration bus, which the lane's 24-bit registers do not use. They are now listed under ``[[allow]]`` with that reason.
* ``record``: runs/signoff.csv had no row for the lane yet. The figures are recorded once the layouts stop changing.

Lines from the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: 12614 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=19.008 period_ns=0.9259 setup_slack_ns=0.028912 hold_slack_ns=0.006979

Framing
-------

The framing partition passed 25 checks and failed three:

* ``ir``: VSS dropped 0.799% against the partition's 0.75% share, worst at a register-file clock buffer of stream 1. This run added 3 mW to each macro on top of the power that the macro's Liberty view gives (5.9 mW at the workload), so the four macros counted 8.9 mW each.
* ``mutants``: 15 of 30 caught over all modules, against a bar of 26; the control-logic draw passed. Survivors include a counter's increment, the fill timeout and the truncation event of stream 1.
* ``record``: no row yet, as for the lane.

Lines from the report::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 0.79886 % (at most 0.75), 5.59 mV at g_stream_1_u_stream_u_buffer_g_macro_1_u_sram_u_macro_clock_buffer (102.87, 31.86)
    FAIL  mutants      1 of 2 items passed
            fail all: 50 % (at least 85), 15 of 30 caught (3 others proved equivalent)

Not run
-------

The top's full sign-off, flat timing across the hierarchy, the clock insertion and skew across the hierarchy, and the trial ECO round at 888.9 ps were not run in this pass.
