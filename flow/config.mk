# ----------------------------------------------------------------------------
# config.mk : layout flow settings of Conger-MPE
# ----------------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = conger_mpe
export DESIGN_NICKNAME = conger_mpe
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Netlist, constraints and views
# ============================================================================

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/conger_mpe.v
export SDC_FILE             = $(PROJECT_DIR)/constraints/conger_mpe.sdc

# The timing stages read the SDC again once the tree is built, and ORFS
# unsets SDC_FILE by then.
export CONSTRAINTS_SDC      = $(SDC_FILE)

# Both SRAM masters come from the kit's library, since the platform folder
# lacks the 512x16. The kit has no -40 C view of them, so the fast corner
# takes the -55 C one.
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# Wire parasitics as the platform gives them, via cuts at the technology
# LEF's resistance
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Pad cells, besides the platform's own list
export DONT_USE_CELLS = sg13g2_IOPad*

# ============================================================================
# Floorplan
# ============================================================================

# Outline and regions as derived in the floorplan document. The core edge
# lies on the site grid (0.48 um), the row grid (3.78 um) and the track grid.
export DIE_AREA  = 0 0 3781.92 960.12
export CORE_AREA = 10.08 11.34 3771.84 948.78

export WEST_LOGIC_WIDTH    = 971.04
export MEMORY_COLUMN_WIDTH = 806.40
export ENGINE_SLICE_WIDTH  = 913.92
export MEMORY_COLUMN_GAP   = 20

# Highest cell density in channels A and B, in percent
export MEMORY_CHANNEL_DENSITY = 40

# Placement keep-out around every SRAM, x and y in um. The wider sides keep
# the edges of the memory column free for the vertical wires that pass the
# stacked macros, which overflowed the global route at 10 um.
export MACRO_PLACE_HALO = 20 10

export MAKE_TRACKS         = $(FLOW_DIR)/make_tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Pin sides by port name pattern, with clk at the middle of the north edge
export PINS_WEST  = smp_* res_*
export PINS_EAST  = sym_*
export PINS_NORTH = clk hclk rst_n ahb_* irq scan_en test_mode scan_in* scan_out*
export CLOCK_PORT = clk

export IO_CONSTRAINTS = $(FLOW_DIR)/pin_placement.tcl
export IO_PLACER_H    = Metal3
export IO_PLACER_V    = Metal2

# Placed utilization limits in percent (floorplan document, section 3)
export UTILIZATION_LIMITS = core:71 memory_column:45 west_logic:66 engine_slice:66 output_formatter:66

# ============================================================================
# Scan
# ============================================================================

# Flops become scan flops after the floorplan, and are stitched by location
# after the first global placement. Chains 0 to 14 hold the clk flops and
# chain 15 the hclk flops.
export SCAN_CHAIN_COUNT = 16
export SCAN_CHAIN_HCLK  = 15
export SCAN_ENABLE_PORT = scan_en
export ASYNC_RESET_PORT = rst_n

export POST_FLOORPLAN_TCL            = $(FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ============================================================================
# Placement
# ============================================================================

# The datapath registers take the sites that the slice script planned on the
# floorplan before the first global placement, and keep them.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/slice_placement.tcl
export SLICE_PLACEMENT_SITES_TCL   ?= $(PROJECT_DIR)/build/flow/slice_sites.tcl

# scan_en and the core reset get balanced buffer trees twice: held through
# the timing-driven global placement, then built again ahead of the repair.
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/global_place_setup.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/fanout_trees.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/release_channels.tcl

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ============================================================================
# Clock tree
# ============================================================================

# clk enters at the middle of the north edge. The tree builder is bounded in
# skew, so that the port registers stay near the mean arrival that the port
# budgets count from, and may spend the rest on the SRAM read paths. The
# kit's fanout limit of 8 binds the leaves.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3

# The flow's repair after the tree is skipped: it runs in POST_CTS_TCL once
# the constraints are read again behind the tree. Hold into the SRAMs needs
# 0.1 ns of margin at the fast corner.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

# ============================================================================
# Routing
# ============================================================================

# Signals stay on Metal2 to Metal5. TopMetal1 carries only the power straps.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl

# Decap cells break the kit's Metal1 rule M1.b, so the rows are filled with
# plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
