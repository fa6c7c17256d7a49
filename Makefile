NUM_CORES ?= 8
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/psync/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/psync/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
PLACED ?= $(FLOW_RESULTS)/3_place.odb

PICTURE = $(FLOW_WORK)/pictures/placed.png

.PHONY: synth floorplan gpl place picture check-placed check-placed-bad check-floorplan check-floorplan-bad clean-flow

synth:
	$(ORFS) synth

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

# placement with macros, blockages, pins and cell density in 20 um bins
picture:
	mkdir -p $(dir $(PICTURE))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placement_picture.tcl RUN_LOG_NAME_STEM=picture \
	  PLACED_ODB=$(PLACED) PICTURE_DATA=$(PICTURE:.png=.txt)
	$(PYTHON_EXE) scripts/placement_picture.py $(PICTURE:.png=.txt) $(PICTURE)

clean-flow:
	$(ORFS) clean_all

# four-state check that control outputs are known after reset, on the RTL or on XCHECK_NETLIST
XCHECK_DIR ?= $(CURDIR)/build/xcheck
XCHECK_NETLIST ?=

.PHONY: xcheck xcheck-bad

xcheck:
	XCHECK_DIR=$(XCHECK_DIR) scripts/xcheck.sh $(XCHECK_NETLIST)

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
