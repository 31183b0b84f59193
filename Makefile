# ----------------------------------------------------------------------------
# Makefile    Build, flow and check targets of haiphong_aoi
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
NUM_CORES  ?= 4
LANES      ?= 4
FLOW_WORK  ?= $(abspath build/flow)
PYTHON     ?= python3

export PDK_ROOT FLOW_HOME

FLOW_VARIANT ?= base

# Unchanged committed files get back the date of the last build first, so a
# fresh checkout beside an earlier build restarts only the changed stages.
RESTAMP = $(PYTHON) scripts/restamp.py

ORFS = $(RESTAMP) && $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) LANES=$(LANES)
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/$(FLOW_VARIANT)
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/haiphong_aoi/$(FLOW_VARIANT)

# The variant that make signoff and the own checks judge: mend, the frozen
# final database (the post-route stage of mk/post_route.mk and the repair
# rounds of its last misses in mk/eco.mk), postroute, the post-route stage's
# result alone, or base, the flow's own end.
FINAL_VARIANT ?= mend
FINAL_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/$(FINAL_VARIANT)

.PHONY: synth synth-count floorplan place place-global cts route finish check-floorplan \
        check-floorplan-test check-model ci picture

# ---- Flow -------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

place-global:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# ---- Checks -----------------------------------------------------------------

PLACED          ?= $(RESULTS)/3_place.odb
CHECK_FLOORPLAN  = openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
                   -python scripts/check_floorplan.py $(CHECK_STAGE)

check-floorplan:
	$(CHECK_FLOORPLAN) $(RESULTS)/2_1_floorplan.odb $(PLACED)

# Damaged copies of the placed database must each fail the check.
check-floorplan-test:
	$(CHECK_FLOORPLAN) --self-test $(RESULTS)/2_1_floorplan.odb $(PLACED)

check-model:
	$(PYTHON) -m pytest -q model/test_model.py

# ---- CI ---------------------------------------------------------------------

# CI builds its own variant and stops after global placement, which it runs
# without the timing- and routability-driven passes. Those passes set the
# quality of the placement, which CI does not judge, and took 25 of 37 flow
# minutes at 140,000 cells. Cells are not legal there, so the floorplan
# check holds the rows, not the cells, clear of the macro halos.
CI_FLOW   = FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
CI_PLACED = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/ci/3_3_place_gp.odb
SIGNOFF   = signoff run signoff/haiphong_aoi.toml

# CI has a 15-core machine to itself, and its steps run side by side. The
# flow is the longest branch (about 10 minutes, half of it synthesis on one
# thread), and the checks of its database follow it. The RTL checks, whose
# mutants take most of their time, get most of the cores beside it. Each
# step keeps its own output together in the log, and every step runs even
# when another fails.
CI_SIGNOFF_CORES ?= 10
CI_FLOW_CORES    ?= 4
CI_STEPS = ci-function ci-flow ci-early ci-floorplan-test ci-floorplan \
           ci-model ci-bridge ci-bridge-limit ci-internal ci-reset-macro ci-antenna

.PHONY: $(CI_STEPS)

ci:
	time $(MAKE) --no-print-directory -j $(words $(CI_STEPS)) --keep-going --output-sync=recurse $(CI_STEPS)

ci-function:
	time $(SIGNOFF) -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/haiphong_aoi.ci

# The flow's own make runs its stages one at a time.
ci-flow:
	time $(MAKE) --no-print-directory -j 1 place-global $(CI_FLOW) NUM_CORES=$(CI_FLOW_CORES)

ci-early: ci-flow
	time $(SIGNOFF) -j $(CI_FLOW_CORES) --early $(CI_PLACED) --out build/signoff/haiphong_aoi.early

ci-floorplan-test: ci-flow
	time $(MAKE) --no-print-directory check-floorplan-test $(CI_FLOW) NUM_CORES=$(CI_FLOW_CORES) \
	    PLACED=$(CI_PLACED) CHECK_STAGE=--global

ci-floorplan: ci-flow
	time $(MAKE) --no-print-directory check-floorplan $(CI_FLOW) NUM_CORES=2 PLACED=$(CI_PLACED) CHECK_STAGE=--global

ci-model:
	time $(MAKE) --no-print-directory check-model

ci-bridge:
	time $(MAKE) --no-print-directory bridge-race

ci-bridge-limit:
	time $(MAKE) --no-print-directory bridge-race-limit

ci-internal:
	time $(MAKE) --no-print-directory bench-internal NUM_CORES=2

ci-antenna:
	time $(MAKE) --no-print-directory antenna-strict-test

ci-reset-macro:
	time $(MAKE) --no-print-directory -k check-reset-macro-test check-reset-macro

# ---- Cell count by unit -----------------------------------------------------

synth-count: synth
	$(ORFS) run-yosys RUN_YOSYS_ARGS="-c $(abspath flow/count_cells.tcl)"
	cat $(REPORTS)/synth_units.txt

# ---- Layout picture ---------------------------------------------------------

SRAM_LEFS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef)
KIT_LEFS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

picture: $(RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_def %s\n' $< $(RESULTS)/3_place.def > $(FLOW_WORK)/write_def.tcl
	openroad -no_init -no_splash -exit $(FLOW_WORK)/write_def.tcl
	$${PYTHON_EXE:-python3} flow/layout_picture.py $(RESULTS)/3_place.def \
	    $(FLOW_WORK)/haiphong_aoi_place.png $(KIT_LEFS) $(SRAM_LEFS)

# ---- Later stages and own checks ---------------------------------------------

include $(wildcard mk/*.mk)
