# ----------------------------------------------------------------------------
# pin_antenna.tcl : antenna figures of the block's pins in its LEF
# ----------------------------------------------------------------------------

# Sourced by handoff.tcl with the routed database loaded, once the abstract
# is written to PIN_ANTENNA_LEF. Each signal pin gets the gate and diffusion
# areas that its net reaches inside the block, from the cells' own antenna
# figures in the database, and the metal and cut areas that the net joins to
# the pin. Every port net here ends at its first gate or at its driver.
#
# A gate or diode is listed on the layer at which the block's wiring joins it
# to the pin and on every layer above, since LEF gives the figures layer by
# layer.

set tech      [ord::get_db_tech]
set block     [ord::get_db_block]
set dbu       [$tech getDbUnitsPerMicron]
set lef_path  $::env(PIN_ANTENNA_LEF)
set faults    0

proc antenna_fault {message} {
    puts "pin_antenna: $message"
    incr ::faults
}

# Routing layers by level
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set level([$layer getName]) [$layer getRoutingLevel]
        lappend routing_layers [$layer getName]
    }
}
set top_level [llength $routing_layers]

# Area of the union of boxes {xl yl xh yh}, in um2
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -integer -unique $xs]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left  [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box xl yl xh yh
            if {$xl <= $left && $xh >= $right} {
                lappend spans [list $yl $yh]
            }
        }
        set covered 0
        set reach   ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$reach eq "" || $low > $reach} {
                incr covered [expr {$high - $low}]
                set reach $high
            } elseif {$high > $reach} {
                incr covered [expr {$high - $reach}]
                set reach $high
            }
        }
        set area [expr {$area + double($covered) * ($right - $left)}]
    }
    return [expr {$area / ($::dbu * $::dbu)}]
}

# Largest entry of a list of {area layer} pairs from the cell LEF
proc largest_area {pairs} {
    set largest ""
    foreach pair $pairs {
        set value [lindex $pair 0]
        if {$largest eq "" || $value > $largest} {
            set largest $value
        }
    }
    return $largest
}

# ============================================================================
# Figures from the database
# ============================================================================

