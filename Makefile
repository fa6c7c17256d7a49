NUM_CORES ?= 12
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow

# psync (16 lanes, release 1.2) or the derivative psync32 (32 lanes on its
# own outline), each in a build folder and flow variant of its own
DESIGN ?= psync
ifeq ($(DESIGN),psync32)
FLOW_CONFIG := $(CURDIR)/flow/psync32.mk
FLOW_WORK := $(CURDIR)/build/psync32/flow
FLOW_MAIN := psync32
DESIGN_BUILD := $(CURDIR)/build/psync32
# the own checks estimate with the flow's parasitics
export ESTIMATE_RC := $(CURDIR)/flow/rc_psync32.tcl
else
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_WORK := $(CURDIR)/build/flow
FLOW_MAIN := base
DESIGN_BUILD := $(CURDIR)/build
endif
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/psync/$(FLOW_MAIN)
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/psync/$(FLOW_MAIN)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_MAIN)
PLACED ?= $(FLOW_RESULTS)/3_place.odb

# the routed database that the views, checks and sign-off read: the timing
# ECO's, and on psync32 its clock slew stage's
ifeq ($(DESIGN),psync32)
FINAL_VARIANT ?= clock
else
FINAL_VARIANT ?= eco
endif
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/psync/$(FINAL_VARIANT)

PICTURE = $(FLOW_WORK)/pictures/placed.png

.PHONY: synth floorplan gpl place picture check-placed check-placed-bad check-floorplan check-floorplan-bad clean-flow

synth:
	$(ORFS) synth

# psync32's sources: release 1.2's, copied and patched at 32 lanes
.PHONY: psync32-sources
psync32-sources:
	scripts/clip_sources.sh 32

# psync32's later stages each start from the one before, so that one make
# call from a clean checkout builds the sources and runs every stage's checks
ifeq ($(DESIGN),psync32)
synth: psync32-sources
cts: place
route: cts
final: route
endif

floorplan: synth
	$(ORFS) floorplan

gpl: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-placed

place: gpl
	$(ORFS) place
	$(MAKE) --no-print-directory check-floorplan

check-placed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
	  PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb RUN_LOG_NAME_STEM=check_placed

# an SDC that misses clk_ahb and misspells res_ready must stop the flow
check-placed-bad:
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_bad \
	  PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb SDC_FILE=$(CURDIR)/tests/cases/placed_bad.sdc >/dev/null; \
	  then echo "check_placed passed the bad case"; exit 1; fi
	grep -q "^MISS sdc: STA-.*res_redy" $(FLOW_LOGS)/check_placed_bad.log
	grep -q "^MISS timing: [0-9]* unconstrained endpoints" $(FLOW_LOGS)/check_placed_bad.log
	@echo "check_placed rejects the bad case"

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  PLACED_ODB=$(PLACED) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb

# The bad case turns bank 2, moves fft_valid north and routes up to TopMetal1:
# the check must fail and name each of the three.
BAD_LOG = $(FLOW_LOGS)/check_floorplan_bad.log
check-floorplan-bad:
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  PLACED_ODB=$(CURDIR)/tests/cases/floorplan_bad.def FLOORPLAN_ODB=$(CURDIR)/tests/cases/floorplan_bad.def \
	  MAX_ROUTING_LAYER=TopMetal1 >/dev/null; then echo "check_floorplan passed the bad case"; exit 1; fi
	grep -q "^MISS orientation: u_table.u_bank2.u_macro is R0" $(BAD_LOG)
	grep -q "^MISS pins: fft_valid .* not on the west edge" $(BAD_LOG)
	grep -q "^MISS layers: the flow routes signals on Metal1 to TopMetal1" $(BAD_LOG)
	@echo "check_floorplan rejects the bad case"

# the synthesized netlist against the reference's hash, both written without attributes
.PHONY: netlist-hash netlist-hash-bad
NETLIST_HASH_BAD = $(CURDIR)/build/checks/netlist_hash_bad

netlist-hash:
	scripts/netlist_hash.sh $(FLOW_RESULTS)/1_2_yosys.v

# the first nand2 of the netlist turned into a nor2 must fail
netlist-hash-bad:
	mkdir -p $(NETLIST_HASH_BAD)
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(FLOW_RESULTS)/1_2_yosys.v > $(NETLIST_HASH_BAD)/1_2_yosys.v
	if cmp -s $(FLOW_RESULTS)/1_2_yosys.v $(NETLIST_HASH_BAD)/1_2_yosys.v; then echo "no sg13g2_nand2_1 to change"; exit 1; fi
	status=0; scripts/netlist_hash.sh $(NETLIST_HASH_BAD)/1_2_yosys.v > $(NETLIST_HASH_BAD)/netlist_hash.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then cat $(NETLIST_HASH_BAD)/netlist_hash.log; echo "netlist_hash gave $$status on the changed gate"; exit 1; fi
	grep -q "^netlist_hash: FAIL, the netlist has [0-9a-f]\{64\} and .* has [0-9a-f]\{64\}$$" $(NETLIST_HASH_BAD)/netlist_hash.log
	@echo "netlist_hash rejects the changed gate"

# functional setup of the placed database at slow against 5% of the period
.PHONY: placed-timing placed-timing-bad
placed-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

# a limit of +5 ns must fail
placed-timing-bad:
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing_bad \
	  PLACED_TIMING_LIMIT_NS=5 >/dev/null; then echo "placed_timing passed the bad limit"; exit 1; fi
	grep -q "^placed_timing: FAIL: setup .* ns at slow, the limit is 5.000 ns$$" $(FLOW_LOGS)/placed_timing_bad.log
	@echo "placed_timing rejects the bad limit"

