# ----------------------------------------------------------------------------
# equivalence.mk : eqcheck of the routed netlist against the RTL
# ----------------------------------------------------------------------------

# Keep the including Makefile's default goal
EQUIV_DEFAULT_GOAL := $(.DEFAULT_GOAL)

EQUIV_WORK     = $(PROJECT_DIR)/build/equivalence
EQUIV_NETLIST ?= $(FLOW_RESULTS)/6_final.v
EQUIV_SYNTH   ?= $(FLOW_RESULTS)/1_2_yosys.v
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 900

.PHONY: equivalence

# The netlists are taken as they lie, so the flow must have reached final.
# Synthesis runs again here with the settings of the synth target, and must
# give the netlist that layout started from.
equivalence:
	@cd $(PROJECT_DIR) && \
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" SYNTH_SDC=$(SDC) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_LEF="$(CELL_LEFS) $(SRAM_LEFS)" \
	EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_SYNTH_NETLIST=$(EQUIV_SYNTH) EQUIV_WORK=$(EQUIV_WORK) \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	$(PROJECT_DIR)/tools/equivalence.sh

.DEFAULT_GOAL := $(EQUIV_DEFAULT_GOAL)
