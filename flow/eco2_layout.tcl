# ----------------------------------------------------------------------------
# eco2_layout.tcl : tree attachment of ECO 1's flops
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# Settings of the attachment rule (floorplan document, clock section)
set max_fanout      8
set neighbour_count 8
set leaf_span       [expr {$::env(ECO_LEAF_SPAN) * $dbu}]
set inside_margin   [expr {5 * $dbu}]

# ============================================================================
# Helpers
# ============================================================================

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco2_layout: no net $name in the database" }
    return $net
}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco2_layout: no instance $name in the database" }
    return $inst
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc eco_load_count {net} {
    expr {[llength [eco_loads $net]] + [llength [$net getBTerms]]}
}

proc eco_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc eco_is_flop {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc eco_is_clock_gate {inst} {
    string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_unit {name} {
    regsub {\.[^.]*$} $name "" unit
    return $unit
}

# Every net whose pins change loses its wires and is routed again. The reset
# and scan-enable trees are dont_touch, nets and buffers, which is lifted
# for the edit alone.
proc eco_attach {iterm net} {
    set held [$net isDoNotTouch]
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    if {$held_inst} { $inst setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
    if {$held_inst} { $inst setDoNotTouch 1 }
    set ::touched([$net getName]) 1
}

proc eco_detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set held [$net isDoNotTouch]
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    if {$held_inst} { $inst setDoNotTouch 0 }
    $iterm disconnect
    if {$held} { $net setDoNotTouch 1 }
    if {$held_inst} { $inst setDoNotTouch 1 }
    set ::touched([$net getName]) 1
    return $net
}

# Buffers between a net and the root of its tree, the root, and the clock
# gates passed on the way
proc eco_trace {net} {
    set depth 0
    set gates {}
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [list $depth "port [[lindex [$net getBTerms] 0] getName]" $gates]
        }
        set driver [eco_driver $net]
        if {$driver eq "NULL"} { return [list $depth undriven $gates] }
        set inst [$driver getInst]
        if {[eco_is_buffer $inst]} {
            incr depth
            set input [$inst findITerm A]
        } elseif {[eco_is_clock_gate $inst]} {
            lappend gates [$inst getName]
            set input [$inst findITerm CLK]
        } else {
            return [list $depth [$inst getName] $gates]
        }
        if {[$input getNet] eq "NULL"} { return [list $depth open $gates] }
        set net [$input getNet]
    }
}

# The tree's root with its clock gates, which names a clock-gate domain
proc eco_domain {net} {
    lassign [eco_trace $net] depth root gates
    return [list $root $gates]
}

# ============================================================================
# Flops of ECO 1
# ============================================================================

set listed [dict create]
set file [open $::env(ECO_FLOPS)]
foreach line [split [read $file] \n] {
    if {[llength $line] != 2 || [lindex $line 0] ne "added"} continue
    set inst [$block findInst [lindex $line 1]]
    if {$inst ne "NULL" && [eco_is_flop $inst]} { dict set listed [$inst getName] 1 }
}
close $file
if {![dict size $listed]} { error "eco2_layout: no flop of $::env(ECO_FLOPS) in the database" }

# Cells that ECO 1's repair added, which this ECO may take out again where
# they served only the pins that it moves
set repair_cells [dict create]
set file [open $::env(ECO_FLOPS)]
foreach line [split [read $file] \n] {
    if {[llength $line] != 2 || [lindex $line 0] ne "added"} continue
    set inst [$block findInst [lindex $line 1]]
    if {$inst ne "NULL" && [eco_is_buffer $inst] && ![string match $::env(ECO1_PREFIX)* [$inst getName]]} {
        dict set repair_cells [$inst getName] 1
    }
}
close $file
puts "eco2_layout: [dict size $listed] flops of ECO 1, [dict size $repair_cells] buffers of its repair"

