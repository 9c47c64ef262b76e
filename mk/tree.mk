# Clock tree map

TREE_ODB ?= $(FINAL_RESULTS)/6_final.odb
TREE_OUT ?= build/checks/tree

.PHONY: clock-tree-map

# Map the clock trees, then draw clk_core's register branch and pclk by level
clock-tree-map:
	@mkdir -p $(TREE_OUT)
	@TREE_ODB=$(TREE_ODB) TREE_OUT=$(TREE_OUT) openroad -no_init -exit -threads 4 scripts/clock_tree_map.tcl \
	  > $(TREE_OUT)/map.log 2>&1; status=$$?; cat $(TREE_OUT)/map.log; exit $$status
	klayout -zz -rd map=$(TREE_OUT)/map.tsv -rd image=$(TREE_OUT)/tree.png -r scripts/clock_tree_image.py
	klayout -zz -rd map=$(TREE_OUT)/map.tsv -rd image=$(TREE_OUT)/tree_pclk.png -rd clock=pclk \
	  -r scripts/clock_tree_image.py

# Worst setup paths of one database at the slow corner, from its global
# routes or from a SPEF, to hold the global-route estimate against sign-off
COMPARE_ODB ?= $(RESULTS)/5_1_grt.odb
COMPARE_PARASITICS ?= global
COMPARE_OUTPUT ?= build/checks/parasitics/$(VARIANT)_global
.PHONY: compare-parasitics
compare-parasitics:
	COMPARE_ODB=$(COMPARE_ODB) COMPARE_PARASITICS=$(COMPARE_PARASITICS) COMPARE_OUTPUT=$(COMPARE_OUTPUT) \
	  COMPARE_ENDPOINTS=200 openroad -no_init -exit -threads 4 scripts/compare_parasitics.tcl

# Wire capacitance of the two-pin nets in the global-route estimate against
# sign-off's extraction, beside their pin-to-pin length and their length
# through the gcell centres (the estimate's stubs). STUBS_ESTIMATE and
# STUBS_EXTRACTED are net tables of make compare-parasitics: one with the
# global estimate on STUBS_ODB, one with sign-off's SPEF of the routed block.
STUBS_ODB ?= $(RESULTS)/5_1_grt.odb
STUBS_ESTIMATE ?= build/checks/parasitics/$(VARIANT)_global/nets.tsv
STUBS_EXTRACTED ?= build/checks/parasitics/$(VARIANT)_spef/nets.tsv
STUBS_OUT ?= build/checks/stubs/$(VARIANT)
.PHONY: estimate-stubs
estimate-stubs:
	@mkdir -p $(STUBS_OUT)
	STUBS_ODB=$(STUBS_ODB) STUBS_OUTPUT=$(STUBS_OUT)/pins.tsv \
	  openroad -no_init -no_splash -exit -threads 2 scripts/estimate_stubs.tcl > $(STUBS_OUT)/pins.log 2>&1 \
	  || (tail -5 $(STUBS_OUT)/pins.log; exit 1)
	python3 scripts/estimate_stubs.py $(STUBS_OUT)/pins.tsv $(STUBS_ESTIMATE) $(STUBS_EXTRACTED) \
	  $(STUBS_OUT)/nets.tsv > $(STUBS_OUT)/summary.txt
	cat $(STUBS_OUT)/summary.txt

# Buffer census of a signed-off build: repair buffers by the step that
# inserted them, by reason and by net class, the longest repeater chains, the
# clock tree by level and role with the delay past the last cell that every
# register shares, repeaters in series on the worst 100 setup paths of each
# group against the repeater spacing of the specification (section Timing
# budget, 1,000 um), and the workload's power by class from sign-off's
# per-cell table. Paths are timed in the functional mode with sign-off's
# constraints, under which the test pins are held. Every input must exist;
# a missing one fails the census.
CENSUS_OUT ?= build/checks/census/$(VARIANT)
CENSUS_SPACING ?= 1000
CENSUS_STAGE_DBS = place_gp=$(RESULTS)/3_3_place_gp.odb place_resized=$(RESULTS)/3_4_place_resized.odb \
  cts=$(RESULTS)/4_1_cts.odb groute=$(RESULTS)/5_1_grt.odb routed=$(RESULTS)/5_route.odb \
  closed=$(FINAL_RESULTS)/6_final.odb
.PHONY: census
census:
	@mkdir -p $(CENSUS_OUT)
	CENSUS_OUT=$(CENSUS_OUT)/dumps CENSUS_STAGES="$(CENSUS_STAGE_DBS)" CENSUS_ODB=$(FINAL_RESULTS)/6_final.odb \
	  CENSUS_SDC=flow/lsc.sdc CENSUS_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -exit -threads 4 scripts/census.tcl > $(CENSUS_OUT)/dump.log 2>&1 \
	  || (tail -5 $(CENSUS_OUT)/dump.log; exit 1)
	grep -q '^census: dumps in' $(CENSUS_OUT)/dump.log
	python3 scripts/census.py $(CENSUS_OUT)/dumps --power $(SIGNOFF_OUT)/power/instances.tsv \
	  --spacing $(CENSUS_SPACING) --out $(CENSUS_OUT)/census.txt

# The census on dumps with a spare lost in one stage, and with a spare gate
# input moved off its tie, each of which must fail
.PHONY: check-census-bad
check-census-bad:
	python3 tests/checks/census/make_bad.py $(CENSUS_OUT)/dumps build/checks/bad/census_lost lost
	! python3 scripts/census.py build/checks/bad/census_lost --out build/checks/bad/census_lost.txt \
	  > build/checks/bad/census_lost.log 2>&1
	grep 'spare cells lost: 1 ' build/checks/bad/census_lost.txt build/checks/bad/census_lost.log
	python3 tests/checks/census/make_bad.py $(CENSUS_OUT)/dumps build/checks/bad/census_rewired rewired
	! python3 scripts/census.py build/checks/bad/census_rewired --out build/checks/bad/census_rewired.txt \
	  > build/checks/bad/census_rewired.log 2>&1
	grep 'spare pins are connected otherwise' build/checks/bad/census_rewired.txt build/checks/bad/census_rewired.log

# Worst setup (slow corner) and hold (fast corner) path from the south band's
# registers to the spine's, with their clock paths and the reconvergence
# pessimism removed
REGION_FROM ?= clk_core_south_*
REGION_TO ?= clk_core_spine_*
REGION_OUT ?= build/checks/regions/$(VARIANT)
.PHONY: region-paths
region-paths:
	@mkdir -p $(REGION_OUT)
	for corner in slow fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef) || exit 1; \
	  REGION_ODB=$(FINAL_RESULTS)/6_final.odb REGION_SDC=$(FINAL_RESULTS)/6_final.sdc REGION_SPEF=$$spef \
	    REGION_CORNER=$$corner REGION_FROM='$(REGION_FROM)' REGION_TO='$(REGION_TO)' \
	    openroad -no_init -exit -threads 4 scripts/region_paths.tcl > $(REGION_OUT)/$$corner.txt 2>&1 || exit 1; \
	  grep -q 'clock reconvergence pessimism' $(REGION_OUT)/$$corner.txt || exit 1; \
	  grep -E 'region_paths|Startpoint|Endpoint|reconvergence|slack' $(REGION_OUT)/$$corner.txt; \
	done
