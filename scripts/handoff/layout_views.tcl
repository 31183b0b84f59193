# ----------------------------------------------------------------------------
# layout_views.tcl    Abstract LEF and supply netlist of a database
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_DATABASE)

# ---- Abstract ---------------------------------------------------------------

# Every layer that holds a shape is blocked over the whole outline, pins
# aside, so the top places and routes nothing over the block.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# ---- Supply netlist ---------------------------------------------------------

# Every instance with its supply pins, fill cells and antenna diodes
# included, for LVS at the top.
write_verilog -include_pwr_gnd $::env(HANDOFF_SUPPLY_NETLIST)
