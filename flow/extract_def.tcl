# ----------------------------------------------------------------------------
# extract_def.tcl : parasitics of a routed DEF
# ----------------------------------------------------------------------------

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "extract_def: FAIL, $name is not set"
        exit 1
    }
}
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances of the technology LEF, the first one named, which the
# database does not take from it
set tech  [ord::get_db_tech]
set lef   [open [lindex $::env(EXTRACT_LEFS) 0]]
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
        incr cuts
    }
}
close $lef
if {!$cuts} {
    puts "extract_def: FAIL, no cut resistance in [lindex $::env(EXTRACT_LEFS) 0]"
    exit 1
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_OUTPUT)
