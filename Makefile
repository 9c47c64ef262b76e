# Chemainus-LSC build

VARIANT ?= base
THREADS ?= 8
FLOW_WORK := $(CURDIR)/build/flow
MIRROR := $(FLOW_WORK)/source/$(VARIANT)
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/lsc/$(VARIANT)
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/lsc/$(VARIANT)
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/lsc/$(VARIANT)

# The routed block after timing closure, as signed off, which the ECO
# revision and the views start from
FINAL_VARIANT := $(VARIANT)_closed
FINAL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/lsc/$(FINAL_VARIANT)
BASE_ODB = $(FINAL_RESULTS)/6_final.odb
BASE_GDS = $(FINAL_RESULTS)/6_final.gds
BASE_NETLIST = $(FINAL_RESULTS)/6_final.v

# ORFS reads a copy of the committed inputs whose files change only with their content
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(MIRROR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS)
OPENROAD = $(ORFS) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(MIRROR)/$(1)
ORFS_FINAL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(MIRROR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FINAL_VARIANT) NUM_CORES=$(THREADS)

.PHONY: check-clock-tree check-current-density check-topmetal2 check-antenna-strict check-scan check-fourstate-final check-bad-inputs cases
.PHONY: all sources synth floorplan place dplace cts groute route final closure checks early signoff final-checks ci ci-function ci-fourstate ci-formal ci-early ci-waits ci-antenna formal fourstate report final-report clean

all: dplace report

# A recipe that fails part way, such as a fill that ends after the GDS was
# copied into place, must not leave its target to look up to date
.DELETE_ON_ERROR:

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

# Global route alone, to judge an experiment
groute: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish
	$(MAKE) --no-print-directory closure
	$(MAKE) --no-print-directory fill

# Timing closure on the routed block with sign-off's parasitics, redone when
# the routed block or the closure settings change
CLOSURE_STAMP = $(FINAL_RESULTS)/closure.digest
closure: sources
	@mkdir -p $(FINAL_RESULTS)
	@digest=$$(cat $(RESULTS)/6_final.odb $(MIRROR)/flow/closure.tcl $(MIRROR)/flow/diodes.tcl $(MIRROR)/flow/config.mk \
	  $(MIRROR)/scripts/filler_trim.tcl $(MIRROR)/scripts/filler_trim.py | sha256sum | cut -c1-16); \
	if [ -f $(FINAL_RESULTS)/6_final.gds ] && [ "$$(cat $(CLOSURE_STAMP) 2>/dev/null)" = "$$digest" ]; then \
	  echo "closure: $(FINAL_VARIANT) is up to date"; exit 0; \
	fi; \
	rm -f $(CLOSURE_STAMP) $(FILL_STAMP) $(FINAL_RESULTS)/6_* $(FINAL_RESULTS)/1_2_yosys.v; \
	set -e; \
	signoff run signoff/lsc.toml -D variant=$(VARIANT) --only parasitics -j $(THREADS) --out build/signoff/$(VARIANT)_parasitics; \
	cp $(RESULTS)/6_final.odb $(FINAL_RESULTS)/6_0_routed.odb; \
	cp $(RESULTS)/6_final.sdc $(FINAL_RESULTS)/6_0_routed.sdc; \
	cp $(RESULTS)/6_final.sdc $(FINAL_RESULTS)/5_route.sdc; \
	cp $(RESULTS)/1_2_yosys.v $(FINAL_RESULTS)/1_2_yosys.v; \
	CLOSURE_SPEF_DIR=$(CURDIR)/build/signoff/$(VARIANT)_parasitics/parasitics \
	  $(ORFS_FINAL) run RUN_LOG_NAME_STEM=6_0_closure RUN_SCRIPT=$(MIRROR)/flow/closure.tcl; \
	$(ORFS_FINAL) do-6_final.sdc do-6_report do-gds; \
	echo $$digest > $(CLOSURE_STAMP)

# Constraints, macros, supplies, floorplan and scan of one placed database
CHECK_ODB ?= 3_place.odb
checks: sources
	CHECK_ODB=$(CHECK_ODB) $(call OPENROAD,scripts/check_placed.tcl)
	@! grep -E '(WARNING|ERROR) STA-[0-9]+.*(not found|no valid objects)' $(LOGS)/check_placed.log
	CHECK_ODB=$(CHECK_ODB) $(call OPENROAD,scripts/check_floorplan.tcl)

# Every sign-off check on the final layout with the own checks, and beside it
# revisions B and C with their sign-off. Revision B starts from sign-off's
# parasitics of the final layout, extracted first (about 3 minutes), so that
# the three runs go side by side.
SIGNOFF_OUT ?= build/signoff/full
FINAL_SPEF_OUT = build/signoff/$(FINAL_VARIANT)_parasitics
OWN_CHECKS = final-checks check-clock-tree check-current-density check-topmetal2 check-scan check-fourstate-final \
  check-fill-timing check-antenna-strict
