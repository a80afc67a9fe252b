# ----------------------------------------------------------------------------
# slice_placement.tcl : datapath registers onto their planned sites
# ----------------------------------------------------------------------------

# The sites come from scripts/slice_placement.py, which make runs on the
# floorplan. FIRM keeps the registers where they are through global and
# detailed placement, so the buses keep their bit order from slice to slice.
proc place_register {name x y orient} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "slice placement: register $name is not in the design"
    }
    set dbu [$block getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

source $::env(SLICE_PLACEMENT_SITES_TCL)
