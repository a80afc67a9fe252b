# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script of Conger-MPE
# ----------------------------------------------------------------------------

# The make include sets every SYNTH_* variable.
set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

set_thread_count $::env(NUM_CORES)

# Libraries: cells first, as the first Liberty sets the units, macros last
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# Pad cells and the bus holder are never mapped. Clock gates come only from
# the clock_gate wrapper, so the plain gate is barred as well.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# Sources
foreach directory $::env(SYNTH_INCLUDE) {
    read_rtl -include $directory
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Every register of the RTL stays under its own name and polarity, so that
# sign-off's RTL check and eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Constraints of the flow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An instantiated clock gate whose enable is constant would otherwise be swept.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort medium

report_results
report_cell_usage
report_checks -path_count 5
write_netlist $netlist
