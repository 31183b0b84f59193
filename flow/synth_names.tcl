# ----------------------------------------------------------------------------
# synth_names.tcl    Keep register names and encodings as in the RTL
# ----------------------------------------------------------------------------

# Register arrays are mapped to flip-flops before the memory passes run.
# Otherwise opt_mem drops constant bit columns and splitnets renumbers the
# rest, so that entry[0][15] of the netlist holds bit 16 of the RTL's word.
yosys proc
memory_collect
memory_map

# State machines keep the encoding they are written in, so that every state
# register of the netlist has a partner of the same name in the RTL.
setattr -set fsm_encoding {"none"} w:*
