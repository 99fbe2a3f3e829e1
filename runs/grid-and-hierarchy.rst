Partition grids, the top's grid and the hierarchy checks
========================================================

IR drop
-------

With 3 mW added to each register file, the first full sign-off of the framing partition missed its 0.75% share on VSS, and the top's first full run missed its 1.75% share on both rails.

The framing drop map showed hot spots at all four register-file clock buffers.
Rows stop 2 um short of each register file, and the regular 5.4 um M5 pitch could leave those row ends up to 5 um of M1 and M2 rail from a strap; the clock buffer there drew 43 uA along it.
The pitch also left two of the framing register files with a single strap of a net over them, and the lane had the same weakness at one clock buffer.
Each register file now gets M5 strap pairs over the row ends beside it and over its own edges, unless a regular pair is already there.

At the top, sign-off feeds each partition at the middle of its full-height M5 supply pins, and 9.8 mV fell along 1.7 um of pin before the nearest M6 strap, while up to 4.5 mA ran along M8 to each M9 crossing.
An M6 strap of each net now crosses every partition within 0.35 um of its middle height, and M8 and M9 went from a 21.6 um to a 10.8 um pitch.

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Share
     - Before
     - After
   * - framing VDD
     - 0.75%
     - 0.696%
     - 0.382%
   * - framing VSS
     - 0.75%
     - 0.799%
     - 0.385%
   * - lane VDD
     - 0.75%
     - 0.563%
     - 0.382%
   * - lane VSS
     - 0.75%
     - 0.511%
     - 0.385%
   * - top VDD
     - 1.75%
     - 2.37%
     - 1.43%
   * - top VSS
     - 1.75%
     - 2.67%
     - 1.51%

Sign-off counts each register file at 8.9 mW: the 5.9 mW that its Liberty view gives at the workload plus the 3 mW that the specification assumes. That is pessimistic, and the figures rest on a typical-only macro model, so they are estimates.
Every level still routes with no violation. The denser top grid raised the DRC markers in rules that stock blocks break too (not judged) from 49,945 to 65,042.

Hierarchy checks
----------------

``make hierarchy-checks`` reads every level's routed netlist and parasitics under the top, each lane copy at its instance.
Lines from its run on the layouts of commit "Add the partition grid fix, the hierarchy checks, the trial ECO stage, and mutants in CI"::

    PASS  setup         func  SS setup WNS     0.0 ps  TNS       0.0 ps  worst slack 54.2 ps at u_apb_bridge.prdata[14]$_SDFF_PP0_/D
    PASS  hold          func  FF hold  WNS     0.0 ps  TNS       0.0 ps  worst slack 6.0 ps at u_apb_bridge.request_wdata[7]$_DFF_P_/SI
    PASS  insertion     SS: latest 256.8 ps at u_framing/g_stream[1].u_stream.u_buffer.g_macro[1].u_sram.u_macro/rclk (at most 595), 14690 sinks in 6 groups
    PASS  spread        SS: 25.1 ps from u_dac_registers.dac_data[91]$_SDFF_PP0_/CLK (231.7) to u_framing/g_stream[1].u_stream.u_buffer.g_macro[1].u_sram.u_macro/rclk (256.8), at most 100
    NOTE  slew          no constraints set a clock-path transition limit (set_max_transition -clock_path), so clock slews are not judged here
    PASS  SLVT is 11.0% of the design's cells, every partition copy counted (at most 28%)
    PASS  channels      5 channels between partitions, the widest 10.80 um between u_framing and u_lane1 (at most 12)

Each check failed on its case: an 800 ps clock gave a flat WNS of -71.7 ps, a lane clock root 100 times more resistive gave 138 ps of spread, lanes swapped to SLVT gave 61.0%, a lane moved 3 um east gave a 12.94 um channel, and a 10 ps clock-path transition limit found 16,616 pins over.
Hold at FF is thin at every level (6.0 ps flat, 5.4 ps at the top, 4.5 to 6.0 ps inside the partitions).

Power-up reset
--------------

The four-state run found that with both resets at their minimum lengths the core side could leave reset before the APB side had cleared the bridge's request, and carry out an access that nobody issued.
The specification now requires ``rst_n``, when asserted with ``presetn``, to span two ``pclk`` cycles, and the run passes on RTL and netlist at that length.
