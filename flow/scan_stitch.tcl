# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ----------------------------------------------------------------------------

set block       [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set hclk_chain  $::env(SCAN_CHAIN_HCLK)
set core        [$block getCoreArea]
set core_height [expr {[$core yMax] - [$core yMin]}]

# ============================================================================
# Tracing
# ============================================================================

# Hooks run inside a procedure, so the procedures below share state through
# the global namespace.
array unset ::scan_clock_of_net

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc scan_is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc scan_is_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through buffers and clock gates
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    set seen {}
    while {$net ne "NULL"} {
        set id [$net getId]
        if {[info exists ::scan_clock_of_net($id)]} {
            set port $::scan_clock_of_net($id)
            break
        }
        lappend seen $id
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { set port "" ; break }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { set port "" ; break }
        set net [$input getNet]
    }
    if {$net eq "NULL"} { set port "" }
    foreach id $seen { set ::scan_clock_of_net($id) $port }
    return $port
}

# What drives a net past buffers and inverters: {port BTERM}, {pin ITERM} or
# nothing
proc scan_source {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list port [lindex $bterms 0]] }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {![scan_is_buffer $inst]} { return [list pin $driver] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# A chain must not end on the first stage of a synchronizer: a flop whose data
# comes from a flop of the other clock, or whose reset comes straight from the
# asynchronous core reset.
proc scan_first_stage {inst clock} {
    lassign [scan_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "pin"} {
        set driver [$source getInst]
        if {[scan_is_flop $driver] && [scan_clock_port [$driver findITerm CLK]] ne $clock} {
            return 1
        }
    }
    lassign [scan_source [[$inst findITerm RESET_B] getNet]] kind source
    if {$kind eq "port" && [$source getName] eq $::env(ASYNC_RESET_PORT)} {
        return 1
    }
    return 0
}

# ============================================================================
# Flops by clock
# ============================================================================

set clk_flops  {}
set hclk_flops {}
foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} continue
    set clock [scan_clock_port [$inst findITerm CLK]]
    set box [$inst getBBox]
    set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    switch -- $clock {
        clk     { lappend clk_flops $entry }
        hclk    { lappend hclk_flops $entry }
        default { error "scan_stitch: [$inst getName] is clocked by '$clock', not by clk or hclk" }
    }
}
puts "scan_stitch: [llength $clk_flops] clk flops, [llength $hclk_flops] hclk flops"

# ============================================================================
# Order by location
# ============================================================================

# Columns of equal count, run south and north in turn. An even number of
# columns starts and ends each chain at the north edge, beside its ports. The
# count balances the step along a column against the mean step across it,
# which is a third of the column's width.
proc scan_serpentine {flops height} {
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set width [expr {max(1, [lindex $flops end 0] - [lindex $flops 0 0])}]
    set columns [expr {max(2, 2 * round(sqrt(double($count) * $width / (3.0 * $height)) / 2.0))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last  [expr {($column + 1) * $count / $columns - 1}]
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer -index 1 $direction [lrange $flops $first $last]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# Chains 0 to 14 split the clk flops into strips of equal count from west to
# east; chain 15 holds every hclk flop.
set clk_flops [lsort -integer -index 0 $clk_flops]
set clk_chains [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * [llength $clk_flops] / $clk_chains}]
    set last  [expr {($chain + 1) * [llength $clk_flops] / $clk_chains - 1}]
    dict set chains $chain [list clk [scan_serpentine [lrange $clk_flops $first $last] $core_height]]
}
dict set chains $hclk_chain [list hclk [scan_serpentine $hclk_flops $core_height]]

# ============================================================================
# Stitch
# ============================================================================

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Removes the tie-off that drove a scan output in the RTL, with its buffers
proc scan_remove_tie {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} return
        set driver [scan_driver $net]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-5s %7s  %-40s %s" chain clock flops first last]

dict for {chain entry} $chains {
    lassign $entry clock order
    if {![llength $order]} { error "scan_stitch: chain $chain has no flops" }

    # End on a flop that is no synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [scan_first_stage [lindex $order $end] $clock]} { incr end -1 }
    if {[scan_first_stage [lindex $order $end] $clock]} {
        error "scan_stitch: chain $chain has only synchronizer stages"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set net [scan_port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [scan_output_net $block $inst]
    }

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} { error "scan_stitch: no port scan_out\[$chain\]" }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        scan_remove_tie $old
    }
    $bterm connect $net

    puts $report [format "%-6d %-5s %7d  %-40s %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

puts "scan_stitch: [dict size $chains] chains stitched, see $::env(REPORTS_DIR)/scan_chains.rpt"
