# psync32: release 1.2's sources at 32 lanes, built by scripts/clip_sources.sh 32
REPO_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
PSYNC32_DESIGN = $(REPO_DIR)/build/psync32/design.json
export VERILOG_FILES := $(shell python3 -c "import json; print(' '.join('$(REPO_DIR)/' + f for f in json.load(open('$(PSYNC32_DESIGN)'))['files']))")
export VERILOG_DEFINES = -D PSYNC_LANES=32

# estimates' parasitics fitted on psync32's routed extraction
# (runs/psync32_rc.rst)
export LAYER_PARASITICS_FILE = $(REPO_DIR)/flow/rc_psync32.tcl

# outline and macros
export FLOORPLAN_PLAN = $(REPO_DIR)/flow/plan_psync32.tcl

# lane columns and table bands for global placement (um)
export PRE_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/lane_regions.tcl
export LANE_ARRAY_X0 = 760
export LANE_COLUMN_WIDTH = 304
export LANE_REGION_LANES = 8
export LANE_REGION_STRIP = 12
export LANE_SPINE_COPIES = u_product.prod_*

# global placement without the routability mode, whose inflation rounds
# never lowered the overflow on this outline (572 to 645, then reverted)
# and took half of the stage; the placement without it routes with no
# overflow (runs/psync32_runtime.rst)
export GPL_ROUTABILITY_DRIVEN = 0

# The product unit's sum registers move to the last gate of their adder after
# global placement, which holds them with the narrowing and clip logic north
# of PB while the adders stand south of it (runs/psync32_product.rst, trial
# prodC): global route ends at -0.011 ns against -0.225 ns, with 0 overflow,
# and the sum wire round PB that stopped the third pass's ECO is gone.
export PLACE_AT_DRIVER = u_product.??_sum_q*

# scan chains in band order, by clock gate within windows of 300 um
export SCAN_BAND_ORDER = 1
export SCAN_CLOCK_GROUPS = 300

# removal from the reset ports repaired as in scan shift (flow/psync_func.sdc)
export RESET_REMOVAL = 1

# spare groups of sixteen cells
export SPARE_BUFFERS = 2

# clk_core's gated and free subtrees balanced at slow after the tree builder
# (flow/hooks/clock_balance.tcl, trials in runs/psync32_clock.rst)
export CLOCK_BALANCE_WINDOW = 400
export CLOCK_BALANCE_STEP = 130
export CLOCK_BALANCE_CELL = sg13g2_buf_4

# The builder's delay buffers above late gates and above the register tree
# are taken out ahead of the balancing, the root wire from the clk_core pin
# gets repeaters, and the drivers of tree nets over the slew limit at slow
# are sized up. A buffer distance of 200 um takes four or five levels off
# the register tree (runs/psync32_tree.rst).
export CLOCK_BUFFER_DISTANCE = 200
export CLOCK_LIFT_REACH = 200
export CLOCK_LIFT_MARGIN = 270
export CLOCK_LIFT_FREE = 1
# each SRAM clock ahead of its own registers by 300 ps at slow (design
# review PR5 and CT9; runs/psync32_sram_offset.rst): the branch's delay
# buffers go, and where they repeat a long wire the registers behind the
# gate of a 1024-word macro (7.3 ns from clock to data at slow, the read
# stage with the least margin) take whole balancing buffers
export SRAM_CLOCK_OFFSET = 300
export SRAM_CLOCK_REGISTER_DELAY = *_1024x*
# tree buffers with sinks on both sides of a macro are cloned at their own
# level, and gates get a buf_16 for sinks across or over 60 um
# (runs/psync32_clock_slew.rst, trial cross5; design review CT20 to CT30)
export CLOCK_CROSSING_DETOUR = 100
export CLOCK_CROSSING_GATE_REACH = 60
export CLOCK_ROOT_SPACING = 200
export CLOCK_SLEW_LIMIT = 0.15

# The flow's metric reports take about two minutes a stage at this size,
# and no step or check reads them (runs/psync32_runtime.rst).
export SKIP_REPORT_METRICS = 1

# timing ECO
# Setup repair strung 78 rebuffer cells in series on one product path, which
# legalization spread over 92 x 276 um (-5.3 ns after the reroute). A wire
# needs at most three or four repeaters at this size, so longer chains are
# removed and their paths repaired by sizing: on the balanced trial this left
# setup within 0.18 ns of its estimate (runs/psync32_full_pass.rst).
export ECO_CHAIN_LIMIT = 4
# the clock nets belong to the tree step
export ECO_CLOCK_FIXED = 1
# Setup repair removes no buffers: on the third pass round 3 crashed in the
# buffer-removal move, and on round 2's database the same round crashes
# again without this setting and repairs to +0.287 ns with it
# (runs/psync32_eco_crash.rst).
export ECO_SKIP_BUFFER_REMOVAL = 1

include $(REPO_DIR)/flow/config.mk