# Ordinary flops of each unit, the neighbours
set unit_flops [dict create]
foreach inst [$block getInsts] {
    if {![eco_is_flop $inst] || [dict exists $listed [$inst getName]]} continue
    dict lappend unit_flops [eco_unit [$inst getName]] $inst
}

# A port register drives a port, directly or through buffers
proc eco_port_register {inst} {
    set net [[$inst findITerm Q] getNet]
    for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
        if {[llength [$net getBTerms]]} { return 1 }
        set next NULL
        foreach load [eco_loads $net] {
            if {[eco_is_buffer [$load getInst]]} { set next [[[$load getInst] findITerm X] getNet] }
        }
        set net $next
    }
    return 0
}

# A leaf that the rule accepts for a pin of a flop in a unit: it drives only
# that pin of flops, and a clock leaf only ordinary flops of the unit, none
# of them a port register. A buffer, a macro or a gate among the loads makes
# a branch, never a leaf.
proc eco_leaf_ok {net pin unit {pure 1}} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} { return 0 }
    foreach load [eco_loads $net] {
        set inst [$load getInst]
        if {![eco_is_flop $inst] || [[$load getMTerm] getName] ne $pin} { return 0 }
        if {$pin eq "CLK"} {
            if {[eco_port_register $inst]} { return 0 }
            if {$pure && [eco_unit [$inst getName]] ne $unit} { return 0 }
        }
    }
    return 1
}

# The nearest ordinary flops of the unit in the same tree and domain
proc eco_neighbours {inst pin domain {place ""} {count 0}} {
    if {$count == 0} { set count $::neighbour_count }
    if {$place eq ""} { set place [eco_center $inst] }
    set candidates {}
    foreach other [dict get $::unit_flops [eco_unit [$inst getName]]] {
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL" || [eco_domain $net] ne $domain} continue
        lappend candidates [list [eco_distance $place [eco_center $other]] $other]
    }
    lmap entry [lrange [lsort -integer -index 0 $candidates] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

# A flop lies inside the box of a net's other cells, so that joining the
# net does not lengthen its wire
proc eco_inside {net inst} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [eco_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return 0 }
    lassign [eco_center $inst] x y
    set margin $::inside_margin
    expr {$x >= [tcl::mathfunc::min {*}$xs] - $margin && $x <= [tcl::mathfunc::max {*}$xs] + $margin
          && $y >= [tcl::mathfunc::min {*}$ys] - $margin && $y <= [tcl::mathfunc::max {*}$ys] + $margin}
}

proc eco_median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {[llength $values] / 2}]
}

# ============================================================================
# Start
# ============================================================================

set start_instances [dict create]
foreach inst [$block getInsts] {
    dict set start_instances [$inst getName] 1
}
remove_fillers
global_route -start_incremental

array set touched {}
set new_instances {}
set removed {}
set moves {}

# ============================================================================
# Attachment
# ============================================================================

# Pins that keep their net meet the rule already: a leaf at the neighbours'
# depth within the fanout limit, and for a clock pin one whose box holds the
# new flop, since a longer leaf wire raises the slew at every clock pin on
# it. The others leave their nets first, so that the room that they free
# counts for the rest.
proc eco_plan {pin} {
    set pending {}
    foreach name [lsort [dict keys $::listed]] {
        set inst  [eco_inst $name]
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        if {$net eq "NULL"} { error "eco2_layout: $name/$pin is not connected" }
        set domain [eco_domain $net]
        set neighbours [eco_neighbours $inst $pin $domain]
        if {![llength $neighbours]} { error "eco2_layout: $name has no neighbour in its tree" }
        set depth [eco_median [lmap other $neighbours { lindex [eco_trace [[$other findITerm $pin] getNet]] 0 }]]
        set own [lindex [eco_trace $net] 0]

        # The clock tree balances its leaves by delay, so a clock leaf may
        # lie at any depth that the neighbours' leaves have
        set depth_ok [expr {$own == $depth}]
        if {$pin eq "CLK"} { set depth_ok [expr {$own in [eco_depths $inst $pin $domain]}] }
        set leaf_ok [expr {[eco_leaf_ok $net $pin [eco_unit $name]] && [eco_load_count $net] <= $::max_fanout}]
        if {$depth_ok && $leaf_ok && ($pin ne "CLK" || [eco_inside $net $inst])} {
            continue
        }
        lappend pending [list $name $domain $depth [$net getName] $own]
        eco_detach $iterm
    }
    return $pending
}

