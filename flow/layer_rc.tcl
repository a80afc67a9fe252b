# ----------------------------------------------------------------------------
# layer_rc.tcl : wire and via parasitics of the layout flow
# ----------------------------------------------------------------------------

# Wires as the platform correlated them
source $::env(PLATFORM_DIR)/setRC.tcl

# Via cuts from the technology LEF, above the contact layer
# The platform gives each cut 2 ohm, a tenth of the LEF's 20 ohm, so the
# repairs saw shorter delays than sign-off's extraction. The LEF is read as a
# file because earlier stages have written the platform's value into the
# database.
set tech_lef [lindex $::env(TECH_LEF) 0]
set lef   [open $tech_lef]
set layer ""
set type  ""
set cuts  0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set type  ""
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
        set type $kind
    } elseif {$type eq "CUT" && $layer ne "Cont" \
              && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        incr cuts
    }
}
close $lef

if {$cuts == 0} {
    error "layer_rc: no cut resistance in $tech_lef"
}
