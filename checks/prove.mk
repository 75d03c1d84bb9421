# Clock gating proof of the edge decoder (formal/edge_decoder_gating.sv says what it shows). The proof names each
# register on the decoder's gated clock port, so the target first counts the flip-flop cells on that port and fails
# if a register was added that the proof does not name. The fault target runs the proof on a copy of the RTL whose
# sweep configuration loads outside the gate's enable, and passes only if the proof fails there. sby takes the
# proof's file paths from the folder that it runs in.
# Included ahead of the main targets, this file must not change the default goal.
PROVE_OUT = $(PROJECT_DIR)/build/formal
PROVE_REGISTERS = 26

.PHONY: prove prove-fault
prove:
	@mkdir -p $(PROVE_OUT)
	yosys -q -l $(PROVE_OUT)/count.log -p "read_slang rtl/edge_decoder.v rtl/sync_cell.v --top edge_decoder; proc; \
	    select -assert-count $(PROVE_REGISTERS) w:clk %co:+[CLK] t:\$$*dff %i" > /dev/null
	cd formal && sby -f -d $(PROVE_OUT)/edge_decoder_gating edge_decoder_gating.sby > $(PROVE_OUT)/prove.log 2>&1 \
	    || { tail -20 $(PROVE_OUT)/prove.log; exit 1; }
	@tail -1 $(PROVE_OUT)/prove.log
	@grep -q "DONE (PASS" $(PROVE_OUT)/prove.log

prove-fault:
	@rm -rf $(PROVE_OUT)/fault && mkdir -p $(PROVE_OUT)/fault/rtl $(PROVE_OUT)/fault/formal
	cp rtl/sync_cell.v $(PROVE_OUT)/fault/rtl/
	cp formal/edge_decoder_gating.sv formal/edge_decoder_gating.sby $(PROVE_OUT)/fault/formal/
	python3 tests/cases/prove_load_on_level.py rtl/edge_decoder.v $(PROVE_OUT)/fault/rtl/edge_decoder.v
	@if cd $(PROVE_OUT)/fault/formal && sby -f -d $(PROVE_OUT)/fault/run edge_decoder_gating.sby \
	    > $(PROVE_OUT)/fault/prove.log 2>&1; then \
	    echo "prove-fault: the proof passed on a decoder that loads outside the gate's enable"; exit 1; fi
	@grep -q "DONE (FAIL" $(PROVE_OUT)/fault/prove.log \
	    || { tail -5 $(PROVE_OUT)/fault/prove.log; echo "prove-fault: the proof did not run to a failure"; exit 1; }
	@grep "failed assertion" $(PROVE_OUT)/fault/prove.log | head -1
	@echo "prove-fault: the proof failed on the bad input, as it must"