# A leaf of a neighbour at the target depth with room, nearest by its driver
proc eco_free_leaf {inst pin domain depth} {
    set place [eco_center $inst]
    set best ""
    set best_distance 0
    foreach other [eco_neighbours $inst $pin $domain] {
        set net [[$other findITerm $pin] getNet]
        if {[lindex [eco_trace $net] 0] != $depth} continue
        if {![eco_leaf_ok $net $pin [eco_unit [$inst getName]]]} continue
        if {[eco_load_count $net] >= $::max_fanout} continue
        if {$pin eq "CLK" && ![eco_inside $net $inst]} continue
        set distance [eco_distance $place [eco_center [[eco_driver $net] getInst]]]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Groups of at most the fanout limit: as few as the count needs, by halving
# the longer side of their box, and halved again while one spans more than
# the leaf span (half perimeter)
proc eco_groups {names {count 0}} {
    if {$count == 0} { set count [expr {([llength $names] + $::max_fanout - 1) / $::max_fanout}] }
    set xs [lmap name $names { lindex [eco_center [eco_inst $name]] 0 }]
    set ys [lmap name $names { lindex [eco_center [eco_inst $name]] 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $names] == 1 || ($count <= 1 && $width + $height <= $::leaf_span)} {
        return [list $names]
    }
    set count [expr {max($count, 2)}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap name $names { list $name [lindex [eco_center [eco_inst $name]] $axis] }]]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $count)}]
    concat [eco_groups [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] { lindex $entry 0 }] $first] \
           [eco_groups [lmap entry [lrange $sorted $cut end] { lindex $entry 0 }] [expr {$count - $first}]]
}

# Nets of a tree by depth: the nets of the unit's flops in the domain, the
# nets above them up to the root, and the nets that this ECO adds
proc eco_tree_nets {first pin domain} {
    set nets [dict create]
    foreach other [dict get $::unit_flops [eco_unit [$first getName]]] {
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL" || [eco_domain $net] ne $domain} continue
        while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] [lindex [eco_trace $net] 0]
            set driver [eco_driver $net]
            if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    foreach entry $::created {
        lassign $entry name created_pin created_domain depth flop net_name
        if {$created_pin eq $pin && $created_domain eq $domain} { dict set nets $net_name $depth }
    }
    return $nets
}

