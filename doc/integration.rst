Kirriemuir-MOD integration notes
================================

Kirriemuir-MOD goes to chip integration as one hardened block, ``modulator``.
It holds four copies of the hardened ``lane`` partition, one ``framing`` partition and the top's own logic (APB register file, frame-alignment controller and DAC sample registers), with 12 register-file macros.
Function, ports and registers are given in the Kirriemuir-MOD specification and the Kirriemuir-MOD interface.
These notes give what the chip needs to place, power, clock, constrain and test the block, for every revision.

Figures whose source is a path under build/ were read from the layouts of the end-to-end sign-off run (runs/end-to-end-signoff.rst), which ``make`` rebuilds identically from commit "Time the ECO revision at 888.8 ps, hold it to its own goals, and run the own checks on it", and from the project's checks on those layouts.
Sign-off figures come from the same run.

Outline and pins
----------------

The outline is a plain rectangle, and the core fills the whole die.
The block was built in R0, with the lanes and the DAC pins along the north edge, the framing partition and the frame inputs on the south edge and APB on the west edge. We have checked no other orientation.
The outline is a whole multiple of 8 sites (0.432 um) by 8 rows (2.16 um), so that at an origin on that step its M4 and M5 pins fall on the kit's routing tracks, as the partitions' pins do in the top.
M1 to M7 carry the block's signals and M8 and M9 its grid, so we have made no provision for chip signal wiring over the block.

The GDS draws shapes past the outline on the south and north edges, where the supply rails of the first and last rows and the via stacks on them are centred on the edge: the M1 and M2 rails and their V1 and V2 cuts by 9 nm, the via stacks' pads by 17 nm on M3, 12 nm on M4 and V3 to V4 and 23 nm on M5, and the ends of the M9 straps by 9 nm (``flow/steps/edge_shapes.py`` lists a layout's shapes past its outline).
The LEF's obstructions stop at the outline, so the chip's router does not see these shapes: keep the chip's wires on those layers at the kit's spacing from them by making the shapes themselves obstructions of the chip, as the top does for its partitions (runs/partition-edges.rst); an obstruction along the whole edge would close the way to the M5 pins on both edges.
The west and east edges draw nothing past the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die (equal to the core)
     - 359.856 x 133.920 um, 48,191.9 um2, 2.69:1
     - build/modulator/final.def, ``DIEAREA ( 0 0 ) ( 359856 133920 )`` at ``UNITS DISTANCE MICRONS 1000``
   * - ``u_lane0`` to ``u_lane3``
     - 79.92 x 62.64 um each, R0, origins at x = 5.184, 95.040, 184.896 and 274.752, y = 62.640
     - build/modulator/final.def, COMPONENTS
   * - ``u_framing``
     - 113.616 x 47.52 um, R0, origin at (123.120, 4.320)
     - build/modulator/final.def, COMPONENTS

Pins are drawn on M5 (0.024 x 0.084 um) on the north and south edges and on M4 (0.084 x 0.024 um) on the west and east edges.
Positions are pin centres in um from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Position (build/modulator/final.def, PINS)
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south
     - M5
     - ``clk`` at x = 179.916 (middle), ``rst_n`` at x = 169.932
   * - frame input 0
     - ``s0_axis_*``
     - south
     - M5
     - x = 141.6 to 150.2, under stream 0's half of the framing partition
   * - frame input 1
     - ``s1_axis_*``
     - south
     - M5
     - x = 181.7 to 219.9, under stream 1's half
   * - DAC samples of lane n
     - ``dac_data[48n+47:48n]``, ``dac_valid[n]``, ``dac_frame[n]``
     - north
     - M5
     - above lane n: x = 24.8 to 73.1, 114.2 to 162.9, 203.9 to 252.8 and 293.9 to 342.1 for n = 0 to 3
   * - APB
     - ``pclk``, ``presetn``, ``apb_*``
     - west
     - M4
     - y = 55.7 to 63.4, except the unused ``apb_paddr[1:0]`` at y = 1.2 and 132.6
   * - scan, lanes
     - ``scan_in[8n+7:8n]``, ``scan_out[8n+7:8n]``
     - north
     - M5
     - above lane n
   * - scan, framing partition and top
     - ``scan_in[40:32]``, ``scan_out[40:32]``
     - south
     - M5
     - chains 32 to 37 at x = 237.8 to 238.9; chain 38 at x = 1.1 and 121.3, chain 39 at 124.1 and 140.4, chain 40 at 358.5 and 239.0 (in, out)
   * - scan, APB chain
     - ``scan_in[41]``, ``scan_out[41]``
     - west
     - M4
     - y = 1.1 and 35.8
   * - test controls
     - ``scan_en``, ``test_mode``
     - east
     - M4
     - y = 110.5 and 84.9

