# ----------------------------------------------------------------------------
# clock_report.tcl : clock latency, skew and slew by region
# ----------------------------------------------------------------------------

# Inputs
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_SDC CLOCK_LIBERTY CLOCK_CORNER CLOCK_REPORT
              WEST_LOGIC_WIDTH MEMORY_COLUMN_WIDTH ENGINE_SLICE_WIDTH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_report: FAIL, $name is not set"
        exit 1
    }
}
foreach path [list $::env(CLOCK_DB) $::env(CLOCK_SPEF) $::env(CLOCK_SDC) {*}$::env(CLOCK_LIBERTY)] {
    if {![file readable $path]} {
        puts "clock_report: FAIL, cannot read $path"
        exit 1
    }
}

foreach liberty $::env(CLOCK_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)

# Functional mode behind the built tree, as sign-off times it
set ::SIGNOFF_MODE    func
set ::clock_tree_built 1
source $::env(CLOCK_SDC)

# ============================================================================
# Sinks by region
# ============================================================================

# Region edges follow the floorplan settings, from the west edge of the core.
# The slices fill the core up to the output formatter.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]

set memory_west [expr {$core_west + $::env(WEST_LOGIC_WIDTH)}]
set slice_west  [expr {$memory_west + $::env(MEMORY_COLUMN_WIDTH)}]
set slice_count [expr {int(($core_east - $slice_west) / $::env(ENGINE_SLICE_WIDTH))}]
set regions [list [list "west logic" $core_west] [list "memory channels" $memory_west]]
for {set slice 0} {$slice < $slice_count} {incr slice} {
    lappend regions [list "engine slice $slice" [expr {$slice_west + $slice * $::env(ENGINE_SLICE_WIDTH)}]]
}
lappend regions [list "output formatter" [expr {$slice_west + $slice_count * $::env(ENGINE_SLICE_WIDTH)}]]

proc region_of {x} {
    set found ""
    foreach region $::regions {
        if {$x >= [lindex $region 1]} { set found [lindex $region 0] }
    }
    return $found
}

# The latency of a clock pin is the mean of its early and late arrival, so
# that the derates of the constraints cancel. A pin that the clock does not
# reach, or a value that is not a number, stops the report.
proc pin_latency {pin rise} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no arrival of the rising edge at [get_full_name $pin] (early '$early', late '$late')"
    }
    expr {($early + $late) / 2.0 - $rise}
}

proc has_clock_output {instance} {
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $output]} { return 1 }
    }
    return 0
}

set failed 0
set rows {}
set macro_rows {}
set flop_means {}

foreach clock_name {clk hclk} {
    set clock [lindex [get_clocks $clock_name] 0]
    if {$clock eq ""} {
        puts "clock_report: FAIL, no clock $clock_name in $::env(CLOCK_SDC)"
        exit 1
    }
    if {![get_property $clock is_propagated]} {
        puts "clock_report: FAIL, $clock_name is an ideal clock"
        exit 1
    }
    set rise [lindex [$clock waveform] 0]
    set groups [dict create]
    set macros {}

    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set instance [$pin instance]
        set db_instance [sta::sta_to_db_inst $instance]
        if {[catch {pin_latency $pin $rise} latency]} {
            puts "clock_report: FAIL, $latency"
            exit 1
        }
        if {[[$db_instance getMaster] isBlock]} {
            lappend macros [list [get_full_name $instance] $latency]
            continue
        }
        if {[has_clock_output $instance]} continue
        if {$clock_name eq "clk"} {
            set box [$db_instance getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            dict lappend groups [region_of $x] $latency
        }
        dict lappend groups "all flops" $latency
    }

    if {$clock_name eq "clk"} {
        set names [concat [lmap region $regions { lindex $region 0 }] [list "all flops"]]
    } else {
        set names [list "all flops"]
    }
    foreach name $names {
        if {![dict exists $groups $name]} {
            puts "clock_report: FAIL, no $clock_name flop in $name"
            set failed 1
            continue
        }
        set values [dict get $groups $name]
        lappend rows [list $clock_name $name $values]
    }
    if {$clock_name eq "clk"} {
        if {![llength $macros]} {
            puts "clock_report: FAIL, no SRAM clock pin on clk"
            set failed 1
        } else {
            lappend rows [list $clock_name "SRAM clock pins" [lmap macro $macros { lindex $macro 1 }]]
            set macro_rows [lsort -index 0 $macros]
        }
    }
    if {[dict exists $groups "all flops"]} {
        set values [dict get $groups "all flops"]
        dict set flop_means $clock_name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
}
if {$failed} { exit 1 }

# ============================================================================
# Slew on the clock trees
# ============================================================================

# Every pin from the clock port to the clock pins of the flops and SRAMs,
# through the buffers, inverters, gates and muxes of the tree. An instance is
# followed where one of its outputs carries the clock.
set slews {}
foreach clock_name {clk hclk} {
    set port [get_ports $clock_name]
    set largest [get_property $port slew_max]
    set worst   $clock_name
    set count   1
    set nets    [list [[$block findBTerm $clock_name] getNet]]
    set seen    [dict create]
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set pin  [sta::db_to_sta_pin $iterm]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                puts "clock_report: FAIL, no slew at [get_full_name $pin] ('$slew')"
                exit 1
            }
            incr count
            if {$slew > $largest} { set largest $slew ; set worst [get_full_name $pin] }
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            if {[[$instance getMaster] isBlock]} continue
            foreach output [$instance getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[sta::is_clock [sta::db_to_sta_pin $output]]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    lappend slews [list $clock_name $count $largest $worst]
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(CLOCK_REPORT) w]
proc line {text} {
    puts $::report $text
    puts $text
}

line "Clock report of [$block getName], corner $::env(CLOCK_CORNER), mode func, propagated clocks"
line "Latency is the mean of the early and late arrival of the rising edge (ns)."
line ""
line [format "%-6s %-18s %6s %8s %8s %8s %8s" Clock Sinks Pins Min Mean Max Skew]
foreach row $rows {
    lassign $row clock_name name values
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    line [format "%-6s %-18s %6d %8.3f %8.3f %8.3f %8.3f" $clock_name $name [llength $values] \
        $low $mean $high [expr {$high - $low}]]
}
line ""
line [format "%-48s %8s %14s" "SRAM" Latency "Against flops"]
foreach macro $macro_rows {
    lassign $macro name latency
    line [format "%-48s %8.3f %+14.3f" $name $latency [expr {$latency - [dict get $flop_means clk]}]]
}
line ""
line [format "%-6s %6s %12s  %s" Clock Pins "Slew max" "At"]
foreach slew $slews {
    lassign $slew clock_name count largest worst
    line [format "%-6s %6d %12.3f  %s" $clock_name $count $largest $worst]
}
close $report