# Shapes of the pin's net as nodes {level kind xl yl xh yh}, where kind is
# pin, wire or cell. Vias join their bottom and top enclosures, and shapes on
# one layer join where they touch.
proc net_figures {bterm} {
    set net   [$bterm getNet]
    set nodes {}
    set vias  {}
    set links {}

    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level $::level([[$box getTechLayer] getName])
            lappend nodes [list $level pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                set level $::level([[$shape getTechLayer] getName])
                lappend nodes [list $level wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set frame [$via getBBox]
            set dx    [expr {[$shape xMin] - [$frame xMin]}]
            set dy    [expr {[$shape yMin] - [$frame yMin]}]
            set ends  {}
            set cut   {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                set rect  [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                               [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                if {[$layer getType] eq "CUT"} {
                    set cut [list [$layer getName] $rect]
                } else {
                    lappend ends [list [$layer getRoutingLevel] [llength $nodes]]
                    lappend nodes [list [$layer getRoutingLevel] wire {*}$rect]
                }
            }
            set ends [lsort -integer -index 0 $ends]
            for {set i 1} {$i < [llength $ends]} {incr i} {
                lappend links [list [lindex $ends 0 1] [lindex $ends $i 1]]
            }
            if {[llength $cut]} {
                lappend vias [list [lindex $ends 0 1] {*}$cut]
            }
        }
    }

    # Cell pins on the net
    set terms {}
    foreach iterm [$net getITerms] {
        set first [llength $nodes]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend nodes [list $::level([$layer getName]) cell [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend terms [list $iterm $first [llength $nodes]]
    }

    # Adjacency
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} {
        set next($i) {}
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $nodes $i] level_a kind_a ax0 ay0 ax1 ay1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $nodes $j] level_b kind_b bx0 by0 bx1 by1
            if {$level_a == $level_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                lappend next($i) $j
                lappend next($j) $i
            }
        }
    }
    foreach link $links {
        lassign $link i j
        lappend next($i) $j
        lappend next($j) $i
    }

    # Layer by layer, as the layers are made: what the pin reaches through
    # that layer and those below it. A cell pin joins at the first layer
    # that reaches it, and the metal and cuts of a layer count only where
    # the pin reaches them by then.
    set pin_level [lindex $nodes 0 0]
    set metal_areas {}
    set cut_areas   [dict create]
    foreach term $terms {
        set joined([lindex $term 1]) ""
    }
    for {set level $pin_level} {$level <= $::top_level} {incr level} {
        array unset seen
        set queue {}
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $nodes $i 1] eq "pin"} {
                set seen($i) 1
                lappend queue $i
            }
        }
        while {[llength $queue]} {
            set queue [lassign $queue i]
            foreach j $next($i) {
                if {![info exists seen($j)] && [lindex $nodes $j 0] <= $level} {
                    set seen($j) 1
                    lappend queue $j
                }
            }
        }
        # The pin's own shape is left out, as LEF counts it with the pin
        set wires {}
        set pins  {}
        foreach i [array names seen] {
            lassign [lindex $nodes $i] node_level kind
            if {$node_level == $level && $kind eq "wire"} {
                lappend wires [lrange [lindex $nodes $i] 2 5]
            } elseif {$node_level == $level && $kind eq "pin"} {
                lappend pins [lrange [lindex $nodes $i] 2 5]
            }
        }
        if {[llength $wires]} {
            set area [expr {[union_area [concat $wires $pins]] - [union_area $pins]}]
            lappend metal_areas [list [lindex $::routing_layers [expr {$level - 1}]] $area]
        }
        foreach via $vias {
            lassign $via bottom name rect
            if {[info exists seen($bottom)] && [lindex $nodes $bottom 0] == $level} {
                dict lappend cut_areas $name $rect
            }
        }
        foreach term $terms {
            lassign $term iterm first last
            for {set i $first} {$i < $last && $joined($first) eq ""} {incr i} {
                if {[info exists seen($i)]} {
                    set joined($first) $level
                }
            }
        }
    }

    # Gates and diffusion by the layer at which they join
    set gates  {}
    set diodes {}
    foreach term $terms {
        lassign $term iterm first last
        set mterm [$iterm getMTerm]
        set label "[[$iterm getInst] getName]/[$mterm getName]"
        if {$joined($first) eq ""} {
            antenna_fault "[$bterm getName]: the wiring does not reach $label"
            continue
        }
        set gate ""
        if {[$mterm hasDefaultAntennaModel]} {
            set gate [largest_area [[$mterm getDefaultAntennaModel] getGateArea]]
        }
        set diode [largest_area [$mterm getDiffArea]]
        if {$gate ne ""} {
            lappend gates [list $joined($first) $gate]
        }
        if {$diode ne ""} {
            lappend diodes [list $joined($first) $diode]
        }
        if {$gate eq "" && $diode eq ""} {
            antenna_fault "[$bterm getName]: $label has no gate or diffusion area in its LEF"
        }
    }

    set cuts {}
    foreach name [lsort [dict keys $cut_areas]] {
        lappend cuts [list $name [union_area [dict get $cut_areas $name]]]
    }
    return [list $gates $diodes $metal_areas $cuts $pin_level]
}

proc total_area {joins} {
    set sum 0.0
    foreach join $joins {
        set sum [expr {$sum + [lindex $join 1]}]
    }
    return $sum
}

# Statements for every layer from the first join upwards
proc layered {keyword joins pin_level} {
    set lines {}
    for {set level $pin_level} {$level <= $::top_level} {incr level} {
        set sum 0.0
        set any 0
        foreach join $joins {
            if {[lindex $join 0] <= $level} {
                set sum [expr {$sum + [lindex $join 1]}]
                set any 1
            }
        }
        if {$any} {
            lappend lines [format "    %s %.6f LAYER %s ;" $keyword $sum [lindex $::routing_layers [expr {$level - 1}]]]
        }
    }
    return $lines
}

# ============================================================================
# Abstract with the figures
# ============================================================================

# The writer's gate, diffusion, metal and cut areas are replaced by those
# above, and where it gave them they are compared for the log. Its side
# areas and cumulative ratios stay as written, since the kit's rules bound
# neither side area nor a block's own ratio at its pins.
set handle [open $lef_path]
set text   [read $handle]
close $handle

set lines  [split [string trimright $text "\n"] "\n"]
set theirs [dict create]
set kept   [dict create]
set pin    ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        continue
    }
    if {$pin ne "" && $line eq "  END $pin"} {
        set pin ""
    }
    if {$pin eq "" || ![regexp {^\s*(ANTENNA\S+)\s*(\S*)(?:\s+LAYER\s+(\S+))?} $line -> keyword value layer]} {
        continue
    }
    switch -- $keyword {
        ANTENNAPARTIALMETALAREA - ANTENNAPARTIALCUTAREA {
            dict set theirs $pin $keyword $layer $value
        }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
            if {![dict exists $theirs $pin $keyword total] || $value > [dict get $theirs $pin $keyword total]} {
                dict set theirs $pin $keyword total $value
            }
        }
        ANTENNAPARTIALMETALSIDEAREA {
            dict lappend kept [list $pin side] $line
        }
        ANTENNAMAXAREACAR - ANTENNAMAXSIDEAREACAR - ANTENNAMAXCUTCAR {
            dict lappend kept [list $pin ratio] $line
        }
        ANTENNAMODEL {
        }
        default {
            antenna_fault "$pin: the writer gave $keyword, which is not handled"
        }
    }
}

