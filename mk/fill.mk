# Density fill of each revision's GDS, and the bound of its effect on timing

FILL_WORK = build/fill
FILL_SCRIPTS = scripts/fill.py scripts/fill_db.tcl scripts/fill_nets.tcl scripts/fill_metal.py
# OpenROAD's fill rules of the platform, and the inset of all fill from the
# block's edge (scripts/fill.py gives the reason)
FILL_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_INSET = 3.0

# Nets that the metal fill keeps its distance from: the clock nets, and the
# nets of every setup path with less slack than this at the slow corner or
# among the worst endpoints of its group, in either mode
FILL_PROTECT_SLACK = 1.0
FILL_GROUP_PATHS = 150

# fill_gds RESULTS NAME SDC: fill RESULTS/6_1_merged.gds (the flow's unfilled
# stream of RESULTS/6_final.odb) into RESULTS/6_final.gds, in FILL_WORK/NAME:
# Activ, GatPoly and TopMetal1 by OpenROAD's fill from the platform's rules and
# the kit's generator, Metal1 to Metal5 by scripts/fill_metal.py
define fill_gds
	@mkdir -p $(FILL_WORK)/$(2)
	FILL_ODB=$(1)/6_final.odb FILL_KEEPOUTS=$(FILL_WORK)/$(2)/keepouts.txt FILL_RULES=$(FILL_RULES) \
	  FILL_INSET=$(FILL_INSET) FILL_METAL=$(FILL_WORK)/$(2)/metal_fill.txt \
	  openroad -no_init -exit -threads 1 scripts/fill_db.tcl > $(FILL_WORK)/$(2)/fill_db.log 2>&1 \
	  || (tail -20 $(FILL_WORK)/$(2)/fill_db.log; exit 1)
	@for mode in func shift; do \
	  FILL_ODB=$(1)/6_final.odb FILL_LIBS="$(FILL_LIBS_slow)" FILL_SDC=$(3) FILL_RCX_RULES=$(VIEWS_RULES) \
	    FILL_RC_SCALE=$(FILL_RC_slow) FILL_MODE=$$mode FILL_PROTECT_SLACK=$(FILL_PROTECT_SLACK) \
	    FILL_GROUP_PATHS=$(FILL_GROUP_PATHS) FILL_NETS=$(FILL_WORK)/$(2)/nets_$$mode.txt \
	    openroad -no_init -exit -threads 4 scripts/fill_nets.tcl > $(FILL_WORK)/$(2)/fill_nets_$$mode.log 2>&1 \
	    || { tail -20 $(FILL_WORK)/$(2)/fill_nets_$$mode.log; exit 1; }; \
	  grep FLW $(FILL_WORK)/$(2)/fill_nets_$$mode.log; \
	done
	cat $(FILL_WORK)/$(2)/nets_func.txt $(FILL_WORK)/$(2)/nets_shift.txt > $(FILL_WORK)/$(2)/nets.txt
	$(PYTHON_EXE) scripts/fill.py --gds $(1)/6_1_merged.gds --keepouts $(FILL_WORK)/$(2)/keepouts.txt \
	  --metal-fill $(FILL_WORK)/$(2)/metal_fill.txt --inset $(FILL_INSET) --kit-skip no_metal \
	  --work $(FILL_WORK)/$(2) --out $(FILL_WORK)/$(2)/base_fill.gds
	$(PYTHON_EXE) scripts/fill_metal.py --gds $(FILL_WORK)/$(2)/base_fill.gds \
	  --keepouts $(FILL_WORK)/$(2)/keepouts.txt --nets $(FILL_WORK)/$(2)/nets.txt --inset $(FILL_INSET) \
	  --table $(FILL_WORK)/$(2)/metal_fill.tsv --out $(1)/6_final.filling.gds
	mv $(1)/6_final.filling.gds $(1)/6_final.gds
endef

# Revision A: after the closure stage, redone when the unfilled GDS, the
# database or the fill scripts change
FILL_STAMP = $(FINAL_RESULTS)/fill.digest
.PHONY: fill
fill:
	@digest=$$(cat $(FINAL_RESULTS)/6_1_merged.gds $(FINAL_RESULTS)/6_final.odb $(FILL_SCRIPTS) flow/lsc.sdc mk/fill.mk | sha256sum | cut -c1-16); \
	if [ -f $(FINAL_RESULTS)/6_final.gds ] && [ "$$(cat $(FILL_STAMP) 2>/dev/null)" = "$$digest" ]; then \
	  echo "fill: $(FINAL_VARIANT) is up to date"; exit 0; \
	fi; \
	rm -f $(FILL_STAMP); \
	$(MAKE) --no-print-directory fill-run && echo $$digest > $(FILL_STAMP)

