SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4
BUILD ?= build/flow
export FLOW_HOME PDK_ROOT NUM_CORES

TOP = sense
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
CLOCK_PS = 8333

# RTL_FILES can be given on the command line to try a netlist before design.json lists the sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

WORK = $(abspath $(BUILD))
SYNTH_DIR = $(WORK)/synth
STAMPS = $(WORK)/stamps
RESULTS = $(WORK)/results/ihp-sg13g2/$(TOP)/base
REPORTS = $(WORK)/reports/ihp-sg13g2/$(TOP)/base
LOGS = $(WORK)/logs/ihp-sg13g2/$(TOP)/base
# FLOW_ARGS passes ORFS settings for a trial, such as FLOW_ARGS="PLACE_DENSITY=0.6"
FLOW_ARGS ?=
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(WORK) SENSE_SYNTH_DIR=$(SYNTH_DIR) $(FLOW_ARGS)
OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit

SYNTH_INPUTS = $(RTL_FILES) synth/sense_synth.tcl synth/abc.script $(KIT)/cells_latch.v \
  $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/kept.txt flow/config.mk constraints/sense_func.sdc \
  flow/keep.tcl flow/scan_replace.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb flow/config.mk constraints/sense_func.sdc \
  flow/pins.tcl flow/scan_stitch.tcl flow/spares.tcl flow/ties.tcl flow/bank_registers.tcl flow/bank_release.tcl flow/set_rc.tcl
REPORT_INPUTS = $(RESULTS)/3_place.odb constraints/sense_func.sdc constraints/sense_shift.sdc \
  flow/report_place.tcl flow/fastroute.tcl flow/set_rc.tcl
CTS_INPUTS = $(RESULTS)/3_place.odb flow/config.mk constraints/sense_func.sdc flow/pre_cts.tcl flow/post_cts.tcl flow/delay_cell.tcl flow/set_rc.tcl
ROUTE_INPUTS = $(RESULTS)/4_cts.odb flow/config.mk flow/fastroute.tcl flow/grt_repair.tcl flow/diodes.tcl flow/set_rc.tcl
ECO_INPUTS = $(RESULTS)/5_4_route_pre_eco.odb flow/config.mk flow/fastroute.tcl flow/eco.tcl flow/delay_cell.tcl flow/diodes.tcl flow/set_rc.tcl flow/shift_hold.tcl \
  constraints/sense_func.sdc constraints/sense_shift.sdc
FINAL_INPUTS = $(RESULTS)/5_route.odb flow/config.mk

.PHONY: all synth floorplan place cts route eco final signoff check-floorplan ci-place signoff-early clean FORCE
all: place

# A stage runs again when the content of its inputs changes. Each hash file is rewritten only
# when the hash moves, so make can compare its date with the stage stamp.
define content_hash
$(STAMPS)/$(1).hash: FORCE $(2)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(3) /dev/null; echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_hash,synth,,$(SYNTH_INPUTS),$(RTL_FILES) $(CELL_LIB) $(MACRO_LIBS) $(CLOCK_PS) $(DONT_USE)))
$(eval $(call content_hash,floorplan,$(STAMPS)/synth,$(FLOORPLAN_INPUTS),$(FLOW_ARGS)))
$(eval $(call content_hash,place,$(STAMPS)/floorplan,$(PLACE_INPUTS),$(FLOW_ARGS)))
$(eval $(call content_hash,report,$(STAMPS)/place,$(REPORT_INPUTS),))
$(eval $(call content_hash,cts,$(STAMPS)/place,$(CTS_INPUTS),$(FLOW_ARGS)))
$(eval $(call content_hash,route,$(STAMPS)/cts,$(ROUTE_INPUTS),$(FLOW_ARGS)))
# A round of the routed ECO runs only where the last one left a miss (it stops after reading the
# last extraction otherwise). The third is for a driver that one size up left over its limit.
ECO_ROUNDS = 3
$(eval $(call content_hash,eco,$(STAMPS)/route,$(ECO_INPUTS),$(FLOW_ARGS) rounds=$(ECO_ROUNDS)))
$(eval $(call content_hash,final,$(STAMPS)/eco,$(FINAL_INPUTS),$(FLOW_ARGS)))

synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
place: $(STAMPS)/report
cts: $(STAMPS)/cts
route: $(STAMPS)/route
eco: $(STAMPS)/eco
final: $(STAMPS)/final

