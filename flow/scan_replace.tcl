# ----------------------------------------------------------------------------
# scan_replace.tcl    Scan flops and chain stitching before the grid
# ----------------------------------------------------------------------------

# scan_replace must run before the power grid is built, because on this kit
# it fails afterwards. It leaves the scan pins open, so the chains are
# stitched here in name order, which keeps each module's flops together.

set_dft_config -max_length 700 -clock_mixing no_mix
scan_replace

set block [ord::get_db_block]

# ---- Clock domain of each scan flop -----------------------------------------

proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

set domain_flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $source]} {
        utl::error FLW 901 "scan flop [$inst getName] has no clk or hclk source"
    }
    dict lappend domain_flops $source $inst
}

# ---- Chains -----------------------------------------------------------------

# Chains 0 to 30 take the clk flops and chain 31 the hclk flops.
set chains {}
set clk_flops  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $domain_flops clk]]
set hclk_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $domain_flops hclk]]
set clk_chains 31
set per_chain  [expr {int(ceil(double([llength $clk_flops]) / $clk_chains))}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    lappend chains [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains $hclk_flops

set scan_enable [[$block findBTerm scan_en] getNet]

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set chain 0
foreach flops $chains {
    # The chain count is fixed by the ports, so a long chain is reported here
    # and held to its limit by the floorplan check.
    if {[llength $flops] > 700} {
        utl::warn FLW 902 "chain $chain holds [llength $flops] flops, over 700"
    }

    # A chain must not end on a synchronizer's first stage.
    for {set turn 0} {$turn < [llength $flops]} {incr turn} {
        if {![string match *.meta* [[lindex $flops end] getName]]} break
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The scan output was tied low in the RTL; the tie goes once unloaded.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net  [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        }
    }
    utl::info FLW 903 "scan chain $chain: [llength $flops] flops"
    incr chain
}
