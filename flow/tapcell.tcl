# ----------------------------------------------------------------------------
# tapcell.tcl    Rows cut around the macros and their halos
# ----------------------------------------------------------------------------

# The kit has no tap or end cells. Cutting the rows a halo wide around each
# macro keeps every standard cell clear of the macro edges and pins.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
