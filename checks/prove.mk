# Clock gating proofs (formal/*_gating.sv say what each shows): the edge decoder's registers on the gated branch,
# and the tracking loop's status registers on the status branch. Each proof names the registers on its gated clock
# port, so the target first counts the flip-flop cells on that port and fails if a register was added that the
# proof does not name. The fault target runs each proof on a copy of the RTL with a register that may change while
# its gate is closed, and passes only if both proofs fail there. sby takes the proof's file paths from the folder
# that it runs in.
# Included ahead of the main targets, this file must not change the default goal.
PROVE_OUT = $(PROJECT_DIR)/build/formal
# proof, module, gated port, registers on it, RTL files, bad-input script
PROVES = edge_decoder_gating:edge_decoder:clk:26:edge_decoder.v,sync_cell.v:prove_load_on_level \
         tracking_loop_gating:tracking_loop:clk_status:4:tracking_loop.v:prove_status_no_events

.PHONY: prove prove-fault
prove:
	@mkdir -p $(PROVE_OUT)
	@for entry in $(PROVES); do \
	    set -- $$(echo $$entry | tr : ' '); proof=$$1; module=$$2; port=$$3; count=$$4; files=$$5; fault=$$6; \
	    sources=$$(echo $$files | sed 's#\([^,]*\)#rtl/\1#g; s#,# #g'); \
	    yosys -q -l $(PROVE_OUT)/$$proof.count.log -p "read_slang $$sources --top $$module; proc; \
	        select -assert-count $$count w:$$port %co:+[CLK] t:\$$*dff %i" > /dev/null \
	        || { echo "prove: $$module has not $$count flip-flop cells on $$port, as $$proof names"; exit 1; }; \
	    ( cd formal && sby -f -d $(PROVE_OUT)/$$proof $$proof.sby > $(PROVE_OUT)/$$proof.log 2>&1 ); \
	    tail -1 $(PROVE_OUT)/$$proof.log; \
	    grep -q "DONE (PASS" $(PROVE_OUT)/$$proof.log || { tail -20 $(PROVE_OUT)/$$proof.log; exit 1; }; \
	done

prove-fault:
	@for entry in $(PROVES); do \
	    set -- $$(echo $$entry | tr : ' '); proof=$$1; module=$$2; port=$$3; count=$$4; files=$$5; fault=$$6; \
	    out=$(PROVE_OUT)/fault/$$proof; \
	    rm -rf $$out && mkdir -p $$out/rtl $$out/formal; \
	    for file in $$(echo $$files | tr , ' '); do cp rtl/$$file $$out/rtl/; done; \
	    cp formal/$$proof.sv formal/$$proof.sby $$out/formal/; \
	    python3 tests/cases/$$fault.py rtl/$$module.v $$out/rtl/$$module.v || exit 1; \
	    if ( cd $$out/formal && sby -f -d $$out/run $$proof.sby > $$out/prove.log 2>&1 ); then \
	        echo "prove-fault: $$proof passed on a bad input"; exit 1; fi; \
	    grep -q "DONE (FAIL" $$out/prove.log \
	        || { tail -5 $$out/prove.log; echo "prove-fault: $$proof did not run to a failure"; exit 1; }; \
	    grep "failed assertion" $$out/prove.log | head -1; \
	done
	@echo "prove-fault: both proofs failed on their bad inputs, as they must"
