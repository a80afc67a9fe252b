# ----------------------------------------------------------------------------
# fanout_trees.tcl : balanced buffer trees on nets of many loads
# ----------------------------------------------------------------------------

# scan_en and the core reset behind its test-mode bypass reach every flop.
# Left to the repairs, such a net becomes a chain of buffers and inverter
# pairs twenty to a hundred deep, because every branch of a reset net is cut
# into pieces of about 300 um. Each is built here as a tree from one buffer at
# the centre of its loads, in which every buffer drives at most the kit's
# fanout limit of 8 and serves one patch of the core.
#
# The trees are held (dont_touch) from the first call, ahead of the
# timing-driven global placement, and built again on the final places by the
# second, ahead of the repair. Only the net from the driver to the tree's
# first buffer is left to the repairs. Nets of a few hundred loads, such as
# the engines' pass counters, stay with the repairs, which buffer them for
# their late paths.
set ::fanout_limit     8
set ::fanout_min_loads 1000
set ::fanout_dbu       [[ord::get_db_block] getDbUnitsPerMicron]

proc fanout_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc fanout_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# A port's own buffer stays, and its net is the root of the tree.
proc fanout_port_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    expr {$input ne "NULL" && [llength [$input getBTerms]] > 0}
}

# Loads below a net through buffers, as {iterm x y}, and the buffers passed
proc fanout_collect {net loads_name buffers_name} {
    upvar $loads_name loads $buffers_name buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[fanout_is_buffer $inst] && ![fanout_port_buffer $inst]} {
            lappend buffers $inst
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                fanout_collect [$output getNet] loads buffers
            }
            continue
        }
        set box [$inst getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Splits points into count groups of equal size, cutting the longer side
# of their bounding box each time
proc fanout_split {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $count)}]
    concat [fanout_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [fanout_split [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc fanout_levels {count} {
    set levels 0
    set reach 1
    while {$reach < $count} {
        set reach [expr {$reach * $::fanout_limit}]
        incr levels
    }
    return $levels
}

# One buffer at the centre of a group of loads, sized by the group's span
# (half perimeter, um); returns the net that it drives
proc fanout_buffer {net group prefix} {
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::fanout_dbu}]
    if {$span > 1200} {
        set cell sg13g2_buf_16
    } elseif {$span > 300} {
        set cell sg13g2_buf_8
    } elseif {$span > 60 || [llength $group] > $::fanout_limit} {
        set cell sg13g2_buf_4
    } else {
        set cell sg13g2_buf_2
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $::fanout_dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $::fanout_dbu}]
    set pins [lmap point $group { sta::db_to_sta_pin [lindex $point 0] }]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list $x $y] -buffer_name $prefix -net_name $prefix]]
    incr ::fanout_buffers
    return [[$buffer findITerm X] getNet]
}

# Levels below a buffer's net. A group longer than 1,500 um is halved, so that
# no branch carries a long wire to many buffers; shorter ones are split into
# at most eight.
proc fanout_build {net points prefix} {
    set count [llength $points]
    if {$count > $::fanout_limit} {
        set xs [lmap point $points { lindex $point 1 }]
        set ys [lmap point $points { lindex $point 2 }]
        set length [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::fanout_dbu}]
        set levels [fanout_levels $count]
        set branch [expr {int(pow($::fanout_limit, $levels - 1))}]
        set groups [expr {$length > 1500 ? 2 : ($count + $branch - 1) / $branch}]
        foreach group [fanout_split $points $groups] {
            if {[llength $group] < 2} continue
            fanout_build [fanout_buffer $net $group $prefix] $group $prefix
        }
    }
    $net setDoNotTouch 1
    [[fanout_driver $net] getInst] setDoNotTouch 1
}

proc fanout_depth {net} {
    set deepest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[fanout_is_buffer $inst]} {
            set deepest [expr {max($deepest, 1 + [fanout_depth [[$inst findITerm X] getNet]])}]
        }
    }
    return $deepest
}

# ============================================================================
# Trees of the earlier call
# ============================================================================

set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match fanout_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        incr held
    }
}

# ============================================================================
# Nets to build
# ============================================================================

# A root is a net driven by a port, by the buffer of a port or by any cell
# but a buffer. Clock nets go to the tree builder and tie nets to the tie
# repair.
set roots {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [fanout_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        if {[fanout_is_buffer $inst] && ![fanout_port_buffer $inst]} continue
    } elseif {![llength [$net getBTerms]]} {
        continue
    }
    set loads {}
    set buffers {}
    fanout_collect $net loads buffers
    if {[llength $loads] < $::fanout_min_loads} continue
    set clocked 0
    foreach load $loads {
        if {[[[lindex $load 0] getMTerm] getName] in {CLK A_CLK}} { set clocked 1 ; break }
    }
    if {$clocked} continue
    lappend roots [list $net $loads $buffers]
}

# ============================================================================
# Build
# ============================================================================

set ::fanout_buffers 0
set index 0
foreach root $roots {
    lassign $root net loads buffers
    set name [$net getName]
    set old_depth [fanout_depth $net]
    if {[llength $buffers]} {
        remove_buffers {*}[lmap inst $buffers { sta::db_inst_to_sta $inst }]
    }

    # The net object may change as its buffers go, so find the loads again
    set net [[lindex $loads 0 0] getNet]
    set loads {}
    set unused {}
    fanout_collect $net loads unused
    set top [fanout_buffer $net $loads fanout_$index]
    fanout_build $top $loads fanout_$index
    puts [format "fanout_trees: %-48s %6d loads, depth %2d with %4d buffers before, %2d after" \
        $name [llength $loads] $old_depth [llength $buffers] [fanout_depth $net]]
    incr index
}
puts "fanout_trees: $held held buffers freed, $index nets built with $::fanout_buffers buffers"
