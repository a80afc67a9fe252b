# ----------------------------------------------------------------------------
# conger_mpe3_v3.mk : layout flow settings of conger_mpe3, version 3
# ----------------------------------------------------------------------------

# The derivative's settings hold, on its outline and regions, and the lines
# below replace those that differ.
include $(dir $(lastword $(MAKEFILE_LIST)))conger_mpe3.mk

# ============================================================================
# Netlist, constraints and views
# ============================================================================

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/conger_mpe3_v3/synth/conger_mpe3.v

# ============================================================================
# Floorplan
# ============================================================================

# The flow's setup repair after the floorplan times wire-load models before
# the reset and scan-enable trees exist, so it chases thousands of reset pins
# and gains nothing at placement. A margin far below every slack ends it
# before its first move.
export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan_repair.tcl
export FLOORPLAN_SETUP_MARGIN = -1000
