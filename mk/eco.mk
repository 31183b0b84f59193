# ----------------------------------------------------------------------------
# eco.mk    Late kit release ECO on the frozen final database
# ----------------------------------------------------------------------------

.PHONY: eco-rules eco-rules-check eco-rules-test

ECO_RULES_DIR     = build/late_release
ECO_RULES         = $(ECO_RULES_DIR)/IHP_rcx_patterns.rules
ECO_LATE_RELEASE  = $(PYTHON) eco/late_release.py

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
