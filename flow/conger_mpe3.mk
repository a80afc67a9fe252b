# ----------------------------------------------------------------------------
# conger_mpe3.mk : layout flow settings of the three-engine derivative
# ----------------------------------------------------------------------------

# The base settings hold, and the lines below replace those that differ.
# The floorplan document derives each value (derivative section).
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME     = conger_mpe3
export DESIGN_NICKNAME = conger_mpe3

# ============================================================================
# Netlist, constraints and views
# ============================================================================

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/conger_mpe3/synth/conger_mpe3.v

# ============================================================================
# Floorplan
# ============================================================================

# 283 rows for an outline of 4:1. The regions are sized so that the cells of
# the trial synthesis fill 62% of the rows outside the memory column, each
# region from its own contents.
export DIE_AREA  = 0 0 4367.52 1092.42
export CORE_AREA = 10.08 11.34 4357.44 1081.08

export WEST_LOGIC_WIDTH    = 973.92
export MEMORY_COLUMN_WIDTH = 806.40
export ENGINE_SLICE_WIDTH  = 788.16

# Placed utilization limits in percent, four points above the plan
export UTILIZATION_LIMITS = core:69 memory_column:45 west_logic:66 engine_slice:66 output_formatter:64

# Registers of the AXI4-Stream ports, in one column at their pins: port
# patterns, edge and the column's centre as a fraction of the core height.
# The samples enter in the north half of the west edge and the residual
# leaves in its south half.
export PORT_REGISTERS = smp_*:west:0.75 res_*:west:0.25 sym_*:east:0.5

# ============================================================================
# Placement
# ============================================================================

# A chip top places release 2.1 where it placed release 2.0, so ahead of the
# global placement every pin goes back to its place in that release's LEF
# (flow/global_place_setup.tcl).
export RELEASED_PINS_LEF = $(PROJECT_DIR)/views/conger_mpe3/conger_mpe3.lef
