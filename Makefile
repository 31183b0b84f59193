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

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) LANES=$(LANES)
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/haiphong_aoi/base
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/haiphong_aoi/base

.PHONY: synth synth-count floorplan place ci-flow cts route finish check-floorplan \
        check-floorplan-test ci picture

# ---- Flow -------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# CI runs the flow through placement (global, repair and detailed), where
# the floorplan and scan targets are judged on a legal placement.
ci-flow:
	$(ORFS) place

cts route finish:
	@echo "make $@: not part of the flow yet; the flow ends at placement" >&2
	@exit 1

# ---- Checks -----------------------------------------------------------------

CHECK_FLOORPLAN = openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
                  -python scripts/check_floorplan.py

check-floorplan:
	$(CHECK_FLOORPLAN) $(RESULTS)/2_1_floorplan.odb $(RESULTS)/3_place.odb

# Damaged copies of the placed database must each fail the check.
check-floorplan-test:
	$(CHECK_FLOORPLAN) --self-test $(RESULTS)/2_1_floorplan.odb $(RESULTS)/3_place.odb

ci:
	signoff run signoff/haiphong_aoi.toml -j $(NUM_CORES) --only lock,design,bench \
	    --out build/signoff/haiphong_aoi.ci
	$(MAKE) ci-flow
	signoff run signoff/haiphong_aoi.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb \
	    --out build/signoff/haiphong_aoi.early
	$(MAKE) check-floorplan-test
	$(MAKE) check-floorplan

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