# placement with macros, blockages, pins and cell density in 20 um bins
picture:
	mkdir -p $(dir $(PICTURE))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placement_picture.tcl RUN_LOG_NAME_STEM=picture \
	  PLACED_ODB=$(PLACED) PICTURE_DATA=$(PICTURE:.png=.txt)
	$(PYTHON_EXE) scripts/placement_picture.py $(PICTURE:.png=.txt) $(PICTURE)

# spare groups of SPARE_DB, the spares in use and the nets on them
SPARE_PICTURE = $(FLOW_WORK)/pictures/spares.png
.PHONY: spare-picture
spare-picture:
	mkdir -p $(dir $(SPARE_PICTURE))
	SPARE_DB=$(SPARE_DB) PICTURE_DATA=$(SPARE_PICTURE:.png=.txt) $(CHECK_RUN) scripts/spare_picture.tcl
	$(PYTHON_EXE) scripts/spare_picture.py $(SPARE_PICTURE:.png=.txt) $(SPARE_PICTURE)

# clock tree, routing and the final database, each from the stage before
.PHONY: cts route final routed-picture views

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# routed layout with macros and signal wires, without the grid and fill
ROUTED_PICTURE = $(FLOW_WORK)/pictures/routed.png

routed-picture:
	mkdir -p $(dir $(ROUTED_PICTURE))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl RUN_LOG_NAME_STEM=routed_picture \
	  PICTURE_ODB=$(FINAL_RESULTS)/6_final.odb PICTURE=$(ROUTED_PICTURE) PICTURE_WIDTH=1200

# clock-tree trials of runs/clock_tree.rst on the flow's own databases, each
# into build/trials/NAME: make trial TRIAL=hand-trunk (or small-padding,
# clock-layers, base-cts, base-grt)
TRIAL ?= base-cts
TRIAL_THREADS ?= 3
.PHONY: trial
trial:
	TRIAL_THREADS=$(TRIAL_THREADS) TRIAL_ACTIVITY=$(POWER_ACTIVITY) TRIAL_DUTY=$(POWER_WORK)/gate_duty.txt \
	  FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) scripts/trial.sh $(TRIAL)

# excerpts of the worst setup path (func, slow) and hold paths (func and
# shift, fast) from the timing reports of a sign-off run's --out folder
WORST_PATHS_FROM ?= build/signoff/psync
WORST_PATHS_TITLE ?= Sign-off run in $(WORST_PATHS_FROM)
WORST_PATHS = build/signoff/worst_paths.rst
.PHONY: worst-paths
worst-paths:
	mkdir -p $(dir $(WORST_PATHS))
	$(PYTHON_EXE) scripts/path_excerpts.py $(WORST_PATHS_FROM) "$(WORST_PATHS_TITLE)" > $(WORST_PATHS).tmp
	mv $(WORST_PATHS).tmp $(WORST_PATHS)

# hand-off views of VIEW_DB into build/views, one openroad session a corner
VIEWS = $(DESIGN_BUILD)/views
VIEW_DB ?= $(FINAL_RESULTS)/6_final.odb
VIEW_WORK = $(VIEWS)/work
VIEW_SDC = $(VIEW_WORK)/psync_func_model.sdc
VIEW_ENV = VIEWS_DIR=$(VIEWS) VIEW_DB=$(VIEW_DB) FLOW_HOME=$(FLOW_HOME)
VIEW_WRITE = $(VIEW_ENV) VIEW_WORK=$(VIEW_WORK) VIEW_SDC=$(VIEW_SDC) RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

views:
	mkdir -p $(VIEW_WORK)
	cp $(VIEW_DB:.odb=.gds) $(VIEWS)/psync.gds
	cp flow/psync_func.sdc flow/psync_shift.sdc $(VIEWS)/
	sed '/^ *set_driving_cell /d' flow/psync_func.sdc > $(VIEW_SDC)
	$(VIEW_WRITE) VIEW_STEP=layout $(CHECK_RUN) scripts/write_views.tcl > $(VIEW_WORK)/layout.log 2>&1 || { tail $(VIEW_WORK)/layout.log; exit 1; }
	$(VIEW_WRITE) VIEW_STEP=slow $(CHECK_RUN) scripts/write_views.tcl > $(VIEW_WORK)/slow.log 2>&1 || { tail $(VIEW_WORK)/slow.log; exit 1; }
	$(VIEW_WRITE) VIEW_STEP=fast $(CHECK_RUN) scripts/write_views.tcl > $(VIEW_WORK)/fast.log 2>&1 || { tail $(VIEW_WORK)/fast.log; exit 1; }
	for corner in slow fast; do \
	  $(PYTHON_EXE) scripts/view_min_arcs.py $(VIEW_WORK)/psync_$$corner.raw.lib $(VIEW_WORK)/psync_$$corner.arrivals \
	    $(VIEWS)/psync_$$corner.lib $(VIEW_WORK)/psync_$$corner.constraints > $(VIEW_WORK)/min_arcs_$$corner.log || { cat $(VIEW_WORK)/min_arcs_$$corner.log; exit 1; }; \
	  cat $(VIEW_WORK)/min_arcs_$$corner.log; \
	done
	ls -l $(VIEWS)

# the abstract against the database, and each Liberty in sta against the
# flat block's port timing at its corner, records in build/views/check
.PHONY: check-views check-views-bad
VIEW_CHECK = $(DESIGN_BUILD)/views/check

