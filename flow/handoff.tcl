# ----------------------------------------------------------------------------
# handoff.tcl : one hand-off view of the routed block
# ----------------------------------------------------------------------------

# Each view is written in a session of its own, with one corner loaded, so
# that no view takes the delays of another corner.
foreach name {HANDOFF_VIEW HANDOFF_DB HANDOFF_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff: FAIL, $name is not set"
        exit 1
    }
}
set view $::env(HANDOFF_VIEW)

# The abstract takes the antenna figures of its pins from the routed nets
if {$view eq "abstract"} {
    read_db $::env(HANDOFF_DB)
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUTPUT)
    set ::env(PIN_ANTENNA_LEF) $::env(HANDOFF_OUTPUT)
    source [file join [file dirname [info script]] pin_antenna.tcl]
    exit 0
}

# The platform's wire settings leave 2 ohm on each via cut in the database, a
# tenth of what the technology LEF gives. The cut layers take the LEF's values
# again before extraction, since the extraction rules give the wires only.
if {$view eq "parasitics"} {
    read_db $::env(HANDOFF_DB)
    set tech  [ord::get_db_tech]
    set lef   [open $::env(HANDOFF_TECH_LEF)]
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
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            puts "handoff: $layer $ohms ohm a cut"
            incr cuts
        }
    }
    close $lef
    if {!$cuts} {
        puts "handoff: FAIL, no cut resistance in $::env(HANDOFF_TECH_LEF)"
        exit 1
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
    write_spef $::env(HANDOFF_OUTPUT)
    exit 0
}

# Timed views
foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::SIGNOFF_MODE     $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

switch -- $view {
    constraints {
        write_sdc $::env(HANDOFF_OUTPUT)
    }
    model {
        write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] \
            $::env(HANDOFF_OUTPUT)
    }
    default {
        puts "handoff: FAIL, unknown view $view"
        exit 1
    }
}
