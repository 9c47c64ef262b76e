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
