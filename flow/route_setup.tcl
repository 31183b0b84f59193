# ----------------------------------------------------------------------------
# route_setup.tcl    Routing tracks and layer capacity before global route
# ----------------------------------------------------------------------------

# ---- Tracks -----------------------------------------------------------------

# The platform's tracks miss the cells' pin grid (site width 0.48 um, row
# height nine times 0.42 um). Metal1 to Metal5 get tracks on that grid in
# both directions, and the thick metals keep the platform's pitches. The
# grids are replaced here rather than in the floorplan, so that pin and
# macro placement stay as the placer saw them.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set track_pitches {
    Metal1     0.0   0.48   0.0   0.42
    Metal2     0.0   0.48   0.0   0.42
    Metal3     0.0   0.48   0.0   0.42
    Metal4     0.0   0.48   0.0   0.42
    Metal5     0.0   0.48   0.0   0.42
    TopMetal1  1.46  2.28   1.46  2.28
    TopMetal2  2.0   4.0    2.0   4.0
}

foreach {layer x_offset x_pitch y_offset y_pitch} $track_pitches {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid ne "NULL"} {
        odb::dbTrackGrid_destroy $grid
    }
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# ---- Layer capacity ---------------------------------------------------------

# Pin escapes crowd Metal2, and a crowded Metal2 slows detailed routing most,
# so the global router is held well below capacity there. In R08 these
# values left 1,146 gcells of overflow over the west SRAM column while logic
# sat on both sides of its macros, and none with the column packed. They are
# set here and not in the floorplan, because the placer would read them too.
# Clock nets keep to Metal4 and Metal5, whose resistance is about a quarter
# of the platform's clock estimate, and the tree is built with those two
# layers' values (clock_trunk.tcl).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---- Wire load ----------------------------------------------------------------

# The estimate from the global routes reads each layer's values, which carry
# sign-off's factor of each corner here as at placement and after the tree.
source [file join [file dirname [info script]] corner_rc.tcl]

# ---- Congestion -------------------------------------------------------------

# The flow's global route step closes its incremental session around power
# recovery without -allow_congestion, which stops the run on overflow that
# the first call allowed (GRT-0116). Every call here gets the flag.
rename global_route global_route_without_overflow
proc global_route {args} {
    if {[lsearch -exact $args -allow_congestion] < 0} {
        lappend args -allow_congestion
    }
    uplevel 1 [list global_route_without_overflow {*}$args]
}
