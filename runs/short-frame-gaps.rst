Gaps between back-to-back 2-word frames
=======================================

Runs of the released top-level bench at seeds outside sign-off's twelve runs show a gap in the released function.
With the released RTL, bench and model (``make bench-run TEST=widths SEED=4``, the simulator on the RTL), ``widths`` fails::

    ERROR 25638.486 ns cycle 27687: carrier 1: 2 idle cycles between frames of a continuous stream
    ERROR 25655.154 ns cycle 27705: carrier 1: 2 idle cycles between frames of a continuous stream
    ERROR 25671.822 ns cycle 27723: carrier 1: 2 idle cycles between frames of a continuous stream
    BENCH FAIL 3 errors in test widths

The frame starts are 18 cycles apart: frames of 2 lane words (16 symbols, the shortest legal geometry, one header and one payload word) each followed by 2 idle cycles, while the stream is continuous.
The design review's first finding asks for back-to-back frames with no symbols between them, and the bench's ``widths`` run holds every continuous stream to that.
sign-off's ``widths`` run (seed 2) draws no 2-word frame and passes.

Of seeds 2, 4, 8, 9, 12 and 13 to 28 in the simulator, seeds 4, 27 and 28 fail this way and the rest pass; a Verilator build of the same bench failed at seeds 4, 8, 9 and 12, since the two simulators draw different streams from one seed.
With ``REVISION=a1`` the patched sources fail seeds 4, 27 and 28 in the same way.

Not done: the cause is not diagnosed. Frames of 3 words or more were not seen to leave a gap, which points at a per-frame latency (the frame start's release or the builder's start, which the specification puts three cycles after the payload's last word) that a 16-cycle frame does not hide.
A fix changes the RTL, and with it every layout, so it is left for a later release; every released revision, ``a0`` and ``a1`` carry the gap for 2-word frames.