$(STAMPS)/synth: $(STAMPS)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	SENSE_TOP=$(TOP) SENSE_SYNTH_DIR=$(SYNTH_DIR) SENSE_RTL_FILES="$(RTL_FILES)" \
	SENSE_CELL_LIB=$(CELL_LIB) SENSE_MACRO_LIBS="$(MACRO_LIBS)" SENSE_DONT_USE="$(DONT_USE)" \
	SENSE_LATCH_MAP=$(KIT)/cells_latch.v SENSE_ABC_SCRIPT=synth/abc.script SENSE_CLOCK_PS=$(CLOCK_PS) \
	TMPDIR=/tmp yosys -c synth/sense_synth.tcl > $(SYNTH_DIR)/yosys.log 2>&1 || { tail -20 $(SYNTH_DIR)/yosys.log; exit 1; }
	@grep -E "Chip area|cells$$" $(SYNTH_DIR)/stat.txt
	@cat $(SYNTH_DIR)/units.txt
	touch $@

# The placed results stay: the place stage hashes the floorplan database, so it runs again
# only when the new floorplan differs.
$(STAMPS)/floorplan: $(STAMPS)/floorplan.hash
	rm -f $(RESULTS)/1_* $(RESULTS)/2_*
	$(ORFS) do-yosys do-1_synth do-floorplan
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_synth.v
	touch $@

$(STAMPS)/place: $(STAMPS)/place.hash
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	touch $@

# A stage that removes the results of later stages removes their stamps as well, since a later
# stage whose inputs come out the same again would otherwise keep its stamp without its results.
$(STAMPS)/cts: $(STAMPS)/cts.hash
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(STAMPS)/route $(STAMPS)/eco $(STAMPS)/final
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route: $(STAMPS)/route.hash
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(STAMPS)/eco $(STAMPS)/final
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_route_pre_eco.odb
	touch $@

# The timing ECO on the routed database (flow/eco.tcl) writes 5_route.odb again, one round to a
# session. It times sign-off's own extraction: of the pre-ECO database here, and of each round's
# database at the end of that round.
# A round that fails is reported in eco_failed.txt and the build goes on from the last database
# written, so that sign-off still judges the routed design; the record names such a run.
ECO_PARASITICS = $(WORK)/eco_parasitics
SIGNOFF_EXTRACT = signoff run signoff/$(TOP).toml --only parasitics -j $(NUM_CORES) -D build=$(WORK)
$(STAMPS)/eco: $(STAMPS)/eco.hash
	rm -rf $(RESULTS)/6_* $(RESULTS)/5_route.odb $(ECO_PARASITICS) $(WORK)/eco_failed.txt $(STAMPS)/final
	$(SIGNOFF_EXTRACT) -D stage=5_4_route_pre_eco --out $(ECO_PARASITICS)/round_0
	for round in $$(seq $(ECO_ROUNDS)); do \
	  SENSE_ECO_ROUND=$$round SENSE_EXTRACT="$(SIGNOFF_EXTRACT)" SENSE_PARASITICS=$(ECO_PARASITICS) \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    || { echo "ECO FAILED in round $$round" | tee $(WORK)/eco_failed.txt; break; }; \
	done
	test -f $(RESULTS)/5_route.odb || cp $(RESULTS)/5_4_route_pre_eco.odb $(RESULTS)/5_route.odb
	touch $@

# the GDS is streamed from the DEF in the results folder, where the generated .lyt finds its LEFs
$(STAMPS)/final: $(STAMPS)/final.hash
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish do-gds
	touch $@

# placed timing in both modes, the congestion estimate and pictures (under Xvfb where it is installed)
GUI = $(if $(shell command -v xvfb-run),xvfb-run -a -s "-screen 0 1920x1080x24" $(OPENROAD) -gui,$(OPENROAD))
$(STAMPS)/report: $(STAMPS)/report.hash
	SENSE_MODE=func SENSE_ODB=$(RESULTS)/3_place.odb SENSE_REPORTS=$(REPORTS) SENSE_ROOT=$(CURDIR) \
	  $(GUI) flow/report_place.tcl 2>&1 | tee $(LOGS)/3_report_func.log
	SENSE_MODE=shift SENSE_ODB=$(RESULTS)/3_place.odb SENSE_REPORTS=$(REPORTS) SENSE_ROOT=$(CURDIR) \
	  $(OPENROAD) flow/report_place.tcl 2>&1 | tee $(LOGS)/3_report_shift.log
	touch $@

CHECK_CONFIG ?= flow/config.mk
check-floorplan: $(STAMPS)/place
	SENSE_CONFIG=$(CHECK_CONFIG) SENSE_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb SENSE_PLACED_ODB=$(RESULTS)/3_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

ci-place: $(STAMPS)/report check-floorplan
	@! grep -h "PLACE CHECK FAIL" $(LOGS)/3_report_func.log $(LOGS)/3_report_shift.log
	@if [ -f signoff/$(TOP).toml ]; then signoff run signoff/$(TOP).toml --early $(RESULTS)/3_place.odb; fi

