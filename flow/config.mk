export DESIGN_NAME = sense
export DESIGN_NICKNAME = sense
export PLATFORM = ihp-sg13g2

export SENSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export SENSE_FLOW = $(SENSE_ROOT)/flow
SENSE_SYNTH_DIR ?= $(WORK_HOME)/synth
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# synthesis
# the netlist comes from synth/sense_synth.tcl, run by the top-level Makefile
export SYNTH_NETLIST_FILES = $(SENSE_SYNTH_DIR)/sense.v
export SENSE_KEPT_CELLS = $(SENSE_SYNTH_DIR)/kept.txt
export SDC_FILE = $(SENSE_ROOT)/constraints/sense_func.sdc
export SENSE_SDC = $(SDC_FILE)

# libraries and corners
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan
# Macros take 9 x 79,720 + 5 x 93,181 = 1,183,385 um2. The cells are measured after scan
# replacement and tie repair at the floorplan, the spares after placement, and the core is
# their sum over 0.52 at an aspect of 2.0. Any aspect from 1.9 up leaves the north row room
# for the whitening macro.
#   cells 850,861 + spares 33,000 + macros 1,183,385 = 2,067,246 um2
#   core 2,067,246 / 0.52 = 3,975,500 um2 -> 2819.04 x 1409.94 um (5873 sites, 373 rows)
export CORE_AREA = 9.6 11.34 2828.64 1421.28
export DIE_AREA = 0 0 2838.24 1432.62
export MACRO_PLACEMENT_TCL = $(SENSE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 4.8 7.56
export TAPCELL_TCL = $(SENSE_FLOW)/rows.tcl
export PDN_TCL = $(SENSE_FLOW)/pdn.tcl
export MAKE_TRACKS = $(SENSE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(SENSE_FLOW)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(SENSE_FLOW)/keep.tcl
export POST_FLOORPLAN_TCL = $(SENSE_FLOW)/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PRE_IO_PLACEMENT_TCL = $(SENSE_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
# each aliased bank's capture registers and pin buffers stand on its pin edge through both
# global placements, and are released to the resizer
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SENSE_FLOW)/bank_registers.tcl
# the wire parasitics fitted to sign-off's extraction (flow/set_rc.tcl) for every estimate from
# timing-driven placement on; the resize, tree and global-route hooks source it too
export PRE_GLOBAL_PLACE_TCL = $(SENSE_FLOW)/set_rc.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SENSE_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(SENSE_FLOW)/bank_release.tcl
# spares go in after repair_design, so that its buffers count for the 100 um reach
export PRE_DETAIL_PLACE_TCL = $(SENSE_FLOW)/spares.tcl
# timing-driven placement keeps its buffering and took the placed slack from -4.4 ns to -0.2 ns
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55

# clock tree
# the kit's fanout limit of 8 binds the tree leaves too
export CTS_CLUSTER_SIZE = 8
# 200 um between tree buffers takes the register tree from 17-18 to 11-12 levels and about 0.45 ns off the insertion
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(SENSE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SENSE_FLOW)/post_cts.tcl
# the tree's repair keeps margin for the wires that global route then measures
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
# repair on global-route parasitics, ahead of the stage's own route (flow/grt_repair.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(SENSE_FLOW)/grt_repair.tcl
# The stage's own repair stays off: after its pin access, a resize left the detailed router's
# incremental index stale (DRT-9419), so the repair runs in the hook before it.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_BUFFER_REMOVAL = 1
# plain fill only, because the decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
