# Revision C, the metal-only ECO on revision A's closed and filled base

REVC_SOURCES := $(CURDIR)/build/revc/source
REVC_PATCHES := eco/revc/rtl.patch eco/revc/design.patch $(wildcard eco/revc/tb.patch)

.PHONY: revc-sources revc-bench

# Copy the frozen sources and apply revision C's patches to the copy
revc-sources:
	@rm -rf $(REVC_SOURCES) && mkdir -p $(REVC_SOURCES)
	@rsync -r design.json rtl tb tests model doc flow signoff $(REVC_SOURCES)/
	@for patch in $(REVC_PATCHES); do \
	  echo "revc: applying $$patch"; \
	  patch -s -p1 -d $(REVC_SOURCES) < $$patch || exit 1; \
	done
	@python3 eco/revc/design_json.py build/revc/source build/revc/design.json

# The patched bench on the patched RTL
REVC_BENCH_OUT ?= $(CURDIR)/build/revc/bench
revc-bench: revc-sources
	cd $(REVC_SOURCES) && signoff run signoff/lsc.toml --only bench --out $(REVC_BENCH_OUT)

# Synthesize the patched RTL in a flow variant of its own, as the base is
REVC_MIRROR := $(FLOW_WORK)/source/revc
REVC_SYNTH := $(FLOW_WORK)/results/ihp-sg13g2/lsc/revc/1_2_yosys.v
.PHONY: revc-synth
revc-synth: revc-sources
	@mkdir -p $(REVC_MIRROR)
	@rsync -rc --delete $(REVC_SOURCES)/design.json $(REVC_SOURCES)/rtl flow scripts $(REVC_MIRROR)/
	@python3 scripts/stages.py $(REVC_MIRROR) $(FLOW_WORK) revc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(REVC_MIRROR)/flow/config.mk \
	  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=revc NUM_CORES=4 synth

