# ----------------------------------------------------------------------------
# eco_layout.tcl : functional ECO on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set max_fanout 8

# ============================================================================
# Helpers
# ============================================================================

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco_layout: no net $name in the database" }
    return $net
}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco_layout: no instance $name in the database" }
    return $inst
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc eco_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc eco_is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc eco_is_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Connections go through these procedures, so that every net whose pins
# change is routed again. The reset and scan enable trees are dont_touch,
# which is lifted for the edit alone.
proc eco_attach {object net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $object connect $net
    if {$held} { $net setDoNotTouch 1 }
    set ::touched([$net getName]) 1
}

proc eco_detach {object} {
    set net [$object getNet]
    if {$net eq "NULL"} return
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $object disconnect
    if {$held} { $net setDoNotTouch 1 }
    set ::touched([$net getName]) 1
    return $net
}

proc eco_connect {iterm net} {
    eco_disconnect $iterm
    eco_attach $iterm $net
}

proc eco_disconnect {object} {
    set net [eco_detach $object]
    if {$net ne ""} { lappend ::released $net }
}

# ============================================================================
# Start
# ============================================================================

# Fillers are taken out and laid again after routing. The filler command
# names each cell by its row and site, so every filler outside the gaps
# that the ECO uses comes back under its old name and place.
set start_instances [dict create]
foreach inst [$block getInsts] {
    dict set start_instances [$inst getName] [$inst getPlacementStatus]
}
remove_fillers

global_route -start_incremental

array set touched {}
set released {}
set new_instances {}

# ============================================================================
# New cells
# ============================================================================

array set class_members {}
foreach {class members} $eco_classes {
    set class_members($class) $members
}

