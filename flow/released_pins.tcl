# ----------------------------------------------------------------------------
# released_pins.tcl : pins at the places of a released block
# ----------------------------------------------------------------------------

# A level that replaces a released block in the same chip keeps that block's
# pins, so every pin is put back where the released LEF has it, after the
# flow's own pin placement and ahead of the timing-driven global placement
# and the port buffers.
set lef [open $::env(RELEASED_PINS_LEF)]
set pin ""
set use ""
set layer ""
set placed {}
while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN   { set pin [lindex $words 1]; set use "" }
        USE   { set use [lindex $words 1] }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin eq "" || $use in {POWER GROUND}} continue
            if {$pin in $placed} {
                error "released_pins: $pin has more than one shape"
            }
            lassign [lrange $words 1 4] x0 y0 x1 y1
            place_pin -pin_name $pin -layer $layer \
                -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
                -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            lappend placed $pin
        }
        END {
            if {[lindex $words 1] eq $pin} { set pin "" }
        }
    }
}
close $lef

# Every signal port must have found its place
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "released_pins: [$bterm getName] has no place in $::env(RELEASED_PINS_LEF)"
    }
}
puts "released_pins: [llength $placed] pins at their places in $::env(RELEASED_PINS_LEF)"