# The metal-only ECO on revision A's closed and filled database: synthesize
# the delta onto the spare cell types, find its taps in the base netlist,
# take the nearest free spares, then route the changed nets with every other
# net held and put their wiring into the base's DEF
REVC_WORK := $(CURDIR)/build/revc/work
REVC_RESULTS := $(REVC_WORK)/results/ihp-sg13g2/lsc/$(VARIANT)
REVC_ECO := $(CURDIR)/build/revc/eco
REVC_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(MIRROR)/flow/config.mk \
  WORK_HOME=$(REVC_WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=4
REVC_ODB = $(REVC_RESULTS)/6_final.odb
REVC_GDS = $(REVC_RESULTS)/6_final.gds
REVC_NETLIST = $(REVC_RESULTS)/6_final.v
REVC_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
REVC_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
REVC_SPARE_TYPES = nand2_1 nor2_1 inv_1 xor2_1 mux2_1 a21oi_1 o21ai_1 and2_1 buf_4
REVC_SCRIPTS = eco/revc/delta.v eco/revc/taps.tsv eco/revc/delta_cells.py eco/revc/find_taps.py \
  eco/revc/metal_eco.tcl eco/revc/assign_spares.py eco/revc/pin_access.py eco/revc/route_eco.py eco/revc/splice_def.py eco/revc/load_def.tcl

.PHONY: revc revc-odb
revc-odb: $(REVC_ODB)
revc: $(REVC_GDS)

$(REVC_ECO)/delta_cells.tsv: eco/revc/delta.v eco/revc/delta_cells.py
	@mkdir -p $(REVC_ECO)
	dont_use=$$(grep -o 'cell *( *"\?sg13g2_[a-z0-9_]*' $(REVC_LIB) | sed 's/.*(\s*"\?//' \
	  | grep -v -x -E 'sg13g2_($(subst $(eval) ,|,$(REVC_SPARE_TYPES)))' | sed 's/^/-dont_use /' | tr '\n' ' '); \
	yosys -q -l $(REVC_ECO)/delta.log -p "read_verilog eco/revc/delta.v; synth -flatten -top lsc_revc_delta; \
	  abc -liberty $(REVC_LIB) $$dont_use; opt_clean; stat; write_json $(REVC_ECO)/delta.json"
	python3 eco/revc/delta_cells.py $(REVC_ECO)/delta.json $@

$(REVC_ECO)/found.tsv: $(BASE_NETLIST) eco/revc/taps.tsv eco/revc/find_taps.py
	@mkdir -p $(REVC_ECO)
	python3 eco/revc/find_taps.py $(BASE_NETLIST) $(REVC_LIB) eco/revc/taps.tsv $@

# The base's sign-off parasitics give the slack of the mismatch gate's inputs
REVC_SPEF = $(FINAL_SPEF_OUT)/parasitics/slow_1p08V_125C.spef
REVC_BUFFER_SPAN ?= 300
REVC_WEAK_BUFFER_SPAN ?= 120
$(REVC_SPEF): $(BASE_ODB)
	signoff run signoff/lsc.toml -D variant=$(FINAL_VARIANT) --only parasitics -j $(THREADS) --out $(FINAL_SPEF_OUT)

$(REVC_ECO)/pin_access.tsv: $(BASE_ODB) eco/revc/pin_access.py
	@mkdir -p $(REVC_ECO)
	REVC_BASE_ODB=$(BASE_ODB) REVC_ACCESS=$@ openroad -python -no_splash -exit eco/revc/pin_access.py \
	  > $(REVC_ECO)/pin_access.log 2>&1 || { tail -20 $(REVC_ECO)/pin_access.log; exit 1; }
	grep '^pin_access:' $(REVC_ECO)/pin_access.log

$(REVC_ECO)/patched.def: $(BASE_ODB) $(REVC_SPEF) $(REVC_ECO)/delta_cells.tsv $(REVC_ECO)/found.tsv eco/revc/metal_eco.tcl \
  eco/revc/assign_spares.py $(REVC_ECO)/pin_access.tsv
	REVC_BASE_ODB=$(BASE_ODB) REVC_OUT=$(REVC_ECO) REVC_TAPS=eco/revc/taps.tsv REVC_CELLS=$(REVC_ECO)/delta_cells.tsv \
	  REVC_FOUND=$(REVC_ECO)/found.tsv REVC_SDC=$(CURDIR)/flow/lsc.sdc REVC_SPEF=$(REVC_SPEF) REVC_BUFFER_SPAN=$(REVC_BUFFER_SPAN) \
	  REVC_WEAK_BUFFER_SPAN=$(REVC_WEAK_BUFFER_SPAN) REVC_ACCESS=$(REVC_ECO)/pin_access.tsv \
	  openroad -no_init -exit eco/revc/metal_eco.tcl > $(REVC_ECO)/metal_eco.log 2>&1 \
	  || { tail -20 $(REVC_ECO)/metal_eco.log; exit 1; }
	grep '^metal_eco:' $(REVC_ECO)/metal_eco.log

# Every net but the changed ones is held. Each of REVC_RELEASE_ROUNDS rounds
# may release the held nets that the router's violations name, to be routed
# anew beside the changed nets; the run record counts them apart. With none
# released, 10 violations were left on run r43's base; on the release 1.6
# candidate two rounds still left one short at a tap in the APB unit, which
# the third round's release cleared.
REVC_RELEASE_ROUNDS ?= 4
REVC_DRT_ITERS ?= 16
$(REVC_ECO)/routed_changed.def: $(REVC_ECO)/patched.def eco/revc/route_eco.py
	rm -f $(REVC_ECO)/released_nets.txt $(REVC_ECO)/released_nets.txt.rounds
	@for round in $$(seq 0 $(REVC_RELEASE_ROUNDS)); do \
	  REVC_OUT=$(REVC_ECO) REVC_LEFS="$(REVC_LEFS)" REVC_THREADS=4 REVC_RELEASE_ROUNDS=$(REVC_RELEASE_ROUNDS) \
	    REVC_DRT_ITERS=$(REVC_DRT_ITERS) \
	    openroad -python -no_splash -exit eco/revc/route_eco.py > $(REVC_ECO)/route_eco_$$round.log 2>&1; \
	  status=$$?; grep '^route_eco:' $(REVC_ECO)/route_eco_$$round.log; \
	  if [ $$status = 0 ]; then exit 0; fi; \
	  if [ $$status != 3 ]; then tail -20 $(REVC_ECO)/route_eco_$$round.log; exit 1; fi; \
	done; exit 1

$(REVC_ODB): $(REVC_ECO)/routed_changed.def eco/revc/splice_def.py eco/revc/load_def.tcl
	@mkdir -p $(REVC_RESULTS)
	python3 eco/revc/splice_def.py $(REVC_ECO)/patched.def $(REVC_ECO)/routed_changed.def \
	  $(REVC_ECO)/rerouted_nets.txt $(REVC_RESULTS)/6_final.def
	REVC_DEF=$(REVC_RESULTS)/6_final.def REVC_LEFS="$(REVC_LEFS)" REVC_RESULTS=$(REVC_RESULTS) \
	  openroad -no_init -exit eco/revc/load_def.tcl > $(REVC_ECO)/load_def.log 2>&1 \
	  || { tail -20 $(REVC_ECO)/load_def.log; exit 1; }
	cp $(FINAL_RESULTS)/6_final.sdc $(REVC_RESULTS)/6_final.sdc

$(REVC_GDS): $(REVC_ODB) $(FILL_SCRIPTS) mk/fill.mk
	@mkdir -p $(REVC_WORK)/logs/ihp-sg13g2/lsc/$(VARIANT) $(REVC_WORK)/reports/ihp-sg13g2/lsc/$(VARIANT)
	$(REVC_ORFS) do-gds
	$(call fill_gds,$(REVC_RESULTS),revc,$(CURDIR)/flow/lsc.sdc)

# Every sign-off check of revision C, then its own checks
REVC_SIGNOFF_OUT ?= build/signoff/revc
REVC_SIGNOFF_ARGS ?=
REVC_CHECKS = check-revc-clock-tree check-revc-current-density check-revc-topmetal2 check-revc-scan \
  check-revc-fourstate check-revc-fill-timing check-base-layers check-revc-hold check-revc-antenna-strict
.PHONY: revc-signoff release-revc $(REVC_CHECKS) check-revc-bad-inputs
revc-signoff: revc revc-sources revc-synth
	@status=0; \
	signoff run signoff/lsc_metal.toml -D variant=$(VARIANT) -D base=$(FINAL_VARIANT) --out $(REVC_SIGNOFF_OUT) \
	  -j 3 $(REVC_SIGNOFF_ARGS) || status=1; \
	for check in $(REVC_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

release-revc:
	signoff run signoff/lsc_metal.toml -D variant=$(VARIANT) -D base=$(FINAL_VARIANT) --release -j 3 \
	  --out $(RELEASE_OUT)/lsc_metal

check-revc-clock-tree:
	CLOCK_ODB=$(REVC_ODB) CLOCK_SPEF_DIR=$(REVC_SIGNOFF_OUT)/parasitics \
	  CLOCK_POWER_TSV=$(REVC_SIGNOFF_OUT)/power/instances.tsv openroad -no_init -exit -threads 4 scripts/check_clock_tree.tcl

check-revc-current-density:
	python3 scripts/check_current_density.py --odb $(REVC_ODB) --work build/checks/current_density/revc \
	  $(REVC_SIGNOFF_OUT)/ir/VDD.current.csv $(REVC_SIGNOFF_OUT)/ir/VSS.current.csv

check-revc-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(REVC_GDS)

check-revc-antenna-strict:
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(REVC_GDS) --work build/checks/antenna/revc

check-revc-scan:
	python3 tests/scan/run.py $(REVC_NETLIST) --work build/checks/revc_scan --threads 4

check-revc-fourstate:
	tests/fourstate/run.sh $(REVC_NETLIST)

check-revc-fill-timing:
	$(call fill_timing,$(REVC_ODB),$(REVC_GDS),$(CURDIR)/flow/lsc.sdc,build/checks/fill_timing/revc)

# Every layer below Metal1 of revision C's GDS, the fill included, against
# revision A's
check-base-layers:
	$(PYTHON_EXE) scripts/check_base_layers.py $(BASE_GDS) $(REVC_GDS)

# The layer check on a GDS with one Activ box more, and the hold comparison
# on an endpoint moved by 20 ps, each of which must fail
check-revc-bad-inputs:
	@mkdir -p build/checks/bad
	$(PYTHON_EXE) tests/checks/base_layers/make_bad.py $(BASE_GDS) build/checks/bad/extra_activ.gds
	! $(PYTHON_EXE) scripts/check_base_layers.py $(BASE_GDS) build/checks/bad/extra_activ.gds \
	  > build/checks/bad/base_layers.log
	grep 'FAIL cell lsc: .* front-end shapes, 1 differ' build/checks/bad/base_layers.log
	awk -F'\t' 'BEGIN { OFS = "\t" } /^#/ { next } { if (++row == 7) $$2 = sprintf("%.4f", $$2 - 0.02); print }' \
	  tests/checks/slack/base.tsv > build/checks/bad/slack_moved.tsv
	! python3 scripts/compare_slack.py tests/checks/slack/base.tsv build/checks/bad/slack_moved.tsv \
	  > build/checks/bad/slack.log
	grep 'FAIL an endpoint away from the change moved by -0.0200 ns' build/checks/bad/slack.log

# Hold at the fast corner of every endpoint of revision C against revision A,
# away from the rerouted nets, within 5 ps
REVC_HOLD_OUT = build/checks/revc_hold
.PHONY: check-revc-hold
check-revc-hold:
	@mkdir -p $(REVC_HOLD_OUT)
	SLACK_ODB=$(BASE_ODB) SLACK_SDC=flow/lsc.sdc SLACK_SPEF=$$(ls $(SIGNOFF_OUT)/parasitics/fast_*.spef) \
	  SLACK_CORNER=fast SLACK_OUT=$(REVC_HOLD_OUT)/base.tsv \
	  openroad -no_init -exit -threads 4 scripts/endpoint_slack.tcl > $(REVC_HOLD_OUT)/base.log 2>&1 \
	  || { tail -5 $(REVC_HOLD_OUT)/base.log; exit 1; }
	SLACK_ODB=$(REVC_ODB) SLACK_SDC=flow/lsc.sdc SLACK_SPEF=$$(ls $(REVC_SIGNOFF_OUT)/parasitics/fast_*.spef) \
	  SLACK_CORNER=fast SLACK_OUT=$(REVC_HOLD_OUT)/revc.tsv SLACK_CHANGED=$(REVC_ECO)/rerouted_nets.txt \
	  openroad -no_init -exit -threads 4 scripts/endpoint_slack.tcl > $(REVC_HOLD_OUT)/revc.log 2>&1 \
	  || { tail -5 $(REVC_HOLD_OUT)/revc.log; exit 1; }
	python3 scripts/compare_slack.py $(REVC_HOLD_OUT)/base.tsv $(REVC_HOLD_OUT)/revc.tsv --limit 0.005

# A picture of revision C's rerouted nets over the macros and spare groups
.PHONY: revc-picture
revc-picture:
	@mkdir -p build/checks/revc
	ECO_ODB=$(REVC_ODB) ECO_NETS=$(REVC_ECO)/rerouted_nets.txt ECO_BOXES=build/checks/revc/boxes.txt \
	  ECO_RELEASED=$(REVC_ECO)/released_nets.txt ECO_LAYERS=build/checks/revc/layers.tsv \
	  openroad -python -no_splash -exit scripts/eco_wires.py
	klayout -zz -rd boxes=build/checks/revc/boxes.txt -rd image=build/checks/revc/wires.png -r scripts/layout_image.py

# The worst setup path (slow corner) and hold path (fast corner) through the
# spares that revision C uses, on its sign-off run's parasitics, each corner
# in a session of its own
.PHONY: revc-paths
revc-paths:
	@mkdir -p build/checks/revc
	@for corner in slow fast; do \
	  PATHS_ODB=$(REVC_ODB) PATHS_SDC=flow/lsc.sdc PATHS_SPEF=$$(ls $(REVC_SIGNOFF_OUT)/parasitics/$${corner}_*.spef) \
	  PATHS_CORNER=$$corner PATHS_SPARES=$(REVC_ECO)/spares_used.tsv PATHS_OUT=build/checks/revc/paths_$$corner.rpt \
	  openroad -no_init -exit -threads 4 scripts/revc_paths.tcl > build/checks/revc/paths_$$corner.log 2>&1 \
	  || { tail -5 build/checks/revc/paths_$$corner.log; exit 1; }; \
	  grep -q "slack" build/checks/revc/paths_$$corner.rpt || { echo "revc-paths: no path in paths_$$corner.rpt"; exit 1; }; \
	done
