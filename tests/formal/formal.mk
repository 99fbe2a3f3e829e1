# FORMAL: THE a2 WINDOW TERM
# The term ready | (loaded == 1 & available) takes the builder out of PRIME. The proof shows that
# a2's framing stream never has one loaded word and nothing available in PRIME, nor one loaded word
# and a word available in a packet frame's payload, so the term without available, or a payload
# step taken on the term, behaves as a2 from reset. Its case runs the same proof on a reader that
# issues one read at a time, which must break both properties.
A2_TERM_PROOF := $(BUILD)/formal/a2_term
A2_TERM_CASE := $(BUILD)/formal/a2_term_case
A2_TERM_INPUTS := tests/formal/a2_term.sby tests/formal/framing_free_sram.sv tests/formal/framing_term_checker.sv

.PHONY: a2-term-proof a2-term-proof-case

a2-term-proof: $(A2_SOURCE)/applied $(A2_TERM_INPUTS)
	rm -rf $(A2_TERM_PROOF)
	mkdir -p $(A2_TERM_PROOF)
	FRAMING_RTL=$(A2_SOURCE)/rtl sby -f -d $(A2_TERM_PROOF)/proof tests/formal/a2_term.sby proof \
	    > $(A2_TERM_PROOF)/sby.log 2>&1 || { tail -n 20 $(A2_TERM_PROOF)/sby.log; exit 1; }
	grep -F 'DONE (PASS, rc=0)' $(A2_TERM_PROOF)/sby.log

a2-term-proof-case: $(A2_SOURCE)/applied $(A2_TERM_INPUTS) tests/cases/framing_reader_single_read.tcl
	rm -rf $(A2_TERM_CASE)
	mkdir -p $(A2_TERM_CASE)/rtl
	cp $(A2_SOURCE)/rtl/framing_*.sv $(A2_TERM_CASE)/rtl/
	tclsh tests/cases/framing_reader_single_read.tcl $(A2_SOURCE)/rtl/framing_reader.sv \
	    $(A2_TERM_CASE)/rtl/framing_reader.sv
	if FRAMING_RTL=$(A2_TERM_CASE)/rtl sby -f -d $(A2_TERM_CASE)/case tests/formal/a2_term.sby case \
	    > $(A2_TERM_CASE)/sby.log 2>&1; then echo "the proof passed a reader with one read at a time"; exit 1; fi
	grep -F 'DONE (FAIL, rc=2)' $(A2_TERM_CASE)/sby.log
	grep -F 'failed assertion' $(A2_TERM_CASE)/sby.log | grep -F 'u_term_checker.prime_window at'
	grep -F 'failed assertion' $(A2_TERM_CASE)/sby.log | grep -F 'u_term_checker.payload_window at'
