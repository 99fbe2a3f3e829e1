Metal fix a1: CTRL.OFFSET
=========================

Revision ``a1`` makes ``CTRL.OFFSET`` (Kirriemuir-MOD interface, Registers) on the top's ``a0`` layout in metal alone, with ``a0``'s spare and tie cells, and keeps the partitions of ``a0``.
This record covers the change (flow/steps/metal_eco.tcl and flow/modulator/a1.tcl), its patched sources and its first sign-off, on the commits from "Make CTRL.OFFSET in metal alone as revision a1" to "Record a1's sign-off figures".

Sources
-------

The RTL change is eco/a1/rtl.patch, and the bench and model change eco/a1/bench.patch; ``make a1-source`` applies both to a copy of rtl/, tb/ and model/ in build/a1/source, which designs/modulator-a1.json names.
rtl/, tb/ and model/ stay as released, and ``signoff lock`` passes.
In the RTL the register file gains ``ctrl_offset`` with its reset, load, refusal term and read-back, and the DAC registers take each lane's four sign bits through an XOR with it in front of the registers.
The patched top, synthesised as the base revision's was, is ``a1``'s reference netlist (build/modulator/a1/synth.v, 1,339 cells against the base revision's 1,319).

Change in the layout
--------------------

flow/modulator/a1.tcl finds the nets it needs through the registers and cells that drive them, checks each cell's master on the way, and stops where the netlist has another form than expected.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Logic
   * - ``OFFSET`` register
     - ``spare_28_flop_0`` on ``clknet_leaf_36_clk``
     - holds ``OFFSET``; QN gives its complement
   * - next state
     - ``spare_28_oai_0``, ``nand_0``, ``inv_0``
     - ``~reset & (take ? wdata[2] : offset)``, with ``take`` and ``~take`` and ``~reset`` from the ``SWAP`` register's next-state gate
   * - ``OFFSET`` for the logic
     - ``spare_28_inv_1``
     - inverts QN
   * - refusal
     - ``spare_28_xor_0``, ``nor_0``, ``nor_1``, ``aoi_0``, ``nand_1``, ``ao_0``
     - the register file's accepted term is ANDed with ``~(target_ctrl & cfg_write & (wdata[2] ^ offset) & ~(~enable & status[0]))``, which feeds every register that a write loads and ``refused_q``
   * - read-back
     - ``spare_27_nor_0``, ``ao_0``
     - ``rdata[2]`` of the response gains ``target_ctrl & offset`` unless ``refused_q``
   * - sign bits
     - both XORs of ``spare_00``, 02, 04, 06, 07, 09, 11 and 13
     - each of the 16 bit-11 registers takes its lane's bit through an XOR ahead of the AND with the reset
   * - ``OFFSET`` to the DAC strip
     - ``spare_28_buf_0``, ``spare_03_buf_0``, ``spare_10_buf_0``
     - one buffer from the register file, one over each pair of lanes

The register joins scan chain 39 between ``u_register_file.idle_cycles[0]`` and ``idle_cycles[1]``, both on its own leaf, with ``SE`` on their scan enable; it is neither on the APB chain nor behind a synchronizer.
The stage writes the top's stitch report with chain 39 at 122 flops (build/modulator/a1/scan_chains.rpt).

32 spares were used and 12 groups touched; 20 of the top's 32 groups and every partition group are whole (runs/spare-groups.txt).
Of group 28, ``flop_1``, ``buf_1`` and ``xor_1`` are left; of group 27, all but a NOR2 and the AO22.

The stage refuses any change of a cell's master, place or orientation and any new or removed cell, and destroys the wires of exactly the nets whose pins changed.
75 nets were routed again: 32 new nets, the 14 tie nets whose loads changed, and 29 existing nets that gained or lost a pin.
The router left no violation, and ``scripts/changed_layers.py`` on the ``a0`` and ``a1`` DEF files finds those 75 nets and no other with different wires, no cell and no supply net changed, and differences on these layers, the masks that the fix cuts::

    layer M2   pieces added or removed 490
    layer M3   pieces added or removed 455
    layer M4   pieces added or removed 143
    layer M5   pieces added or removed 87
    layer M6   pieces added or removed 27
    layer M7   pieces added or removed 12
    layer V1 to V6: 302, 460, 161, 62, 29, 24

M1 and the base layers are unchanged, and sign-off's ``frozen`` holds ``base_layers``, ``pins``, ``outline`` and ``clock_tree`` to ``a0``.

Sign-off
--------

modulator-a1 gave SIGNOFF PASS with ``--record`` on the final patches: equiv and rtl prove the routed netlist against the patched synthesis and the patched RTL, and the patched bench, coverage, mutants and gate simulation of the final netlist pass::

    PASS  equiv        6 of 6 items passed, 70 s
    PASS  frozen       4 of 4 items passed, 115 s
    PASS  rtl          6 of 6 items passed, 210 s
    PASS  gatesim      24 of 24 items passed, 418 s
    PASS  mutants      2 of 2 items passed, 873 s
    SIGNOFF PASS modulator-a1: 30 passed; not applicable: antenna, rebuilt, faults, record

A first run, on an earlier version of the bench patch, passed as well; the bench patch then grew by the format checks in saturation, widths and core_reset, and this run replaced it.
Its mutant run leaves 7 (framing reader), 91 and 94 (control) as survivors, within the bar; they are the released top's survivors 6, 91 and 94 (the patch moves the numbering), and none lies in the new logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a0``
     - ``a1``
   * - Setup at SS, top
     - +70.6 ps
     - +70.4 ps
   * - Hold at SS / FF, top
     - +28.1 / +6.7 ps
     - +28.0 / +6.7 ps
   * - Flat timing, setup at SS / hold at FF
     - +4.1 / +7.1 ps
     - +4.1 / +6.4 ps
   * - Clock insertion / skew across the hierarchy at SS
     - 289.0 / 46.4 ps
     - 289.3 / 46.6 ps
   * - Power at the workload, block
     - 163.24 mW
     - 163.25 mW
   * - Static IR drop, top
     - 1.761%
     - 1.761%
   * - Wire length, top
     - 71,639 um
     - 72,623 um

Flat hold at FF fell by 0.7 ps, on the scan input of ``u_register_file.response_rdata[19]``, the first flop of the changed chain 39.

Paths of the change, from the stage's own timing after extraction (build/modulator/a1/change_paths.rpt):

* The worst setup path of the ``OFFSET`` register runs from it through the buffers to the strip and ``spare_09_xor_1`` to ``dac_data[119]``: +97.6 ps at SS. The strip buffers' outputs slew at 227 and 196 ps, under the 320 ps limit.
* Into the register, the worst setup path is from ``cfg_wdata[1]`` through the refusal to its D pin, +90.9 ps at SS; its worst hold paths are +64.6 ps at FF (from the core reset register) and +70.1 ps (its own feedback).
* Out of the register, the worst hold path is the scan stitch to ``idle_cycles[1]``, +44.3 ps at FF.
* The 16 sign bits: setup +97.6 to +176.9 ps at SS, hold +97.6 to +162.5 ps at SS and +45.2 to +73.7 ps at FF.

Own checks
----------

With ``REVISION=a1`` the project's scripts take the top's ``a1`` layout with the partitions' ``a0`` layouts, the chain lengths from ``a1``'s own stitch report and the patched RTL and benches.
Scan shift through all 42 chains (chain 39 at 122), the four-state run of the patched RTL and of the netlists, flat timing, the clock check, the SLVT share, the lane's input budgets and the floorplan checks all pass.
Each has its failing case on ``a1`` (``make a1-cases``): the ``OFFSET`` register taken out of its chain again fails the shift of chain 39 at 122 flops, with the output following at 121; the lane FIFO without its level reset fails the four-state run of the patched RTL; flat timing at 800 ps and a lane word budget of 20% fail on ``a1``'s layouts; and the grade's top against ``a1`` fails the layer comparison, since cells were added.
