# ----------------------------------------------------------------------------
# Makefile : build targets of Conger-MPE
# ----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_DIR)/tools/tools.mk

NUM_CORES ?= 8
PYTHON    ?= python3
export NUM_CORES

# ============================================================================
# Layout flow
# ============================================================================

# Each stage runs again only when the content of its inputs changes. The
# SHA-256 of the inputs is kept beside the stage's output in build/flow.

DESIGN_JSON  ?= design.json
DESIGN_TOP    = conger_mpe
json_list     = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES    ?= $(call json_list,files)
RTL_INCLUDE  ?= $(call json_list,inc)
SDC          := $(PROJECT_DIR)/constraints/conger_mpe.sdc

PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS  = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
CELL_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS     = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
SLOW_LIBERTY  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

SYNTH_PARAMETERS ?=
SYNTH_DIR     = $(PROJECT_DIR)/build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

FLOW_WORK     = $(PROJECT_DIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/base
FLOW_CONFIG   = $(PROJECT_DIR)/flow/config.mk
FLOW_MAKE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
                OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
                SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC) $(FLOW_CONFIG) $(PROJECT_DIR)/tools/tools.mk \
                   $(addprefix $(PROJECT_DIR)/flow/,make_tracks.tcl pin_placement.tcl \
                   scan_replace.tcl macro_placement.tcl tapcell.tcl read_registers.tcl pdn.tcl)
PLACE_INPUTS     = $(FLOW_WORK)/floorplan.sha256 $(FLOW_CONFIG) $(PROJECT_DIR)/tools/tools.mk \
                   $(PROJECT_DIR)/flow/scan_stitch.tcl $(PROJECT_DIR)/flow/release_channels.tcl

# $(1) stage, $(2) inputs, $(3) output, $(4) commands, $(5) settings that
# count as inputs. The commands run when the output is missing or the hash of
# the inputs differs from the last run.
define run_stage
	@mkdir -p $(FLOW_WORK)
	@hash=$$( (cat $(2); echo '$(5)') | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(FLOW_WORK)/$(1).sha256 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	    rm -f $(FLOW_WORK)/$(1).sha256; \
	    start=$$(date +%s); \
	    ( $(4) ) || exit 1; \
	    echo "$$hash" > $(FLOW_WORK)/$(1).sha256; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan place check_floorplan clean_flow

synth:
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call run_stage,synth,$(DESIGN_JSON) $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(PROJECT_DIR)/tools/tools.mk,$(SYNTH_NETLIST),\
	    mkdir -p $(SYNTH_DIR) && \
	    SYNTH_TOP=$(DESIGN_TOP) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_REPORTS=$(SYNTH_DIR) \
	    SYNTH_RTL="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" SYNTH_SDC=$(SDC) \
	    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	    SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_LEF="$(CELL_LEFS) $(SRAM_LEFS)" \
	    $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; },$(SYNTH_PARAMETERS))

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,\
	    mkdir -p $(FLOW_RESULTS) && \
	    cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
	    cp $(SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
	    $(FLOW_MAKE) do-1_synth do-floorplan && \
	    FLOW_DB=$(FLOW_RESULTS)/2_floorplan.odb FLOW_DEF=$(FLOW_WORK)/$(DESIGN_TOP)_floorplan.def \
	    $(LAYOUT_CMD) $(PROJECT_DIR)/flow/export_def.tcl)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,\
	    $(FLOW_MAKE) do-place && \
	    FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF=$(FLOW_WORK)/$(DESIGN_TOP)_place.def \
	    $(LAYOUT_CMD) $(PROJECT_DIR)/flow/export_def.tcl && \
	    IMAGE_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" IMAGE_DEF=$(FLOW_WORK)/$(DESIGN_TOP)_place.def \
	    IMAGE_PNG=$(FLOW_WORK)/$(DESIGN_TOP)_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(PROJECT_DIR)/flow/save_image.tcl \
	    > $(FLOW_WORK)/save_image.log 2>&1)

# The project's own check of the placed design against the floorplan
check_floorplan:
	$(PYTHON) $(PROJECT_DIR)/scripts/floorplan_check.py --def $(FLOW_WORK)/$(DESIGN_TOP)_place.def \
	    --settings $(FLOW_CONFIG) --limits $(PROJECT_DIR)/signoff/conger_mpe.limits.toml \
	    --lef $(CELL_LEFS) $(SRAM_LEFS)

clean_flow:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)