signoff: final
	signoff run signoff/lsc.toml -D variant=$(FINAL_VARIANT) --only parasitics -j $(THREADS) --out $(FINAL_SPEF_OUT)
	@$(MAKE) --no-print-directory -j3 -k signoff-base eco-signoff revc-signoff ECO_BASE_SPEF=$(FINAL_SPEF_OUT)/parasitics

# Revision A alone, on a final layout that make final has built.
# SIGNOFF_ARGS can add --record, as ECO_SIGNOFF_ARGS and REVC_SIGNOFF_ARGS can.
SIGNOFF_ARGS ?=
signoff-base:
	@status=0; \
	signoff run signoff/lsc.toml -D variant=$(FINAL_VARIANT) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The release bars on every revision, after make signoff: nothing may be open
RELEASE_OUT ?= build/signoff/release
.PHONY: signoff-base release release-base release-eco
release:
	@$(MAKE) --no-print-directory -j3 -k release-base release-eco release-revc

release-base:
	signoff run signoff/lsc.toml -D variant=$(FINAL_VARIANT) --release --out $(RELEASE_OUT)/lsc

release-eco:
	signoff run signoff/lsc_eco.toml -D variant=$(VARIANT) -D base=$(FINAL_VARIANT) --release -j 4 --out $(RELEASE_OUT)/lsc_eco

# Own checks of the final layout, beside sign-off
PYTHON_EXE ?= python3

check-clock-tree:
	CLOCK_ODB=$(FINAL_RESULTS)/6_final.odb CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  CLOCK_POWER_TSV=$(SIGNOFF_OUT)/power/instances.tsv openroad -no_init -exit -threads 4 scripts/check_clock_tree.tcl

check-current-density:
	python3 scripts/check_current_density.py --odb $(FINAL_RESULTS)/6_final.odb $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv

check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL_RESULTS)/6_final.gds

# Antenna ratios of the GDS with the SRAMs' own metal and gates, each layer
# counted until a diode or driver joins (about half an hour)
check-antenna-strict:
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(FINAL_RESULTS)/6_final.gds --work build/checks/antenna/$(FINAL_VARIANT)

check-scan:
	python3 tests/scan/run.py $(FINAL_RESULTS)/6_final.v --work build/checks/scan --threads 4

check-fourstate-final:
	tests/fourstate/run.sh $(FINAL_RESULTS)/6_final.v

# Each own check on its bad input, which must fail
check-bad-inputs:
	$(PYTHON_EXE) tests/checks/generate.py --broken-chain $(FINAL_RESULTS)/6_final.v build/checks/bad/broken_chain.v
	CLOCK_SDC=tests/checks/clock_slew_limit.sdc CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_CORNER=slow CLOCK_MODE=func \
	  openroad -no_init -exit -threads 4 scripts/check_clock_tree.tcl | grep 'over the limit of 0.05'
	CLOCK_SDC=tests/checks/clock_slew_limit_sourced.sdc CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_CORNER=slow CLOCK_MODE=func \
	  openroad -no_init -exit -threads 4 scripts/check_clock_tree.tcl | grep 'over the limit of 0.05'
	python3 scripts/check_current_density.py --odb tests/checks/current_density/grid.def \
	  --work build/checks/bad/ok tests/checks/current_density/ok/VDD.current.csv
	! python3 scripts/check_current_density.py --odb tests/checks/current_density/grid.def \
	  --work build/checks/bad/over tests/checks/current_density/over/VDD.current.csv
	! python3 scripts/check_current_density.py --odb tests/checks/current_density/grid.def \
	  --work build/checks/bad/unmatched tests/checks/current_density/unmatched/VDD.current.csv \
	  > build/checks/bad/unmatched.log
	grep 'matches no Via1 via of VDD' build/checks/bad/unmatched.log
	grep 'matches no Metal2 shape of VDD' build/checks/bad/unmatched.log
	! $(PYTHON_EXE) scripts/check_topmetal2.py tests/checks/topmetal2_box.gds
	$(MAKE) --no-print-directory ci-antenna
	! python3 tests/scan/run.py build/checks/bad/broken_chain.v --work build/checks/bad/scan --threads 4
	$(MAKE) --no-print-directory check-eco-bad-inputs check-views-bad check-fill-timing-bad check-revc-bad-inputs check-census-bad

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

final-checks: final
	$(MAKE) --no-print-directory checks CHECK_ODB=../$(FINAL_VARIANT)/6_final.odb

# Constraints and taps as sign-off reads them, before routing
early: place
	signoff run signoff/lsc.toml --early $(RESULTS)/3_3_place_gp.odb --out $(FLOW_WORK)/early

# Landing checks: function, four-state reset, flow through global placement
CI_STEPS = function fourstate formal early waits antenna
# Each step's output is kept in build/ci/<step>.log; a failed step's last
# lines are printed again at the end, so the tail of the output names it.
ci:
	@mkdir -p build/ci; passed=0; failed=0; failed_steps=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step THREADS=$(THREADS) > build/ci/$$step.log 2>&1; then \
	    cat build/ci/$$step.log; \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    cat build/ci/$$step.log; \
	    failed=$$((failed + 1)); failed_steps="$$failed_steps $$step"; \
	    echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	for step in $$failed_steps; do \
	  echo "ci: last 30 lines of failed step $$step (build/ci/$$step.log):"; \
	  tail -n 30 build/ci/$$step.log; \
	done; \
	echo "$$passed passed, $$failed failed:$${failed_steps:- none}"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/lsc.toml --only lock,design,bench,mutants,coverage --out build/ci/function

