Surviving mutants of the framing partition
==========================================

At the framing partition the sign-off's default draw of mutants left five survivors (26 of 30 and 19 of 20 caught, over the bars of 85% and 70%).
We ran ``signoff run signoff/framing.toml --only lock,design,bench,mutants,coverage`` before and after a change of the testbench on commit "Set the ECO period ahead of the tool includes, whose rule names use it".

Survivor 102 (``framing_reader.sv``, ``head_enough`` stuck at 0) makes a stream wait for a packet's ``tlast`` even when its whole payload is buffered, which the specification forbids (Frame format).
The ``pause`` run now ends with one pair per stream whose Y packet is two words too long and holds back its tail for 1,500 cycles after the payload, and it fails if a pair has not started before that tail is sent.
On the design the pairs start about 80 cycles after their payloads; on the mutant the run fails::

    ERROR 21853.137 ns cycle 23599: stream 0: a buffered payload waited 1500 cycles for the tail of its packet
    BENCH FAIL 1 errors in test pause

The control draw is now caught 20 of 20, and the bench grew by 2,149 cycles (0.5%).
The bench still passes at every level.

The other four change an output of the partition but nothing at the top's ports, which the top-level bench alone could not show:

* 6, ``lane_valid == '0`` stuck at 1 in the idle flag: the flag rises one cycle early only while a frame's last word sits in a crossbar register, and the lane that takes the frame is then not idle for another 15 cycles or more, so ``STATUS.IDLE`` (eight idle cycles in a row) is unchanged.
* 7, the clock of one configuration register's clock gate inverted: the register loads half a cycle early with the same data, while writes are accepted only with framing disabled and idle, and the next core access comes dozens of cycles later. It is a half-cycle timing path, which static timing of the netlist judges and a zero-delay simulation of the RTL cannot.
* 9, lane 2's crossbar data register loading every cycle: the data differs only while ``xbar2_valid`` is low, when the lane does not write its FIFO.
* 31, bit 2 of the pilot slot constant inverted: the lane maps every pilot slot to the same point without reading its index.

As evidence, not a proof, a bound-in monitor outside the repository hashed every top output on every clock edge in all 12 bench runs, on the sign-off run's mutated netlist with no mutant and with each of 6, 7, 9 and 31, and all 60 hashes matched.

Partition bench
---------------

The framing partition is hardened and handed over with its own views, so its ports are an interface of their own.
tests/framing/framing_tb.sv is a self-checking bench of ``framing`` alone, which the three framing configurations run as an extra bench (three runs, under a second in all).
It checks every lane word against the model's word stream for each lane, the X and Y order and fill frames, ``status_idle``, ``status_geometry_ok`` and configuration read-back in every cycle where they are defined, and it drives every input with random values until 75% of the period, where the partition's input budget lets it settle.
The interface document now defines two outputs that it left open: ``xbar<n>_data`` holds the last word sent while ``xbar<n>_valid`` is low, as the crossbar's data registers load only with a word, and ``status_idle`` is a register that is low in the cycle after any lane word.
Both are what the RTL has done since freeze; the RTL is unchanged.

``signoff run signoff/framing.toml --only lock,design,bench,mutants,coverage`` with the bench, on commit "Keep wires only for threshold swaps, time the lane's input bits, and document the grade" and the bench's files beside it::

    6,all,caught,"framing_tb.test=reset,seed=3,...","rtl/framing.sv:194: 'lane_valid == '0' stuck at 1 ..."
    7,all,survived,,rtl/clock_gate.sv:9: ... inverted at pin CLK of u_config.g_stream[0].g_register[1].u_clock_gate.u_icg
    9,all,caught,"framing_tb.test=reset,seed=3,...","rtl/framing_crossbar.sv:46: u_crossbar.g_lane[2].load stuck at 1 ..."
    31,all,caught,"framing_tb.test=reset,seed=3,...","rtl/framing_builder.sv:221: bit 2 of a constant inverted ..."
    PASS  mutants      2 of 2 items passed

With the partition bench the draw is caught 29 of the 30 counted over all modules (three more were drawn, proved equivalent by the sign-off's own analysis and replaced) and 20 of 20 in control logic. The top-level bench alone catches 26 of 30 (86.7%), which is what binds at a release, where extra benches do not count.
Before the two definitions were added, the bench caught 31 and not 6 or 9; a run of each mutant beside the design over 150 seeds showed that 6 changed only ``status_idle`` and 9 only ``xbar2_data`` while ``xbar2_valid`` was low, and a k-induction proof at the crossbar showed that 9 never changes the data while valid is high.
22 other deliberately broken copies of the RTL, among them registers that sample at the falling clock edge, idle-flag faults and read-back faults, each failed at least one run of the bench, and the unchanged RTL passed 300 seeds of each test.
The sign-off's gate-level check runs no extra bench, so the three runs were also made by hand on the synthesized and final netlists, from three random starts and from all ones, and passed.

Mutant 7 stays a survivor.
The inverted gate loads ``access_wdata`` from an internal register that is stable for the whole cycle, so no input timing reaches it; its only effect at the ports is ``status_geometry_ok[0]`` changing one cycle earlier after a write, and the interface gives that flag no exact latency (the top reads it within 12 cycles).
It is a half-cycle timing fault, which static timing of the netlist judges, and we list it as a weakness of the bench rather than fix a latency that the top does not need.
