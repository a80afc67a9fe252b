# ----------------------------------------------------------------------------
# read_registers.tcl : SRAM read-data flops beside their pins
# ----------------------------------------------------------------------------

# The SRAMs' clock-to-output leaves about 0.3 ns at the slow corner, so the
# flop that captures each read data bit is put in the nearest free row beside
# its pin, before any placement, and kept there (FIRM). A bit that reaches
# anything but one flop is left to the placer and reported.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_y [expr {round($halo_y * $dbu)}]

# Rows as {y0 y1 orient x0 x1 site_width}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] [$box xMax] \
        [[$row getSite] getWidth]]
}

# Occupied stretches by row bottom, shared by the procedures below
array unset ::read_registers_taken

proc read_register_fits {key x0 x1} {
    if {![info exists ::read_registers_taken($key)]} { return 1 }
    foreach span $::read_registers_taken($key) {
        lassign $span a b
        if {$x0 < $b && $x1 > $a} { return 0 }
    }
    return 1
}

set placed 0
set skipped {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]

    # Pins face south in R0 and north in MX. Candidate rows lie beyond the
    # halo on that side, nearest first.
    set faces_north [expr {[$macro getOrient] eq "MX"}]
    set candidates {}
    foreach row $rows {
        lassign $row y0 y1
        if {$faces_north && $y0 >= [$box yMax] + $halo_y} { lappend candidates $row }
        if {!$faces_north && $y1 <= [$box yMin] - $halo_y} { lappend candidates $row }
    }
    if {$faces_north} {
        set candidates [lsort -integer -index 0 -increasing $candidates]
    } else {
        set candidates [lsort -integer -index 1 -decreasing $candidates]
    }

    set flops {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        set load [lindex $loads 0]
        if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"
            || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
            lappend skipped "[$macro getName]/[[$iterm getMTerm] getName]"
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend flops [list $pin_x [$load getInst]]
    }

    # Each flop takes the free place nearest its pin, in rows within 20 row
    # heights and shifts of up to three flop widths.
    set edge [expr {$faces_north ? [$box yMax] : [$box yMin]}]
    foreach entry [lsort -integer -index 0 $flops] {
        lassign $entry pin_x flop
        set width [[$flop getMaster] getWidth]
        set places {}
        foreach row [lrange $candidates 0 19] {
            lassign $row y0 y1 orient x0 x1 site
            set x [expr {$x0 + round(($pin_x - $width / 2.0 - $x0) / double($site)) * $site}]
            foreach shift {0 1 -1 2 -2 3 -3} {
                set left [expr {$x + $shift * $width}]
                if {$left < $x0 || $left + $width > $x1} continue
                set cost [expr {abs(($y0 + $y1) / 2 - $edge) + abs($left + $width / 2 - $pin_x)}]
                lappend places [list $cost $left $y0 $orient]
            }
        }
        set done 0
        foreach place [lsort -real -index 0 $places] {
            lassign $place cost left y0 orient
            if {![read_register_fits $y0 $left [expr {$left + $width}]]} continue
            $flop setOrient $orient
            $flop setLocation $left $y0
            $flop setPlacementStatus FIRM
            lappend ::read_registers_taken($y0) [list $left [expr {$left + $width}]]
            set done 1
            break
        }
        if {!$done} {
            error "read_registers: no room beside [$macro getName] for [$flop getName]"
        }
        incr placed
    }
}

puts "read_registers: $placed read-data flops placed beside their SRAM pins"
if {[llength $skipped]} {
    puts "read_registers: [llength $skipped] read-data pins feed no single flop, such as [lindex $skipped 0]"
}
