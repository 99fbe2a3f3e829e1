Kirriemuir-MOD interface
========================

This document gives what is seen at the ports and registers of ``modulator`` and of its partitions, fully enough to verify from.
Times are in cycles of the clock that the port belongs to.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - core clock
   * - ``rst_n``
     - in
     - async
     - core reset, active low, at least 8 ``clk`` cycles, and at least 2 ``pclk`` cycles when asserted together with ``presetn``
   * - ``pclk``
     - in
     -
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low, at least 4 ``pclk`` cycles
   * - ``s0_axis_tdata[63:0]``, ``s0_axis_tvalid``, ``s0_axis_tlast``
     - in
     - ``clk``
     - frame input 0
   * - ``s0_axis_tready``
     - out
     - ``clk``
     - frame input 0 ready
   * - ``s1_axis_*``
     - as stream 0
     - ``clk``
     - frame input 1
   * - ``dac_data[191:0]``
     - out
     - ``clk``
     - samples, lane n in bits [48n+47:48n]
   * - ``dac_valid[3:0]``
     - out
     - ``clk``
     - bit n: lane n's samples carry signal
   * - ``dac_frame[3:0]``
     - out
     - ``clk``
     - bit n: lane n's samples start a frame
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - APB requester side
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - APB completer side
   * - ``scan_en``, ``test_mode``
     - in
     -
     - 0 in mode ``func``, 1 in mode ``shift``
   * - ``scan_in[41:0]``, ``scan_out[41:0]``
     - in, out
     - ``clk``, ``pclk``
     - scan chains, mode ``shift`` only

Scan chains 0 to 31 are lane n's chains 8n to 8n+7, chains 32 to 37 are the framing partition's, chains 38 to 40 are the top's ``clk`` chains and chain 41 its ``pclk`` chain.
``test_mode`` is the test enable of every clock gate.

Frame inputs
~~~~~~~~~~~~

AXI4-Stream without ``tkeep``, ``tstrb``, ``tid``, ``tdest`` or ``tuser``: every bit of every word is data, and ``tlast`` marks the last word of a packet.
A word is transferred on a rising edge of ``clk`` where ``tvalid`` and ``tready`` are both high.
``tready`` may be low for any number of cycles: when the ingress buffer or its table of packet ends is full, while ``rst_n`` is low and until the framing partition is out of reset.
``tready`` is registered and falls once the buffer holds more than 252 words or the table more than 13 packet ends.
A source that keeps sending fills them to 256 words and 16 ends with the words in flight, but a source that sends a 1-word packet every 20 cycles while the block is disabled gets only 14 packets in.
``tready`` rises at the fourth ``clk`` edge after ``rst_n`` rises; a partition's ``in_ready`` rises at the second ``clk`` edge after its own ``rst_n`` rises.
``tready`` is low from the moment ``rst_n`` falls, because the top gates it with the asynchronous reset, so no word is taken while the logic behind the port is in reset.
After each reset the words up to and including the first one with ``tlast`` are taken and dropped.

DAC samples
~~~~~~~~~~~

``dac_data``, ``dac_valid`` and ``dac_frame`` change only on rising edges of ``clk`` and come straight from registers.
They are 0 while the core is in reset, where ``OFFSET`` is 0, and carry no signal until the first frame reaches the output.
With ``OFFSET`` at 1 a sample that carries no signal reads 0x800.
Bit layout of lane n's slice: I0 [11:0], Q0 [23:12], I1 [35:24], Q1 [47:36], sample 0 first in time.

APB
~~~

APB3 completer with wait states.
``apb_pready`` and ``apb_pslverr`` come from registers of the bridge and change only on rising edges of ``pclk``, apart from falling with ``presetn``, with which the top gates them, so no access completes while the APB side is in reset.
An access to a core register crosses to ``clk`` through a four-phase handshake and completes with 4 or 5 wait states at the nominal clocks, also when it is set up in the cycle after the previous core access's answer; an access to ``ID`` or ``BRIDGE`` completes with one wait state.
Revisions before ``a4`` take up to 6 wait states for an access set up within two ``pclk`` cycles of the previous core access's answer.
A requester that keeps a transfer up across ``presetn`` has it carried out again after the reset.
Only word accesses are defined: ``apb_paddr[1:0]`` is ignored, and there are no byte strobes.

Registers
---------

Addresses are byte addresses.
``PSLVERR`` is set, with no effect and read data 0, for an address with no register.
Registers marked *config* can be written only while ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1; at other times a write to them is refused with ``PSLVERR`` and changes nothing.
Reads are never refused.
A write to a counter clears it, whatever the data.
Reserved bits read 0 and ignore writes.

APB side
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B4D0100
     - identification
   * - 0x004
     - ``BRIDGE``
     - RO
     - 0x1
     - bit 0 ``CORE_RESET``: 1 from the moment ``rst_n`` falls until the core side has been seen running again; a read returns it as it stood at the ``pclk`` edge that starts its access phase, and reads 0 for an access phase that starts at the fourth ``pclk`` edge after ``rst_n`` rises or later (at the third where ``rst_n`` rises at least 4 ``clk`` cycles before the first)

