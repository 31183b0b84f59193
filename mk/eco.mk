# ----------------------------------------------------------------------------
# eco.mk    Repair rounds on the routed database: the frozen database's
#           last misses, and the late kit release's ECO
# ----------------------------------------------------------------------------

.PHONY: eco eco-rules eco-rules-check eco-rules-test eco-check eco-check-test signoff-eco eco-own-checks eco-figures

ECO_LIMIT_PCT     = 8
ECO_RULES_DIR     = build/late_release
ECO_RULES         = $(ECO_RULES_DIR)/IHP_rcx_patterns.rules
ECO_LATE_RELEASE  = $(PYTHON) eco/late_release.py

FROZEN_RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/mend
ECO_RESULTS       = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/eco
ECO_SIGNOFF_OUT  ?= build/signoff/haiphong_aoi_eco

# Like the post-route stage, the repair rounds repeat exactly only at one
# thread count, and have their own.
ECO_CORES ?= 8
ECO_ORFS = $(RESTAMP) && $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
           NUM_CORES=$(ECO_CORES) LANES=$(LANES)

# ---- Late release -----------------------------------------------------------

# Banned cells, layer RC and extraction rules, derived from the installed kit.
eco-rules: $(ECO_RULES)

$(ECO_RULES): eco/late_release.py
	$(ECO_LATE_RELEASE) write $(ECO_RULES_DIR)
	$(ECO_LATE_RELEASE) check $(ECO_RULES_DIR)

eco-rules-check: $(ECO_RULES)
	$(ECO_LATE_RELEASE) check $(ECO_RULES_DIR)

# A wrong factor on one layer, unscaled rules and a short banned list must
# each fail the check.
eco-rules-test:
	$(ECO_LATE_RELEASE) self-test build/late_release_test

# ---- Repair rounds ------------------------------------------------------------

# Two stages repair a routed database in rounds, by eco/eco.tcl:
#   mend  the post-route stage's result (variant postroute), under the kit's
#         own release and sign-off's extraction (signoff/haiphong_aoi.toml).
#         Its last round's files are the frozen final database (variant
#         mend). R52's post-route stage converged to -0.065 ns on its own
#         extraction; sign-off then read -0.019 ns setup, -0.018 ns hold and
#         two SRAM address slews over their limit, on paths that the stage's
#         own extraction read as met or nearly so.
#   eco   the late kit release's ECO on the frozen final database, under the
#         release's rules (signoff/haiphong_aoi_eco.toml).
# Round 1 of a stage repairs on sign-off's extraction of the stage's input,
# round N on that of round N-1's result (variant STAGE_N-1). Each round
# repairs, routes the nets it changed and writes the variant STAGE_N through
# the flow's final report and stream-out. A round that finds setup, hold,
# slew, load and clock pin slew met on its extraction changes nothing and
# takes its input's files. An extraction newer than its input database is
# kept. A repair judges the nets it makes on the estimate, which the next
# extraction corrects (R29's first ECO: -0.137 ns estimated, see its run
# record).
MEND_ROUNDS ?= 2
ECO_ROUNDS  ?= 3
MEND_LIMIT_PCT = 8
MEND_RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/mend

stage_toml_mend   = signoff/haiphong_aoi.toml
stage_toml_eco    = signoff/haiphong_aoi_eco.toml
stage_first_mend  = postroute
stage_first_eco   = mend
stage_env_mend    = ECO_CHANGE_LIMIT=$(MEND_LIMIT_PCT)
stage_env_eco     = ECO_BANNED=$(abspath $(ECO_RULES_DIR)/banned_cells.txt) ECO_CHANGE_LIMIT=$(ECO_LIMIT_PCT) \
                    LAYER_PARASITICS_FILE=$(abspath $(ECO_RULES_DIR)/layer_rc.tcl)
stage_final_env_eco = LAYER_PARASITICS_FILE=$(abspath $(ECO_RULES_DIR)/layer_rc.tcl)
stage_rules_eco   = $(ECO_RULES)

stage_results = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/$(1)
# stage, round: the variant that the round starts from
stage_input   = $(if $(filter 1,$(2)),$(stage_first_$(1)),$(1)_$(shell expr $(2) - 1))
# stage, variant: the folder of sign-off's extraction of that variant
stage_spef    = build/signoff/$(1)_input_$(2)_parasitics
ECO_FINAL_FILES = 6_final.odb 6_final.v 6_final.sdc 6_final.spef 6_final.def 6_final.gds

