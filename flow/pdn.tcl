# ----------------------------------------------------------------------------
# pdn.tcl    Power grid on Metal5, TopMetal1 and TopMetal2
# ----------------------------------------------------------------------------

# ---- Supply nets ------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid --------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring    -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
    -core_offsets 4.5
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer Metal5    -width 2.2  -pitch 75.6 -offset 39.69 \
    -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---- SRAM grid --------------------------------------------------------------

# The macros bring VDD!, VDDARRAY! and VSS! up as upright Metal4 bars. Metal5
# straps across each macro pick them up and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram -voltage_domains CORE -cells {RM_IHPSG13_*} \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
