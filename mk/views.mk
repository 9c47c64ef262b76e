# Hand-off views

VIEWS_DIR = build/views
VIEWS_CHECK_DIR = build/checks/views
# Each openroad run takes VIEWS_THREADS threads, so make -j multiplies them
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_DESIGN = lsc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Corners and their Liberty
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBS_slow_1p08V_125C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBS_typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_LIBS_fast_1p32V_m40C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(VIEWS_SRAM)_fast_1p32V_m55C.lib

# The kit's extraction rules are nominal only. Sign-off takes the slow and
# fast corners at 12% more and less capacitance, and so do the views.
VIEWS_RC_slow_1p08V_125C = 1.12
VIEWS_RC_typ_1p20V_25C = 1.0
VIEWS_RC_fast_1p32V_m40C = 0.88

VIEWS_MODES = func shift

# Revisions: the base, named after its flow variant when that is not the
# base, and the ECO once its database exists
VIEWS_BASE = $(if $(filter base,$(VARIANT)),base,$(VARIANT))
VIEWS_REVISIONS = $(VIEWS_BASE) $(if $(and $(ECO_ODB),$(wildcard $(ECO_ODB))),eco) \
  $(if $(and $(REVC_ODB),$(wildcard $(REVC_ODB))),revc)

# Files of one revision
views_files = $(addprefix $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN), .gds .lef .v .pins \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
views_block = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/$(1)/block_$(corner).tsv)

# Rules of one revision: name, database, GDS, netlist, SDC and pin order
define VIEWS_RULES_OF
$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN).v: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN).pins: $(6)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN).lef: $(2) scripts/views_lef.tcl
	@mkdir -p $$(@D)/logs
	VIEWS_ODB=$(2) VIEWS_OUTPUT=$$@ $(VIEWS_OPENROAD) scripts/views_lef.tcl > $$(@D)/logs/lef.log 2>&1 \
	  || (tail -20 $$(@D)/logs/lef.log; rm -f $$@; exit 1)

$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_%.spef: $(2) scripts/views_extract.tcl
	@mkdir -p $$(@D)/logs
	@echo "views: extracting $(1) at $$*"
	VIEWS_ODB=$(2) VIEWS_RULES=$(VIEWS_RULES) VIEWS_RC_SCALE=$$(VIEWS_RC_$$*) VIEWS_OUTPUT=$$@ \
	  $(VIEWS_OPENROAD) scripts/views_extract.tcl > $$(@D)/logs/spef_$$*.log 2>&1 \
	  || (tail -20 $$(@D)/logs/spef_$$*.log; rm -f $$@; exit 1)

$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_%.spef $(2) $(5) scripts/views_model.tcl scripts/views_setup.tcl
	@echo "views: timing model of $(1) at $$*"
	VIEWS_ODB=$(2) VIEWS_SPEF=$$< VIEWS_SDC=$(5) VIEWS_LIBS="$$(VIEWS_LIBS_$$*)" VIEWS_CORNER=$$* VIEWS_OUTPUT=$$@ \
	  $(VIEWS_OPENROAD) scripts/views_model.tcl > $$(@D)/logs/lib_$$*.log 2>&1 \
	  || (tail -20 $$(@D)/logs/lib_$$*.log; rm -f $$@; exit 1)

$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_$(corner).spef) \
  $(2) $(5) scripts/views_modes.tcl
	@echo "views: $$* constraints of $(1)"
	VIEWS_ODB=$(2) VIEWS_SDC=$(5) VIEWS_MODE=$$* VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_OUTPUT=$$@ \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(VIEWS_LIBS_$(corner))" \
	  VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_$(corner).spef) \
	  $(VIEWS_OPENROAD) scripts/views_modes.tcl > $$(@D)/logs/sdc_$$*.log 2>&1 \
	  || (tail -20 $$(@D)/logs/sdc_$$*.log; rm -f $$@; exit 1)

