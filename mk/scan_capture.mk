# Scan capture test

CAPTURE_WORK ?= $(BUILD)/scan-capture

.PHONY: scan-capture scan-capture-fault

# Capture one pulse of each functional clock between two shifts
scan-capture:
	CAPTURE_DB=$(SIGNOFF_DB) CAPTURE_WORK=$(CAPTURE_WORK) scripts/scan_capture_sim.sh

# Prove that the test fails when the clk_dsp multiplexer stays on scan_clk
# The shift still passes on that netlist, so the load must be clean and
# only the clk_dsp capture may fail.
scan-capture-fault:
	$(call write_netlist,$(SIGNOFF_DB),$(CAPTURE_WORK)/fault/intact.v)
	@awk -v mux=u_clk_dsp_mux -f tb/scan/stick_clock_mux.awk $(CAPTURE_WORK)/fault/intact.v > $(CAPTURE_WORK)/fault/stuck.v
	@echo "scan-capture-fault: tied S of u_clk_dsp_mux high"
	@if CAPTURE_DB=$(SIGNOFF_DB) CAPTURE_WORK=$(CAPTURE_WORK)/fault CAPTURE_NETLIST=$(CAPTURE_WORK)/fault/stuck.v \
	  scripts/scan_capture_sim.sh; then \
	  echo "scan-capture-fault: the test passed a stuck clock multiplexer"; exit 1; \
	fi
	@grep -q '^CAPTURE FAIL: [0-9]* mismatches' $(CAPTURE_WORK)/fault/sim_dsp.log && \
	  grep -q 'shift in, 0 flops loaded wrongly' $(CAPTURE_WORK)/fault/sim_dsp.log && \
	  grep -q '^CAPTURE PASS' $(CAPTURE_WORK)/fault/sim_evt.log && \
	  grep -q '^CAPTURE PASS' $(CAPTURE_WORK)/fault/sim_apb.log || \
	  { echo "scan-capture-fault: the test failed for another reason"; exit 1; }
	@echo "scan-capture-fault: the test failed as it must"
