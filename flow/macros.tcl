# ----------------------------------------------------------------------------
# macros.tcl    SRAM placement along the data flow
# ----------------------------------------------------------------------------

# Every macro has its pins on its bottom edge. The even tile banks sit in a
# north row with pins down, the odd banks in a south row mirrored with pins
# up, and the other six macros in a west and an east column with pins down.
# Each channel is as tall as the pins that escape into it need on Metal3
# and Metal5, and never below 40 um.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set min_channel    40.0
set packed_channel 80.0
set escape_pitch   0.48
set halo           $::env(MACRO_HALO)
set mouth_length   60.0
set row_height     [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 910 "no macro matches $pattern"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Pins whose net reaches logic other than a tie cell must leave through the channel.
proc escaping_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}

proc channel_need {pins} {
    global min_channel escape_pitch
    return [expr {max($min_channel, $pins * $escape_pitch)}]
}

# place_macro snaps the pins onto the routing tracks, which can push an east
# or north macro past the core edge by part of a pitch. Such a macro is
# moved back by whole track pitches, which keeps its pins on the tracks.
proc place {inst x y orientation} {
    global core_x1 core_y1 escape_pitch
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [expr {round($escape_pitch * $dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box    [$inst getBBox]
    set over_x [expr {max(0, [$box xMax] - round($core_x1 * $dbu))}]
    set over_y [expr {max(0, [$box yMax] - round($core_y1 * $dbu))}]
    if {$over_x > 0 || $over_y > 0} {
        lassign [$inst getLocation] origin_x origin_y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$origin_x - $pitch * int(ceil(double($over_x) / $pitch))}] \
                          [expr {$origin_y - $pitch * int(ceil(double($over_y) / $pitch))}]
    }
    $inst setPlacementStatus FIRM
}

# ---- Rows of tile banks -----------------------------------------------------

set tile0_even [find_macro *u_tile0_even*]
set tile1_even [find_macro *u_tile1_even*]
set tile0_odd  [find_macro *u_tile0_odd*]
set tile1_odd  [find_macro *u_tile1_odd*]
lassign [macro_size $tile0_even] tile_width tile_height

place $tile0_even $core_x0                         [expr {$core_y1 - $tile_height}] R0
place $tile1_even [expr {$core_x1 - $tile_width}] [expr {$core_y1 - $tile_height}] R0
place $tile0_odd  $core_x0                         $core_y0                          MX
place $tile1_odd  [expr {$core_x1 - $tile_width}] $core_y0                          MX

# ---- Columns ----------------------------------------------------------------

# A column is stacked from the top. The channel above each macro takes the
# pins of the macro over it, and the last channel also the south bank's.
# A shared column spreads the height left over in proportion to need. A
# packed column gives each channel only its need, so the height left over
# opens into one bay above the south bank. Packed channels are at least
# 80 um tall, because 40 um ones overflowed where their buses leave the
# column.
proc place_column {macros north_bank south_bank side packing} {
    global core_x0 core_x1 core_y0 core_y1 tile_height channels packed_channel

    set needs {}
    set pins [escaping_pins $north_bank]
    foreach inst $macros {
        set need [channel_need $pins]
        if {$packing eq "packed"} {
            set need [expr {max($need, $packed_channel)}]
        }
        lappend needs $need
        set pins [escaping_pins $inst]
    }
    lappend needs [channel_need [expr {$pins + [escaping_pins $south_bank]}]]

    set band  [expr {$core_y1 - $core_y0 - 2 * $tile_height}]
    set total [tcl::mathop::+ {*}$needs]
    set used  $total
    foreach inst $macros { set used [expr {$used + [lindex [macro_size $inst] 1]}] }
    set slack [expr {$band - $used}]
    if {$slack < 0} {
        utl::error FLW 911 "$side column needs [format %.1f $used] um of a [format %.1f $band] um band"
    }
    set stretch [expr {$packing eq "shared" ? 1.0 + $slack / $total : 1.0}]

    set top   [expr {$core_y1 - $tile_height}]
    set above $north_bank
    foreach inst $macros need [lrange $needs 0 end-1] {
        lassign [macro_size $inst] width height
        set y [expr {$top - $need * $stretch - $height}]
        set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
        place $inst $x $y R0
        set kind [expr {$packing eq "packed" && $above ne $north_bank ? "closed" : "mouth"}]
        lappend channels [list $side $width [expr {$y + $height}] $top $kind $above]
        set top   $y
        set above $inst
    }
    lappend channels [list $side $width [expr {$core_y0 + $tile_height}] $top \
                          [expr {$packing eq "packed" ? "bay" : "mouth"}] $above]
}

# Both columns are packed. The east column had shared its spare height, and
# the plane solver then filled the channels on both sides of u_record_hi:
# R16's worst path crossed that macro four times, each net round its open
# end (267 to 324 fF extracted at sign-off, against about 50 fF that a
# straight wire over the gap would carry).
set channels {}
place_column [list [find_macro *u_seed_queue*] [find_macro *u_visit_even*] [find_macro *u_visit_odd*]] \
    $tile0_even $tile0_odd west packed
place_column [list [find_macro *u_record_lo*] [find_macro *u_record_hi*] [find_macro *u_descriptors*]] \
    $tile1_even $tile1_odd east packed

# ---- Channel mouths ---------------------------------------------------------

# The placer would fill the open end of each channel, where the buses turn
# toward the centre, and routing would then overflow there. A soft blockage
# keeps global placement out of it; legalization and repair may still use it.
#
# A channel between two column macros is closed by a hard blockage instead,
# over its whole length. Logic placed there was clocked and buffered from the
# far side of a macro, and nets across a macro have no tracks but the Metal5
# ones, so the west column overflowed. Rows under the pins stay open for
# the interface cells of the macro above, which otherwise land across that
# macro. The bay at the foot of a packed column is open along its whole
# height and gets no blockage.
#
# The rows left open under the pins of the macro above a closed channel
# hold its interface cells: the tie cells of its unused pins and the
# capture registers that its outputs drive (capture_place.tcl). They are
# given half the rows' length, and at least two rows. Two rows held
# u_record_lo's 63 capture registers (1,058 um) but not its 255 tie cells
# (490 um), and the placer put 173 of those above the macro, so that their
# nets crossed it (R23: 4,510 gcells of global-route overflow, most of them
# over the east column's macros).
proc interface_length {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            set master [$other_inst getMaster]
            if {[string match sg13g2_tie* [$master getName]]
                || ([$iterm isOutputSignal] && [$master findMTerm CLK] ne "NULL")} {
                set length [expr {$length + [$master getWidth] / double($dbu)}]
            }
        }
    }
    return $length
}

