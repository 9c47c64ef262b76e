# Chemainus-LSC build

VARIANT ?= base
THREADS ?= 8
FLOW_WORK := $(CURDIR)/build/flow
MIRROR := $(FLOW_WORK)/source
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/lsc/$(VARIANT)
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/lsc/$(VARIANT)
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/lsc/$(VARIANT)

# ORFS reads a copy of the committed inputs whose files change only with their content
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(MIRROR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS)
OPENROAD = $(ORFS) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(MIRROR)/$(1)

.PHONY: all sources synth floorplan place dplace cts route final checks early ci report clean

all: dplace report

sources:
	@mkdir -p $(MIRROR)
	@rsync -rc --delete design.json rtl flow scripts $(MIRROR)/
	@python3 scripts/stages.py $(MIRROR) $(FLOW_WORK) $(VARIANT) $(MAKEOVERRIDES)

synth: sources
	$(ORFS) synth

floorplan: sources
	$(ORFS) floorplan

# Through global placement, with the checks that CI needs
place: sources
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory checks CHECK_ODB=3_3_place_gp.odb

dplace: place
	$(ORFS) place
	$(MAKE) --no-print-directory checks CHECK_ODB=3_place.odb

cts: dplace
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# Constraints, macros, supplies, floorplan and scan of one placed database
CHECK_ODB ?= 3_place.odb
checks: sources
	CHECK_ODB=$(CHECK_ODB) $(call OPENROAD,scripts/check_placed.tcl)
	@! grep -E '(WARNING|ERROR) STA-[0-9]+.*(not found|no valid objects)' $(LOGS)/check_placed.log
	CHECK_ODB=$(CHECK_ODB) $(call OPENROAD,scripts/check_floorplan.tcl)

# Constraints and taps as sign-off reads them, before routing
early: place
	signoff run signoff/lsc.toml --early $(RESULTS)/3_3_place_gp.odb --out $(FLOW_WORK)/early

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory early THREADS=$(THREADS) && \
	echo "ci: synthesis to global placement and checks in $$(( $$(date +%s) - start )) s"

# Cell counts, worst paths and a layout picture of the placed design
report: dplace
	REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc $(call OPENROAD,scripts/report_placed.tcl)
	klayout -zz -rd boxes=$(REPORTS)/placed/boxes.txt -rd congestion=$(REPORTS)/placed/congestion.rpt \
	  -rd image=$(REPORTS)/placed/placed.png -r scripts/layout_image.py

clean:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/lsc/$(VARIANT) $(FLOW_WORK)/logs/ihp-sg13g2/lsc/$(VARIANT) \
	  $(FLOW_WORK)/reports/ihp-sg13g2/lsc/$(VARIANT) $(FLOW_WORK)/objects/ihp-sg13g2/lsc/$(VARIANT) \
	  $(FLOW_WORK)/stamps/$(VARIANT)