proc eco_plan_net {name} {
    if {[string match class:* $name]} {
        return [eco_net [lindex $::class_members($name) 0]]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

set class_pins {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    if {[$block findInst $name] ne "NULL"} { error "eco_layout: instance $name exists already" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco_layout: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_instances $name
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_layout: $master_name has no pin $pin" }
        eco_connect $iterm [eco_plan_net $net_name]
        if {[string match class:* $net_name]} { lappend class_pins [list $name $pin $net_name] }
    }
}
puts "eco_layout: [llength $eco_cells] cells created"

# ============================================================================
# Changed endpoints
# ============================================================================

foreach entry $eco_endpoints {
    lassign $entry name pin net_name
    if {$name eq "port"} {
        set bterm [$block findBTerm $pin]
        set net [$bterm getNet]
        set driver [eco_driver $net]
        if {$driver ne "NULL" && [eco_is_buffer [$driver getInst]]} {
            # The port keeps its buffer, whose input takes the new signal
            eco_connect [[$driver getInst] findITerm A] [eco_plan_net $net_name]
        } else {
            eco_disconnect $bterm
            eco_attach $bterm [eco_plan_net $net_name]
        }
        continue
    }
    set inst [eco_inst $name]
    if {[lsearch -exact $new_instances $name] >= 0} continue
    set iterm [$inst findITerm $pin]
    eco_connect $iterm [eco_plan_net $net_name]
    if {[string match class:* $net_name]} { lappend class_pins [list $name $pin $net_name] }
}
puts "eco_layout: [llength $eco_endpoints] endpoints rewired"

# ============================================================================
# Loads moved to new registers
# ============================================================================

# A gate that read a replaced register now reads its successor, so that the
# logic behind it stays in place.
foreach entry $eco_substitutions {
    lassign $entry name pin register net_name
    set output [[eco_inst $register] findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [eco_plan_net $net_name]
        eco_attach $output $net
    }
    eco_connect [[eco_inst $name] findITerm $pin] $net
}
puts "eco_layout: [llength $eco_substitutions] loads moved to new registers"

# ============================================================================
# Scan paths of removed registers
# ============================================================================

# The pin that continues a scan chain from a net: the next flop's SCD or a
# scan_out port, reached through buffers, delay cells and the inverter pairs
# of the timing repair. The pin given is the first one on the net whose
# branch serves the chain alone, so that the chain keeps its hold cells when
# it is cut.
proc eco_is_inverter {inst} {
    regexp {^sg13g2_inv_} [[$inst getMaster] getName]
}

proc eco_chain_hop {net {inverted 0}} {
    foreach bterm [$net getBTerms] {
        if {!$inverted && [string match scan_out* [$bterm getName]]} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} { return [list pin $iterm] }
        set through [eco_is_inverter $inst]
        if {[eco_is_buffer $inst] || $through} {
            set output [[$inst findITerm [expr {$through ? "Y" : "X"}]] getNet]
            if {$output eq "NULL"} continue
            set hop [eco_chain_hop $output [expr {$inverted ^ $through}]]
            if {$hop eq ""} continue
            if {[eco_load_count $output] == 1} { return [list pin $iterm] }
            return $hop
        }
    }
    return ""
}

proc eco_move_hop {hop net} {
    set object [lindex $hop 1]
    eco_disconnect $object
    eco_attach $object $net
}

set removed_flops {}
foreach name $eco_registers_removed {
    set inst [eco_inst $name]
    set q [[$inst findITerm Q] getNet]
    set scan_in [[$inst findITerm SCD] getNet]
    set hop [eco_chain_hop $q]
    if {$hop eq ""} { error "eco_layout: no scan chain continues after $name" }
    eco_move_hop $hop $scan_in
    lappend removed_flops $inst
}

# ============================================================================
# Gates left without loads
# ============================================================================

# Clock nets are left alone, so that the tree keeps its cells.
proc eco_sweep {} {
    set removed 0
    while {[llength $::released]} {
        set net [lindex $::released end]
        set ::released [lrange $::released 0 end-1]
        if {[catch {$net getName} name] || [$net getSigType] eq "CLOCK"} continue
        if {[eco_load_count $net] > 0} continue
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                unset -nocomplain ::touched($name)
                odb::dbNet_destroy $net
            }
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[eco_is_flop $inst] || [$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
        if {[lsearch -exact $::new_instances [$inst getName]] >= 0} continue
        lappend ::swept [$inst getName]
        lappend ::freed [eco_center $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { eco_disconnect $iterm }
        }
        odb::dbInst_destroy $inst
        unset -nocomplain ::touched($name)
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

# The removed registers let go of their inputs first, so that the gates
# between two of them go too.
set swept {}
set freed {}
foreach inst $removed_flops {
    lappend freed [eco_center $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                eco_detach $iterm
            } else {
                eco_disconnect $iterm
            }
        }
    }
}
eco_sweep

foreach inst $removed_flops {
    set name [$inst getName]
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && [eco_load_count $q] > 0} {
        error "eco_layout: removed register $name still drives [eco_load_count $q] pins"
    }
    if {$q ne "NULL"} {
        unset -nocomplain touched([$q getName])
        odb::dbNet_destroy $q
    }
    odb::dbInst_destroy $inst
}
eco_sweep
puts "eco_layout: [llength $removed_flops] registers and [llength $swept] gates removed"

# ============================================================================
# Scan flops
# ============================================================================

# New flops become the scan twins of flow/scan_replace.tcl, which leaves the
# flops of the database alone since they are scan flops already.
source $::env(SCAN_REPLACE_TCL)

# ============================================================================
# Initial places
# ============================================================================

# Each new cell starts at the mean place of the pins it connects to, taken
# over a few rounds so that chains of new cells settle between their fixed
# ends. Nets with many pins, such as the reset and clock roots, say nothing
# about a place and are skipped.
array set place {}
foreach name $new_instances {
    set place($name) {}
}
for {set round 0} {$round < 40} {incr round} {
    array set next {}
    foreach name $new_instances {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[info exists place($other_name)]} {
                    if {$place($other_name) eq ""} continue
                    lassign $place($other_name) x y
                } else {
                    lassign [eco_center $other_inst] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            set next($name) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        } else {
            set next($name) $place($name)
        }
    }
    array set place [array get next]
    array unset next
}

