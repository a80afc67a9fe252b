# ----------------------------------------------------------------------------
# eco.mk : ECO 1 on the routed database of release 1.0
# ----------------------------------------------------------------------------

# The patched tree and its design file. The design file lies beside the tree.
ECO_TREE    ?= build/eco1/tree
ECO_DESIGN  ?= $(patsubst %/,%,$(dir $(patsubst %/,%,$(ECO_TREE))))/design.json
ECO_WORK     = $(PROJECT_DIR)/build/eco1
ECO_PREFIX   = eco1_

# Instance prefixes of the modules whose RTL the patch changes
ECO_SCOPE   ?= u_acquisition.u_peak_filter.

# The ghost test reads the key flags in place of the metric flags. The gate
# that combines them keeps its place and takes the new registers, so the
# candidate logic and the peak list behind it stay as they are.
ECO_SUBSTITUTE ?= u_acquisition.u_peak_filter.middle_falling=u_acquisition.u_peak_filter.middle_key_falling \
                  u_acquisition.u_peak_filter.test_rising=u_acquisition.u_peak_filter.test_key_rising

eco_json_list = $(shell cd $(PROJECT_DIR) && $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(ECO_DESIGN) $(1))

# $(1) stage, $(2) inputs, $(3) output, $(4) commands, $(5) settings that
# count as inputs. As run_stage, with the hashes kept in build/eco1.
define eco_stage
	@mkdir -p $(ECO_WORK)
	@cd $(PROJECT_DIR) && hash=$$( (cat $(2); echo '$(5)') | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(ECO_WORK)/$(1).sha256 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	    rm -f $(ECO_WORK)/$(1).sha256; \
	    start=$$(date +%s); \
	    ( $(4) ) || exit 1; \
	    echo "$$hash" > $(ECO_WORK)/$(1).sha256; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# Same script, constraints, libraries and parameters as release 1.0
ECO_SYNTH_DIR     = $(ECO_WORK)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

.PHONY: eco1_synth eco1_cones eco1_layout

eco1_synth:
	@test -f $(PROJECT_DIR)/$(ECO_DESIGN) || test -f $(ECO_DESIGN) || \
	    { echo "eco1_synth: no $(ECO_DESIGN), run make eco1_tree"; exit 1; }
	$(call eco_stage,eco1_synth,$(ECO_DESIGN) $(call eco_json_list,files) $(SDC) $(SYNTH_SCRIPT) \
	    $(PROJECT_DIR)/tools/tools.mk,$(ECO_SYNTH_NETLIST),\
	    mkdir -p $(ECO_SYNTH_DIR) && \
	    SYNTH_TOP=$(DESIGN_TOP) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) SYNTH_REPORTS=$(ECO_SYNTH_DIR) \
	    SYNTH_RTL="$(call eco_json_list,files)" SYNTH_INCLUDE="$(call eco_json_list,inc)" SYNTH_SDC=$(SDC) \
	    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	    SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_LEF="$(CELL_LEFS) $(SRAM_LEFS)" \
	    $(SYNTH_CMD) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; },\
	    $(SYNTH_PARAMETERS))

# ============================================================================
# Changed cones
# ============================================================================

# The cones are compared in the two synthesized netlists, and the nets that
# the ECO can reuse are looked up in the netlist of the routed database.
ECO_CONES_DIR = $(ECO_WORK)/cones
ECO_PLAN      = $(ECO_CONES_DIR)/plan.tcl

eco1_cones: eco1_synth final
	$(call eco_stage,eco1_cones,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FLOW_RESULTS)/6_final.v \
	    $(PROJECT_DIR)/scripts/eco_cones.py,$(ECO_PLAN),\
	    mkdir -p $(ECO_CONES_DIR) && \
	    $(PYTHON) $(PROJECT_DIR)/scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	    --layout $(FLOW_RESULTS)/6_final.v --liberty $(SLOW_LIBERTY) --prefix $(ECO_PREFIX) \
	    $(foreach scope,$(ECO_SCOPE),--scope $(scope)) \
	    $(foreach pair,$(ECO_SUBSTITUTE),--substitute $(pair)) \
	    --plan $(ECO_PLAN) --json $(ECO_CONES_DIR)/plan.json --summary $(ECO_CONES_DIR)/summary.txt \
	    > $(ECO_CONES_DIR)/eco_cones.log 2>&1 || { tail -20 $(ECO_CONES_DIR)/eco_cones.log; exit 1; },\
	    $(ECO_SCOPE) $(ECO_SUBSTITUTE))

# ============================================================================
# Layout
# ============================================================================

# The ECO starts from release 1.0's routed database as make builds it, and
# runs in a flow variant of its own, whose final report and GDS merge are
# the flow's.
ECO_VARIANT   = eco1
ECO_FLOW_WORK = $(ECO_WORK)/flow
ECO_RESULTS   = $(ECO_FLOW_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_REPORTS   = $(ECO_FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_LOGS      = $(ECO_FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN_TOP)/$(ECO_VARIANT)
ECO_THREADS   = 8
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
                OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ECO_THREADS) \
                SYNTH_NETLIST_FILES=$(ECO_SYNTH_NETLIST) SLICE_PLACEMENT_SITES_TCL=$(SLICE_SITES)
ECO_LAYOUT_ENV = ECO_START_DB=$(FLOW_RESULTS)/6_final.odb ECO_PLAN=$(ECO_PLAN) ECO_PREFIX=$(ECO_PREFIX) \
                 SCAN_REPLACE_TCL=$(PROJECT_DIR)/flow/scan_replace.tcl \
                 ECO_SCAN_CHAINS=$(ECO_WORK)/scan_chains.rpt ECO_CHANGES=$(ECO_WORK)/changes.txt

eco1_layout: eco1_cones final
	$(call eco_stage,eco1_layout,$(FLOW_WORK)/final.sha256 $(ECO_PLAN) $(FLOW_CONFIG) $(SDC) \
	    $(addprefix $(PROJECT_DIR)/flow/,eco_layout.tcl scan_replace.tcl layer_rc.tcl),$(ECO_WORK)/$(DESIGN_TOP)_eco1.def,\
	    rm -rf $(ECO_FLOW_WORK) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && \
	    { $(ECO_LAYOUT_ENV) $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_layout.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco > /dev/null || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; } } && \
	    cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	    $(ECO_FLOW_MAKE) do-6_report do-gds > $(ECO_LOGS)/6_finish.log 2>&1 && \
	    cp $(ECO_RESULTS)/6_final.odb $(ECO_WORK)/$(DESIGN_TOP)_eco1.odb && \
	    for file in gds v spef def; do cp $(ECO_RESULTS)/6_final.$$file $(ECO_WORK)/$(DESIGN_TOP)_eco1.$$file || exit 1; done)