ci-fourstate:
	tests/fourstate/run.sh

ci-formal: formal

# APB wait states at every clock phase, on the RTL and on its bad input, a
# copy whose read acknowledge rises with the sample, one clk_core cycle early
WAITS_BAD = build/waits/bad_rtl
ci-waits:
	tests/waits/run.sh
	@rm -rf $(WAITS_BAD); mkdir -p $(WAITS_BAD); cp rtl/*.sv $(WAITS_BAD)/
	sed -i 's/end else if (read_sampled) begin/end else if (!(read_sampled)) begin/' $(WAITS_BAD)/lsc_cdc.sv
	grep -q 'end else if (!(read_sampled)) begin' $(WAITS_BAD)/lsc_cdc.sv
	! tests/waits/run.sh $(WAITS_BAD) > build/waits/bad_rtl.log 2>&1
	grep -q 'WAITS FAIL' build/waits/bad_rtl.log
	@grep '^WAITS FAIL' build/waits/bad_rtl.log

# The strict antenna count on its two small layouts
ci-antenna:
	@mkdir -p build/checks/bad
	! $(PYTHON_EXE) scripts/check_antenna_strict.py tests/checks/antenna/gate_without_diode.gds --top lsc_bad \
	  --work build/checks/bad/antenna_without_diode --threads 2 > build/checks/bad/antenna_without_diode.log
	grep 'Ant.b_Metal4 in lsc_bad: ratio 472.0' build/checks/bad/antenna_without_diode.log
	grep 'antenna: FAIL' build/checks/bad/antenna_without_diode.log
	$(PYTHON_EXE) scripts/check_antenna_strict.py tests/checks/antenna/gate_with_diode.gds --top lsc_bad \
	  --work build/checks/bad/antenna_with_diode --threads 2

# Proof of the replay window arithmetic
formal:
	TMPDIR=/tmp sby -f tests/formal/replay_window.sby

ci-early: early

# Four-state reset check, of the RTL or of NETLIST
fourstate:
	tests/fourstate/run.sh $(NETLIST)

# Cell counts, worst paths and a layout picture of the placed design
report: dplace
	REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc $(call OPENROAD,scripts/report_placed.tcl)
	klayout -zz -rd boxes=$(REPORTS)/placed/boxes.txt -rd congestion=$(REPORTS)/placed/congestion.rpt \
	  -rd image=$(REPORTS)/placed/placed.png -r scripts/layout_image.py

# Cell counts, worst paths and a picture of the final layout
final-report: final
	REPORT_ODB=../$(FINAL_VARIANT)/6_final.odb REPORT_SDC=../$(FINAL_VARIANT)/6_final.sdc REPORT_STAGE=final $(call OPENROAD,scripts/report_placed.tcl)
	klayout -zz -rd boxes=$(REPORTS)/final/boxes.txt -rd image=$(REPORTS)/final/final.png -r scripts/layout_image.py

# Worst setup and hold slack of each port budget group at the slow and fast
# corners, for every revision with its own constraints, on its sign-off
# run's parasitics
.PHONY: port-slack
port-slack:
	@for corner in slow fast; do \
	  for side in base eco revc; do \
	    case $$side in \
	      base) odb=$(FINAL_RESULTS)/6_final.odb; spef=$(SIGNOFF_OUT)/parasitics; sdc=flow/lsc.sdc;; \
	      eco) odb=$(ECO_ODB); spef=$(ECO_SIGNOFF_OUT)/parasitics; sdc=$(ECO_SDC);; \
	      revc) odb=$(REVC_ODB); spef=$(REVC_SIGNOFF_OUT)/parasitics; sdc=flow/lsc.sdc;; \
	    esac; \
	    SLACK_ODB=$$odb SLACK_SPEF=$$(ls $$spef/$${corner}_*.spef) SLACK_SDC=$$sdc SLACK_CORNER=$$corner \
	      openroad -no_init -exit -threads 4 eco/port_slack.tcl > build/port_slack_$${side}_$$corner.log 2>&1; \
	    grep '^port_slack:' build/port_slack_$${side}_$$corner.log | sed "s/^port_slack:/$$side/"; \
	    test $$(grep -c '^port_slack: .* setup .* hold ' build/port_slack_$${side}_$$corner.log) = 8 || exit 1; \
	  done; \
	done

clean:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/lsc/$(VARIANT) $(FLOW_WORK)/logs/ihp-sg13g2/lsc/$(VARIANT) \
	  $(FLOW_WORK)/reports/ihp-sg13g2/lsc/$(VARIANT) $(FLOW_WORK)/objects/ihp-sg13g2/lsc/$(VARIANT) \
	  $(FLOW_WORK)/stamps/$(VARIANT)

include mk/fill.mk mk/eco.mk mk/revc.mk mk/views.mk mk/tree.mk