# feed points for the IR analysis where the chip's TopMetal2 straps, one of each net every
# FEED_PITCH um, cross the block's TopMetal1 straps
FEED_PITCH = 100
.PHONY: feeds
feeds: $(STAMPS)/floorplan
	SENSE_ODB=$(RESULTS)/2_floorplan.odb SENSE_FEED_PITCH=$(FEED_PITCH) SENSE_FEEDS=signoff/$(TOP)_feeds.toml \
	  $(OPENROAD) scripts/power_feeds.tcl

# a clean build to GDS in the folder that signoff/sense.toml names, then sign-off and the own checks,
# and the same for revision B on it, with the hand-off views and the layer XOR
# RECORD=1 writes the run's main figures to runs/signoff.csv, for the record check of later runs
SIGNOFF_BUILD = build/route
SIGNOFF_OUT = build/signoff
# The flow runs alone on 14 threads, then the base's hand-off views, which the base's rebuilt check
# compares with views/base. Then the base's sign-off and own checks (8 threads) run beside
# revision B's build, views and sign-off (6 threads), the base's output kept in a log and shown
# when both are done. Each revision's hand-off SDC check comes after its sign-off, whose port
# slacks it compares.
SIGNOFF_FLOW_CORES = 14
signoff:
	rm -rf $(SIGNOFF_BUILD) $(SIGNOFF_OUT).log
	$(MAKE) --no-print-directory final BUILD=$(SIGNOFF_BUILD) NUM_CORES=$(SIGNOFF_FLOW_CORES)
	$(MAKE) --no-print-directory -j 7 handoff-base BUILD=$(SIGNOFF_BUILD)
	@status=0; \
	{ base=0; signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) -j 8 $(if $(RECORD),--record) || base=1; \
	  $(MAKE) --no-print-directory own-checks FINAL=1 NUM_CORES=8 CHECK_DESIGN=$(SIGNOFF_BUILD)/results/ihp-sg13g2/$(TOP)/base/6_final.odb || base=1; \
	  $(MAKE) --no-print-directory check-handoff-sdc BUILD=$(SIGNOFF_BUILD) || base=1; \
	  exit $$base; } > $(SIGNOFF_OUT).log 2>&1 & base_job=$$!; \
	$(MAKE) --no-print-directory respin handoff check-xor BUILD=$(SIGNOFF_BUILD) NUM_CORES=6 || status=1; \
	signoff run signoff/$(TOP)_respin.toml --out $(SIGNOFF_OUT)_respin -j 6 $(if $(RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory own-checks FINAL=1 NUM_CORES=6 CHECK_DESIGN=$(SIGNOFF_BUILD)/results/ihp-sg13g2/$(TOP)/respin/6_final.odb OWN=build/own_respin \
	  FLOORPLAN_ODB=$(SIGNOFF_BUILD)/results/ihp-sg13g2/$(TOP)/base/2_floorplan.odb || status=1; \
	$(MAKE) --no-print-directory check-handoff-sdc BUILD=$(SIGNOFF_BUILD) SDC_REVISION=respin SDC_SIGNOFF=$(SIGNOFF_OUT)_respin \
	  OWN=build/own_respin || status=1; \
	wait $$base_job || status=1; \
	echo "== base sign-off and own checks ($(SIGNOFF_OUT).log)"; cat $(SIGNOFF_OUT).log; \
	exit $$status

# doc/layout.png, the picture of the final GDS that the README shows
.PHONY: picture
picture:
	klayout -zz -r scripts/layout_picture.py -rd gds=$(SIGNOFF_BUILD)/results/ihp-sg13g2/$(TOP)/base/6_final.gds \
	  -rd lyp=$(KIT)/sg13g2.lyp -rd png=doc/layout.png

# doc/placement.png and doc/clock_tree.png from a final database, with clk arrivals at slow on
# the SDC and SPEF written beside it
# The painter needs a Qt GUI application, which klayout -z gives on the offscreen platform.
PICTURE_ODB ?= $(RESULTS)/6_final.odb
PICTURE_SDC ?= $(PICTURE_ODB:.odb=.sdc)
PICTURE_RC ?= $(PICTURE_ODB:.odb=.spef)
PICTURE_DIR ?= doc
PICTURE_WORK = $(WORK)/pictures
PAINT = QT_QPA_PLATFORM=offscreen klayout -z -r
.PHONY: pictures
pictures:
	mkdir -p $(PICTURE_WORK) $(PICTURE_DIR)
	SENSE_ODB=$(PICTURE_ODB) SENSE_OUT=$(PICTURE_WORK)/cells.txt $(OPENROAD) scripts/picture_cells.tcl
	SENSE_ODB=$(PICTURE_ODB) SENSE_SDC=$(PICTURE_SDC) SENSE_RC=$(PICTURE_RC) SENSE_OUT=$(PICTURE_WORK)/registers.txt \
	  SENSE_TREE=$(PICTURE_WORK)/tree.txt $(OPENROAD) scripts/clock_spread.tcl
	$(PAINT) scripts/placement_picture.py -rd cells=$(PICTURE_WORK)/cells.txt -rd png=$(PICTURE_DIR)/placement.png
	$(PAINT) scripts/clock_tree_picture.py -rd cells=$(PICTURE_WORK)/cells.txt -rd tree=$(PICTURE_WORK)/tree.txt \
	  -rd registers=$(PICTURE_WORK)/registers.txt -rd "timing=slow corner, $(notdir $(PICTURE_RC))" \
	  -rd png=$(PICTURE_DIR)/clock_tree.png

signoff-early: $(STAMPS)/place
	signoff run signoff/$(TOP).toml --early $(RESULTS)/3_place.odb

clean:
	rm -rf $(WORK)

FORCE:

# own checks: scan shift, unknowns after reset and layout figures, on the newest stage unless
# CHECK_DESIGN names a database (or, for check-x, a netlist); BAD=1 runs each on a corrupted copy;
# FLOORPLAN_ODB gives the layout measures the floorplan of a database that has none beside it
# (revision B, whose flow variant starts from the base's final database)
CHECK_DESIGN ?=
OWN = build/own
.PHONY: check-scan check-x check-layout check-antenna-gds check-antenna-cases own-checks

check-scan:
	SENSE_OWN=$(OWN) scripts/scan_shift_sim.sh $(CHECK_DESIGN) $(if $(BAD),--bad)

check-x:
	SENSE_OWN=$(OWN) scripts/xcheck.sh $(CHECK_DESIGN) $(if $(BAD),--bad)

check-layout:
	mkdir -p $(OWN)/layout
	SENSE_ODB=$(CHECK_DESIGN) SENSE_BAD=$(if $(BAD),$(OWN)/layout/bad.odb) SENSE_FINAL=$(FINAL) \
	  $(if $(FLOORPLAN_ODB),SENSE_FLOORPLAN_ODB=$(FLOORPLAN_ODB)) \
	  timeout 3600 $(OPENROAD) scripts/measure_layout.tcl

# the antenna rules on the GDS of CHECK_DESIGN (a database names the GDS beside it), with the
# SRAMs' own wires and gates and a diode counted only from the metal that joins it
check-antenna-gds:
	SENSE_OWN=$(OWN) NUM_CORES=$(NUM_CORES) scripts/antenna_gds.sh $(CHECK_DESIGN) $(if $(BAD),--bad)

# the same check on the generated layouts of tests/cases/antenna: a gate with 100 um2 of Metal1
# fails with no diode and with a diode that only Metal2 joins, and passes with one on Metal1
ANTENNA_CASES = $(WORK)/antenna_cases
check-antenna-cases:
	klayout -b -r tests/cases/antenna/make_cases.py -rd out=$(ANTENNA_CASES)
	@status=0; for entry in unprotected:1 diode_above:1 protected:0; do \
	  name=$${entry%:*}; expected=$${entry#*:}; \
	  got=0; SENSE_OWN=$(ANTENNA_CASES)/$$name NUM_CORES=2 scripts/antenna_gds.sh $(ANTENNA_CASES)/$$name.gds --top antenna_case || got=$$?; \
	  if [ $$got != $$expected ]; then echo "antenna case $$name: exit $$got, expected $$expected"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "ANTENNA CASES PASS"; else echo "ANTENNA CASES FAIL"; fi; exit $$status

own-checks:
	@status=0; for check in check-scan check-x check-layout check-antenna-gds; do $(MAKE) --no-print-directory $$check OWN=$(OWN) || status=1; done; exit $$status

# the unknown check takes seconds, so every landing runs it on the placed design; the scan
# shift takes over two minutes and is left to own-checks
ci-place: ci-check-x
ci-check-x: $(STAMPS)/place
	scripts/xcheck.sh $(RESULTS)/3_place.odb
.PHONY: ci-check-x

# every landing: the lock, the RTL and its bench, coverage and mutants, then the flow through
# global placement with its own checks and the early sign-off
CI_OUT = build/ci
.PHONY: ci ci-function
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j $(NUM_CORES)

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in ci-function ci-place check-crossing check-antenna-cases; do \
	  if $(MAKE) --no-print-directory $$step NUM_CORES=8; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# revision B and the hand-off views
include flow/respin.mk
include flow/handoff.mk
include flow/reports.mk
include tests/crossing/crossing.mk
