# ----------------------------------------------------------------------------
# global_place_setup.tcl : repair settings and wide-net trees before placement
# ----------------------------------------------------------------------------

# Every port keeps a buffer of its own through the repairs, which would
# otherwise take out one that does not pay for itself on timing. Sign-off
# asks for a buffer or pad at every port that switches.
set_opt_config -keep_port_buffers 1

source [file join [file dirname [info script]] fanout_trees.tcl]

# A level that replaces a released block keeps that block's pins
if {[info exists ::env(RELEASED_PINS_LEF)]} {
    source [file join [file dirname [info script]] released_pins.tcl]
}
