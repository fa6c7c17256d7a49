export DESIGN_NAME = psync
export DESIGN_NICKNAME = psync
export PLATFORM = ihp-sg13g2

REPO_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export REPO_DIR

# sources
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(REPO_DIR)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(REPO_DIR)/,$(RTL_FILES))
export SDC_FILE ?= $(REPO_DIR)/flow/psync_func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
export SCAN_CONTROLS_FREE = 1
export SYNTH_HDL_FRONTEND = slang

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist \
        RM_IHPSG13_1P_1024x64_c2_bm_bist \
        RM_IHPSG13_1P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA ?= 1
export REMOVE_ABC_BUFFERS ?= 1
export SYNTH_HIERARCHICAL ?= 0

# floorplan
export MACRO_PLACEMENT_TCL = $(REPO_DIR)/flow/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(REPO_DIR)/flow/floorplan.tcl
export FLOORPLAN_PLAN ?= $(REPO_DIR)/flow/plan_psync.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(REPO_DIR)/flow/hooks/tapcell.tcl
export MAKE_TRACKS = $(REPO_DIR)/flow/hooks/tracks.tcl
export FASTROUTE_TCL = $(REPO_DIR)/flow/hooks/fastroute.tcl
export PDN_TCL = $(REPO_DIR)/flow/pdn.tcl
export PRE_PDN_TCL = $(REPO_DIR)/flow/hooks/pre_pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(REPO_DIR)/flow/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4

# placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export POST_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/hooks/post_global_place.tcl

# parasitics of the estimates, per corner as sign-off extracts them
export LAYER_PARASITICS_FILE ?= $(REPO_DIR)/flow/rc.tcl

# clock tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most
# 8 sinks and the trunk is buffered every 100 um. The builder's own choice was
# sg13g2_buf_16 at every level, 11.2 of release 1.0's 19.1 mW (runs/power.rst):
# leaves are now buf_4, which drive 8 clock pins within the 150 ps slew limit,
# and the trunk and the latency padding buf_8. The tree gets no double-spacing
# rule, which held detailed routing on three shorts (runs/eco_rounds.rst).
CLOCK_BUFFER_DISTANCE ?= 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -distance_between_buffers $(CLOCK_BUFFER_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(REPO_DIR)/flow/hooks/post_cts.tcl
export FUNC_SDC_FILE = $(REPO_DIR)/flow/psync_func.sdc

# timing repair, at the tree and at global route
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# routing
# Antennas are repaired in the hook with a margin, ahead of a last repair.
export PRE_GLOBAL_ROUTE_TCL = $(REPO_DIR)/flow/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(REPO_DIR)/flow/hooks/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# final report
export PRE_FINAL_REPORT_TCL = $(REPO_DIR)/flow/hooks/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(REPO_DIR)/flow/hooks/post_final_report.tcl

# run
export NUM_CORES ?= 12
export OR_SEED = 7
