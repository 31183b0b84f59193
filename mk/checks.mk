# ----------------------------------------------------------------------------
# checks.mk    Own sign-off checks: reset, utilization, ECO readiness
# ----------------------------------------------------------------------------

OWN_CHECKS += reset-sim utilization eco-readiness

.PHONY: reset-sim reset-sim-test utilization utilization-test eco-readiness eco-readiness-test

CHECKS_WORK = $(abspath build/checks)

# ---- Four-state reset simulation --------------------------------------------

# The final netlist once the flow has written it, else the synthesized one.
RESET_NETLIST ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.v) $(RESULTS)/1_2_yosys.v)

reset-sim:
	$(PYTHON) scripts/reset_sim.py --work $(CHECKS_WORK)/reset_sim $(RESET_NETLIST)

# A copy with the reset of the m_axis_tlast flop tied off must fail.
reset-sim-test:
	$(PYTHON) scripts/reset_sim.py --work $(CHECKS_WORK)/reset_sim_test --self-test $(RESET_NETLIST)

# ---- Utilization ------------------------------------------------------------

UTILIZATION_FLOORPLAN ?= $(RESULTS)/2_1_floorplan.odb
UTILIZATION_FINAL     ?= $(FINAL_RESULTS)/6_final.odb
UTILIZATION            = openroad -no_init -no_splash -exit -threads $(NUM_CORES) -python scripts/utilization.py

utilization:
	$(UTILIZATION) $(UTILIZATION_FLOORPLAN) $(UTILIZATION_FINAL)

# A cut core and a missing macro must each fail.
utilization-test:
	$(UTILIZATION) --self-test $(UTILIZATION_FLOORPLAN) $(UTILIZATION_FINAL)

# ---- ECO readiness ----------------------------------------------------------

# Database and SDC by name in the final variant's results, loaded as the
# flow loads them.
ECO_DB  ?= 6_final.odb
ECO_SDC ?= $(basename $(ECO_DB)).sdc

# The names are exported, since $(ORFS) starts with the restamp command.
eco-readiness:
	export ECO_DB=$(ECO_DB) ECO_SDC=$(ECO_SDC); \
	    $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(abspath scripts/eco_readiness.tcl) RUN_LOG_NAME_STEM=eco_readiness

# An added banned instance must fail.
eco-readiness-test:
	export ECO_DB=$(ECO_DB) ECO_SDC=$(ECO_SDC) ECO_SELF_TEST=1; \
	    $(ORFS) run RUN_SCRIPT=$(abspath scripts/eco_readiness.tcl) RUN_LOG_NAME_STEM=eco_readiness_test
