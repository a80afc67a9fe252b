# ----------------------------------------------------------------------------
# conger_mpe_1_3.mk : layout flow settings of conger_mpe, release 1.3
# ----------------------------------------------------------------------------

# Release 1.0's settings hold, on its outline and regions, and the lines
# below replace those that differ.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ============================================================================
# Netlist, constraints and views
# ============================================================================

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/conger_mpe_1_3/synth/conger_mpe.v

# ============================================================================
# Placement
# ============================================================================

# A chip top places this level where it placed release 1.2, so ahead of the
# global placement every pin goes back to its place in that release's LEF
# (flow/global_place_setup.tcl).
export RELEASED_PINS_LEF = $(PROJECT_DIR)/views/eco2/conger_mpe.lef