Core side, top
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x010
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``ENABLE``, bit 1 ``SWAP`` (config), bit 2 ``OFFSET`` (config, from revision ``a1`` on)
   * - 0x014
     - ``STATUS``
     - RO
     - 0x7
     - bit 0 ``IDLE``, bit 1 ``GEOMETRY0_OK``, bit 2 ``GEOMETRY1_OK``

``STATUS`` reads 0x7 after reset, since the reset geometries are legal.
``IDLE`` is 1 once both partitions have reported idle for 8 cycles in a row, which covers the last word on its way from the framing partition to a lane.
``IDLE`` is 0 while ``CTRL.ENABLE`` is 1.
``GEOMETRY0_OK`` and ``GEOMETRY1_OK`` follow a geometry write within 12 cycles.

A write to ``CTRL`` that changes ``SWAP`` while the block is not disabled and idle is refused whole.
A write that sets ``ENABLE`` while a stream's geometry is not legal is refused whole.
A write that clears ``ENABLE`` and leaves ``SWAP`` as it is is always taken.

``OFFSET`` exists from revision ``a1`` on, the first metal fix of the tape-out database; in the base, ECO, grade and ``a0`` revisions bit 2 reads 0 and a write to it is ignored.
With ``OFFSET`` at 0 the DAC samples are two's complement.
With ``OFFSET`` at 1 every 12-bit sample on ``dac_data`` is offset binary, its bit 11 inverted (the value plus 2048), in all 16 samples of the four lanes.
``dac_valid``, ``dac_frame`` and the lanes' own outputs do not change.
The inversion sits in front of the DAC registers, so ``dac_data`` still comes straight from registers and a taken write applies to samples registered from the next cycle on.
Like ``SWAP``, a write that changes ``OFFSET`` while the block is not disabled and idle is refused whole, so that no frame changes format midway.
A write that clears ``ENABLE`` and leaves ``SWAP`` and ``OFFSET`` as they are is always taken, so a disable must carry the current ``OFFSET``.
Writes to ``ID``, ``BRIDGE``, ``STATUS`` and ``LEVEL`` are refused with ``PSLVERR``.

Core side, framing (stream s at 0x100 + 0x40 * s)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``SYMBOL_BITS``
     - RW config
     - 2
     - [2:0] bits a data symbol, 1 to 5
   * - 0x04
     - ``HEADER_WORDS``
     - RW config
     - 8
     - [7:0]
   * - 0x08
     - ``PAYLOAD_WORDS``
     - RW config
     - 64
     - [7:0]
   * - 0x0C
     - ``PILOT_PERIOD``
     - RW config
     - 0
     - [7:0] payload words between pilot blocks, 0 for none
   * - 0x10
     - ``PILOT_WORDS``
     - RW config
     - 1
     - [7:0] words a pilot block
   * - 0x14
     - ``HEADER_PATTERN``
     - RW config
     - 0x1ACFFC1D
     - [31:0], bit i for header slot i mod 32
   * - 0x18
     - ``FILL_TIMEOUT``
     - RW config
     - 4096
     - [15:0] cycles
   * - 0x20
     - ``FRAMES``
     - counter
     - 0
     - [15:0] frames sent, fill frames included, wrapping
   * - 0x24
     - ``FILLS``
     - counter
     - 0
     - [15:0] fill frames sent, wrapping
   * - 0x28
     - ``PADDED``
     - counter
     - 0
     - [15:0] frames padded because ``tlast`` came early, wrapping
   * - 0x2C
     - ``TRUNCATED``
     - counter
     - 0
     - [15:0] frames whose packet had words to spare, wrapping