proc open_rows {inst width} {
    global row_height halo
    set usable [expr {$width - 2 * $halo}]
    return [expr {max(2, int(ceil([interface_length $inst] / (0.5 * $usable))))}]
}

foreach channel $channels {
    lassign $channel side width bottom top kind above
    if {$kind eq "bay"} {
        utl::info FLW 912 [format "%s bay %.1f to %.1f um, %.1f um tall" $side $bottom $top [expr {$top - $bottom}]]
        continue
    }
    set y0 [expr {$bottom + $halo}]
    set y1 [expr {$top - $halo}]
    if {$kind eq "closed"} {
        set rows [open_rows $above $width]
        set y1 [expr {$core_y0 + $row_height * (floor(($y1 - $core_y0) / $row_height) - $rows)}]
        utl::info FLW 913 [format "%s: %d rows open under its pins for %.0f um of interface cells" \
            [$above getName] $rows [interface_length $above]]
    }
    if {$side eq "west"} {
        set x1 [expr {$core_x0 + $width}]
        set x0 [expr {$kind eq "closed" ? $core_x0 : $x1 - $mouth_length}]
    } else {
        set x0 [expr {$core_x1 - $width}]
        set x1 [expr {$kind eq "closed" ? $core_x1 : $x0 + $mouth_length}]
    }
    set blockage [odb::dbBlockage_create $block \
        [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
        [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]]
    if {$kind eq "mouth"} {
        $blockage setSoft
    }
    utl::info FLW 912 [format "%s channel %.1f to %.1f um, %.1f um tall, %s" $side $bottom $top \
        [expr {$top - $bottom}] $kind]
}
