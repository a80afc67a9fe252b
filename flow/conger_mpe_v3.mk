# ----------------------------------------------------------------------------
# conger_mpe_v3.mk : layout flow settings of conger_mpe, version 3
# ----------------------------------------------------------------------------

# Release 1.0's settings hold, on its outline and regions, and the lines
# below replace those that differ.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ============================================================================
# Netlist, constraints and views
# ============================================================================

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/conger_mpe_v3/synth/conger_mpe.v

# ============================================================================
# Floorplan
# ============================================================================

# Placed utilization limits in percent. The outline is fixed, and version 3
# adds about 14% to each engine (37,999 cells against 33,423) and 111,431
# cells in all. Placed, the core holds 72.8% and the regions 68.9 to 70.4%,
# and the design still routes with no overflow and no DRC violation, so the
# limits hold the placed figures with two to three points of margin.
export UTILIZATION_LIMITS = core:75 memory_column:45 west_logic:72 engine_slice:73 output_formatter:72

# Highest cell density in channels A and B, in percent. The buses from the
# west logic enter channel A at y = 690 to 757 um, and with release 1.3's
# formatter the placement put 174 cells into the channel's west 130 um
# (150 before), where the global route left 31 tracks of Metal3 and Metal5
# over the kept capacity on 22 edges.
export MEMORY_CHANNEL_DENSITY = 35

# Registers of the AXI4-Stream ports, in one column at their pins, as in the
# derivative: port patterns, edge and the column's centre as a fraction of
# the core height. The pins are release 1.2's (Placement below), and each
# column is centred on the span of its pins: samples 710.2 to 769.9 um,
# residual 107.1 to 346.5 um, soft symbols 607.7 to 908.5 um, over a core
# from 11.34 to 948.78 um.
export PORT_REGISTERS = smp_*:west:0.777 res_*:west:0.230 sym_*:east:0.797

# The flow's setup repair after the floorplan times wire-load models before
# the reset and scan-enable trees exist, so it chases thousands of reset pins
# and gains nothing at placement. A margin far below every slack ends it
# before its first move.
export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan_repair.tcl
export FLOORPLAN_SETUP_MARGIN = -1000

# ============================================================================
# Placement
# ============================================================================

# A chip top places this level where it placed release 1.2, so ahead of the
# global placement every pin goes back to its place in that release's LEF
# (flow/global_place_setup.tcl).
export RELEASED_PINS_LEF = $(PROJECT_DIR)/views/eco2/conger_mpe.lef