# The mean places crowd the new cells together, while the removed gates
# leave room in the same region. Each new cell takes the nearest such place
# within 40 um of its mean place, so that the ECO fills the room of the
# logic that it replaces.
set reach [expr {40 * $dbu}]
set free_places $freed
foreach name $new_instances {
    if {$place($name) eq "" || ![llength $free_places]} continue
    lassign $place($name) x y
    set best -1
    set best_distance $reach
    set index 0
    foreach spot $free_places {
        set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best >= 0} {
        set place($name) [lindex $free_places $best]
        set free_places [lreplace $free_places $best $best]
    }
}

foreach name $new_instances {
    set inst [$block findInst $name]
    if {$place($name) eq ""} { error "eco_layout: $name connects to nothing placed" }
    lassign $place($name) x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Legal places
# ============================================================================

# Only new and resized cells may move: every other instance is FIRM while
# the legalizer runs, and takes back its own status after it.
proc eco_legalize {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[info exists ::movable([$inst getName])]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED}} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

array set movable {}
foreach name $new_instances {
    set movable($name) 1
}
eco_legalize

# ============================================================================
# Buffer trees
# ============================================================================

# Nets that carry one signal through buffers. A new pin takes the nearest
# one that has room under the fanout limit. A clock pin takes a leaf net of
# the tree, one that clocks flops, and not the delayed nets of the SRAM read
# flops.
proc eco_pick {members iterm clock} {
    lassign [eco_center [$iterm getInst]] x y
    set best ""
    set best_distance 0
    foreach name $members {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set count [eco_load_count $net]
        if {$net ne [$iterm getNet]} { incr count }
        if {$count > $::max_fanout} continue
        set driver [eco_driver $net]
        if {$clock} {
            if {$driver eq "NULL" || [string match read_clock* [[$driver getInst] getName]]} continue
            set leaf 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && [eco_is_flop [$load getInst]]} {
                    set leaf 1
                    break
                }
            }
            if {!$leaf} continue
        }
        set xs {}
        set ys {}
        foreach load [$net getITerms] {
            if {[$load getInst] eq [$iterm getInst]} continue
            lassign [eco_center [$load getInst]] load_x load_y
            lappend xs $load_x
            lappend ys $load_y
        }
        if {![llength $xs]} continue
        set distance [expr {abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $x) + abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $y)}]

        # A clock leaf is judged by the wire from its buffer, which sets the
        # slew at the new flop, and not by the centre of its sinks
        if {$clock} {
            lassign [eco_center [$driver getInst]] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc eco_tree {net} {
    set nets [list [$net getName]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[eco_net [lindex $nets $index]] getITerms] {
            if {![$iterm isInputSignal] || ![eco_is_buffer [$iterm getInst]]} continue
            set output [[[$iterm getInst] findITerm X] getNet]
            if {$output ne "NULL"} { lappend nets [$output getName] }
        }
    }
    return $nets
}

set picked 0
foreach entry $class_pins {
    lassign $entry name pin class
    set members $class_members($class)
    if {[llength $members] < 2} continue
    set iterm [[eco_inst $name] findITerm $pin]
    set clock [expr {$pin eq "CLK"}]
    set net [eco_pick $members $iterm $clock]
    if {$net eq ""} {
        if {$clock} { error "eco_layout: no clock leaf with room for $name" }
        continue
    }
    if {$net ne [$iterm getNet]} {
        eco_connect $iterm $net
        incr picked
    }
}

