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

# Placed utilization limits in percent, set as in conger_mpe_v3 (floorplan
# document, section 13.3): 155,100 cells place at 70.8% of the core, 68.2%
# in the west logic, 69.6% to 69.7% in the slices and 69.2% in the
# formatter, and route with no overflow.
export UTILIZATION_LIMITS = core:73 memory_column:45 west_logic:71 engine_slice:72 output_formatter:72

# The flow's setup repair after the floorplan times wire-load models before
# the reset and scan-enable trees exist, so it chases thousands of reset pins
# and gains nothing at placement. A margin far below every slack ends it
# before its first move.
export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan_repair.tcl
export FLOORPLAN_SETUP_MARGIN = -1000

# ============================================================================
# Clock tree
# ============================================================================

# With release 1.3's formatter, sign-off timed the path from the controller's
# forward sums to engine 0's combiner register at -0.032 ns, where the flow
# had +0.19 ns, because the path's two long nets through the memory column
# came out slower after detailed routing. The repairs after the tree and
# after the global route aim at 0.25 ns above zero.
export SETUP_SLACK_MARGIN = 0.25

# ============================================================================
# Routing
# ============================================================================

# The 84-bit parameter load bus of version 3 crosses from the west logic into
# the memory column beside the engines' read words, and left one Metal4 edge
# at x = 994 um one track over the kept capacity (with free tracks, at 29.5%
# use of Metal4). Keeping 0.12 of Metal4 for the detailed router instead of
# 0.15 gives that edge its track.
export GLOBAL_ROUTE_METAL4_ADJUSTMENT = 0.12

# ============================================================================
# Placement
# ============================================================================

# A chip top places this level where it placed release 2.0, so ahead of the
# global placement every pin goes back to its place in that release's LEF
# (flow/global_place_setup.tcl).
export RELEASED_PINS_LEF = $(PROJECT_DIR)/views/conger_mpe3/conger_mpe3.lef
