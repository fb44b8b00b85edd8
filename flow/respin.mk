# revision B, the metal-only respin of the routed base in the same build folder
RESPIN = $(WORK)/respin
RESPIN_VARIANT = respin
RESPIN_RESULTS = $(WORK)/results/ihp-sg13g2/$(TOP)/$(RESPIN_VARIANT)
RESPIN_LOGS = $(WORK)/logs/ihp-sg13g2/$(TOP)/$(RESPIN_VARIANT)
RESPIN_FILES = $(patsubst rtl/%,$(RESPIN)/rtl/%,$(RTL_FILES))
# the start database and its SDC; RESPIN_BASE can name another routed base, such as a read-only one
RESPIN_BASE ?= $(RESULTS)/6_final.odb
RESPIN_START = $(if $(filter $(RESULTS)/6_final.odb,$(RESPIN_BASE)),$(STAMPS)/final,$(RESPIN_BASE))

.PHONY: respin-rtl respin-lint respin-synth respin
respin-rtl: $(RESPIN)/design.json
respin-synth: $(RESPIN)/stamps/synth
respin: $(STAMPS)/respin

# The respin's steps, as the flow's stages, run again when the content of their inputs changes,
# not their dates (content_hash in the Makefile).
$(eval $(call content_hash,respin_rtl,,$(RTL_FILES) eco/revision_b.patch design.json flow/respin.mk,))

# patched sources, and a design file that names them for sign-off
$(RESPIN)/design.json: $(STAMPS)/respin_rtl.hash
	rm -rf $(RESPIN)/rtl
	mkdir -p $(RESPIN)
	cp -r rtl $(RESPIN)/rtl
	patch -d $(RESPIN) -p1 --no-backup-if-mismatch < eco/revision_b.patch
	python3 -c 'import json, os, sys; d = json.load(open("design.json")); \
	  d["files"] = [os.path.relpath(os.path.join(sys.argv[1], f), ".") for f in d["files"]]; \
	  d["bench"]["plusargs"] = [p + " +revision=B" for p in d["bench"]["plusargs"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(RESPIN) $@

SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
respin-lint: $(RESPIN)/design.json
	verilator --lint-only -Wall -Wno-fatal -Wno-MULTITOP --top-module $(TOP) $(RESPIN_FILES) $(SRAM_MODELS) $(CELL_MODELS) \
	  > $(RESPIN)/lint.log 2>&1 || true
	@! grep -E "^%Error" $(RESPIN)/lint.log

# the patched RTL synthesized as the base was, the reference of the equivalence check
$(RESPIN)/stamps/synth: $(RESPIN)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(RESPIN) RTL_FILES="$(RESPIN_FILES)"

# The change is made on the base's final database by spare cells and metal, written as the fill
# stage of its own flow variant, and finished by the stock report and GDS steps of that variant.
# The synthesis stamp and the base's final stamp move only when those stages run again.
RESPIN_INPUTS = $(RESPIN_BASE) $(RESPIN_BASE:.odb=.sdc) flow/respin.tcl flow/respin.mk flow/config.mk \
  flow/set_rc.tcl flow/fastroute.tcl constraints/$(TOP)_func.sdc
$(eval $(call content_hash,respin,$(RESPIN_START),$(RESPIN_INPUTS),$(FLOW_ARGS)))
$(STAMPS)/respin: $(STAMPS)/respin.hash $(RESPIN)/stamps/synth
	rm -rf $(RESPIN_RESULTS)
	mkdir -p $(RESPIN_RESULTS) $(RESPIN_LOGS) $(STAMPS)
	cp $(RESPIN_BASE:.odb=.sdc) $(RESPIN_RESULTS)/6_1_fill.sdc
	cp $(RESPIN_BASE:.odb=.sdc) $(RESPIN_RESULTS)/6_final.sdc
	SENSE_BASE_ODB=$(abspath $(RESPIN_BASE)) $(ORFS) FLOW_VARIANT=$(RESPIN_VARIANT) run \
	  RUN_SCRIPT=$(abspath flow/respin.tcl) RUN_LOG_NAME_STEM=6_0_respin
	$(ORFS) FLOW_VARIANT=$(RESPIN_VARIANT) do-6_report do-gds
	touch $@
