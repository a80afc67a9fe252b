# ----------------------------------------------------------------------------
# floorplan_repair.tcl : setup margin of the floorplan's repair
# ----------------------------------------------------------------------------

# The flow's repair after the floorplan takes its setup margin from the
# environment of its own stage, so a margin set here leaves the repairs of
# the later stages at theirs.
set ::env(SETUP_SLACK_MARGIN) $::env(FLOORPLAN_SETUP_MARGIN)
puts "floorplan_repair: setup margin $::env(SETUP_SLACK_MARGIN) ns"
