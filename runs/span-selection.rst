Shaper span selection
=====================

The requirements size the lane by the shaper's span: 8 symbols are planned and 6 to 10 are accepted once trial synthesis gives the area.
We synthesized the whole lane at spans 6, 8 and 10 with the project's synthesis step (``make lane-synth``, the lane RTL of commit "Add the lane DSP datapath") and placed spans 8 and 10 (``make lane-place``), each from its own copy of the tree with only ``SPAN`` changed.

.. list-table::
   :header-rows: 1

   * - SPAN
     - Synthesized cells
     - Registers
     - Cell area (um2)
     - Placed instances
     - Placed WNS at 925.9 ps
     - Placed WNS at 888.9 ps
   * - 6
     - 11,119
     - 2,659
     - 2,319
     - not placed
     -
     -
   * - 8
     - 11,633
     - 2,819
     - 2,410
     - 13,097
     - +17.6 ps
     - -18.0 ps
   * - 10
     - 12,308
     - 2,929
     - 2,504
     - 13,789
     - +36.8 ps
     - +2.5 ps

Placed slack is at SS with ideal clocks, 5% derate and the locked uncertainty.
The worst path at 925.9 ps is a scan output port in both runs.
The next worst paths at 888.9 ps run through the shaper's level-2 adders and the pre-emphasis multipliers' upper partial products at both spans. We did not measure the placer's spread between runs, so the 20 ps between the two spans is not attributed to the span.

Every span lands far below the planned 26,000 cells, because the plan's estimate assumed larger multipliers and adder trees than the folded shift-add shaper needs.
We chose ``SPAN`` = 10, the accepted span nearest the planned size.
The lane is then about 12,300 cells at synthesis and 13,800 instances placed, which the specification reports as the measured size; no function was added to approach the estimate.
