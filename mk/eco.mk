# ----------------------------------------------------------------------------
# eco.mk    Timing and electrical ECO on the routed database
# ----------------------------------------------------------------------------

# The flow ends in the base variant's 6_final.*. Sign-off extracts that
# layout (its parasitics check alone, a few minutes), and flow/eco.tcl then
# repairs on those parasitics and routes the changed nets, writing the ECO
# variant's 6_1_fill.odb. The flow's own final report and stream-out make the
# ECO variant's 6_final.* from it. FINAL_VARIANT (Makefile) names the variant
# that make signoff and the own checks judge: eco, or base to leave the stage
# out.

.PHONY: eco eco-parasitics

ECO_RESULTS       = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/eco
ECO_PARASITICS    = build/signoff/eco_parasitics
ECO_SPEF          = $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
ECO_ORFS          = $(RESTAMP) && $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
                    NUM_CORES=$(NUM_CORES) LANES=$(LANES)

# The base flow is brought up to date first, and the stage's files are then
# judged by their dates in a make of their own.
eco-parasitics: finish
	$(MAKE) --no-print-directory $(ECO_SPEF)

eco: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# Extraction of the base variant's final layout. The run is partial by
# design, and the SPEF files must be there afterwards.
$(ECO_SPEF): $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	signoff run signoff/haiphong_aoi.toml --only parasitics -D variant=base -j 1 --out $(ECO_PARASITICS)
	test -s $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SPEF) flow/eco.tcl flow/route_setup.tcl
	export ECO_SPEF_DIR=$(abspath $(ECO_PARASITICS)/parasitics) ECO_RESULTS=$(ECO_RESULTS); \
	    $(ECO_ORFS) FLOW_VARIANT=base run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) FLOW_VARIANT=eco do-6_report do-gds
