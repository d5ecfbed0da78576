# ORFS settings for Jute-RSP, by stage
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = jute_rsp
export PLATFORM = ihp-sg13g2
# FOOTPRINT_TCL (below) would otherwise pull in the pad ring's views.
export LOAD_ADDITIONAL_FILES = 0
export NUM_CORES = 8

# Kit SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Synthesis
# The source list and its order come from design.json.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# Test pins stay free in the back end, so that scan enable and the reset bypass get buffered and shift hold repaired.
export SDC_TEST_PINS = free
export SYNTH_HDL_FRONTEND = slang
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8695
# The speed script gives slow logic on this kit, and ABC's buffers are left to the resizer.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export START_UTILIZATION = 0.53
export DIE_ASPECT_RATIO = 1.6
# The outline was fixed at RTL freeze (commit 4615570), where 53% of the starting area gave this die and core.
# flow/outline.tcl derives them afresh only when these two are unset.
export DIE_AREA = 0 0 1883.04 1179.36
export CORE_AREA = 10.08 11.34 1872.96 1168.02
export MACRO_PLACE_HALO = 40 40
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
# Macros and pins are placed as soon as the rows exist. With FOOTPRINT_TCL set, ORFS places no pins of its own.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/routing.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/region_gates.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
# Hold is repaired to 0.03 ns at global route and in the routed ECO, which times on the sign-off extraction. Release
# 1.1 repaired to 0.1 ns at every stage, and half of its 1,611 hold cells were not needed at sign-off (run 16).
export HOLD_SLACK_MARGIN = 0.03
# Run 05 left an SRAM address pin 10% over its slew limit and an SRAM output 7% over its load limit after routing.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Left to itself the tree builder takes sg13g2_buf_16 throughout, and the tree then drew three quarters of the idle
# power. On the same placement, buf_8 at the root and sinks cut the tree's power by 46% and gained setup slack.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
# A leaf drives at most 8 register clock pins within 50 um, which sg13g2_buf_2 does with about 0.1 ns of slew at
# the typical corner, and flow/cts.tcl sizes up the leaves that need more. Dummy loads are left out, because they
# only add switched load. The root and leaf buffers can be given only through CTS_ARGS, which replaces the
# settings above, so these are repeated there.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list "$(CTS_BUF_LIST)" -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export CTS_REPAIRS_TCL = $(PROJECT_DIR)/flow/cts_repairs.tcl
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc

# Routing and fill
# Decap cells among the fill break the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
