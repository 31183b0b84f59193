# ----------------------------------------------------------------------------
# post_route.mk    Post-route repair of timing and electrical limits
# ----------------------------------------------------------------------------

# The flow ends in the base variant's 6_final.*. Sign-off extracts that
# layout (its parasitics check alone, a few minutes), and flow/post_route.tcl
# then repairs on those parasitics and routes the changed nets, writing the
# postroute variant's 6_1_fill.odb. The flow's own final report and
# stream-out make the postroute variant's 6_final.* from it, the frozen final
# database. FINAL_VARIANT (Makefile) names the variant that make signoff and
# the own checks judge: postroute, or base to leave the stage out. The late
# kit release's ECO (mk/eco.mk) is a different stage and starts from this
# one's result.

.PHONY: post-route post-route-parasitics

POST_ROUTE_RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/postroute
POST_ROUTE_PARASITICS = build/signoff/post_route_parasitics
POST_ROUTE_SPEF       = $(POST_ROUTE_PARASITICS)/parasitics/slow_1p08V_125C.spef
POST_ROUTE_ORFS       = $(RESTAMP) && $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                        DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
                        NUM_CORES=$(NUM_CORES) LANES=$(LANES)

# The base flow is brought up to date first, and the stage's files are then
# judged by their dates in a make of their own.
post-route-parasitics: finish
	$(MAKE) --no-print-directory $(POST_ROUTE_SPEF)

post-route: finish
	$(MAKE) --no-print-directory $(POST_ROUTE_RESULTS)/6_final.gds

# Extraction of the base variant's final layout. The run is partial by
# design, and the SPEF files must be there afterwards.
$(POST_ROUTE_SPEF): $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	signoff run signoff/haiphong_aoi.toml --only parasitics -D variant=base -j 1 --out $(POST_ROUTE_PARASITICS)
	test -s $(POST_ROUTE_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(POST_ROUTE_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	test -s $(POST_ROUTE_PARASITICS)/parasitics/typ_1p20V_25C.spef

$(POST_ROUTE_RESULTS)/6_1_fill.odb: $(POST_ROUTE_SPEF) flow/post_route.tcl flow/route_setup.tcl
	export POST_ROUTE_SPEF_DIR=$(abspath $(POST_ROUTE_PARASITICS)/parasitics) POST_ROUTE_RESULTS=$(POST_ROUTE_RESULTS); \
	    $(POST_ROUTE_ORFS) FLOW_VARIANT=base run RUN_SCRIPT=$(abspath flow/post_route.tcl) RUN_LOG_NAME_STEM=post_route

$(POST_ROUTE_RESULTS)/6_final.gds: $(POST_ROUTE_RESULTS)/6_1_fill.odb
	$(POST_ROUTE_ORFS) FLOW_VARIANT=postroute do-6_report do-gds