.PHONY: fill-run
fill-run:
	$(call fill_gds,$(FINAL_RESULTS),$(FINAL_VARIANT),$(CURDIR)/flow/lsc.sdc)

# Effect of the fill on timing: the routed block extracted with and without
# its metal fill, the worst FILL_TIMING_PATHS paths of each group compared at
# the slow and fast corners in both modes, and the bound held against the
# closure's fill margins
FILL_TIMING_PATHS = 100
FILL_RC_slow = 1.12
FILL_RC_fast = 0.88
FILL_LIBS_slow = $(VIEWS_LIBS_slow_1p08V_125C)
FILL_LIBS_fast = $(VIEWS_LIBS_fast_1p32V_m40C)
FILL_CLOSURE_MARGINS = --setup-margin $$(sed -n 's/^export CLOSURE_FILL_SETUP_MARGIN = //p' flow/config.mk) \
  --hold-margin $$(sed -n 's/^export CLOSURE_FILL_HOLD_MARGIN = //p' flow/config.mk)

# fill_timing ODB GDS SDC DIR
define fill_timing
	@mkdir -p $(4)
	$(PYTHON_EXE) scripts/fill_shapes.py $(2) $(4)/fill_shapes.txt > $(4)/fill_shapes.log 2>&1 \
	  || (cat $(4)/fill_shapes.log; exit 1)
	@status=0; pids=""; \
	for corner in slow fast; do \
	  for side in nofill fill; do \
	    if [ $$side = fill ]; then shapes=$(4)/fill_shapes.txt; else shapes=none; fi; \
	    if [ $$corner = slow ]; then scale=$(FILL_RC_slow); else scale=$(FILL_RC_fast); fi; \
	    FT_STAGE=extract FT_ODB=$(1) FT_FILL=$$shapes FT_RULES=$(VIEWS_RULES) FT_RC_SCALE=$$scale \
	      FT_SPEF=$(4)/$${corner}_$$side.spef openroad -no_init -exit -threads 2 scripts/fill_timing.tcl \
	      > $(4)/extract_$${corner}_$$side.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -5 $(4)/extract_*.log; exit 1; fi
	@status=0; pids=""; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(FILL_LIBS_slow)"; else libs="$(FILL_LIBS_fast)"; fi; \
	  for mode in func shift; do \
	    FT_STAGE=time FT_ODB=$(1) FT_LIBS="$$libs" FT_SDC=$(3) FT_CORNER=$$corner FT_MODE=$$mode \
	      FT_SPEF_NOFILL=$(4)/$${corner}_nofill.spef FT_SPEF_FILL=$(4)/$${corner}_fill.spef \
	      FT_PATHS=$(FILL_TIMING_PATHS) FT_OUT=$(4)/$${corner}_$$mode.tsv \
	      openroad -no_init -exit -threads 2 scripts/fill_timing.tcl > $(4)/time_$${corner}_$$mode.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -5 $(4)/time_*.log; exit 1; fi
	python3 scripts/fill_timing.py --out $(4)/summary.tsv $(FILL_CLOSURE_MARGINS) \
	  $(4)/slow_func.tsv $(4)/slow_shift.tsv $(4)/fast_func.tsv $(4)/fast_shift.tsv
endef

.PHONY: check-fill-timing check-eco-fill-timing check-fill-timing-bad
check-fill-timing:
	$(call fill_timing,$(FINAL_RESULTS)/6_final.odb,$(FINAL_RESULTS)/6_final.gds,$(CURDIR)/flow/lsc.sdc,build/checks/fill_timing/$(FINAL_VARIANT))

check-eco-fill-timing:
	$(call fill_timing,$(ECO_ODB),$(ECO_GDS),$(ECO_SDC),build/checks/fill_timing/eco)

# The bound against margins below it, which must fail
check-fill-timing-bad:
	! python3 scripts/fill_timing.py --out build/checks/bad/fill_timing.tsv --setup-margin 0 --hold-margin 0 \
	  tests/checks/fill_timing/slow_func.tsv tests/checks/fill_timing/slow_shift.tsv \
	  tests/checks/fill_timing/fast_func.tsv tests/checks/fill_timing/fast_shift.tsv

# The same run on any database and GDS, while working:
# make fill-timing-of FILL_TIMING_ODB=... FILL_TIMING_GDS=... FILL_TIMING_DIR=...
.PHONY: fill-timing-of
fill-timing-of:
	$(call fill_timing,$(FILL_TIMING_ODB),$(FILL_TIMING_GDS),$(CURDIR)/flow/lsc.sdc,$(FILL_TIMING_DIR))
