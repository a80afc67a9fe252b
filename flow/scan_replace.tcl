# ----------------------------------------------------------------------------
# scan_replace.tcl : flops to scan flops after the floorplan
# ----------------------------------------------------------------------------

# Each flop is rebuilt as its scan twin under the same name and nets, since
# the twin has more pins than an in-place swap of masters allows. The test
# enable joins scan_en now, the scan data pins are stitched by location after
# the first placement. This runs before the power grid is built.
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan_replace: no net on port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

set flops {}
set other_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $name]} {
        lappend flops $inst
    } elseif {[regexp {^sg13g2_(df|dl[hl])} $name]} {
        lappend other_flops "[$inst getName] ($name)"
    }
}

# A register left without a twin would sit outside every chain.
if {[llength $other_flops]} {
    error "scan_replace: no scan twin for [llength $other_flops] registers, such as [lindex $other_flops 0]"
}

foreach inst $flops {
    set name   [$inst getName]
    set twin   [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    if {$status ne "NONE"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation $x $y
        $scan_flop setPlacementStatus $status
    }
}

puts "scan_replace: [llength $flops] flops replaced by scan flops"
