# ----------------------------------------------------------------------------
# mode_timing.tcl : worst slack of the final database in one mode
# ----------------------------------------------------------------------------

# One mode and one corner a session, so that neither takes another's
# constraints or delays. The parasitics are the flow's own extraction.
foreach name {TIMING_DB TIMING_SPEF TIMING_SDC TIMING_LIBERTY TIMING_MODE TIMING_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "mode_timing: FAIL, $name is not set"
        exit 1
    }
}

foreach liberty $::env(TIMING_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)

set ::SIGNOFF_MODE     $::env(TIMING_MODE)
set ::clock_tree_built 1
source $::env(TIMING_SDC)

set report [open $::env(TIMING_REPORT) w]
puts $report "mode  $::env(TIMING_MODE)"
puts $report "setup [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $report "hold  [sta::format_time [sta::worst_slack_cmd min] 3]"
close $report

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 \
    > $::env(TIMING_REPORT).setup
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3 \
    > $::env(TIMING_REPORT).hold