$(VIEWS_CHECK_DIR)/$(1)/block_%.tsv: $(VIEWS_DIR)/$(1)/$(VIEWS_DESIGN)_%.spef $(2) $(5) scripts/views_timing.tcl scripts/views_setup.tcl
	@mkdir -p $$(@D)
	@echo "views: port timing of the routed $(1) at $$*"
	VIEWS_ODB=$(2) VIEWS_SPEF=$$< VIEWS_SDC=$(5) VIEWS_LIBS="$$(VIEWS_LIBS_$$*)" VIEWS_CORNER=$$* VIEWS_OUTPUT=$$@ \
	  $(VIEWS_OPENROAD) scripts/views_timing.tcl > $$(@D)/block_$$*.log 2>&1 \
	  || (tail -20 $$(@D)/block_$$*.log; rm -f $$@; exit 1)
endef

$(eval $(call VIEWS_RULES_OF,$(VIEWS_BASE),$(BASE_ODB),$(BASE_GDS),$(BASE_NETLIST),flow/lsc.sdc,flow/lsc.pins))
ifneq ($(filter eco,$(VIEWS_REVISIONS)),)
$(eval $(call VIEWS_RULES_OF,eco,$(ECO_ODB),$(ECO_GDS),$(ECO_NETLIST),$(ECO_SDC),$(ECO_PINS)))
endif
ifneq ($(filter revc,$(VIEWS_REVISIONS)),)
$(eval $(call VIEWS_RULES_OF,revc,$(REVC_ODB),$(REVC_GDS),$(REVC_NETLIST),flow/lsc.sdc,flow/lsc.pins))
endif

.PHONY: views check-views check-views-bad

views: $(foreach revision,$(VIEWS_REVISIONS),$(call views_files,$(revision)))

# Pins of the LEF, models and pin order alike, port timing of the models
# within 10 ps of the routed block
check-views: views $(foreach revision,$(VIEWS_REVISIONS),$(call views_block,$(revision)))
	@status=0; \
	for revision in $(VIEWS_REVISIONS); do \
	  python3 scripts/check_views.py $(VIEWS_DIR)/$$revision $(VIEWS_CHECK_DIR)/$$revision || status=1; \
	done; \
	exit $$status

# The check on a LEF with one pin on another edge, and on a model with one
# setup arc 20 ps early, each of which must fail
VIEWS_BAD = $(VIEWS_CHECK_DIR)/bad
check-views-bad: $(call views_files,$(VIEWS_BASE)) $(call views_block,$(VIEWS_BASE))
	python3 tests/checks/views/make_bad.py $(VIEWS_DIR)/$(VIEWS_BASE) $(VIEWS_BAD)
	! python3 scripts/check_views.py $(VIEWS_DIR)/$(VIEWS_BASE) $(VIEWS_CHECK_DIR)/$(VIEWS_BASE) \
	  --lef $(VIEWS_BAD)/$(VIEWS_DESIGN).lef > $(VIEWS_BAD)/lef.log
	grep 'FAIL pins: trc_ready is on the east edge in the LEF, on the south edge' $(VIEWS_BAD)/lef.log
	! python3 scripts/check_views.py $(VIEWS_DIR)/$(VIEWS_BASE) $(VIEWS_CHECK_DIR)/$(VIEWS_BASE) \
	  --liberty $(VIEWS_BAD)/$(VIEWS_DESIGN)_slow_1p08V_125C.lib > $(VIEWS_BAD)/lib.log
	grep 'FAIL slow_1p08V_125C ft_in ft_in\[5\] setup' $(VIEWS_BAD)/lib.log
	! python3 scripts/check_views.py $(VIEWS_DIR)/$(VIEWS_BASE) $(VIEWS_CHECK_DIR)/$(VIEWS_BASE) \
	  --lef $(VIEWS_BAD)/$(VIEWS_DESIGN)_no_metal5_obs.lef > $(VIEWS_BAD)/obs.log
	grep 'FAIL obstruction: Metal5 is filled but the LEF does not obstruct the whole block' $(VIEWS_BAD)/obs.log
