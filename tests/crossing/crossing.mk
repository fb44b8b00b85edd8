# configuration request crossing of sense_regs and sense_ring, and with BAD=1 the same on a ring
# side that starts a transfer on the rising edge of the request, which must fail
# The flow's BUILD defaults to build/flow, so the bench takes BUILD only from the command line.
CROSSING_DIR = $(if $(filter command line,$(origin BUILD)),$(BUILD),build/crossing)
CROSSING_WORK = $(CROSSING_DIR)/$(if $(BAD),bad,rtl)
.PHONY: check-crossing

check-crossing:
	rm -rf $(CROSSING_WORK)
	mkdir -p $(CROSSING_WORK)
	cp rtl/sense_ring.sv $(CROSSING_WORK)/sense_ring.sv
	$(if $(BAD),patch -s -N $(CROSSING_WORK)/sense_ring.sv tests/cases/ring_request_edge.patch)
	@timeout 60 iverilog -g2012 -s config_request_tb -o $(CROSSING_WORK)/crossing.vvp -y rtl -Y .sv \
	  rtl/sense_pkg.sv tests/crossing/config_request_tb.sv $(CROSSING_WORK)/sense_ring.sv rtl/sense_regs.sv \
	  > $(CROSSING_WORK)/build.log 2>&1 \
	  || { tail -n 10 $(CROSSING_WORK)/build.log; echo "CROSSING FAIL: iverilog stopped (see $(CROSSING_WORK)/build.log)"; exit 1; }
	@status=0; timeout 120 vvp -n $(CROSSING_WORK)/crossing.vvp > $(CROSSING_WORK)/sim.log 2>&1 || status=$$?; \
	grep -m 20 "^FAIL" $(CROSSING_WORK)/sim.log || true; \
	grep -E "^(crossing:|CROSSING)" $(CROSSING_WORK)/sim.log || true; \
	if [ $$status -eq 124 ]; then echo "CROSSING FAIL: time-out after 120 s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "CROSSING FAIL: vvp ended with status $$status (see $(CROSSING_WORK)/sim.log)"; exit 1; fi; \
	grep -q "^CROSSING PASS" $(CROSSING_WORK)/sim.log || { echo "CROSSING FAIL: no pass line in $(CROSSING_WORK)/sim.log"; exit 1; }
