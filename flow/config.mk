# ----------------------------------------------------------------------------
# config.mk    OpenROAD-flow-scripts settings for haiphong_aoi
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
PDK_ROOT     ?= /opt/pdk
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = haiphong_aoi
export DESIGN_NICKNAME = haiphong_aoi

LANES ?= 4

# ---- Sources ----------------------------------------------------------------

RTL_FILES := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))" 2>/dev/null || python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")

export VERILOG_FILES      ?= $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = LANES $(LANES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc

# ---- Macros -----------------------------------------------------------------

MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
         RM_IHPSG13_2P_256x16_c2_bm_bist \
         RM_IHPSG13_2P_512x32_c2_bm_bist \
         RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(MACROS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(MACROS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)

# ---- Corners ----------------------------------------------------------------

# Synthesis maps against the slow corner, the one that sets the period.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ---- Synthesis --------------------------------------------------------------

# The late kit release bans these four cells, so they are never used.
export DONT_USE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
                        sg13g2_dlygate4sd3_1 sg13g2_buf_1

export SYNTH_SCRIPT           = $(FLOW_SCRIPTS)/synth.tcl
export PORT_BUFFER_CELL       = sg13g2_buf_2 A X
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA               = 1
# The delay target of the Liberty mapping (flow/synth.tcl). At 4,500 ps and
# below ABC maps every path at its own minimum depth (3,500 gave the same
# netlist), for 0.05% less cell area than the area script; at 6,500 the
# accumulators stayed ripple chains. Synthesis-only timing at the slow
# corner, worst moment unit sum -1.488 -> +0.165 ns, plane solver remainder
# -3.688 -> -2.148 ns (R26).
export ABC_MAP_DELAY_PS       = 4500
export REMOVE_ABC_BUFFERS     = 1
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS   = 8

# ---- Floorplan --------------------------------------------------------------

# The outline is fixed at RTL freeze (specification, section 5.1): 53%
# utilization of the frozen netlist at 1.3:1, with the core snapped to
# whole sites (0.48 um) and rows (3.78 um) and a margin of 37 sites and five
# rows. Die 6,784,077 um2.
export DIE_AREA            = 0 0 2961.6 2290.68
export CORE_AREA           = 17.76 18.9 2943.84 2271.78
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
# The utilization that the floorplan check (scripts/check_floorplan.py)
# holds the placed netlist to, within one point.
export TARGET_UTILIZATION  = 0.53
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_HALO          = 10
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# ---- Placement --------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal2
export PLACE_DENSITY          = 0.60
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/capture_place.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/place_opt.tcl
export HOLD_SLACK_MARGIN      = 0.05
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_report.tcl

# ---- Clock tree -------------------------------------------------------------

# The trunk hook moves every clock gate that sits behind another to the
# clock ahead of it, splits each gate into clones of at most eight sinks
# that drive their sinks directly (clock_gates.tcl), builds a placed buffer
# chain from the southwest port to the core's centre and holds the SRAM
# clock pins back. The tree builder then works from the trunk's end and
# leaves the gates' output nets alone. It puts the gates on a tree of their
# own, clustered as the registers are, and delays the register tree to
# match. Its arguments are all given here, because CTS_ARGS replaces the
# flow's own, and the kit's fanout limit of 8 binds the leaves. The root
# and the branches take sg13g2_buf_16 and the leaf clusters sg13g2_buf_8:
# with sg13g2_buf_8 at most, the extraction of R55's base layout read
# 3.138 ns of insertion delay at the slow corner, and with these 2.833 ns
# (R56).
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_repair.tcl
export CONSTRAINTS_SDC        = $(PROJECT_ROOT)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                                -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
                                -distance_between_buffers 400 -apply_ndr none \
                                -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                                -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 \
                                -sink_clustering_buffer sg13g2_buf_8

# Setup repair after the tree works on the worst tenth of the failing
# endpoints, which bounds its run time at this size.
export TNS_END_PERCENT        = 10

# ---- Routing ----------------------------------------------------------------

export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
# The hook sets the tracks and layers (route_setup.tcl) and puts an antenna
# diode beside each SRAM input and each gate that an SRAM drives
# (macro_diodes.tcl). The hook after it balances the clock tree on the
# global routes (clock_balance.tcl) and reports the stage.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# Repair on global-route parasitics is left out while the setup misses are
# ones that repair cannot mend, because at this size it costs most of an
# hour. Hold is repaired after the tree.
export SKIP_INCREMENTAL_REPAIR = 1

# Overflow that is left after the rounds goes on to detailed routing, whose
# own checker and sign-off then judge it, instead of stopping the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose

# Detailed routing and antenna repair are set in route.mk, which restarts
# the route stage alone when it changes.
include $(FLOW_SCRIPTS)/route.mk

# ---- Finish -----------------------------------------------------------------

# Plain fill only, since the kit's decap cells break M1.b beside routed wires.
export FILL_CELLS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl

# Sign-off judges the static drop with the real feed points, so the flow's
# own drop analysis is left out. The flow's metrics take minutes a stage at
# this size and are replaced by stage_report.tcl.
export PWR_NETS_VOLTAGES   =
export GND_NETS_VOLTAGES   =
export SKIP_REPORT_METRICS = 1

# ---- Restarts ---------------------------------------------------------------

# ORFS knows the inputs of its own steps only. These lines make a change to a
# hook restart the stage that reads it. The constraints are copied once, in
# synthesis, so a change to them restarts there.
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
$(STAGE_RESULTS)/1_2_yosys.v: $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/synth_names.tcl $(SDC_FILE)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_SCRIPTS)/scan_replace.tcl
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_SCRIPTS)/macros.tcl
$(STAGE_RESULTS)/3_2_place_iop.odb: $(FLOW_SCRIPTS)/pins.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(FLOW_SCRIPTS)/capture_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(FLOW_SCRIPTS)/place_report.tcl
$(STAGE_RESULTS)/3_4_place_resized.odb: $(FLOW_SCRIPTS)/place_opt.tcl $(FLOW_SCRIPTS)/buffer_chains.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_SCRIPTS)/clock_gates.tcl $(FLOW_SCRIPTS)/clock_trunk.tcl $(FLOW_SCRIPTS)/clock_repair.tcl $(FLOW_SCRIPTS)/buffer_chains.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(FLOW_SCRIPTS)/post_global_route.tcl $(FLOW_SCRIPTS)/clock_balance.tcl $(FLOW_SCRIPTS)/route_report.tcl
$(STAGE_RESULTS)/5_2_route.odb: $(FLOW_SCRIPTS)/route.mk
