# ----------------------------------------------------------------------------
# eco.mk    Late kit release ECO on the frozen final database
# ----------------------------------------------------------------------------

.PHONY: eco eco-rules eco-rules-check eco-rules-test eco-parasitics eco-check eco-check-test signoff-eco

ECO_LIMIT_PCT     = 8
ECO_RULES_DIR     = build/late_release
ECO_RULES         = $(ECO_RULES_DIR)/IHP_rcx_patterns.rules
ECO_LATE_RELEASE  = $(PYTHON) eco/late_release.py

FROZEN_RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/postroute
ECO_RESULTS       = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/eco
ECO_PARASITICS    = build/signoff/eco_frozen_parasitics
ECO_SPEF          = $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
ECO_SIGNOFF_OUT  ?= build/signoff/haiphong_aoi_eco

ECO_ORFS = $(RESTAMP) && $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
           NUM_CORES=$(NUM_CORES) LANES=$(LANES)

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

# ---- ECO --------------------------------------------------------------------

# The frozen final database is made by make post-route. Sign-off extracts it
# under the release's rules first, and the ECO repairs on those parasitics.
eco-parasitics: $(ECO_SPEF)

$(ECO_SPEF): $(FROZEN_RESULTS)/6_final.odb $(ECO_RULES)
	signoff run signoff/haiphong_aoi_eco.toml --only parasitics -D variant=postroute -j 1 --out $(ECO_PARASITICS)
	test -s $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	test -s $(ECO_PARASITICS)/parasitics/typ_1p20V_25C.spef

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SPEF) eco/eco.tcl flow/route_setup.tcl
	export ECO_SPEF_DIR=$(abspath $(ECO_PARASITICS)/parasitics) ECO_RESULTS=$(ECO_RESULTS) \
	       ECO_BANNED=$(abspath $(ECO_RULES_DIR)/banned_cells.txt) ECO_CHANGE_LIMIT=$(ECO_LIMIT_PCT) \
	       LAYER_PARASITICS_FILE=$(abspath $(ECO_RULES_DIR)/layer_rc.tcl); \
	    $(ECO_ORFS) FLOW_VARIANT=postroute run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=eco

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	export LAYER_PARASITICS_FILE=$(abspath $(ECO_RULES_DIR)/layer_rc.tcl); \
	    $(ECO_ORFS) FLOW_VARIANT=eco do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.gds

# ---- Own checks -------------------------------------------------------------

ECO_CHECK = ECO_CHANGE_LIMIT=$(ECO_LIMIT_PCT) openroad -no_init -no_splash -exit -threads 1 -python eco/eco_check.py

eco-check:
	$(ECO_CHECK) $(FROZEN_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb

# One added sg13g2_buf_1, one point more than the limit of the standard
# cells moved and a moved macro must each fail.
eco-check-test:
	$(ECO_CHECK) --self-test $(FROZEN_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb

# ---- Sign-off ---------------------------------------------------------------

# The ECO's part of make signoff, after the frozen database's own sign-off.
# Every step runs, and the target fails at the end if any of them did.
signoff-eco: eco
	status=0; \
	signoff run signoff/haiphong_aoi_eco.toml -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k eco-rules-check eco-check || status=1; \
	exit $$status