check-views:
	mkdir -p $(VIEW_CHECK)
	failed=""; \
	$(VIEW_ENV) CHECK_STEP=lef $(CHECK_RUN) scripts/check_views.tcl > $(VIEW_CHECK)/lef.log 2>&1 || failed="$$failed lef"; \
	for corner in slow fast; do \
	  $(VIEW_ENV) CHECK_STEP=flat CHECK_CORNER=$$corner $(CHECK_RUN) scripts/check_views.tcl \
	    > $(VIEW_CHECK)/flat_$$corner.log 2>&1 || failed="$$failed flat_$$corner"; \
	  $(VIEW_ENV) CHECK_STEP=view CHECK_CORNER=$$corner sta -no_init -no_splash -exit scripts/check_views.tcl \
	    > $(VIEW_CHECK)/view_$$corner.log 2>&1 || failed="$$failed view_$$corner"; \
	done; \
	grep -h "^MISS\|^check_views" $(VIEW_CHECK)/*.log; \
	if [ -n "$$failed" ]; then echo "check-views: failed:$$failed"; exit 1; fi

# an obstruction on TopMetal1 and the fast Liberty read as the slow one must fail
check-views-bad:
	mkdir -p $(VIEW_CHECK)/bad
	sed '/^    LAYER Metal5 ;$$/{n;s/$$/\n    LAYER TopMetal1 ;\n     RECT  0 0 100 100 ;/}' $(VIEWS)/psync.lef > $(VIEW_CHECK)/bad/psync.lef
	if $(VIEW_ENV) CHECK_STEP=lef CHECK_LEF=$(VIEW_CHECK)/bad/psync.lef $(CHECK_RUN) scripts/check_views.tcl \
	  > $(VIEW_CHECK)/bad/lef.log 2>&1; then echo "check_views passed the bad abstract"; exit 1; fi
	grep -q "^MISS obstruction: 1 on TopMetal1" $(VIEW_CHECK)/bad/lef.log
	if $(VIEW_ENV) CHECK_STEP=view CHECK_CORNER=slow CHECK_LIB=$(VIEWS)/psync_fast.lib sta -no_init -no_splash -exit \
	  scripts/check_views.tcl > $(VIEW_CHECK)/bad/view.log 2>&1; then echo "check_views passed the bad Liberty"; exit 1; fi
	grep -q "^MISS timing: fwd_data\[[0-9]*\] output max" $(VIEW_CHECK)/bad/view.log
	printf 'no_such_port\tclk_core\trise\tmin\t0.1\n' > $(VIEW_CHECK)/bad/arrivals
	if $(PYTHON_EXE) scripts/view_min_arcs.py $(VIEW_WORK)/psync_slow.raw.lib $(VIEW_CHECK)/bad/arrivals \
	  $(VIEW_CHECK)/bad/psync.lib > $(VIEW_CHECK)/bad/min_arcs.log; then echo "view_min_arcs passed an unknown output"; exit 1; fi
	grep -q "^view_min_arcs: FAIL: no clocked arc" $(VIEW_CHECK)/bad/min_arcs.log
	@echo "check_views rejects the bad cases"

# timing ECO on the routed database: rounds of flow/eco.tcl, each on the
# database and parasitics that the round before extracted, until the round's
# own figures meet the stop rule (scripts/eco_decide.tcl) or ECO_ROUNDS have
# run. Every round has the same settings. The met round becomes the variant
# eco, whose final report and GDS are the flow's own steps. The stage is
# redone when the md5 of its inputs changes, not from file dates.
# ECO_RESUME=N goes on from round N of a run that stopped on ECO_ROUNDS.
# psync takes eight rounds: on release 1.4 rounds 5 and 6 met setup and
# every electrical figure and missed hold at fast by 17 and 1 ps, each
# round's reroute moving the path.
ifeq ($(DESIGN),psync32)
ECO_ROUNDS ?= 6
else
ECO_ROUNDS ?= 8
endif
ECO_SETUP_MARGIN = 0.5
ECO_SETTINGS = SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) ECO_DESIGN_MARGIN=5 ECO_CHECK_MARGIN=0.5
ECO_INPUTS = flow/eco.tcl flow/hooks/electrical.tcl flow/hooks/repair.tcl flow/hooks/clock_leaves.tcl \
  flow/rc.tcl flow/config.mk scripts/eco_stage.sh scripts/eco_decide.tcl
ifeq ($(DESIGN),psync32)
ECO_INPUTS += flow/psync32.mk flow/rc_psync32.tcl
endif
ECO_BASE_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_BASE_SPEF ?= $(FLOW_RESULTS)/6_final_
ECO_BASE_DRC ?= $(FLOW_WORK)/reports/ihp-sg13g2/psync/$(FLOW_MAIN)/5_route_drc.rpt
ECO_STAGE = ECO_ORFS="$(ORFS)" ECO_WORK=$(FLOW_WORK) ECO_BASE_ODB=$(ECO_BASE_ODB) \
  ECO_BASE_SPEF=$(ECO_BASE_SPEF) ECO_BASE_DRC=$(ECO_BASE_DRC) ECO_ROUNDS=$(ECO_ROUNDS) ECO_RESUME=$(ECO_RESUME) \
  ECO_SETTINGS="$(ECO_SETTINGS)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_INPUTS="$(ECO_INPUTS)" \
  scripts/eco_stage.sh

.PHONY: eco eco-stage eco-report eco-decide-bad
eco: final
	$(MAKE) --no-print-directory eco-stage

eco-stage:
	$(ECO_STAGE)

# a first pass whose ECO has not met the stop rule: round ECO_ROUND becomes
# variant eco with its misses written to eco/NOT_MET; then
# 'make -o eco signoff-psync32' (or signoff-base) goes on from it
ECO_ROUND ?=
# psync32's clock slew stage on the timing ECO's result (flow/clock_slew.tcl):
# one buffer on each clock net with a sink over CLOCK_SLEW_TARGET ps at
# typical, into the flow variant clock
CLOCK_SLEW_TARGET = 130
CLOCK_SLEW_CELL = sg13g2_buf_8
# tie nets of the routed database whose wire the extraction splits, as
# NET:CELL,CELL: the cells' pins on the net get a tie cell of their own
# (flow/clock_slew.tcl; sign-off parasitics on release 2.2's timing ECO)
CLOCK_SLEW_TIE_SPLIT = spare_x5y3_low_2:spare_x5y3_o21ai_1_0,spare_x5y3_dlygate4sd3_1_1
CLOCK_SLEW_INPUTS = flow/clock_slew.tcl flow/hooks/electrical.tcl flow/psync32.mk flow/psync_func.sdc scripts/clock_slew_stage.sh
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/psync/eco
.PHONY: clock-slew clock-slew-stage
clock-slew: eco
	$(MAKE) --no-print-directory clock-slew-stage

clock-slew-stage:
	CLOCK_SLEW_ORFS="$(ORFS)" CLOCK_SLEW_WORK=$(FLOW_WORK) CLOCK_SLEW_ODB=$(ECO_RESULTS)/6_final.odb \
	  CLOCK_SLEW_SPEF=$(FLOW_WORK)/objects/ihp-sg13g2/psync/eco/eco.spef CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) \
	  CLOCK_SLEW_CELL=$(CLOCK_SLEW_CELL) CLOCK_SLEW_TIE_SPLIT="$(CLOCK_SLEW_TIE_SPLIT)" \
	  CLOCK_SLEW_INPUTS="$(CLOCK_SLEW_INPUTS)" scripts/clock_slew_stage.sh

.PHONY: eco-promote
eco-promote:
	ECO_ORFS="$(ORFS)" ECO_WORK=$(FLOW_WORK) ECO_ROUND=$(ECO_ROUND) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  scripts/eco_promote.sh

eco-report:
	cp $(FINAL_RESULTS)/6_1_fill.sdc $(FINAL_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) do-6_report do-gds

# a round that left hold at fast, one capacitance pin and an antenna net
# must be judged not met, and a round without its figures must fail the stage
ECO_DECIDE_BAD = $(CURDIR)/build/checks/eco_decide_bad
eco-decide-bad:
	mkdir -p $(ECO_DECIDE_BAD)
	status=0; tclsh scripts/eco_decide.tcl tests/cases/eco_round_bad.log $(ECO_SETUP_MARGIN) \
	  > $(ECO_DECIDE_BAD)/violator.log || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eco_decide gave $$status on the bad round"; exit 1; fi
	grep -q "^eco_decide: not met: hold -0.012 ns at fast, 1 capacitance pin over the limit, 1 antenna nets$$" \
	  $(ECO_DECIDE_BAD)/violator.log
	grep -v "^eco after: setup" tests/cases/eco_round_bad.log > $(ECO_DECIDE_BAD)/no_figures.log
	status=0; tclsh scripts/eco_decide.tcl $(ECO_DECIDE_BAD)/no_figures.log $(ECO_SETUP_MARGIN) \
	  > $(ECO_DECIDE_BAD)/no_figures.out || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "eco_decide gave $$status on a round without figures"; exit 1; fi
	grep -q "^eco_decide: FAIL: .* holds 0 timing and 1 routing lines" $(ECO_DECIDE_BAD)/no_figures.out
	@echo "eco_decide rejects the bad rounds"

clean-flow:
	$(ORFS) clean_all

# Release 1.2: the clip flags of STATUS as a metal-only ECO on the final
# database of the base. The patched RTL, model and bench are copies under
# build/clip (scripts/clip_sources.sh); the patched RTL is synthesized only as
# the netlist that sign-off proves the ECO against. eco/clip_gates.v is the
# gate-level patch, whose taps scripts/eco_taps.py finds and proves on the
# base's synthesized netlist.
CLIP = $(CURDIR)/build/clip
CLIP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/psync/clip
CLIP_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/psync/clip
CLIP_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/psync/clip
CLIP_BASE_ODB ?= $(FINAL_RESULTS)/6_final.odb
CLIP_REPEATER_UM = 400
CLIP_HOLD_MARGIN = 0.1
CLIP_INPUTS = flow/clip_eco.tcl flow/clip_antenna.tcl flow/clip_extract.tcl flow/clip_report.tcl flow/rc.tcl flow/hooks/electrical.tcl flow/config.mk scripts/clip_stage.sh
CLIP_RTL_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join('$(CURDIR)/' + f for f in json.load(open('$(CLIP)/design.json'))['files']))")

.PHONY: clip-sources clip-synth clip-taps clip-taps-bad clip-eco clip-stage clip-bench-bad

clip-sources:
	scripts/clip_sources.sh

# the release 1.2 bench on the patched RTL, then on each eco/bad/*.patch on
# top of it, where some run must fail (about 25 minutes at 4 jobs)
clip-bench-bad:
	CLIP_BAD_DIR=$(CLIP)/bad CLIP_BAD_JOBS=4 scripts/clip_bench_bad.sh

# the same on the 32-lane sources of build/psync32 (about 21 minutes at 4 jobs)
PSYNC32_SOURCES = $(CURDIR)/build/psync32
.PHONY: psync32-bench-bad psync32-expect-bad

psync32-bench-bad:
	CLIP_BAD_LANES=32 CLIP_BAD_DIR=$(PSYNC32_SOURCES)/bad CLIP_BAD_JOBS=4 scripts/clip_bench_bad.sh

# the 32-lane bench against the 16-lane beats of tie_halves must fail its cases run
PSYNC32_EXPECT_BAD = $(PSYNC32_SOURCES)/expect_bad

psync32-expect-bad:
	if PSYNC32_EXPECT_DIR=$(PSYNC32_EXPECT_BAD) scripts/psync32_expect_bad.sh; \
	  then echo "the 32-lane bench passed the 16-lane beats of tie_halves"; exit 1; fi
	grep -q "^BENCH FAIL at .*: tie_halves: result beat 1 is 112cffff, expected 113bffff$$" $(PSYNC32_EXPECT_BAD)/run.log
	grep -q "^BENCH FAIL at .*: tie_halves: result beat 2 is 213bffff, expected 212cffff$$" $(PSYNC32_EXPECT_BAD)/run.log
	grep -q "^BENCH FAIL: [0-9]* errors$$" $(PSYNC32_EXPECT_BAD)/run.log
	@echo "the 32-lane bench rejects the 16-lane beats of tie_halves"

clip-synth: clip-sources
	$(ORFS) FLOW_VARIANT=clip VERILOG_FILES="$(CLIP_RTL_FILES)" $(CLIP_RESULTS)/1_2_yosys.v

clip-taps:
	mkdir -p $(CLIP)
	$(PYTHON_EXE) scripts/eco_taps.py --patch eco/clip_gates.v --work $(CLIP)/taps \
	  $(FLOW_RESULTS)/1_2_yosys.v $(CLIP)/taps.txt

# the negative half of the real product's saturation standing in for the
# positive half must fail its proof
clip-taps-bad:
	mkdir -p $(CLIP)
	if $(PYTHON_EXE) scripts/eco_taps.py --wrong --patch eco/clip_gates.v --work $(CLIP)/taps_bad \
	  $(FLOW_RESULTS)/1_2_yosys.v $(CLIP)/taps_bad.txt > $(CLIP)/taps_bad.log 2>&1; \
	  then echo "eco_taps passed the wrong tap"; exit 1; fi
	grep -q "^eco_taps: FAIL" $(CLIP)/taps_bad.log
	@echo "eco_taps rejects the wrong tap"

clip-eco: eco clip-synth clip-taps
	$(MAKE) --no-print-directory clip-stage

clip-stage:
	CLIP_ORFS="$(ORFS)" CLIP_WORK=$(FLOW_WORK) CLIP_BASE_ODB=$(CLIP_BASE_ODB) CLIP_PATCH=$(CURDIR)/eco/clip_gates.v \
	  CLIP_TAPS=$(CLIP)/taps.txt CLIP_REPEATER_UM=$(CLIP_REPEATER_UM) CLIP_HOLD_MARGIN=$(CLIP_HOLD_MARGIN) CLIP_INPUTS="$(CLIP_INPUTS)" \
	  scripts/clip_stage.sh

# wires and vias of the ECO against the base, layer by layer
LAYER_BEFORE ?= $(FINAL_RESULTS)/6_final.def
LAYER_AFTER ?= $(CLIP_RESULTS)/6_final.def
LAYER_REPORT ?= $(CHECKS)/layer_changes.txt
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
.PHONY: layer-changes layer-changes-bad
layer-changes:
	mkdir -p $(dir $(LAYER_REPORT))
	$(PYTHON_EXE) scripts/layer_changes.py $(TECH_LEF) $(LAYER_BEFORE) $(LAYER_AFTER) > $(LAYER_REPORT).tmp
	mv $(LAYER_REPORT).tmp $(LAYER_REPORT)
	cat $(LAYER_REPORT)

# a DEF whose supply routes are cut away must fail, not count as unchanged
layer-changes-bad:
	mkdir -p $(CHECKS)/layer_bad
	sed '/^SPECIALNETS/,/^END SPECIALNETS/{/^SPECIALNETS/!{/^END SPECIALNETS/!d}}' $(LAYER_AFTER) > $(CHECKS)/layer_bad/cut.def
	if $(PYTHON_EXE) scripts/layer_changes.py $(TECH_LEF) $(CHECKS)/layer_bad/cut.def $(LAYER_AFTER) \
	  > $(CHECKS)/layer_bad/changes.log 2>&1; then echo "layer_changes passed the cut DEF"; exit 1; fi
	grep -q "^layer_changes: FAIL: no routed element in the SPECIALNETS" $(CHECKS)/layer_bad/changes.log
	@echo "layer_changes rejects the bad case"

# spare groups of SPARE_DB as built, and their use
SPARE_DB ?= $(FINAL_RESULTS)/6_final.odb
SPARE_REPORT ?= $(CHECKS)/spares.rst
.PHONY: spare-report
spare-report:
	mkdir -p $(dir $(SPARE_REPORT))
	SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(SPARE_REPORT) $(CHECK_RUN) scripts/spare_report.tcl

# Power by class, clock-tree level and cell, and by clock gate, of POWER_DB
# on the workload's activity (POWER_ACTIVITY, sign-off's activity/activity.tcl
# of a run), with the gates' duty from the RTL for gates the run lacks. With
# no POWER_SPEF the parasitics are estimated from placement, or from the
# stored global routes with POWER_ROUTES=global.
POWER_WORK = $(DESIGN_BUILD)/power
POWER_NAME ?= power
POWER_ACTIVITY ?= $(CURDIR)/build/signoff/psync/activity/activity.tcl
POWER_SPEF ?=
POWER_ROUTES ?=

.PHONY: gate-duty power-table power-table-bad

gate-duty:
	mkdir -p $(POWER_WORK)
	GATE_DUTY_DIR=$(POWER_WORK)/duty scripts/gate_duty.sh $(POWER_WORK)/gate_duty.txt

power-table:
	mkdir -p $(POWER_WORK)
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ROUTES=$(POWER_ROUTES) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_DUTY=$(wildcard $(POWER_WORK)/gate_duty.txt) POWER_OUT=$(POWER_WORK)/$(POWER_NAME).tsv \
	  $(CHECK_RUN) scripts/power_table.tcl > $(POWER_WORK)/$(POWER_NAME).log 2>&1 || { tail $(POWER_WORK)/$(POWER_NAME).log; exit 1; }
	grep "^power_table:" $(POWER_WORK)/$(POWER_NAME).log
	$(PYTHON_EXE) scripts/power_table.py $(POWER_WORK)/$(POWER_NAME).tsv "$(POWER_NAME)" > $(POWER_WORK)/$(POWER_NAME).rst
	head -14 $(POWER_WORK)/$(POWER_NAME).rst

# a gate that neither the run nor the duty file knows must fail
power-table-bad:
	mkdir -p $(POWER_WORK)/bad
	grep -v "u_survivor.u_gate.u_cell.GCLK\|u_survivor.u_gate.u_cell.GATE" $(POWER_ACTIVITY) > $(POWER_WORK)/bad/activity.tcl
	printf 'u_product.u_gate_a 0.5\n' > $(POWER_WORK)/bad/duty.txt
	if POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER_WORK)/bad/activity.tcl POWER_DUTY=$(POWER_WORK)/bad/duty.txt \
	  POWER_OUT=$(POWER_WORK)/bad/power.tsv $(CHECK_RUN) scripts/power_table.tcl > $(POWER_WORK)/bad/power.log 2>&1; \
	  then echo "power_table passed the bad case"; exit 1; fi
	grep -q "^power_table: FAIL: no activity or duty for the gates u_survivor.u_gate$$" $(POWER_WORK)/bad/power.log
	@echo "power_table rejects the bad case"

# hold cells of HOLD_DB by the endpoint class their chain ends on
.PHONY: hold-cells
hold-cells:
	HOLD_DB=$(HOLD_DB) $(CHECK_RUN) scripts/hold_cells.tcl | grep -A20 "^hold_cells"

# four-state check that control outputs are known after reset, on the RTL or on XCHECK_NETLIST
XCHECK_DIR ?= $(CURDIR)/build/xcheck
XCHECK_NETLIST ?=

.PHONY: xcheck xcheck-tied xcheck-bad

xcheck:
	XCHECK_DIR=$(XCHECK_DIR) scripts/xcheck.sh $(XCHECK_NETLIST)

# HREADY tied to HREADYOUT from power-up, twice: the data phase flop and the
# two flops of the ERROR inside the AHB reset start at 0, then at 1, the rest
# unknown (the RTL only: the start is forced by RTL names)
xcheck-tied:
	XCHECK_DIR=$(XCHECK_DIR)/tied0 XCHECK_HREADY=tied XCHECK_DEFINES=-DXCHECK_START=0 scripts/xcheck.sh
	XCHECK_DIR=$(XCHECK_DIR)/tied1 XCHECK_HREADY=tied XCHECK_DEFINES=-DXCHECK_START=1 scripts/xcheck.sh

# fwd_valid forced unknown well after the release must fail the check
xcheck-bad:
	if XCHECK_DIR=$(XCHECK_DIR)/bad XCHECK_DEFINES=-DXCHECK_BAD scripts/xcheck.sh $(XCHECK_NETLIST) >/dev/null; \
	  then echo "xcheck passed the bad case"; exit 1; fi
	grep -q "^XCHECK unknown at .* fwd_valid x" $(XCHECK_DIR)/bad/xcheck.log
	grep -q "^XCHECK FAIL" $(XCHECK_DIR)/bad/xcheck.log
	@echo "xcheck rejects the bad case"

# the checks of every landing, as .ci/run calls them
.PHONY: ci
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

# scan flush, lane copies and clock arrivals on CHECK_DB, the final database unless given
CHECKS = $(DESIGN_BUILD)/checks
CHECK_DB ?= $(FINAL_RESULTS)/6_final.odb
CHECK_THREADS ?= 3
SCAN_REPORT ?= $(FLOW_WORK)/reports/ihp-sg13g2/psync/$(FLOW_MAIN)/scan_chains.rpt
CHECK_RUN = openroad -no_init -exit -threads $(CHECK_THREADS)
SCAN_FLUSH = SCAN_DB=$(CHECK_DB) SCAN_REPORT=$(SCAN_REPORT) SCAN_THREADS=$(CHECK_THREADS) scripts/scan_flush.sh

.PHONY: scan-flush scan-flush-bad check-clones check-clones-bad stage-report clock-report clock-report-bad

scan-flush:
	SCAN_DIR=$(CHECKS)/scan $(SCAN_FLUSH)

# chain 5 bypasses its middle flop, so its pattern must come out a cycle early
scan-flush-bad:
	mkdir -p $(CHECKS)
	if SCAN_DIR=$(CHECKS)/scan_bad SCAN_CUT=5 $(SCAN_FLUSH) > $(CHECKS)/scan_flush_bad.log 2>&1; \
	  then echo "scan_flush passed the bad case"; exit 1; fi
	grep -q "^SCAN chain 5: .* the pattern comes out after [0-9]* cycles, not [0-9]*$$" $(CHECKS)/scan_flush_bad.log
	grep -q "^scan_flush: .* hangs off chain 5$$" $(CHECKS)/scan_flush_bad.log
	grep -q "^scan_flush: FAIL" $(CHECKS)/scan_flush_bad.log
	@echo "scan_flush rejects the bad case"

# lane copies of CHECK_DB, as a record for runs/
CLONE_REPORT ?= runs/clones.rst

check-clones:
	CLONE_DB=$(CHECK_DB:$(CURDIR)/%=%) CLONE_REPORT=$(CLONE_REPORT) $(CHECK_RUN) scripts/check_clones.tcl

# one load in a further lane moves onto a copy, which then drives nine lanes
check-clones-bad:
	mkdir -p $(CHECKS)
	if CLONE_DB=$(CHECK_DB) CLONE_FAULT=1 CLONE_REPORT=$(CHECKS)/clones_bad.rst $(CHECK_RUN) scripts/check_clones.tcl \
	  > $(CHECKS)/check_clones_bad.log 2>&1; \
	  then echo "check_clones passed the bad case"; exit 1; fi
	grep -q "^over: .*_copy[0-9]* (9 lanes" $(CHECKS)/check_clones_bad.log
	grep -q "^check_clones: FAIL: 1 register drives" $(CHECKS)/check_clones_bad.log
	@echo "check_clones rejects the bad case"

# worst path of every stage of both arithmetic paths at slow, on the views' SPEF
STAGE_SPEF ?= $(VIEWS)/psync_slow.spef

stage-report:
	mkdir -p $(CHECKS)
	if STAGE_DB=$(CHECK_DB) STAGE_SPEF=$(STAGE_SPEF) $(CHECK_RUN) scripts/stage_report.tcl > $(CHECKS)/stage_report.log 2>&1; \
	  then sed -n '/^stage report/,$$p' $(CHECKS)/stage_report.log; \
	  else tail -30 $(CHECKS)/stage_report.log; exit 1; fi

CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=

clock-report:
	CLOCK_DB=$(CHECK_DB) CLOCK_CORNER=slow $(if $(CLOCK_SPEF_SLOW),CLOCK_SPEF=$(CLOCK_SPEF_SLOW)) $(CHECK_RUN) scripts/clock_report.tcl
	CLOCK_DB=$(CHECK_DB) CLOCK_CORNER=fast $(if $(CLOCK_SPEF_FAST),CLOCK_SPEF=$(CLOCK_SPEF_FAST)) $(CHECK_RUN) scripts/clock_report.tcl

# table bank 0 with its clock pin disconnected must fail
clock-report-bad:
	mkdir -p $(CHECKS)
	if CLOCK_DB=$(CHECK_DB) CLOCK_FAULT=1 $(CHECK_RUN) scripts/clock_report.tcl > $(CHECKS)/clock_report_bad.log 2>&1; \
	  then echo "clock_report passed the bad case"; exit 1; fi
	grep -q "^over: clk_core reaches 7 SRAM clock pins, the design has 8" $(CHECKS)/clock_report_bad.log
	@echo "clock_report rejects the bad case"

# figures for the modem top from INTEGRATION_DB, the views built from it and
# its sign-off run, as a record for runs/
.PHONY: integration-figures integration-figures-bad
INTEGRATION_DB ?= $(CHECK_DB)
INTEGRATION_SIGNOFF ?= $(CURDIR)/build/signoff/psync/report.json
INTEGRATION_WORK ?= $(CHECKS)/integration
INTEGRATION_REPORT ?= runs/integration.rst
INTEGRATION_THREADS ?= 2

integration-figures:
	mkdir -p $(INTEGRATION_WORK)
	INTEGRATION_DB=$(INTEGRATION_DB) INTEGRATION_DATA=$(INTEGRATION_WORK)/layout.tsv \
	  openroad -no_init -exit -threads $(INTEGRATION_THREADS) scripts/integration_figures.tcl \
	  > $(INTEGRATION_WORK)/layout.log 2>&1 || { tail -5 $(INTEGRATION_WORK)/layout.log; exit 1; }
	$(PYTHON_EXE) scripts/integration_figures.py --layout $(INTEGRATION_WORK)/layout.tsv --database $(INTEGRATION_DB) \
	  --views $(VIEWS) --signoff $(INTEGRATION_SIGNOFF) --out $(INTEGRATION_REPORT)

# a sign-off report without its power figure must fail
integration-figures-bad:
	mkdir -p $(INTEGRATION_WORK)/bad
	rm -f $(INTEGRATION_WORK)/bad/integration.rst
	$(PYTHON_EXE) -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  del report['figures']['power_mw']; del report['checks']['power']['figures']['power_mw']; \
	  json.dump(report, open(sys.argv[2], 'w'), indent=1)" $(INTEGRATION_SIGNOFF) $(INTEGRATION_WORK)/bad/report.json
	if $(MAKE) --no-print-directory integration-figures INTEGRATION_SIGNOFF=$(INTEGRATION_WORK)/bad/report.json \
	  INTEGRATION_REPORT=$(INTEGRATION_WORK)/bad/integration.rst > $(INTEGRATION_WORK)/bad/integration.log 2>&1; \
	  then echo "integration_figures passed the bad case"; exit 1; fi
	grep -q "^integration_figures: FAIL: the sign-off report has no checks.power.figures.power_mw$$" \
	  $(INTEGRATION_WORK)/bad/integration.log
	test ! -e $(INTEGRATION_WORK)/bad/integration.rst
	@echo "integration_figures rejects the bad case"

# Every result from a clean checkout: the base (release 1.1 with spare cells)
# to GDS, the project's own checks on its final database and its sign-off
# run; then the clip ECO on that database, the hand-off views of the ECO's
# database (release 1.2), the own checks on it and its sign-off run. Each
# sign-off run records its figures in runs/signoff.csv; a release run
# (signoff run --release) then compares against them, in a run of its own,
# since signoff refuses both in one. Records of both go to build/checks.
BASE_VIEWS = $(CURDIR)/build/base/views
CLIP_FINAL = $(CLIP_RESULTS)/6_final.odb
OWN_CHECKS = scan-flush check-clones clock-report stage-report check-views

.PHONY: signoff signoff-base signoff-clip

signoff: eco
	$(MAKE) --no-print-directory signoff-base; base=$$?; \
	$(MAKE) --no-print-directory signoff-clip; clip=$$?; \
	if [ $$base -ne 0 ] || [ $$clip -ne 0 ]; then echo "make signoff: failed: base $$base, clip $$clip"; exit 1; fi

signoff-base:
	failed=""; \
	$(MAKE) --no-print-directory views VIEWS=$(BASE_VIEWS) VIEW_DB=$(FINAL_RESULTS)/6_final.odb || failed="$$failed views"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_DB=$(FINAL_RESULTS)/6_final.odb VIEW_DB=$(FINAL_RESULTS)/6_final.odb VIEWS=$(BASE_VIEWS) \
	    CHECKS=$(CURDIR)/build/checks/base CLONE_REPORT=build/checks/base/clones.rst \
	    CLOCK_SPEF_SLOW=$(BASE_VIEWS)/psync_slow.spef CLOCK_SPEF_FAST=$(BASE_VIEWS)/psync_fast.spef \
	    || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(CURDIR)/build/checks/base/xcheck XCHECK_NETLIST=$(BASE_VIEWS)/psync.v \
	  || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory spare-report SPARE_DB=$(FINAL_RESULTS)/6_final.odb \
	  SPARE_REPORT=build/checks/base/spares.rst || failed="$$failed spare-report"; \
	signoff run signoff/psync.toml -j $(NUM_CORES) --record --out build/signoff/psync || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory gate-duty || failed="$$failed gate-duty"; \
	$(MAKE) --no-print-directory power-table POWER_NAME=base POWER_DB=$(FINAL_RESULTS)/6_final.odb \
	  POWER_SPEF=$(CURDIR)/build/signoff/psync/parasitics/typ_1p20V_25C.spef || failed="$$failed power-table"; \
	$(MAKE) --no-print-directory power-table POWER_NAME=cts POWER_DB=$(FLOW_RESULTS)/4_cts.odb || failed="$$failed power-table-cts"; \
	$(MAKE) --no-print-directory hold-cells HOLD_DB=$(FLOW_RESULTS)/4_cts.odb > $(POWER_WORK)/hold_cells.txt || failed="$$failed hold-cells"; \
	if [ -n "$$failed" ]; then echo "make signoff-base: failed:$$failed"; exit 1; fi

signoff-clip: clip-eco
	failed=""; \
	$(MAKE) --no-print-directory views VIEW_DB=$(CLIP_FINAL) || failed="$$failed views"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_DB=$(CLIP_FINAL) VIEW_DB=$(CLIP_FINAL) CHECKS=$(CURDIR)/build/checks/clip \
	    CLOCK_SPEF_SLOW=$(VIEWS)/psync_slow.spef CLOCK_SPEF_FAST=$(VIEWS)/psync_fast.spef \
	    || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(CURDIR)/build/checks/clip/xcheck XCHECK_NETLIST=$(VIEWS)/psync.v \
	  || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory spare-report SPARE_DB=$(CLIP_FINAL) SPARE_REPORT=build/checks/clip/spares.rst \
	  || failed="$$failed spare-report"; \
	signoff run signoff/psync_clip.toml -j $(NUM_CORES) --record --out build/signoff/psync_clip || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory integration-figures INTEGRATION_DB=$(CLIP_FINAL) \
	  INTEGRATION_SIGNOFF=$(CURDIR)/build/signoff/psync_clip/report.json || failed="$$failed integration-figures"; \
	$(MAKE) --no-print-directory power-table POWER_NAME=clip POWER_DB=$(CLIP_FINAL) \
	  POWER_ACTIVITY=$(CURDIR)/build/signoff/psync_clip/activity/activity.tcl \
	  POWER_SPEF=$(CURDIR)/build/signoff/psync_clip/parasitics/typ_1p20V_25C.spef || failed="$$failed power-table"; \
	if [ -n "$$failed" ]; then echo "make signoff-clip: failed:$$failed"; exit 1; fi

# psync32 from a clean checkout through its sign-off run, apart from psync's
# make signoff: the flow to GDS with its timing ECO, the hand-off views, the
# own checks, the spare report, signoff run --record of signoff/psync32.toml
# and the power table, with its records in build/psync32
.PHONY: psync32-signoff signoff-psync32

psync32-signoff:
	$(MAKE) --no-print-directory signoff-psync32 DESIGN=psync32

signoff-psync32: clock-slew
	failed=""; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CLONE_REPORT=build/psync32/checks/clones.rst \
	    CLOCK_SPEF_SLOW=$(VIEWS)/psync_slow.spef CLOCK_SPEF_FAST=$(VIEWS)/psync_fast.spef \
	    || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(CHECKS)/xcheck XCHECK_NETLIST=$(VIEWS)/psync.v \
	  || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory spare-report SPARE_REPORT=build/psync32/checks/spares.rst || failed="$$failed spare-report"; \
	signoff run signoff/psync32.toml -j $(NUM_CORES) --record --out build/signoff/psync32 || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory power-table POWER_NAME=psync32 POWER_DB=$(FINAL_RESULTS)/6_final.odb \
	  POWER_ACTIVITY=$(CURDIR)/build/signoff/psync32/activity/activity.tcl \
	  POWER_SPEF=$(CURDIR)/build/signoff/psync32/parasitics/typ_1p20V_25C.spef || failed="$$failed power-table"; \
	$(MAKE) --no-print-directory hold-cells HOLD_DB=$(FLOW_RESULTS)/4_cts.odb > $(POWER_WORK)/hold_cells.txt || failed="$$failed hold-cells"; \
	$(MAKE) --no-print-directory integration-figures INTEGRATION_SIGNOFF=$(CURDIR)/build/signoff/psync32/report.json \
	  INTEGRATION_REPORT=$(CHECKS)/integration.rst || failed="$$failed integration-figures"; \
	if [ -n "$$failed" ]; then echo "make psync32-signoff: failed:$$failed"; exit 1; fi