Power
-----

The block has one supply pair, ``VDD`` (power) and ``VSS`` (ground), with pins on M9.
Each net's pin is a set of vertical M9 straps, 1.6 um wide, running the full height of the die at a pitch of 10.8 um.
The DEF also carries short pin shapes of both nets where the M1, M2, M6 and M8 stripes end on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - First strap
     - Last strap
     - Source
   * - ``VSS``
     - 33
     - x = 3.2 to 4.8
     - x = 348.8 to 350.4
     - build/modulator/final.def, PINS
   * - ``VDD``
     - 33
     - x = 5.8 to 7.4
     - x = 351.4 to 353.0
     - build/modulator/final.def, PINS

The grids are set in the flow scripts (flow/modulator/floorplan.tcl for the top and ``partition_grid`` in flow/lib/floorplan.tcl for the partitions).
Widths, spacings between the two nets and pitches are in um.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
     - Width
     - Spacing
     - Pitch
   * - top
     - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54
   * - top
     - M5
     - straps over the top's own cells
     - 0.12
     - 0.072
     - 5.4
   * - top
     - M6
     - straps across the partitions to their M5 supply pins, plus one strap of each net within 0.35 um of every partition's middle height
     - 0.288
     - 0.096
     - 5.4
   * - top
     - M7
     - straps
     - 0.544
     - 0.16
     - 10.8
   * - top
     - M8
     - straps
     - 1.6
     - 1.0
     - 10.8
   * - top
     - M9
     - straps and supply pins
     - 1.6
     - 1.0
     - 10.8
   * - ``lane``, ``framing``
     - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54
   * - ``lane``, ``framing``
     - M5
     - straps and supply pins, with extra pairs beside each register file and vias to its M4 supply bars
     - 0.12
     - 0.072
     - 5.4