# stage, round
define repair_round
$(call stage_results,$(1)_$(2))/6_final.gds: $(call stage_results,$(call stage_input,$(1),$(2)))/6_final.gds \
        eco/eco.tcl flow/route_setup.tcl flow/post_route.tcl flow/buffer_chains.tcl $(stage_toml_$(1)) $(stage_rules_$(1))
	rm -rf $(call stage_results,$(1)_$(2))
	test $(call stage_spef,$(1),$(call stage_input,$(1),$(2)))/parasitics/slow_1p08V_125C.spef \
	    -nt $(call stage_results,$(call stage_input,$(1),$(2)))/6_final.odb || \
	signoff run $(stage_toml_$(1)) --only parasitics -D variant=$(call stage_input,$(1),$(2)) -j 3 \
	    --out $(call stage_spef,$(1),$(call stage_input,$(1),$(2)))
	for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do \
	    test -s $(call stage_spef,$(1),$(call stage_input,$(1),$(2)))/parasitics/$$$$corner.spef || exit 1; done
	export ECO_STAGE=$(1) ECO_SPEF_DIR=$(abspath $(call stage_spef,$(1),$(call stage_input,$(1),$(2))))/parasitics \
	       ECO_RESULTS=$(call stage_results,$(1)_$(2)) ECO_ROUND=$(2) $(stage_env_$(1)); \
	    $(ECO_ORFS) FLOW_VARIANT=$(call stage_input,$(1),$(2)) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=$(1)_$(2)
	if [ -f $(call stage_results,$(1)_$(2))/eco_met ]; then \
	    for file in $(ECO_FINAL_FILES); do \
	        cp $(call stage_results,$(call stage_input,$(1),$(2)))/$$$$file $(call stage_results,$(1)_$(2))/ || exit 1; done; \
	else \
	    $(if $(stage_final_env_$(1)),export $(stage_final_env_$(1));) \
	    $(ECO_ORFS) FLOW_VARIANT=$(1)_$(2) do-6_report do-gds; \
	fi
endef
$(foreach round,$(shell seq 1 $(MEND_ROUNDS)),$(eval $(call repair_round,mend,$(round))))
$(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(eval $(call repair_round,eco,$(round))))

# A stage's database: its last round's files, the GDS copied last.
# stage, rounds
define stage_database
$(call stage_results,$(1))/6_final.gds: $(call stage_results,$(1)_$(2))/6_final.gds
	rm -rf $(call stage_results,$(1))
	mkdir -p $(call stage_results,$(1))
	for file in $(ECO_FINAL_FILES); do \
	    cp $(call stage_results,$(1)_$(2))/$$$$file $(call stage_results,$(1))/ || exit 1; done
endef
$(eval $(call stage_database,mend,$(MEND_ROUNDS)))
$(eval $(call stage_database,eco,$(ECO_ROUNDS)))

# The post-route stage is brought up to date first (its own make, as in
# mk/post_route.mk), then the rounds by the files' dates.
.PHONY: mend
mend: post-route
	$(MAKE) --no-print-directory $(MEND_RESULTS)/6_final.gds

eco: $(ECO_RESULTS)/6_final.gds

# ---- Own checks -------------------------------------------------------------

ECO_CHECK = ECO_CHANGE_LIMIT=$(ECO_LIMIT_PCT) openroad -no_init -no_splash -exit -threads 1 -python eco/eco_check.py

# Its output stays in build/eco_check.log for the figures page.
eco-check:
	set -o pipefail; \
	$(ECO_CHECK) $(FROZEN_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb 2>&1 | tee build/eco_check.log

# One added sg13g2_buf_1, one point more than the limit of the standard
# cells moved and a moved macro must each fail.
eco-check-test:
	$(ECO_CHECK) --self-test $(FROZEN_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb

# ---- Sign-off ---------------------------------------------------------------

# The ECO's part of make signoff, once the ECO database and the frozen
# database's own sign-off are done.
# The own checks run on the ECO database (flow variant eco) in folders of
# their own; the clock report reads the ECO sign-off's extraction under the
# release's rules. ECO readiness is left out, since it estimates the
# release's wires on a database that the ECO sign-off times on its
# extraction, and so are the bridge's reset-race runs, which simulate the
# RTL that the ECO leaves as it is. Every step runs, and the target fails
# at the end if any of them did.
ECO_OWN_CHECKS = $(filter-out eco-readiness bridge-race bridge-race-limit,$(OWN_CHECKS))
ECO_OWN_VARS   = FINAL_VARIANT=eco SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CLOCK_LOGS=build/clock_tree_eco \
                 CHECKS_WORK=$(abspath build/checks_eco) SCAN_WORK=$(FLOW_WORK)/scan_flush_eco

signoff-eco: eco
	status=0; \
	signoff run signoff/haiphong_aoi_eco.toml -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k eco-rules-check eco-check || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) $(ECO_OWN_VARS) || status=1; \
	exit $$status

# The own checks alone on the ECO database, after its sign-off.
eco-own-checks:
	$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) $(ECO_OWN_VARS)

# ---- Figures page ---------------------------------------------------------------

# doc/eco_figures.rst from both sign-offs, both clock reports and the change
# count. FROZEN_RUN and ECO_RUN name the runs that made them, since the page
# cites a run beside every figure.
eco-figures:
	test -n "$(FROZEN_RUN)" && test -n "$(ECO_RUN)" || { echo "eco-figures: set FROZEN_RUN and ECO_RUN"; exit 1; }
	$(PYTHON) scripts/eco_figures.py \
	    --frozen-report $(SIGNOFF_OUT)/report.json --eco-report $(ECO_SIGNOFF_OUT)/report.json \
	    --frozen-clock $(CLOCK_LOGS) --eco-clock build/clock_tree_eco --eco-check build/eco_check.log \
	    --frozen-run "$(FROZEN_RUN)" --eco-run "$(ECO_RUN)" --output doc/eco_figures.rst

# ---- Picture --------------------------------------------------------------------

# The ECO database's cells with the added, resized and moved ones in red,
# written to build/ (run records copy it to runs/pictures/).
.PHONY: eco-picture
eco-picture:
	$${PYTHON_EXE:-python3} eco/eco_picture.py $(FROZEN_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	    $(FLOW_WORK)/haiphong_aoi_eco.png $(KIT_LEFS) $(SRAM_LEFS)
