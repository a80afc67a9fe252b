# ----------------------------------------------------------------------------
# eco2.mk : ECO 2 on the routed database of ECO 1
# ----------------------------------------------------------------------------

# No RTL changes: the design, the patched tree and the synthesized netlist
# are ECO 1's, and the stage starts from ECO 1's routed database.
ECO2_WORK      = $(PROJECT_DIR)/build/eco2
ECO2_PREFIX    = eco2_
ECO2_VARIANT   = eco2
ECO2_FLOW_WORK = $(ECO2_WORK)/flow
ECO2_RESULTS   = $(ECO2_FLOW_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/$(ECO2_VARIANT)
ECO2_REPORTS   = $(ECO2_FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN_TOP)/$(ECO2_VARIANT)
ECO2_LOGS      = $(ECO2_FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN_TOP)/$(ECO2_VARIANT)
ECO2_FINAL     = $(ECO2_WORK)/$(DESIGN_TOP)_eco2
ECO2_THREADS   = 8

# Groups of new flops on one new leaf span at most this across (half
# perimeter, um), the largest leaf of release 1.0 in the unit
ECO2_LEAF_SPAN = 128

# Nets whose coupling to a port path grew by more than this since release
# 1.0 (fF) are spaced and routed again
ECO2_COUPLING_THRESHOLD = 0.2

ECO2_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO2_FLOW_WORK) FLOW_VARIANT=$(ECO2_VARIANT) \
                 OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ECO2_THREADS) \
                 SYNTH_NETLIST_FILES=$(ECO_SYNTH_NETLIST) SLICE_PLACEMENT_SITES_TCL=$(SLICE_SITES)
ECO2_LAYOUT_ENV = ECO_START_DB=$(ECO1_FINAL).odb ECO_FLOPS=$(ECO1_DIR)/changes.txt \
                  ECO_PREFIX=$(ECO2_PREFIX) ECO1_PREFIX=$(ECO_PREFIX) ECO_LEAF_SPAN=$(ECO2_LEAF_SPAN) \
                  ECO_CHANGES=$(ECO2_WORK)/changes.txt ECO_BASE_SPEF=$(HANDOFF_SPEF) \
                  COUPLING_SCRIPT=$(PROJECT_DIR)/scripts/coupling_nets.py PYTHON=$(PYTHON) \
                  ECO_COUPLING_THRESHOLD=$(ECO2_COUPLING_THRESHOLD)

# As eco_stage, with the hashes kept in build/eco2
define eco2_stage
	@mkdir -p $(ECO2_WORK)
	@cd $(PROJECT_DIR) && hash=$$( (cat $(2); echo '$(5)') | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(ECO2_WORK)/$(1).sha256 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	    rm -f $(ECO2_WORK)/$(1).sha256; \
	    start=$$(date +%s); \
	    ( $(4) ) || exit 1; \
	    echo "$$hash" > $(ECO2_WORK)/$(1).sha256; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: eco2_layout

# ECO 1's stage leaves its database, netlist and change list, which are
# the inputs here; its hash file stands for all of them.
eco2_layout: eco1_layout $(HANDOFF_SPEF)
	$(call eco2_stage,eco2_layout,$(ECO1_DIR)/eco1_layout.sha256 $(ECO1_DIR)/changes.txt $(FLOW_CONFIG) $(SDC) \
	    $(addprefix $(PROJECT_DIR)/flow/,eco2_layout.tcl layer_rc.tcl) $(PROJECT_DIR)/eco/eco2.mk \
	    $(PROJECT_DIR)/scripts/coupling_nets.py $(FLOW_WORK)/final.sha256,$(ECO2_FINAL).def,\
	    rm -rf $(ECO2_FLOW_WORK) && mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS) && \
	    { $(ECO2_LAYOUT_ENV) $(ECO2_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco2_layout.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco2 > /dev/null || { tail -20 $(ECO2_LOGS)/6_0_eco2.log; exit 1; } } && \
	    cp $(FLOW_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc && \
	    $(ECO2_FLOW_MAKE) do-6_report do-gds > $(ECO2_LOGS)/6_finish.log 2>&1 && \
	    cp $(ECO2_RESULTS)/6_final.odb $(ECO2_FINAL).odb && \
	    for file in gds v spef def; do cp $(ECO2_RESULTS)/6_final.$$file $(ECO2_FINAL).$$file || exit 1; done && \
	    cp $(ECO1_CHAINS) $(ECO2_WORK)/scan_chains.rpt,\
	    $(ECO2_LEAF_SPAN) $(ECO2_COUPLING_THRESHOLD))
