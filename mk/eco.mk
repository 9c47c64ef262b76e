# ECO revision B

# Revision B is built from the base's routed database in an ORFS work area of
# its own, with the flow settings of the base variant
ECO_WORK := $(CURDIR)/build/eco
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/lsc/$(VARIANT)
ECO_LOGS := $(ECO_WORK)/logs/ihp-sg13g2/lsc/$(VARIANT)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(MIRROR)/flow/config.mk \
  WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=4

# Revision B as handed off
ECO_ODB = $(ECO_RESULTS)/6_final.odb
ECO_GDS = $(ECO_RESULTS)/6_final.gds
ECO_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_SDC = $(CURDIR)/eco/lsc_eco.sdc
ECO_PINS = $(CURDIR)/eco/lsc_eco.pins

# Sign-off's parasitics of the base, which the ECO times its start with
ECO_BASE_SPEF ?= $(SIGNOFF_OUT)/parasitics
ECO_SIGNOFF_OUT ?= build/signoff/eco

.PHONY: eco eco-signoff eco-slack check-eco-clock-tree check-eco-current-density check-eco-topmetal2 check-eco-share \
  check-eco-scan check-eco-fourstate check-eco-bad-inputs

eco: $(ECO_GDS)

# The base's outputs come from make final, which this never starts
$(ECO_ODB): $(BASE_ODB) eco/eco.tcl $(ECO_SDC) $(ECO_PINS) scripts/filler_trim.tcl scripts/filler_trim.py
	@test -d $(MIRROR)/flow || { echo "eco: no flow sources of variant $(VARIANT) in $(MIRROR)"; exit 1; }
	ECO_START_ODB=$(BASE_ODB) ECO_SDC=$(ECO_SDC) ECO_PINS=$(ECO_PINS) ECO_SPEF_DIR=$(abspath $(ECO_BASE_SPEF)) \
	  $(ECO_ORFS) run RUN_LOG_NAME_STEM=eco RUN_SCRIPT=$(CURDIR)/eco/eco.tcl

$(ECO_NETLIST): $(ECO_ODB)

# Stream the GDS with the flow's own KLayout merge, then fill it as revision
# A is filled, so that the fill follows the ECO's cells and wires
$(ECO_GDS): $(ECO_ODB) $(FILL_SCRIPTS) mk/fill.mk
	$(ECO_ORFS) do-gds
	$(call fill_gds,$(ECO_RESULTS),eco,$(ECO_SDC))

# Every sign-off check of revision B, then its own checks. ECO_SIGNOFF_ARGS
# can narrow the run while you work, such as --only frozen,equiv,timing.
ECO_BASE_VARIANT = $(notdir $(patsubst %/,%,$(dir $(BASE_ODB))))
ECO_SIGNOFF_ARGS ?=
ECO_CHECKS = check-eco-share check-eco-clock-tree check-eco-current-density check-eco-topmetal2 check-eco-scan \
  check-eco-fourstate check-eco-fill-timing check-eco-antenna-strict
eco-signoff: eco
	@status=0; \
	signoff run signoff/lsc_eco.toml -D variant=$(VARIANT) -D base=$(ECO_BASE_VARIANT) --out $(ECO_SIGNOFF_OUT) \
	  -j 4 $(ECO_SIGNOFF_ARGS) || status=1; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Antenna ratios of revision B's GDS, counted as in make check-antenna-strict
.PHONY: check-eco-antenna-strict
check-eco-antenna-strict:
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(ECO_GDS) --work build/checks/antenna/eco

# Share of the base's cells that the ECO added or moved
check-eco-share:
	python3 scripts/check_eco_share.py $(ECO_SIGNOFF_OUT)/report.json

# The clock-tree check of revision B, on its sign-off run's parasitics; its
# south-east leaves may hold 8 sinks, since the ECO has used the 2 kept free
check-eco-clock-tree:
	CLOCK_ODB=$(ECO_ODB) CLOCK_SDC=$(ECO_SDC) CLOCK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics CLOCK_CORNER_LIMIT=8 \
	  CLOCK_POWER_TSV=$(ECO_SIGNOFF_OUT)/power/instances.tsv \
	  openroad -no_init -exit -threads 4 scripts/check_clock_tree.tcl

# Current density of revision B's grid, from its sign-off run's IR currents
check-eco-current-density:
	python3 scripts/check_current_density.py --odb $(ECO_ODB) --work build/checks/current_density/eco \
	  $(ECO_SIGNOFF_OUT)/ir/VDD.current.csv $(ECO_SIGNOFF_OUT)/ir/VSS.current.csv

# TopMetal2 of revision B's GDS, as make check-topmetal2 counts it
check-eco-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(ECO_GDS)

check-eco-scan:
	python3 tests/scan/run.py $(ECO_NETLIST) --work build/checks/eco_scan --threads 4

check-eco-fourstate:
	tests/fourstate/run.sh $(ECO_NETLIST)

# The share check on a report over the limit, which must fail
check-eco-bad-inputs:
	python3 scripts/check_eco_share.py tests/checks/eco/within/report.json
	! python3 scripts/check_eco_share.py tests/checks/eco/over/report.json

# Port budget slack of the base and of revision B, from sign-off's parasitics
eco-slack:
	@for corner in slow fast; do \
	  for side in base eco; do \
	    if [ $$side = base ]; then odb=$(BASE_ODB); spef=$(ECO_BASE_SPEF); else odb=$(ECO_ODB); spef=$(ECO_SIGNOFF_OUT)/parasitics; fi; \
	    SLACK_ODB=$$odb SLACK_SPEF=$$(ls $$spef/$${corner}_*.spef) SLACK_SDC=$(ECO_SDC) SLACK_CORNER=$$corner \
	      openroad -no_init -exit -threads 4 eco/port_slack.tcl | grep '^port_slack:' | sed "s/^port_slack:/$$side/" || exit 1; \
	  done; \
	done
