# ----------------------------------------------------------------------------
# synth_names.tcl    Map register arrays with the RTL's bit names
# ----------------------------------------------------------------------------

# Register arrays are mapped to flip-flops before the memory passes run.
# Otherwise opt_mem drops constant bit columns and splitnets renumbers the
# rest, so that entry[0][15] of the netlist holds bit 16 of the RTL's word.
yosys proc
memory_collect
memory_map