set scan_enable_tree [eco_tree [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
foreach name $eco_registers_added {
    set iterm [[eco_inst $name] findITerm SCE]
    set net [eco_pick $scan_enable_tree $iterm 0]
    if {$net ne "" && $net ne [$iterm getNet]} {
        eco_connect $iterm $net
        incr picked
    }
}
puts "eco_layout: $picked pins moved to the nearest net of their buffer tree"

# ============================================================================
# Scan chains
# ============================================================================

# The clock port behind a clock pin, through buffers and clock gates
proc eco_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [eco_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# A chain must not end on the first stage of a synchronizer, as in
# flow/scan_stitch.tcl.
proc eco_first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[eco_is_flop $source]} {
            return [expr {[eco_clock_port [$source findITerm CLK]] ne $clock}]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$source getMaster] getName]]} break
        set net [[$source findITerm A] getNet]
    }
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $::env(ASYNC_RESET_PORT)} { return 1 }
        }
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set stitched {}
foreach name $eco_registers_added {
    set flop [eco_inst $name]
    set clock [eco_clock_port [$flop findITerm CLK]]
    lassign [eco_center $flop] x y
    set neighbours {}
    foreach inst [$block getInsts] {
        if {![eco_is_flop $inst] || [info exists movable([$inst getName])]} continue
        lassign [eco_center $inst] other_x other_y
        lappend neighbours [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
    }
    set placed_after ""
    foreach entry [lsort -integer -index 0 $neighbours] {
        set neighbour [lindex $entry 1]
        if {[eco_clock_port [$neighbour findITerm CLK]] ne $clock} continue
        set q [[$neighbour findITerm Q] getNet]
        set hop [eco_chain_hop $q]
        if {$hop eq ""} continue
        if {[lindex $hop 0] eq "port" && [eco_first_stage $flop $clock]} continue
        set output [[$flop findITerm Q] getNet]
        eco_move_hop $hop $output
        eco_connect [$flop findITerm SCD] $q
        set placed_after [$neighbour getName]
        break
    }
    if {$placed_after eq ""} { error "eco_layout: no chain of $clock takes $name" }
    lappend stitched [list $name $placed_after]
}
eco_sweep
puts "eco_layout: [llength $stitched] flops stitched into the chains of their nearest flops"

# ============================================================================
# Chain report
# ============================================================================

# Each chain is followed from its scan_in port to its scan_out port, in the
# format of the flow's own report, which the scan shift simulation reads.
proc eco_chain_next {net {inverted 0}} {
    foreach bterm [$net getBTerms] {
        if {!$inverted && [string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
        set through [eco_is_inverter $inst]
        if {[eco_is_buffer $inst] || $through} {
            set output [[$inst findITerm [expr {$through ? "Y" : "X"}]] getNet]
            if {$output eq "NULL"} continue
            set next [eco_chain_next $output [expr {$inverted ^ $through}]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}

set chain_count $::env(SCAN_CHAIN_COUNT)
set report [open $::env(ECO_SCAN_CHAINS) w]
puts $report [format "%-6s %-5s %7s  %-40s %s" chain clock flops first last]
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set next [eco_chain_next $net]
        if {$next eq ""} {
            foreach iterm [$net getITerms] { puts "  [$net getName]: [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]" }
            error "eco_layout: chain $chain breaks after [llength $flops] flops"
        }
        lassign $next kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { error "eco_layout: chain $chain ends on $object" }
            break
        }
        lappend flops $object
        if {[llength $flops] > 100000} { error "eco_layout: chain $chain loops" }
        set net [[$object findITerm Q] getNet]
    }
    set clock [eco_clock_port [[lindex $flops 0] findITerm CLK]]
    foreach flop $flops {
        if {[eco_clock_port [$flop findITerm CLK]] ne $clock} {
            error "eco_layout: chain $chain mixes clocks at [$flop getName]"
        }
    }
    if {[eco_first_stage [lindex $flops end] $clock]} {
        error "eco_layout: chain $chain ends on the first stage of a synchronizer"
    }
    incr chained [llength $flops]
    puts $report [format "%-6d %-5s %7d  %-40s %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

set flop_count 0
foreach inst [$block getInsts] {
    if {[eco_is_flop $inst]} { incr flop_count }
}
if {$chained != $flop_count} { error "eco_layout: $chained of $flop_count flops are in chains" }
puts "eco_layout: $chained flops in $chain_count chains"

# ============================================================================
# Routing
# ============================================================================

# Every net whose pins changed loses its wires, and is routed again from
# the global route of the incremental session.
proc eco_route {round} {
    set cleared 0
    foreach name [array names ::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco_layout: round $round, [array size ::touched] nets changed, wires of $cleared cleared"
    global_route -end_incremental
    set drc $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1

    # Antenna repair as the flow's route stage, at most three times
    for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
        repair_antennas
        detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
    }
    if {![design_is_routed]} { error "eco_layout: unrouted nets after round $round" }
    set violations 0
    if {[file exists $drc]} {
        set file [open $drc]
        foreach line [split [read $file] \n] {
            if {[regexp -nocase {^\s*violation} $line]} { incr violations }
        }
        close $file
    }
    puts "eco_layout: round $round routed, $violations router violations left"
    array unset ::touched
    array set ::touched {}
}

proc eco_timing {label} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    puts "eco_layout: $label, worst setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, \
        worst hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"
}

eco_route 1
eco_timing "after the patch"

# ============================================================================
# Timing repair
# ============================================================================

# The repair sees the changed region alone: every older instance and every
# net that no new cell touches is dont_touch while it runs. The database's
# own marks are kept and restored.
global_route -start_incremental

set held_instances {}
set held_nets {}
set region_nets [dict create]
foreach name [array names movable] {
    foreach iterm [[eco_inst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { dict set region_nets [$net getName] 1 }
    }
}
foreach inst [$block getInsts] {
    if {![info exists movable([$inst getName])] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_instances $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $region_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

proc eco_pins_of {names} {
    set pins [dict create]
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set list {}
        foreach iterm [$net getITerms] {
            lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins $name [lsort $list]
    }
    return $pins
}

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [eco_pins_of [dict keys $region_nets]]

# The repair legalizes the buffers that it inserts, which shifts PLACED
# neighbours by a site or two, so every start cell is FIRM while it runs.
set firm {}
foreach inst [$block getInsts] {
    if {![info exists movable([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend firm $inst
    }
}
repair_design_helper
repair_timing_helper -skip_cell_moves
foreach inst $firm { $inst setPlacementStatus PLACED }

foreach inst $held_instances { $inst setDoNotTouch 0 }
foreach net $held_nets {
    if {![catch {$net getName}]} { $net setDoNotTouch 0 }
}

# What the repair added or resized may move, and its nets are routed again
set added 0
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        set movable($name) 1
        lappend new_instances $name
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        set movable($name) 1
        lappend resized $name
    }
}
foreach name [array names movable] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { dict set region_nets [$net getName] 1 }
    }
}
set pins_after [eco_pins_of [dict keys $region_nets]]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set touched($name) 1
    }
}
foreach name $resized {
    foreach iterm [[eco_inst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { set touched([[$iterm getNet] getName]) 1 }
    }
}
set old_resized 0
foreach name $resized {
    if {[dict exists $start_instances $name]} { incr old_resized }
}
puts "eco_layout: repair added $added cells and resized [llength $resized], $old_resized of them from release 1.0"

if {[array size touched]} {
    eco_legalize
    eco_route 2
    eco_timing "after the repair"
} else {
    global_route -end_incremental
}

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb

set changes [open $::env(ECO_CHANGES) w]
foreach name $new_instances { puts $changes "added $name" }
foreach name $swept { puts $changes "swept $name" }
foreach name $eco_registers_removed { puts $changes "removed $name" }
foreach entry $stitched { puts $changes "stitched [lindex $entry 0] after [lindex $entry 1]" }
foreach name $resized { puts $changes "resized $name" }
close $changes
