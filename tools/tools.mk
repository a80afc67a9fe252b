# ----------------------------------------------------------------------------
# tools.mk : tools that run each step of the build
# ----------------------------------------------------------------------------

# Synthesis: gatesyn runs the Tcl script beside this file
SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT  = $(PROJECT_DIR)/tools/synth.tcl
SYNTH_CMD     = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout: laypnr takes OpenROAD's command line, so the ORFS flow runs on it
OPENROAD_EXE ?= $(shell command -v laypnr)
LAYOUT_CMD    = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)

# laypnr's banner comment on every file that it writes
LAYOUT_BANNER = generated-by:

# Simulation and equivalence
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck
