# ----------------------------------------------------------------------------
# post_cts.tcl : clock roots, constraints behind the tree, timing repair
# ----------------------------------------------------------------------------

# The tree builder hangs a small clock's leaf buffers straight on its port,
# nine or ten of them for hclk. They are shared out by place among new root
# buffers, so that the port too keeps to the cell library's fanout limit of 8.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        while {[llength [$net getITerms]] > 8} {
            set loads {}
            foreach iterm [$net getITerms] {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $iterm $x $y]
            }
            set loads [lsort -integer -index 1 $loads]
            set count [llength $loads]
            set groups [expr {($count + 7) / 8}]
            for {set group 0} {$group < $groups} {incr group} {
                set members [lrange $loads [expr {$group * $count / $groups}] \
                    [expr {($group + 1) * $count / $groups - 1}]]
                set x [expr {[tcl::mathop::+ {*}[lmap m $members { lindex $m 1 }]] / double([llength $members]) / $dbu}]
                set y [expr {[tcl::mathop::+ {*}[lmap m $members { lindex $m 2 }]] / double([llength $members]) / $dbu}]
                insert_buffer -buffer_cell sg13g2_buf_8 -location [list $x $y] \
                    -load_pins [lmap m $members { sta::db_to_sta_pin [lindex $m 0] }] \
                    -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
            }
            puts "post_cts: $count loads on the [get_name $clock] port shared among $groups root buffers"
        }
    }
}

# The SRAMs' clock-to-output leaves about 0.3 ns of the period, so the flops
# that capture their read data take the clock one buffer later than the tree
# gives them, which buys that path about 0.1 ns. Their own paths onwards have
# half a nanosecond to spare.
set read_clocks [dict create]
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$macro getMaster] getName]]} continue
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set clock_pin [[$load getInst] findITerm CLK]
            dict lappend read_clocks [[$clock_pin getNet] getName] $clock_pin
        }
    }
}
dict for {net clock_pins} $read_clocks {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap pin $clock_pins { sta::db_to_sta_pin $pin }] \
        -buffer_name read_clock -net_name read_clock
}
puts "post_cts: read-data flops of the SRAMs on [dict size $read_clocks] delayed clock nets"

# The port budgets count from the mean clock arrival at the registers, which
# the constraints can read only once the tree stands. The flow's own repair
# after the tree is skipped so that it runs here on those budgets.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
