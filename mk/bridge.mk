# ----------------------------------------------------------------------------
# bridge.mk    Reset-race runs of the AHB bridge
# ----------------------------------------------------------------------------

# The bridge runs alone with a synchronizer model whose stage count is set per
# instance. Equal two-stage synchronizers keep the in-reset levels and the
# toggles in step, which hides the races between a level and its toggle.
#
# BRIDGE_MAX_SKEW=2 also runs a level two edges behind its toggle. Two-flop
# synchronizers whose inputs change less than a period apart differ by one
# edge at most, so the block cannot produce that skew while its reset network
# meets the assumption of specification section 6.2. The bridge gives OKAY
# for writes never done (scenario 0) and does writes twice (scenario 1) in 18
# of those 243 runs.
BRIDGE_WORK      = build/bridge
BRIDGE_JOBS     ?= 2
BRIDGE_MAX_SKEW ?= 1
BRIDGE_RACE      = tests/bridge/run_race.sh -j $(BRIDGE_JOBS) -k $(BRIDGE_MAX_SKEW)
BRIDGE_UNFIXED   = ac13089

.PHONY: bridge-race bridge-race-limit bridge-race-test

bridge-race:
	$(BRIDGE_RACE) rtl/ahb_bridge.sv $(BRIDGE_WORK)/current

# ---- Two-edge skew ------------------------------------------------------------

# The bridge's known limit, run as a listed miss. With every pair up to two
# edges apart, the runs must race in exactly those where a level comes two
# edges behind its toggle: the core's level to hclk in scenario 0 and the
# host's level to clk in scenario 1, 9 runs each. Any other race, a clean run
# among those 18 or a missing summary fails.
BRIDGE_LIMIT_RTL ?= rtl/ahb_bridge.sv

bridge-race-limit:
	@mkdir -p $(BRIDGE_WORK)
	@tests/bridge/run_race.sh -j $(BRIDGE_JOBS) -k 2 $(BRIDGE_LIMIT_RTL) $(BRIDGE_WORK)/limit \
	    > $(BRIDGE_WORK)/limit.log 2>&1; \
	result=$$?; \
	grep -E '^(scenario |[0-9] |BRIDGE RACE)' $(BRIDGE_WORK)/limit.log; \
	if [ $$result -ne 1 ]; then \
	    echo "bridge-race-limit FAIL: run_race.sh exit $$result, 1 expected ($(BRIDGE_WORK)/limit.log)"; \
	    exit 1; \
	fi; \
	awk 'FNR == NR { raced[$$3 " " $$5 $$6 $$7 $$8] = 1; next } \
	     { key = $$1 " " $$2 $$3 $$4 $$5; \
	       expected = ($$1 == 0 && $$2 - $$3 == 2) || ($$1 == 1 && $$4 - $$5 == 2); \
	       if (expected) count++; \
	       if (expected && !(key in raced)) { print "clean, expected to race: scenario " key; wrong++ } \
	       if (!expected && (key in raced)) { print "raced, outside the limit: scenario " key; wrong++ } } \
	     END { if (wrong || count != 18) { print "bridge-race-limit FAIL: " wrong + 0 " runs off the limit"; exit 1 } \
	           print "bridge-race-limit PASS: the 18 races are the runs with a level two edges behind its toggle" }' \
	    $(BRIDGE_WORK)/limit/raced.txt $(BRIDGE_WORK)/limit/runs.txt

# ---- Self-test --------------------------------------------------------------

# Runs NAME.sv in the work folder over SCENARIOS and fails unless the runs end
# on a race count in every one of them. A build failure or a missing summary
# line is no catch.
define bridge_expect_race
	@$(BRIDGE_RACE) -s "$(2)" $(BRIDGE_WORK)/$(1).sv $(BRIDGE_WORK)/$(1) > $(BRIDGE_WORK)/$(1).log 2>&1; \
	result=$$?; \
	grep -E '^(scenario |[0-9] |BRIDGE RACE)' $(BRIDGE_WORK)/$(1).log; \
	caught=$$([ $$result -eq 1 ] && echo 1); \
	for scenario in $(2); do \
	    grep -q "^BRIDGE_RACE scenario $$scenario .* \(fake\|invented\|replay\|desync\|bad\) [1-9]" \
	        $(BRIDGE_WORK)/$(1)/raced.txt 2> /dev/null || caught=; \
	done; \
	if [ -n "$$caught" ]; then \
	    echo "CAUGHT  $(1), scenarios $(2)"; \
	else \
	    echo "bridge-race-test FAIL: no race count in every scenario of $(2) on $(1) (run_race.sh exit $$result, $(BRIDGE_WORK)/$(1).log)"; \
	    exit 1; \
	fi
endef

# Three bridges that must fail: the one before the reset-race fix, the
# current one whose hclk half matches the acknowledge against the request
# toggle instead of expected_toggle, and the current one with the third flop
# of the request bypassed. A core reset clears the request toggle at once, so
# the second ends a waiting write OKAY on the old acknowledge without the
# write being done. The first passes scenario 0, so the second shows that
# scenario 0 catches an OKAY that a core reset makes up.
bridge-race-test:
	@if ! git cat-file -e $(BRIDGE_UNFIXED):rtl/ahb_bridge.sv 2> /dev/null; then \
	    echo "bridge-race-test FAIL: commit $(BRIDGE_UNFIXED) is not in the git history here (no .git or a shallow clone), so the bridge before the fix cannot be extracted"; \
	    exit 1; \
	fi
	mkdir -p $(BRIDGE_WORK)
	git show $(BRIDGE_UNFIXED):rtl/ahb_bridge.sv > $(BRIDGE_WORK)/bridge_$(BRIDGE_UNFIXED).sv
	sed 's/(acknowledge_sync == expected_toggle)/(acknowledge_sync == request_toggle)/' \
	    rtl/ahb_bridge.sv > $(BRIDGE_WORK)/bridge_acknowledge_request_toggle.sv
	sed 's/(request_seen != request_taken)/(request_sync != request_taken)/; s/request_taken <= request_seen;/request_taken <= request_sync;/' \
	    rtl/ahb_bridge.sv > $(BRIDGE_WORK)/bridge_request_two_flops.sv
	@for edit in acknowledge_request_toggle:1 request_two_flops:2; do \
	    if [ "$$(diff rtl/ahb_bridge.sv $(BRIDGE_WORK)/bridge_$${edit%:*}.sv | grep -c '^>')" != "$${edit#*:}" ]; then \
	        echo "bridge-race-test FAIL: the edit for bridge_$${edit%:*} no longer applies to rtl/ahb_bridge.sv"; \
	        exit 1; \
	    fi; \
	done
	$(call bridge_expect_race,bridge_$(BRIDGE_UNFIXED),1 2)
	$(call bridge_expect_race,bridge_acknowledge_request_toggle,0)
	$(call bridge_expect_race,bridge_request_two_flops,1)
	@echo "bridge-race-test PASS: the runs catch every bridge with a reset race"

OWN_CHECKS += bridge-race bridge-race-limit
