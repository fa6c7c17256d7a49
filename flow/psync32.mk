# psync32: release 1.2's sources at 32 lanes, built by scripts/clip_sources.sh 32
REPO_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
PSYNC32_DESIGN = $(REPO_DIR)/build/psync32/design.json
export VERILOG_FILES = $(shell python3 -c "import json; print(' '.join('$(REPO_DIR)/' + f for f in json.load(open('$(PSYNC32_DESIGN)'))['files']))")
export VERILOG_DEFINES = -D PSYNC_LANES=32

# outline and macros
export FLOORPLAN_PLAN = $(REPO_DIR)/flow/plan_psync32.tcl

# lane columns and table bands for global placement (um)
export PRE_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/lane_regions.tcl
export LANE_ARRAY_X0 = 760
export LANE_COLUMN_WIDTH = 304
export LANE_REGION_LANES = 8
export LANE_REGION_STRIP = 12
export LANE_SPINE_COPIES = u_product.prod_*

# scan chains in band order
export SCAN_BAND_ORDER = 1

# spare groups of sixteen cells
export SPARE_BUFFERS = 2

# clk_core's gated and free subtrees balanced at slow after the tree builder
# (flow/hooks/clock_balance.tcl, trials in runs/psync32_clock.rst)
export CLOCK_BALANCE_WINDOW = 400
export CLOCK_BALANCE_STEP = 130
export CLOCK_BALANCE_CELL = sg13g2_buf_4

include $(REPO_DIR)/flow/config.mk