Core side, lane n at 0x400 + 0x100 * n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00 + 4k, k = 0 to 31
     - ``TABLE[k]``
     - RW config
     - 0
     - [11:0] I, [27:16] Q, two's complement
   * - 0x80
     - ``TAP0``
     - RW config
     - 0
     - [11:0] two's complement, 10 fractional bits
   * - 0x84
     - ``TAP1``
     - RW config
     - 1024
     - as ``TAP0``
   * - 0x88
     - ``TAP2``
     - RW config
     - 0
     - as ``TAP0``
   * - 0x90
     - ``UNDERRUNS``
     - counter
     - 0
     - [15:0] symbol periods lost inside a frame, saturating; cycles without a word count only when the next word continues the frame, and a clear inside a gap drops the cycles before it
   * - 0x94
     - ``LEVEL``
     - RO
     - 0
     - [8:0] words in the macros not yet read (up to three more sit in the read registers)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB access to a core register while ``rst_n`` is low, ``presetn`` high
     - waits with ``apb_pready`` low; carried out after the core reset ends, on reset values
   * - ``rst_n`` falls while a core access is in flight
     - the bridge sees the fall at the next ``pclk`` edge; unless it registers the access's answer at that edge, the access waits with ``apb_pready`` low, is carried out after the core reset ends and is answered once; a write whose register was reset is written again, so the register holds the written value
   * - ``rst_n`` falls in the ``pclk`` cycle before the edge that registers a core access's answer
     - the answer stands, for an access that the core side carried out before the fall, and ``apb_pready`` is high in that one cycle of the core reset; the access is not carried out again, so a register that it wrote holds its reset value after the core reset and a refused write stays refused
   * - ``rst_n`` falls in the ``pclk`` cycle that shows a core access's answer (``apb_pready`` high) or later
     - the access completes with that answer and is not carried out again, so a register that it wrote, or that a refused write left unchanged, holds its reset value after the core reset; an access set up in the next cycle is carried out and answered for itself
   * - ``presetn`` falls while a core access is in flight
     - the APB side returns to idle without ``apb_pready``; a request already raised stays up until the core side acknowledges it, so the access takes effect exactly once; no new request is sent until that acknowledge has dropped
   * - APB access to ``ID`` or ``BRIDGE`` during a core reset
     - completes normally
   * - config write while enabled or not idle
     - refused with ``PSLVERR``, no change
   * - ``CTRL.ENABLE`` cleared while frames run
     - each stream stops at its next pair boundary; writes are accepted once ``STATUS.IDLE`` is 1
   * - counter write in the cycle in which the counter would count
     - the counter reads 0 afterwards; that event is not counted
   * - FIFO write and read on one word
     - cannot happen: a word is read at least one cycle after it is written, because a word is read only when the FIFO count, which counts it one cycle after its write, includes it
   * - both markers of a carrier in one cycle
     - released in the next cycle, with no hold
   * - one marker of a carrier held while the other lane's marker comes in the same cycle as the release of the other carrier
     - the carriers' channels are independent
   * - ``tlast`` on the word that completes the payload
     - exact packet, no count
   * - packet shorter than the payload
     - padded with zero bits, ``PADDED`` counts it
   * - packet longer than the payload
     - excess words dropped up to ``tlast``, ``TRUNCATED`` counts it
   * - source pause while a payload is incomplete
     - the frame is not started until the payload or ``tlast`` is buffered
   * - stream sent an X frame and nothing follows for ``FILL_TIMEOUT`` cycles
     - a fill frame is sent to Y; the count starts when the X frame's last word leaves the builder, 0 means at once, and a packet whose payload is buffered by the cycle of the timeout wins over the fill
   * - a counted event and a clear of that counter in one cycle
     - the counter reads 0; counters count when the frame's last word leaves the builder

Partition ports
---------------

Every partition port is registered inside the partition.

``lane``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - clock, synchronized core reset (retimed once inside)
   * - ``in_valid``, ``in_data[63:0]``
     - in
     - lane word from the framing partition
   * - ``in_ready``
     - out
     - registered almost-full flag, low at 248 words or more
   * - ``out_data[47:0]``, ``out_valid``, ``out_frame``
     - out
     - samples, as ``dac_*``
   * - ``align_marker``
     - out
     - one-cycle pulse: a frame-start word entered the look-ahead register
   * - ``align_release``
     - in
     - one-cycle pulse: start the held frame
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[6:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration access; ``cfg_addr`` is the word offset (byte offset / 4); accesses come at least 3 cycles apart, and a read returns what every earlier write left
   * - ``cfg_rdata[31:0]``
     - out
     - read data, valid from the second cycle after ``cfg_valid`` and held until the next read
   * - ``status_idle``
     - out
     - no word in the input register, the macros or the read registers, and ``out_valid`` low
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - scan

``framing``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - clock, synchronized core reset (retimed once inside)
   * - ``s0_axis_*``, ``s1_axis_*``
     - as the top's
     - stream inputs (``tready`` ungated)
   * - ``xbar0_valid`` to ``xbar3_valid``, ``xbar0_data[63:0]`` to ``xbar3_data[63:0]``
     - out
     - lane words for lanes 0 to 3, from registers; ``xbar<n>_data`` holds the last word sent while ``xbar<n>_valid`` is low, so that the channel to the lanes is still between words
   * - ``xbar0_ready`` to ``xbar3_ready``
     - in
     - each lane's ``in_ready``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[6:0]``, ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - in, out
     - as the lane's; stream s at word offsets 16s to 16s + 15
   * - ``cfg_enable``, ``cfg_swap``
     - in
     - ``CTRL.ENABLE`` and ``CTRL.SWAP``
   * - ``status_idle``
     - out
     - registered: high in a cycle when, in the cycle before, both streams were stopped at a pair boundary and not building and every ``xbar<n>_valid`` was low
   * - ``status_geometry_ok[1:0]``
     - out
     - bit s: stream s's geometry is legal
   * - ``scan_en``, ``test_mode``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, in, in, out
     - scan