proc compare {pin keyword layer ours} {
    set other 0.0
    if {[dict exists $::theirs $pin $keyword $layer]} {
        set other [dict get $::theirs $pin $keyword $layer]
    }
    if {abs($ours - $other) > 1e-4} {
        puts [format "pin_antenna: %-18s %s %s %.4f um2, the writer gave %.4f" $pin $keyword $layer $ours $other]
        incr ::differ
    }
}

set statements [dict create]
set summary    [dict create]
set differ     0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set io   [$bterm getIoType]
    lassign [net_figures $bterm] gates diodes metal_areas cut_areas pin_level

    set figures {}
    foreach pair $metal_areas {
        lassign $pair layer area
        lappend figures [format "    ANTENNAPARTIALMETALAREA %.6f LAYER %s ;" $area $layer]
        compare $name ANTENNAPARTIALMETALAREA $layer $area
    }
    if {[dict exists $kept [list $name side]]} {
        lappend figures {*}[dict get $kept [list $name side]]
    }
    foreach pair $cut_areas {
        lassign $pair layer area
        lappend figures [format "    ANTENNAPARTIALCUTAREA %.6f LAYER %s ;" $area $layer]
        compare $name ANTENNAPARTIALCUTAREA $layer $area
    }
    lappend figures {*}[layered ANTENNADIFFAREA $diodes $pin_level]
    compare $name ANTENNADIFFAREA total [total_area $diodes]
    if {[llength $gates]} {
        lappend figures "    ANTENNAMODEL OXIDE1 ;"
        lappend figures {*}[layered ANTENNAGATEAREA $gates $pin_level]
        compare $name ANTENNAGATEAREA total [total_area $gates]
        if {[dict exists $kept [list $name ratio]]} {
            lappend figures {*}[dict get $kept [list $name ratio]]
        }
    } elseif {[dict exists $kept [list $name ratio]]} {
        antenna_fault "$name: the writer gave a gate ratio, but no gate was found"
    }

    # An input that reaches no gate says so, so that every input carries a
    # gate area
    if {$io eq "INPUT" && ![llength $gates]} {
        if {[llength $diodes] || [llength $metal_areas]} {
            antenna_fault "$name: the input is wired inside, but reaches no gate"
        }
        lappend figures "    ANTENNAMODEL OXIDE1 ;" "    ANTENNAGATEAREA 0.000000 ;"
        dict lappend summary "inputs without a gate" $name
    }
    if {$io eq "OUTPUT" && ![llength $diodes]} {
        antenna_fault "$name: no driver diffusion on the output"
    }
    foreach keyword {ANTENNAPARTIALMETALAREA ANTENNAPARTIALCUTAREA} {
        if {![dict exists $theirs $name $keyword]} {
            continue
        }
        dict for {layer value} [dict get $theirs $name $keyword] {
            if {[lsearch -exact -index 0 [concat $metal_areas $cut_areas] $layer] < 0} {
                compare $name $keyword $layer 0.0
            }
        }
    }
    dict set statements $name $figures
}

set output  {}
set written {}
set pin     ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set placed 0
    } elseif {$pin ne "" && $line eq "  END $pin"} {
        if {!$placed && [dict exists $statements $pin]} {
            antenna_fault "$pin: no USE line to place the figures behind"
        }
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA} $line]} {
        continue
    }
    lappend output $line
    if {$pin ne "" && [regexp {^\s*USE\s} $line] && [dict exists $statements $pin]} {
        lappend output {*}[dict get $statements $pin]
        lappend written $pin
        set placed 1
    }
}
foreach name [dict keys $statements] {
    if {$name ni $written} {
        antenna_fault "$name: pin not found in $lef_path"
    }
}

set handle [open $lef_path w]
puts $handle [join $output "\n"]
close $handle

dict for {label names} $summary {
    puts "pin_antenna: [llength $names] $label: [join $names { }]"
}
puts "pin_antenna: figures for [llength $written] pins, $differ differ from the writer's"
if {$faults} {
    puts "pin_antenna: FAIL, $faults faults"
    exit 1
}