Sign-off's static IR analysis of the top feeds each net at its ideal voltage over all 33 of its M9 pin shapes, since the top's sign-off configuration names no other feed points (note of the ``ir`` check in the top's sign-off report).
The chip's grid must therefore reach every M9 strap of both nets along its length, through bumps or its own grid over the block.
The block's 2.5% a rail is counted from those straps, and the chip's own drop up to them is not part of it.
The drops of the top and of a partition add, so the limit is shared out as 2.0% to the top and 0.5% to each partition (Kirriemuir-MOD specification, Physical plan).
Release 1.0 was signed off against an earlier split of 1.75% and 0.75%, and its figures below meet both.

The figures below rest on the typical-only register-file model and are estimates.
The analysis runs at the typical corner (0.70 V) with the power of the sustained workload at each revision's period.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD, VSS at 925.9 ps
     - Power at 925.9 ps
     - VDD, VSS at 888.8 ps
     - Power at 888.8 ps
   * - ``modulator`` (top)
     - 2.0%
     - 1.435%, 1.619%
     - 150.3 mW for the whole block
     - 1.478%, 1.672%
     - 155.2 mW for the whole block
   * - ``lane``
     - 0.5%
     - 0.382%, 0.385%
     - 27.0 mW a copy
     - 0.392%, 0.396%
     - 27.9 mW a copy
   * - ``framing``
     - 0.5%
     - 0.382%, 0.385%
     - 40.9 mW
     - 0.393%, 0.396%
     - 42.1 mW

Source: the ``ir`` and ``power`` checks of the six sign-off runs of the end-to-end run (runs/end-to-end-signoff.rst).

Clocks
------

``clk`` is the root of the core clock and enters at the middle of the south edge.
The top's trunk feeds its own registers and each partition's clock pin, and is balanced to each partition's measured mean register latency, so that every register of the hierarchy is clocked in one window (Kirriemuir-MOD specification, Physical plan).
The partitions have ``clk`` only.
``pclk`` is the root of the APB clock, enters on the west edge and clocks the APB side of the bridge in the top alone.
Every tree is built of LVT buffers.

Arrivals are in ps from the clock pin, midway between early and late arrival, on the layouts of both revisions (the ECO stage wrote the base layouts unchanged).
The flow and the hierarchy check report SS and FF only, so no TT figure is available for these layouts.

.. list-table::
   :header-rows: 1

   * - ``clk``, corner
     - Mean, top's registers
     - Mean, every sink
     - Earliest
     - Latest (insertion)
     - Spread (skew)
   * - SS
     - 255.9
     - 254.3
     - 241.2
     - 266.9
     - 25.7
   * - FF
     - 145.8
     - 147.8
     - 138.2
     - 152.1
     - 13.9
   * - Limit
     -
     -
     -
     - 595
     - 100

Sources: build/hierarchy-eco/hierarchy_clocks_SS.rpt, hierarchy_clocks_FF.rpt and their logs, from the hierarchy clock check (``make eco-hierarchy-checks``) over 14,690 sinks (every flop and register-file clock pin of the top and of each partition copy); build/modulator/final_clock_tree.rpt for the top's own 365 registers.
The mean over every sink is the mean of the check's group means, weighted by their sinks.

.. list-table::
   :header-rows: 1

   * - ``pclk``, corner
     - Registers
     - Mean
     - Spread
     - Source
   * - SS
     - 94
     - 130.3
     - 2.6
     - build/modulator/final_clock_tree.rpt
   * - FF
     - 94
     - 73.0
     - 1.9
     - build/modulator/final_clock_tree.rpt

Port budgets count from the mean clock arrival at our registers, and the DAC serializer and the mass-memory controller share our clock root and are balanced to it (Kirriemuir-MOD specification, Physical plan).
Their flops must therefore be clocked at the same time as our registers, which is 255.9 ps at SS and 145.8 ps at FF after the edge reaches our ``clk`` pin.
Every group of the hierarchy has its mean within 6 ps of that figure at SS and 4 ps at FF, and registers on port paths are kept within 30 ps of their level's mean at every corner.
A difference between the chip's arrival and ours is taken from the setup budget of one side and the hold margin of the other.
The APB budgets count the same way from the mean of our ``pclk`` registers, so the requester's clock must be balanced to it or the difference taken out of its 45%.
In the SDC written with the layout, each budget refers to the clock pin of the register nearest the mean at every corner: ``u_dac_registers.dac_data[76]$_SDFF_PP0_/CLK`` for ``clk`` and ``u_apb_bridge.prdata[12]$_SDFF_PP0_/CLK`` for ``pclk`` (build/modulator/final.sdc).

Port budgets
------------

The budgets are the specification's limits, as the top's constraints (func.sdc and shift.sdc under constraints/modulator/) apply them.
A share is the part of the period left outside the block.
For an input it is the time after the reference edge that the chip's launch and wiring may take up to our pin, and for an output it is what the receiver needs before the next reference edge.
The block keeps the rest, less the setup uncertainty (27.8 ps on ``clk`` at both periods, 300 ps on ``pclk``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Share
     - At 925.9 ps (ps)
     - At 888.8 ps (ps)
   * - frame inputs
     - ``s0_axis_tdata``, ``tvalid``, ``tlast``, and ``s1_axis_*`` alike
     - in
     - 50% of ``clk``
     - 463.0
     - 444.4
   * - frame inputs
     - ``s0_axis_tready``, ``s1_axis_tready``
     - out
     - 50% of ``clk``
     - 463.0
     - 444.4
   * - DAC samples
     - ``dac_data``, ``dac_valid``, ``dac_frame``
     - out
     - 40% of ``clk``
     - 370.4
     - 355.5
   * - APB
     - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - in
     - 45% of ``pclk``
     - 4,500
     - 4,500
   * - APB
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 45% of ``pclk``
     - 4,500
     - 4,500
   * - scan in mode func (idle)
     - ``scan_in[40:0]``, ``scan_out[40:0]``
     - in, out
     - 50% of ``clk``
     - 463.0
     - 444.4
   * - scan in mode func (idle)
     - ``scan_in[41]``, ``scan_out[41]``
     - in, out
     - 45% of ``pclk``
     - 4,500
     - 4,500
   * - every port in mode shift
     -
     - in, out
     - 50% of 10 ns
     - 5,000
     - 5,000

* Minimum input and output delays are 0. An input may change at the reference edge and no earlier, and a receiver may need no hold time beyond that edge.
* Our timing drives every input from a ``BUFx4_ASAP7_75t_R`` and loads every output with 4.0 fF. A weaker driver or a larger load must be timed again with the Liberty views.
* ``rst_n`` and ``presetn`` need no timing from the chip. They are asserted asynchronously, and the constraints bound the path from each to its synchronizers to one period of its own clock, with no hold check.
* ``scan_en`` and ``test_mode`` are static in each mode (set by case analysis).
* The constraints add 5% derates on cells and nets, and 8 ps of hold uncertainty on both clocks.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain.
Both are asserted asynchronously and released through two-flop synchronizers in the top.
Both clocks must run while a reset is low, since every flip-flop other than the synchronizers is reset synchronously.
The minimum lengths are given in the Kirriemuir-MOD specification (Clocks and resets), and the times below follow from them at the nominal clocks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low
     - Base, 925.9 ps
     - ECO revision, 888.8 ps
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - 7.4 ns
     - 7.1 ns
   * - ``rst_n`` asserted with ``presetn``
     - 8 ``clk`` cycles and 2 ``pclk`` cycles
     - 20 ns
     - 20 ns
   * - ``presetn``
     - 4 ``pclk`` cycles
     - 40 ns
     - 40 ns

At power-up both resets are asserted together with both clocks running, ``rst_n`` for at least 20 ns and ``presetn`` for at least 40 ns.
The specification sets no order for the two releases.
What the ports do during and after a reset is given in the Kirriemuir-MOD interface (Top ports, Frame inputs, APB):

* ``s0_axis_tready`` and ``s1_axis_tready`` fall as ``rst_n`` falls and stay low until the framing partition is out of reset. After each core reset, each stream drops its input up to and including the first word with ``tlast``.
* ``dac_data``, ``dac_valid`` and ``dac_frame`` are 0 during a core reset and carry no signal until the first frame reaches the output.
* ``apb_pready`` is low while ``presetn`` is low. During a core reset alone, ``ID`` and ``BRIDGE`` still answer, ``BRIDGE.CORE_RESET`` shows the reset, and a core access waits for its end unless the bridge registered its answer by the first ``pclk`` edge after ``rst_n`` fell (Kirriemuir-MOD interface, Where requests meet).

Scan
----

The block has full scan with ``SDFHx1`` flops and ``ICGx1`` clock gates whose test enable is ``test_mode``.
The reset synchronizers' flops are not on a chain.
ASAP7's scan flop has only an inverted output, so a chain of an odd number of flops inverts.

.. list-table::
   :header-rows: 1

   * - Control
     - Mode func
     - Mode shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``clk``
     - 925.9 ps (ECO revision 888.8 ps)
     - 10 ns (100 MHz)
   * - ``pclk``
     - 10 ns
     - 10 ns (100 MHz)

Capture is not a separate timing mode (Kirriemuir-MOD specification, Modes), so a capture cycle (``scan_en`` 0, ``test_mode`` 1) falls under neither mode and has not been timed.

There are 42 chains, each inside one partition copy and one clock domain.
Chain lengths were read from build/lane/scan_chains.rpt, build/framing/scan_chains.rpt and build/modulator/scan_chains.rpt, and the inversions from build/dft-eco/scan_shift/modulator.chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Flops a chain
     - Inverting
   * - 8n to 8n + 7
     - lane n (same in every copy)
     - ``clk``
     - 367 in the first, 366 in the other seven
     - the first
   * - 32 to 37
     - framing partition
     - ``clk``
     - 433 in chains 32 to 36, 432 in chain 37
     - 32 to 36
   * - 38 to 40
     - top
     - ``clk``
     - 121 (in revision ``a1`` chain 39 holds 122)
     - all three (in ``a1`` chain 39 does not)
   * - 41
     - top
     - ``pclk``
     - 90
     - no
   * - all
     -
     -
     - 14,766 flops
     -

The longest chain takes 433 shift cycles to load, 4.33 us at 100 MHz.
The project's shift simulation loaded and unloaded every chain of the routed netlists in 866 cycles (build/dft-eco/scan_shift/modulator.log, from ``make eco-scan-shift`` on the unchanged layouts).
That simulation leaves both resets undriven, so shifting does not depend on them.

Register files and estimates
----------------------------

All 12 memories are the kit's ``fakeregfile_128x64`` behind the wrapper ``sram_128x64``: two in each lane (``u_fifo.u_sram0`` and ``u_fifo.u_sram1``) and four in the framing partition (``g_stream[s].u_stream.u_buffer.g_macro[m].u_sram``).
The kit gives the macro a Liberty view at the typical corner only (0.7 V, 25 C), which serves every corner, and no layout.

* The partitions' constraints derate the macro's delays by 10% at every corner (0.90 early, 1.10 late).
* The GDS holds each macro as an empty cell named ``fakeregfile_128x64``, whose outline and pins are those of the kit's LEF. The chip's memory layout has to fill it.
* Sign-off counts each macro at 8.9 mW, the 5.9 mW that its Liberty view gives at the workload plus the 3 mW that the specification assumes (runs/grid-and-hierarchy.rst).

The following figures therefore rest on the typical-only model and are estimates:

* power at every level, and the static IR drop,
* timing of every path that starts or ends at a macro, at every corner and in the partitions' Liberty views, with the 10% derate.

Views and revisions
-------------------

``make handoff`` builds the views of every revision into build/handoff/base, eco, 1200, a0, a1, a2, a3 and a4.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed top with the partitions' and the kit's cells merged in, the register files empty
   * - LEF
     - abstract of ``modulator``: outline, signal pins on M4 and M5, supply pins on M9
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - the extracted parasitics
   * - SDC
     - one file for mode func and one for mode shift

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk`` in mode func
     - Made by
     - Views
   * - base
     - 925.9 ps (1.08 GHz)
     - the flow from the frozen netlist to the routed layout
     - build/handoff/base
   * - ECO
     - 888.8 ps (1.125 GHz)
     - a timing ECO round on the routed base
     - build/handoff/eco
   * - 1200
     - 833.3 ps (1.2 GHz)
     - a second timing ECO round on the routed base
     - build/handoff/1200
   * - a0
     - 833.3 ps (1.2 GHz)
     - spare groups added to the grade's routed layouts
     - build/handoff/a0
   * - a1
     - 833.3 ps (1.2 GHz)
     - ``CTRL.OFFSET`` made in metal alone on the top's ``a0`` layout
     - build/handoff/a1
   * - a2
     - 833.3 ps (1.2 GHz)
     - the 2-word frame rate made in metal alone on the framing partition's ``a0`` layout, with ``a1``'s top
     - build/handoff/a2
   * - a3
     - 833.3 ps (1.2 GHz)
     - the APB bridge's reset fix made in metal alone on ``a2``'s top, with ``a0``'s lanes and ``a2``'s framing partition
     - build/handoff/a3
   * - a4 (for tape-out)
     - 833.3 ps (1.2 GHz)
     - the APB bridge's answer at a core reset made in metal alone on ``a3``'s top, with ``a0``'s lanes and ``a2``'s framing partition
     - build/handoff/a4

The ECO round sizes cells, swaps threshold voltages and adds buffers, with the clock nets left as they are, and stops if more than 4% of a level's instances would change.
It adds no flops, and its sign-off holds the logic, pins, outline and clock tree to the routed base, so the outline, pins, supply pins, scan chains and clock roots above hold for both revisions.
Only the core clock's period and the port budgets that scale with it differ.
At 888.8 ps the round changed no instance at any level, so those two revisions share one layout (runs/eco-revision.rst).
The 1.2 GHz grade's round swapped cells to SLVT and took hold padding out of some lane inputs, in the lane and the framing partition only, so its partition views differ from the base revision's in timing but not in pins (runs/speed-grade-1200.rst).
The grade's port budgets are the same shares of 833.3 ps: frame inputs and outputs 416.7 ps, DAC outputs 333.3 ps, APB unchanged.
The sign-off state of each revision is kept in the README and under runs/.

Tape-out revision and spare cells
---------------------------------

Revision ``a4`` is the one meant for tape-out.
It is built on ``a0``, the 1.2 GHz grade's layouts with groups of spare cells, by four changes made in metal alone: ``a1``, ``CTRL.OFFSET`` (Kirriemuir-MOD interface, Registers), which changes the top only, ``a2``, which lets each framing stream send a 2-word frame every 8 cycles and changes the framing partition only, ``a3``, which lets the APB bridge launch a waiting request only while its access phase stands, and ``a4``, which makes the bridge's answer hold at a core reset, both in the top only.
``a4`` holds ``a0``'s lanes, ``a2``'s framing partition and its own top, and its top GDS is merged with lane ``a0``'s and framing ``a2``'s layouts.
A chip that takes ``a4`` takes the top's GDS, netlist and views from build/handoff/a4 and the partitions' from the same folder.
build/handoff/a4/checks holds the comparisons that show the framing cell of the top's GDS equal to framing ``a2``'s GDS and different from ``a0``'s, and the lane cell equal to lane ``a0``'s and different from the base revision's, with the spare record, the top's spare map after ``a4`` and ``a4``'s change map.

Four defects of function are fixed in the later revisions:

.. list-table::
   :header-rows: 1

   * - Defect
     - Revisions that carry it
     - Effect
   * - 2-word frame rate
     - base, ECO, 1200, ``a0``, ``a1``
     - a stream of 2-word frames (H = 1, W = 1) on a continuous input makes a frame every 9 cycles, while its carrier's lanes take one every 8, so 2 idle cycles follow every frame on both lanes of the carrier; frames of 3 words and more are not affected
   * - Stale APB request at ``presetn``
     - base, ECO, 1200, ``a0``, ``a1``, ``a2``
     - when ``presetn`` falls while an access waits for the previous handshake and the requester drops ``psel`` and ``penable`` at the reset, the core side takes an access with whatever ``paddr``, ``pwrite`` and ``pwdata`` the bus carries in the next ``pclk`` edge; on a running block it can clear ``CTRL.ENABLE`` or the counters, on a disabled one write any configuration register
   * - ``apb_pready`` between ``pclk`` edges at ``rst_n``
     - base, ECO, 1200, ``a0`` to ``a3``
     - ``apb_pready`` falls when ``rst_n`` falls in the cycle that shows a core answer; a requester that still captures it completes the access, the bridge answers it again after the reset, and the requester takes that answer for its next access, whose write is lost or whose read returns the old response
   * - answered access repeated after ``rst_n``
     - base, ECO, 1200, ``a0`` to ``a3``
     - the request stays up for two ``pclk`` cycles after the answer, so a core reset in that time, at 833.3 and 888.8 ps, makes the core side carry the answered access out again after the reset: a written register keeps the written value, a ``CTRL`` write of ``ENABLE`` leaves the block enabled, a write refused with ``PSLVERR`` lands

Every group holds two ``SDFHx1``, two each of ``INVx2``, ``BUFx2``, ``NAND2xp5``, ``NOR2xp67`` and ``XOR2xp5``, one each of ``AO22x1``, ``AOI22xp5`` and ``OAI22xp5``, and its own ``TIEHIx1`` and ``TIELOx1``, all RVT.
Inputs sit on the group's ties and outputs are open.
Each spare flop is clocked from the nearest ungated leaf of ``clk`` and is on no scan chain, so a fix that uses one changes no clock net but must stitch it into a ``clk`` chain between two flops of its own leaf.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Left after ``a1`` to ``a4``
   * - ``lane`` (each copy)
     - 9 (``spare_00`` to ``spare_08``)
     - 3 x 3 over the core
     - all 153 cells
   * - ``framing``
     - 10 (``spare_00`` to ``spare_09``)
     - 5 x 2 over the core
     - 166 of 170 cells; ``a2`` used a ``NOR2xp67`` and the ``AO22x1`` of ``spare_06`` and of ``spare_08``
   * - ``modulator``
     - 32 (``spare_00`` to ``spare_31``)
     - 14 along the DAC strip (``spare_00`` to ``spare_13``), 3 in each lane channel (``spare_14`` to ``spare_22``), 9 in the band under the lanes (``spare_23`` to ``spare_31``)
     - 508 of 544 cells, 19 groups whole; ``a1`` used both XORs of ``spare_00``, 02, 04, 06, 07, 09, 11 and 13, a buffer of ``spare_03`` and ``spare_10``, a NOR2 and the AO22 of ``spare_27`` and 12 cells of ``spare_28``; ``a3`` used a NAND2, the other NOR2 and an INV of ``spare_27``, which keeps 12 of its 17 cells; ``a4`` used the AO22 of ``spare_26``

runs/spare-groups.txt (made by ``make spare-record``) lists every group's point and every cell's master and place, the leaf of each spare flop with its clock arrival at SS and FF and its offset from the mean of the other registers on that leaf, and the spares that ``a1`` to ``a4`` used.
The maps are doc/images/spares_lane.png, spares_framing.png and spares_modulator.png, and doc/images/spares_modulator_after_a4.png shows the top's cells free and used after ``a4``.
