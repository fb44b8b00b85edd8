# hand-off views of both revisions, from the final databases that make final and make respin leave
HANDOFF ?= $(WORK)/handoff
BASE_ODB ?= $(RESULTS)/6_final.odb
BASE_GDS ?= $(RESULTS)/6_final.gds
RESPIN_RESULTS ?= $(WORK)/results/ihp-sg13g2/$(TOP)/respin
RESPIN_ODB ?= $(RESPIN_RESULTS)/6_final.odb
RESPIN_GDS ?= $(RESPIN_RESULTS)/6_final.gds
PYTHON_EXE ?= python3

HANDOFF_REVISIONS = base respin
HANDOFF_ODB_base = $(BASE_ODB)
HANDOFF_GDS_base = $(BASE_GDS)
HANDOFF_ODB_respin = $(RESPIN_ODB)
HANDOFF_GDS_respin = $(RESPIN_GDS)

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_MACROS = $(patsubst %_slow_1p08V_125C.lib,%,$(notdir $(MACRO_LIBS)))
HANDOFF_LIBS_slow = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(HANDOFF_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
HANDOFF_LIBS_typ = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(HANDOFF_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(HANDOFF_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(HANDOFF)/xor.txt

# GDS, abstract, netlists, parasitics and constraints of one revision. Its files are made again
# when the content of the revision's database, GDS, scripts or constraints changes (content_hash in
# the Makefile), not when only their dates move.
HANDOFF_SCRIPTS = flow/handoff.mk flow/handoff_views.tcl flow/handoff_timing.tcl flow/handoff_sdc.tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(TOP)_$(mode).sdc)
define handoff_revision
$$(eval $$(call content_hash,handoff_$(1),,$(HANDOFF_ODB_$(1)) $(HANDOFF_GDS_$(1)) $(HANDOFF_SCRIPTS),$(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_typ) $(HANDOFF_LIBS_fast)))
handoff-$(1): $(HANDOFF)/$(1)/$(TOP).gds $(HANDOFF)/$(1)/$(TOP).lef $(HANDOFF)/$(1)/$(TOP).v $(HANDOFF)/$(1)/$(TOP)_pg.v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(TOP)_$(mode)_$(corner).lib \
    $(HANDOFF)/$(1)/$(TOP)_$(mode)_$(corner).sdc))
	rm -f $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(TOP)_$(mode).sdc)

$(HANDOFF)/$(1)/$(TOP).gds: $(STAMPS)/handoff_$(1).hash
	mkdir -p $$(@D)
	cp $(HANDOFF_GDS_$(1)) $$@

HANDOFF_VIEWS_$(1) = $(addprefix $(HANDOFF)/$(1)/$(TOP),.lef .v _pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef))
$$(HANDOFF_VIEWS_$(1)) &: $(STAMPS)/handoff_$(1).hash
	mkdir -p $$(@D)
	SENSE_ODB=$(HANDOFF_ODB_$(1)) SENSE_OUT=$(HANDOFF)/$(1) SENSE_LIBS="$(HANDOFF_LIBS_slow)" \
	  SENSE_RCX_RULES=$(KIT)/rcx_patterns.rules $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF)/$(1)/views.log 2>&1 \
	  || { rm -f $$(HANDOFF_VIEWS_$(1)); tail -20 $(HANDOFF)/$(1)/views.log; exit 1; }
endef

# Each timing view is written in a session of its own with one corner's libraries, because
# with several corners loaded a view takes the slow corner's clock-to-output.
define handoff_timing
$(HANDOFF)/$(1)/$(TOP)_$(2)_$(3).lib: $(HANDOFF)/$(1)/$(TOP)_$(3).spef $(STAMPS)/handoff_$(1).hash
	SENSE_ODB=$(HANDOFF_ODB_$(1)) SENSE_LIBS="$(HANDOFF_LIBS_$(3))" SENSE_SPEF=$(HANDOFF)/$(1)/$(TOP)_$(3).spef \
	  SENSE_SDC=constraints/$(TOP)_$(2).sdc SENSE_MODE=$(2) SENSE_CORNER=$(3) SENSE_LIB=$$@ \
	  $(OPENROAD) flow/handoff_timing.tcl > $(HANDOFF)/$(1)/$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/$(2)_$(3).log; exit 1; }
	@grep "^insertion" $(HANDOFF)/$(1)/$(2)_$(3).log

# The stand-alone SDC names the reference pin that the committed constraints choose at this
# corner, because the chip has none of sign-off's procedures to choose it.
$(HANDOFF)/$(1)/$(TOP)_$(2)_$(3).sdc: $(HANDOFF)/$(1)/$(TOP)_$(3).spef $(STAMPS)/handoff_$(1).hash
	SENSE_ODB=$(HANDOFF_ODB_$(1)) SENSE_LIBS="$(HANDOFF_LIBS_$(3))" SENSE_SPEF=$(HANDOFF)/$(1)/$(TOP)_$(3).spef \
	  SENSE_SDC=constraints/$(TOP)_$(2).sdc SENSE_MODE=$(2) SENSE_CORNER=$(3) SENSE_OUT=$$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF)/$(1)/$(2)_$(3)_sdc.log 2>&1 \
	  || { rm -f $$@; tail -20 $(HANDOFF)/$(1)/$(2)_$(3)_sdc.log; exit 1; }
	@grep "^# reference pin" $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(revision),$(mode),$(corner))))))

# every layer through Cont identical between the revisions
$(eval $(call content_hash,handoff_xor,,scripts/xor_layers.py,))
$(HANDOFF)/xor.txt: $(HANDOFF)/base/$(TOP).gds $(HANDOFF)/respin/$(TOP).gds $(STAMPS)/handoff_xor.hash
	$(PYTHON_EXE) scripts/xor_layers.py $(HANDOFF)/base/$(TOP).gds $(HANDOFF)/respin/$(TOP).gds \
	  --threads $(NUM_CORES) --report $@.new
	mv $@.new $@

# the same comparison as an own check; BAD=1 runs it on a copy of the respin with one cell moved
XOR_BASE ?= $(BASE_GDS)
XOR_RESPIN ?= $(RESPIN_GDS)
.PHONY: check-xor
check-xor:
	$(PYTHON_EXE) scripts/xor_layers.py $(XOR_BASE) $(XOR_RESPIN) --threads $(NUM_CORES) --work $(OWN)/xor $(if $(BAD),--bad)

# the committed copies of the abstract and timing views, which sign-off compares with a fresh build
.PHONY: views $(addprefix views-,$(HANDOFF_REVISIONS))
views: $(addprefix views-,$(HANDOFF_REVISIONS))
$(addprefix views-,$(HANDOFF_REVISIONS)): views-%: handoff-%
	mkdir -p views/$*
	cp $(HANDOFF)/$*/$(TOP).lef $(HANDOFF)/$*/$(TOP)_*_*.lib views/$*/

# every stand-alone SDC of one revision read in a fresh sta session, with its port slacks against
# those of sign-off's run on the same database; BAD=1 reads one that still sources a missing file
SDC_REVISION ?= base
SDC_SIGNOFF ?= $(SIGNOFF_OUT)
.PHONY: check-handoff-sdc
check-handoff-sdc:
	python3 scripts/check_handoff_sdc.py $(HANDOFF)/$(SDC_REVISION) $(SDC_SIGNOFF) --work $(OWN)/handoff_sdc_$(SDC_REVISION) \
	  --threads $(NUM_CORES) $(foreach corner,$(HANDOFF_CORNERS),$(addprefix --liberty $(corner):,$(HANDOFF_LIBS_$(corner)))) \
	  $(if $(BAD),--bad)
