# ----------------------------------------------------------------------------
# pin_placement.tcl : port sides and pin regions
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Names of the ports that match any of the patterns
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# ============================================================================
# Sides
# ============================================================================

# Every port takes the one side whose patterns the flow settings give for it.
set edge_of_side {WEST left EAST right NORTH top}
set edge_of_port {}
dict for {side edge} $edge_of_side {
    foreach name [port_names $::env(PINS_$side)] {
        if {[dict exists $edge_of_port $name]} {
            error "pin_placement: $name matches more than one side"
        }
        dict set edge_of_port $name $edge
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $edge_of_port [$bterm getName]]} {
        error "pin_placement: [$bterm getName] has no side"
    }
}

# ============================================================================
# Clock
# ============================================================================

set clock_x [expr {($die_x0 + $die_x1) / 2.0}]
place_pin -pin_name $::env(CLOCK_PORT) -layer Metal2 \
    -location [list $clock_x $die_y1] -force_to_die_boundary
dict unset edge_of_port $::env(CLOCK_PORT)

# ============================================================================
# Regions along the edges
# ============================================================================

# Samples enter beside the sample buffers in the north half of the column and
# the residual leaves beside the residual buffers in its south half. The
# AHB-Lite slave lives in the west logic, so its pins stay above it, and the
# core reset enters beside the clock.
set west_end [expr {$core_x0 + $::env(WEST_LOGIC_WIDTH)}]
set middle_y [expr {($die_y0 + $die_y1) / 2.0}]
set regions [list \
    [list {smp_*}                 left  $middle_y             $die_y1] \
    [list {res_*}                 left  $die_y0               $middle_y] \
    [list {ahb_* irq hclk}        top   $die_x0               $west_end] \
    [list {rst_n}                 top   [expr {$clock_x - 50}] [expr {$clock_x + 50}]] \
]

foreach region $regions {
    lassign $region patterns edge begin end
    set names [port_names $patterns]
    foreach name $names {
        if {[dict get $edge_of_port $name] ne $edge} {
            error "pin_placement: $name is given another side than the $edge edge"
        }
        dict unset edge_of_port $name
    }
    if {[llength $names]} {
        set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $begin $end] -pin_names $names
    }
}

# The rest may take any place on their side.
dict for {side edge} $edge_of_side {
    set names {}
    dict for {name port_edge} $edge_of_port {
        if {$port_edge eq $edge} { lappend names $name }
    }
    if {[llength $names]} {
        set_io_pin_constraint -region "$edge:*" -pin_names $names
    }
}