# A new buffer whose output net lies at the given depth, near a place. Its
# input joins the nearest net one level up that has room under the fanout
# limit; where no net of that level has room, a new buffer at that level is
# added first, in the same way. The master is that of the nearest driver at
# the same depth.
proc eco_buffer_at {depth place first pin domain kind {grow 1}} {
    set nets [eco_tree_nets $first $pin $domain]
    set parent ""
    set parent_distance 0
    set model ""
    set model_distance 0
    dict for {name net_depth} $nets {
        set net [eco_net $name]
        set driver [eco_driver $net]
        if {$driver eq "NULL"} continue
        set distance [eco_distance $place [eco_center [$driver getInst]]]
        if {$net_depth == $depth && [eco_is_buffer [$driver getInst]] && ($model eq "" || $distance < $model_distance)} {
            set model [$driver getInst]
            set model_distance $distance
        }
        if {$net_depth == $depth - 1 && [eco_load_count $net] < $::max_fanout \
            && ($parent eq "" || $distance < $parent_distance)} {
            set parent $net
            set parent_distance $distance
        }
    }
    if {$model eq ""} { error "eco2_layout: no $kind buffer at depth $depth near [$first getName]" }
    if {$parent eq ""} {
        if {!$grow} { return "" }
        if {$depth <= 1} { error "eco2_layout: no $kind net with room near [$first getName]" }
        set parent [eco_buffer_at [expr {$depth - 1}] $place $first $pin $domain $kind]
        set parent_distance 0
    }

    set name "${::prefix}${kind}_[incr ::buffer_count]"
    set master [$model getMaster]
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setDoNotTouch [$model isDoNotTouch]
    set model_net [[$model findITerm X] getNet]
    set net [odb::dbNet_create $::block "${name}_out"]
    $net setSigType [$model_net getSigType]
    $net setDoNotTouch [$model_net isDoNotTouch]
    eco_attach [$buffer findITerm A] $parent
    eco_attach [$buffer findITerm X] $net
    set width [$master getWidth]
    $buffer setLocation [expr {int([lindex $place 0] - $width / 2)}] [expr {int([lindex $place 1])}]
    $buffer setPlacementStatus PLACED
    lappend ::new_instances $name
    lappend ::created [list $name $pin $domain $depth [$first getName] [$net getName]]
    lappend ::buffers [list $name [$master getName] $depth [$parent getName] \
        [format %.1f [expr {$parent_distance / double($::dbu)}]]]
    return $net
}

# A new leaf for a group of flops at its centre. The depths of the
# neighbours' leaves are tried from the most common one, and a new buffer
# one level up is added only where none of them has a parent with room.
proc eco_new_leaf {group pin domain kind} {
    set xs [lmap name $group { lindex [eco_center [eco_inst $name]] 0 }]
    set ys [lmap name $group { lindex [eco_center [eco_inst $name]] 1 }]
    set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set first [eco_inst [lindex $group 0]]
    set depths [eco_depths $first $pin $domain $place]
    set net ""
    foreach depth $depths {
        set net [eco_buffer_at $depth $place $first $pin $domain $kind 0]
        if {$net ne ""} break
    }
    if {$net eq ""} {
        set depth [lindex $depths 0]
        set net [eco_buffer_at $depth $place $first $pin $domain $kind]
    }
    foreach member $group {
        eco_attach [[eco_inst $member] findITerm $pin] $net
    }
    puts "eco2_layout: [llength $group] $pin pins on [$net getName] at depth $depth, centre [format {%.1f %.1f} [expr {[lindex $place 0] / double($::dbu)}] [expr {[lindex $place 1] / double($::dbu)}]]"
    return [list [$net getName] $depth]
}

# Depths of the neighbours' nets, the most common first
proc eco_depths {inst pin domain {place ""}} {
    set counts [dict create]
    foreach other [eco_neighbours $inst $pin $domain $place] {
        dict incr counts [lindex [eco_trace [[$other findITerm $pin] getNet]] 0]
    }
    set order {}
    dict for {depth count} $counts { lappend order [list $depth $count] }
    lmap entry [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $order]] { lindex $entry 0 }
}

# ECO 1's repair buffers on a tree that serve nothing after the moves are
# removed, up the tree, and one left in series with a single load is taken
# out and its load put back on the net ahead of it.
proc eco_sweep {roots} {
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $::repair_cells] {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} continue
            set input  [$inst findITerm A]
            set output [[$inst findITerm X] getNet]
            if {[$input getNet] eq "NULL" || [lsearch -exact $roots [lindex [eco_trace [$input getNet]] 1]] < 0} continue
            set loads [expr {$output eq "NULL" ? 0 : [eco_load_count $output]}]
            if {$loads == 0} {
                set net [eco_detach $input]
                if {$output ne "NULL"} {
                    unset -nocomplain ::touched([$output getName])
                    odb::dbNet_destroy $output
                }
                odb::dbInst_destroy $inst
                lappend ::removed $name
                set changed 1
            } elseif {$loads == 1 && [llength [$output getBTerms]] == 0} {
                set load [lindex [eco_loads $output] 0]
                if {![dict exists $::start_instances [[$load getInst] getName]] || [dict exists $::repair_cells [[$load getInst] getName]]} continue
                if {![eco_is_buffer [$load getInst]]} continue
                set source [$input getNet]
                eco_detach $load
                eco_detach $input
                eco_attach $load $source
                unset -nocomplain ::touched([$output getName])
                odb::dbNet_destroy $output
                odb::dbInst_destroy $inst
                lappend ::removed $name
                set changed 1
            }
        }
    }
}

