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

Of seeds 2, 4, 8, 9, 12 and 13 to 28 in the simulator, seeds 4, 27 and 28 fail this way and the rest pass; a Verilator build of the same bench, run at seeds 2, 4 and 8, failed at 4 and 8, so the two simulators do not draw the same streams from one seed.
With ``REVISION=a1`` the patched sources fail seeds 4, 27 and 28 in the same way.

A waveform of the failing run (the simulator's ``-vcd`` on the same command) shows where the time goes.
Near the first error both sources have sent their packets and ``s1_axis_tready`` stays high, so every packet is already in the ingress buffer, and the framing partition's outputs to lanes 2 and 3 carry 2-word bursts alternately, one every 9 cycles (``xbar2_valid`` at 25,594, 25,610, 25,627 and 25,644 ns, ``xbar3_valid`` 8 to 9 cycles after each).
Each lane thus gets a 2-word frame every 18 cycles, while it sends one in 16, so the lanes run dry and every frame is followed by 2 idle cycles.
The stream's cost is 9 cycles a frame, 2 of them writing words; a carrier whose lanes take 2-word frames needs one every 8 cycles, while 3-word frames allow 12.
The per-frame start cost of the stream (the builder starts a frame three cycles after the word that completes its payload, and the reader's buffer reads come before that) is the cause we see; which of its stages to shorten is not worked out.

A fix changes the framing partition's RTL, and with it every layout, so it is left for a later release; every released revision, ``a0`` and ``a1`` carry the gap for 2-word frames.
