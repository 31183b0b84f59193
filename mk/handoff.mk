# ----------------------------------------------------------------------------
# handoff.mk    Hand-off views of one database for chip integration
# ----------------------------------------------------------------------------

# HANDOFF_VARIANT names the flow variant whose 6_final.* is handed off, eco
# for the late kit release. HANDOFF_SPEF_DIR holds sign-off's extraction of
# that same layout, one CORNER.spef per corner.
HANDOFF_VARIANT  ?= eco
HANDOFF_RESULTS  ?= $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/$(HANDOFF_VARIANT)
HANDOFF_SPEF_DIR ?= build/signoff/haiphong_aoi_eco/parasitics
HANDOFF_CHAINS   ?= $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/base/scan_chains.txt
HANDOFF_OUT      ?= build/handoff
HANDOFF_WORK      = build/handoff_work

HANDOFF_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES     = func shift
HANDOFF_DATABASE  = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_INPUTS    = $(HANDOFF_DATABASE) $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.v \
                    $(HANDOFF_CHAINS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef)

HANDOFF_VIEWS = haiphong_aoi.gds haiphong_aoi.v haiphong_aoi.pg.v haiphong_aoi.lef \
                $(foreach mode,$(HANDOFF_MODES),haiphong_aoi.$(mode).sdc) \
                $(foreach corner,$(HANDOFF_CORNERS),haiphong_aoi_$(corner).lib haiphong_aoi_$(corner).spef) \
                haiphong_aoi.scan_chains.txt haiphong_aoi.source.txt

# ---- Corner views -----------------------------------------------------------

HANDOFF_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
                RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
               $(foreach sram,$(HANDOFF_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(subst m40C,m55C,$(1)).lib)

# openroad session: script, log
handoff_session = openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(1) > $(2) 2>&1 \
                  || { tail -n 20 $(2); echo "handoff: FAIL $(1), log $(2)"; exit 1; }

.PHONY: handoff handoff-views handoff-check handoff-check-test

# ---- Hand-off ---------------------------------------------------------------

# The folder is emptied first, so that every view comes from the one
# database named. The views depend on no flow file, so that a stale date
# never starts the flow or the ECO again from here.
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	    test -s $$file || { echo "handoff: FAIL $$file is missing or empty"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)
	time $(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS))

handoff-check:
	$(PYTHON) scripts/handoff/check_views.py $(HANDOFF_OUT) $(HANDOFF_VIEWS)

# A copy of the folder with one view missing and one empty must fail.
handoff-check-test:
	$(PYTHON) scripts/handoff/check_views.py --self-test $(HANDOFF_OUT) $(HANDOFF_VIEWS)

# ---- Copies -----------------------------------------------------------------

$(HANDOFF_OUT)/haiphong_aoi.gds:
	@mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(HANDOFF_OUT)/haiphong_aoi.v:
	@mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.v $@

$(HANDOFF_OUT)/haiphong_aoi_%.spef:
	@mkdir -p $(@D)
	cp $(HANDOFF_SPEF_DIR)/$*.spef $@

$(HANDOFF_OUT)/haiphong_aoi.scan_chains.txt:
	@mkdir -p $(@D)
	cp $(HANDOFF_CHAINS) $@

$(HANDOFF_OUT)/haiphong_aoi.source.txt:
	@mkdir -p $(@D)
	{ echo "database   $(abspath $(HANDOFF_DATABASE))"; \
	  echo "parasitics $(abspath $(HANDOFF_SPEF_DIR))"; \
	  echo "commit     $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with local changes')"; \
	  echo "written    $$(date -u '+%Y-%m-%d %H:%M UTC')"; } > $@

# ---- Abstract and supply netlist --------------------------------------------

$(HANDOFF_OUT)/haiphong_aoi.lef $(HANDOFF_OUT)/haiphong_aoi.pg.v &:
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_DATABASE=$(abspath $(HANDOFF_DATABASE)) HANDOFF_LEF=$(abspath $(HANDOFF_OUT)/haiphong_aoi.lef) \
	HANDOFF_SUPPLY_NETLIST=$(abspath $(HANDOFF_OUT)/haiphong_aoi.pg.v) \
	    $(call handoff_session,scripts/handoff/layout_views.tcl,$(HANDOFF_WORK)/layout_views.log)

# ---- Constraints ------------------------------------------------------------

# Each mode's SDC as sign-off reads it (SIGNOFF_MODE holds the test pins),
# written out with the clock arrivals of the slow corner resolved into
# reference pins.
$(HANDOFF_OUT)/haiphong_aoi.%.sdc: constraints/%.sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)
	SIGNOFF_MODE=$* HANDOFF_CORNER=slow_1p08V_125C \
	HANDOFF_LIBS="$(call handoff_libs,slow_1p08V_125C)" \
	HANDOFF_DATABASE=$(abspath $(HANDOFF_DATABASE)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF_DIR))/slow_1p08V_125C.spef \
	HANDOFF_SDC=$(abspath $<) HANDOFF_WRITTEN_SDC=$(abspath $@) \
	    $(call handoff_session,scripts/handoff/timing_view.tcl,$(HANDOFF_WORK)/$*.sdc.log)

# ---- Timing models ----------------------------------------------------------

# write_timing_model adds the driving cell of the clock port to every arc, so
# the models are written from a copy of the functional SDC without
# set_driving_cell. One corner is loaded in each session.
$(HANDOFF_WORK)/func.model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -n set_driving_cell $@

$(HANDOFF_OUT)/haiphong_aoi_%.lib: $(HANDOFF_WORK)/func.model.sdc
	@mkdir -p $(@D)
	SIGNOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" \
	HANDOFF_DATABASE=$(abspath $(HANDOFF_DATABASE)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF_DIR))/$*.spef \
	HANDOFF_SDC=$(abspath $<) HANDOFF_LIBERTY=$(abspath $@) \
	    $(call handoff_session,scripts/handoff/timing_view.tcl,$(HANDOFF_WORK)/$*.lib.log)