set buffer_count 0
set created {}
set buffers {}
foreach {pin kind} {CLK clock RESET_B reset SCE scan_enable} {
    set pending [eco_plan $pin]
    puts "eco2_layout: $pin, [expr {[dict size $listed] - [llength $pending]}] pins meet the rule, [llength $pending] move"
    set roots [lsort -unique [lmap entry $pending { lindex $entry 1 0 }]]
    eco_sweep $roots

    # The sweep can shorten a tree, so the neighbours' depths are read
    # again. A free place on a neighbour's leaf comes first.
    set rest {}
    foreach entry $pending {
        lassign $entry name domain depth old_net old_depth
        set inst [eco_inst $name]
        set net ""
        foreach depth [eco_depths $inst $pin $domain] {
            set net [eco_free_leaf $inst $pin $domain $depth]
            if {$net ne ""} break
        }
        if {$net eq ""} {
            lappend rest [list $name $domain $old_net $old_depth]
            continue
        }
        eco_attach [$inst findITerm $pin] $net
        lappend moves [list $name $pin $old_net $old_depth [$net getName] $depth]
    }

    # New leaves for the rest, one for each group of the same domain
    set sets [dict create]
    foreach entry $rest {
        dict lappend sets [lindex $entry 1] [lindex $entry 0]
    }
    dict for {domain names} $sets {
        foreach group [eco_groups $names] {
            lassign [eco_new_leaf $group $pin $domain $kind] net depth
            foreach name $group {
                set entry [lsearch -inline -index 0 $rest $name]
                lappend moves [list $name $pin [lindex $entry 2] [lindex $entry 3] $net $depth]
            }
        }
    }
}
# A new buffer that drives new buffers was placed for the first group that
# needed it. It moves to the centre of its loads, and its input joins the
# net one level up with room nearest to that place.
foreach entry $created {
    lassign $entry name pin domain depth flop
    set buffer [eco_inst $name]
    set output [[$buffer findITerm X] getNet]
    set xs {}
    set ys {}
    set inner 1
    foreach load [eco_loads $output] {
        if {[lsearch -exact $new_instances [[$load getInst] getName]] < 0} { set inner 0 }
        lassign [eco_center [$load getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {!$inner || ![llength $xs]} continue
    set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {int([lindex $place 0] - $width / 2)}] [expr {int([lindex $place 1])}]
    set input [$buffer findITerm A]
    eco_detach $input
    set best ""
    set best_distance 0
    dict for {net_name net_depth} [eco_tree_nets [eco_inst $flop] $pin $domain] {
        if {$net_depth != $depth - 1} continue
        set net [eco_net $net_name]
        set driver [eco_driver $net]
        if {$driver eq "NULL" || [eco_load_count $net] >= $max_fanout} continue
        set distance [eco_distance $place [eco_center [$driver getInst]]]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    eco_attach $input $best
    set index [lsearch -index 0 $buffers $name]
    lset buffers $index 3 [$best getName]
    lset buffers $index 4 [format %.1f [expr {$best_distance / double($dbu)}]]
}

puts "eco2_layout: [llength $moves] pins moved, [llength $buffers] buffers added, [llength $removed] buffers of ECO 1's repair removed"
foreach name $removed {
    puts "eco2_layout: removed $name"
}

# ============================================================================
# Legal places
# ============================================================================

# Only the new buffers may move: every other instance is FIRM while the
# legalizer runs, and takes back its own status after it.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_instances [$inst getName]] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach entry $buffers {
    lassign $entry buffer master depth
    set input [[[eco_inst $buffer] findITerm A] getNet]
    set distance [eco_distance [eco_center [eco_inst $buffer]] [eco_center [[eco_driver $input] getInst]]]
    puts [format "eco2_layout: %s (%s) at depth %d on %s, %.1f um from its driver, %d loads" $buffer $master $depth \
        [$input getName] [expr {$distance / double($dbu)}] [eco_load_count [[[eco_inst $buffer] findITerm X] getNet]]]
}

# ============================================================================
# Routing
# ============================================================================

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
    puts "eco2_layout: round $round, [array size ::touched] nets changed, wires of $cleared cleared"
    global_route -end_incremental
    set drc $::env(REPORTS_DIR)/6_0_eco2_drc_$round.rpt
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
    for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
        repair_antennas
        detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
    }
    if {![design_is_routed]} { error "eco2_layout: unrouted nets after round $round" }
    set violations 0
    if {[file exists $drc]} {
        set file [open $drc]
        foreach line [split [read $file] \n] {
            if {[regexp -nocase {^\s*violation} $line]} { incr violations }
        }
        close $file
    }
    puts "eco2_layout: round $round routed, $violations router violations left"
    if {$violations} { error "eco2_layout: $violations router violations after round $round" }
    array unset ::touched
    array set ::touched {}
}

