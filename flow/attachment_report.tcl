# ----------------------------------------------------------------------------
# attachment_report.tcl : clock, reset and scan-enable nets of given flops
# ----------------------------------------------------------------------------

foreach name {ATTACH_DB ATTACH_SPEF ATTACH_SDC ATTACH_LIBERTY ATTACH_FLOPS ATTACH_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "attachment_report: FAIL, $name is not set"
        exit 1
    }
}
foreach path [list $::env(ATTACH_DB) $::env(ATTACH_SPEF) $::env(ATTACH_SDC) $::env(ATTACH_FLOPS) {*}$::env(ATTACH_LIBERTY)] {
    if {![file readable $path]} {
        puts "attachment_report: FAIL, cannot read $path"
        exit 1
    }
}

foreach liberty $::env(ATTACH_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(ATTACH_DB)
read_spef $::env(ATTACH_SPEF)

set ::SIGNOFF_MODE    func
set ::clock_tree_built 1
source $::env(ATTACH_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set neighbour_count 8

# ============================================================================
# Trees
# ============================================================================

proc is_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_of {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# Repeaters between a net and the root of its tree, and the root: a port,
# a clock gate (which is passed and named), or the first cell that is no
# repeater.
proc trace {net} {
    set depth 0
    set gates {}
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [list $depth "port [[lindex [$net getBTerms] 0] getName]" $gates]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list $depth "undriven" $gates] }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            incr depth
        } elseif {[is_clock_gate $inst]} {
            lappend gates [$inst getName]
        } else {
            return [list $depth "[$inst getName] ([[$inst getMaster] getName])" $gates]
        }
        set input [input_of $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list $depth "open input" $gates] }
        set net [$input getNet]
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc arrival {inst} {
    set pin [get_pins -quiet "[get_full_name [sta::db_to_sta_inst $inst]]/CLK"]
    if {$pin eq ""} { return "" }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc unit_of {name} {
    regsub {\.[^.]*$} $name "" unit
    return $unit
}

# ============================================================================
# Flops
# ============================================================================

set flop_names {}
set file [open $::env(ATTACH_FLOPS)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    # A bare name, or an "added NAME" line of an ECO's change list
    if {[llength $line] == 2 && [lindex $line 0] eq "added"} {
        set name [lindex $line 1]
    } elseif {[llength $line] == 1} {
        set name $line
    } else {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[is_flop $inst]} { lappend flop_names [$inst getName] }
}
close $file
if {![llength $flop_names]} {
    puts "attachment_report: FAIL, no flop of $::env(ATTACH_FLOPS) is in the database"
    exit 1
}
set listed [dict create]
foreach name $flop_names { dict set listed $name 1 }

# Ordinary flops of each unit, for the neighbours
set unit_flops [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $listed [$inst getName]]} continue
    dict lappend unit_flops [unit_of [$inst getName]] $inst
}

set report [open $::env(ATTACH_REPORT) w]
proc line {text} {
    puts $::report $text
}

line "Clock, reset and scan-enable nets of [llength $flop_names] flops, [file tail $::env(ATTACH_DB)]"
line "Depth counts the buffers and inverters up to the tree's root. Neighbours are the $neighbour_count"
line "nearest ordinary flops of the same unit. Arrival is the clock's at CLK, func mode, ns."
line ""

set failed 0
set summary [dict create]
foreach pin {CLK RESET_B SCE} {
    line "== $pin"
    line [format "%-62s %-26s %5s %9s %9s %8s %8s" flop net depth neighbour arrival neighbour "root"]
    line [format "%-62s %-26s %5s %9s %9s %8s %8s" "" "" "" depths "" arrival ""]
    foreach name $flop_names {
        set inst  [$block findInst $name]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            line [format "%-62s %s" $name "no $pin net"]
            set failed 1
            continue
        }
        set net [$iterm getNet]
        lassign [trace $net] depth root gates
        lassign [center $inst] x y

        # Nearest ordinary flops of the unit
        set candidates {}
        foreach other [dict get $unit_flops [unit_of $name]] {
            lassign [center $other] other_x other_y
            lappend candidates [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
        }
        set depths {}
        set arrivals {}
        foreach entry [lrange [lsort -real -index 0 $candidates] 0 [expr {$neighbour_count - 1}]] {
            set other [lindex $entry 1]
            set other_net [[$other findITerm $pin] getNet]
            if {$other_net eq "NULL"} continue
            lappend depths [lindex [trace $other_net] 0]
            if {$pin eq "CLK"} {
                set value [arrival $other]
                if {$value ne ""} { lappend arrivals $value }
            }
        }
        set depths [lsort -integer $depths]
        set typical [lindex $depths [expr {[llength $depths] / 2}]]
        set depth_text "[lindex $depths 0]-[lindex $depths end]"
        set own_arrival ""
        set their_arrival ""
        if {$pin eq "CLK"} {
            set own_arrival [arrival $inst]
            if {$own_arrival eq ""} {
                line [format "%-62s %s" $name "no clock arrival"]
                set failed 1
                continue
            }
            set own_arrival [format "%.3f" $own_arrival]
            if {[llength $arrivals]} {
                set their_arrival [format "%.3f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
            }
        }
        set root_text $root
        if {[llength $gates]} { set root_text "$root via [join $gates {, }]" }
        line [format "%-62s %-26s %5d %9s %9s %8s   %s" $name [$net getName] $depth $depth_text \
            $own_arrival $their_arrival $root_text]
        if {$depth != $typical} { dict incr summary "$pin off the neighbours' depth" }
    }
    line ""
}

line "== Summary"
foreach pin {CLK RESET_B SCE} {
    set key "$pin off the neighbours' depth"
    set count [expr {[dict exists $summary $key] ? [dict get $summary $key] : 0}]
    line [format "%-8s %3d of %d flops at another depth than the median of their neighbours" $pin $count [llength $flop_names]]
}
line ""

# ============================================================================
# Sinks of named nets
# ============================================================================

if {[info exists ::env(ATTACH_NETS)]} {
    foreach net_name $::env(ATTACH_NETS) {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            line "== $net_name: not in the database"
            continue
        }
        lassign [trace $net] depth root gates
        set driver [driver_of $net]
        set driver_text [expr {$driver eq "NULL" ? "none" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
        line "== Sinks of $net_name, driven by $driver_text, depth $depth"
        line [format "%-62s %-18s %-6s %9s %s" sink cell pin arrival note]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set value ""
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set value [arrival $inst]
                if {$value ne ""} { set value [format "%.3f" $value] }
            }
            set note [expr {[dict exists $listed [$inst getName]] ? "listed flop" : ""}]
            line [format "%-62s %-18s %-6s %9s %s" [$inst getName] [[$inst getMaster] getName] \
                [[$iterm getMTerm] getName] $value $note]
        }
        line ""
    }
}
close $report

set file [open $::env(ATTACH_REPORT)]
puts [read $file]
close $file
if {$failed} {
    puts "attachment_report: FAIL"
    exit 1
}
puts "attachment_report: written to $::env(ATTACH_REPORT)"