eco_route 1

# ============================================================================
# Coupling on the port paths
# ============================================================================

# ECO 1 routed new nets beside the long nets between port registers and
# ports, whose coupling then slowed the port arcs. The nets that now couple
# to a port path more than in release 1.0 take a rule of double spacing and
# are routed again, which keeps the tracks next to them free. Clock nets
# keep the routes of the tree, and the nets of ECO 1's logic and repair
# keep theirs, since ECO 1 closed those paths on their routes and a spaced
# route is longer.
create_ndr -name eco2_spaced -spacing *2
set eco1_cells [dict create]
set file [open $::env(ECO_FLOPS)]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2 && [lindex $line 0] eq "added"} { dict set eco1_cells [lindex $line 1] 1 }
}
close $file

set spef $::env(RESULTS_DIR)/6_0_eco2_route1.spef
set coupled $::env(RESULTS_DIR)/6_0_eco2_coupled.txt
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
exec $::env(PYTHON) $::env(COUPLING_SCRIPT) --base $::env(ECO_BASE_SPEF) --spef $spef \
    --threshold $::env(ECO_COUPLING_THRESHOLD) --output $coupled >@ stdout

set chosen {}
set kept 0
set file [open $coupled]
foreach line [split [read $file] \n] {
    if {[llength $line] != 2} continue
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver [eco_driver $net]
    if {$driver eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" || [dict exists $eco1_cells [[$driver getInst] getName]]} {
        incr kept
        continue
    }
    lappend chosen [$net getName]
}
close $file

global_route -start_incremental
foreach name $chosen {
    assign_ndr -ndr eco2_spaced -net $name
    set touched($name) 1
}
set spaced [llength $chosen]
puts "eco2_layout: $spaced nets spaced from the port paths, $kept clock or ECO 1 nets kept"
eco_route 2

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb

set changes [open $::env(ECO_CHANGES) w]
foreach name $new_instances { puts $changes "added $name" }
foreach name $removed { puts $changes "removed $name" }
foreach entry $moves {
    lassign $entry name pin old_net old_depth new_net depth
    puts $changes [list moved $name $pin $old_net $old_depth $new_net $depth]
}
close $changes
