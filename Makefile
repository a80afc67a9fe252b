# ----------------------------------------------------------------------------
# Makefile : build targets of Conger-MPE
# ----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/simulation.mk
include $(PROJECT_DIR)/tools/equivalence.mk
include $(PROJECT_DIR)/tools/scan_shift.mk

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
SYNTH_DIR    ?= $(PROJECT_DIR)/build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

FLOW_WORK    ?= $(PROJECT_DIR)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN_TOP)/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN_TOP)/base
FLOW_CONFIG  ?= $(PROJECT_DIR)/flow/config.mk

# A derivative's settings file includes the base settings and overrides some
# of them, and both count as its settings.
FLOW_SETTINGS_FILES ?= $(FLOW_CONFIG)
FLOW_MAKE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
                OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
                SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) SLICE_PLACEMENT_SITES_TCL=$(SLICE_SITES)

STAGE_DEFS       = $(addprefix $(FLOW_WORK)/$(DESIGN_TOP)_,place.def cts.def route.def final.def)
MACRO_HALO       = $(call flow_value,MACRO_PLACE_HALO)
PORT_REGISTERS   = $(call flow_value,PORT_REGISTERS)
SLICE_SITES      = $(FLOW_WORK)/slice_sites.tcl
SLICE_CSV        = $(FLOW_WORK)/slice_sites.csv

# A hook that the settings put ahead of the floorplan's repair is an input of
# that stage too
FLOORPLAN_HOOK   = $(subst $$(FLOW_DIR),$(PROJECT_DIR)/flow,$(call flow_value,PRE_FLOORPLAN_TCL))
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC) $(PROJECT_DIR)/tools/tools.mk \
                   $(addprefix $(PROJECT_DIR)/flow/,layer_rc.tcl make_tracks.tcl pin_placement.tcl \
                   scan_replace.tcl macro_placement.tcl tapcell.tcl pdn.tcl) $(FLOORPLAN_HOOK)
SLICES_INPUTS    = $(FLOW_WORK)/floorplan.sha256 $(PROJECT_DIR)/scripts/slice_placement.py
# So is the LEF whose pins a level keeps
PLACE_HOOK       = $(subst $$(PROJECT_DIR),$(PROJECT_DIR),$(call flow_value,RELEASED_PINS_LEF))
PLACE_INPUTS     = $(FLOW_WORK)/floorplan.sha256 $(FLOW_WORK)/slices.sha256 $(SLICE_SITES) \
                   $(PROJECT_DIR)/tools/tools.mk \
                   $(addprefix $(PROJECT_DIR)/flow/,slice_placement.tcl scan_stitch.tcl \
                   global_place_setup.tcl fanout_trees.tcl release_channels.tcl released_pins.tcl) $(PLACE_HOOK)
CTS_INPUTS       = $(FLOW_WORK)/place.sha256 $(PROJECT_DIR)/flow/post_cts.tcl
GRT_INPUTS       = $(FLOW_WORK)/cts.sha256 $(PROJECT_DIR)/flow/global_route_layers.tcl
ROUTE_INPUTS     = $(FLOW_WORK)/grt.sha256
FINAL_INPUTS     = $(FLOW_WORK)/route.sha256

# FLOW_LEAN=1 keeps in the results only what the next stage reads: each
# stage removes its intermediate databases and the database of the stage
# before, and the final stage keeps the netlists and the DEFs of placement
# and final only. CI builds four layouts side by side on a disk of its own
# and sets it; a stage then runs again from the netlist on the next build.
# Without it every database stays, so that a stage can run again from the
# one before.
FLOW_LEAN ?=
lean_remove = $(if $(FLOW_LEAN),rm -f $(addprefix $(FLOW_RESULTS)/,$(1)) $(2),true)

# $(1) stage database, $(2) DEF. Sign-off, the checks and the picture read
# the layout as DEF.
define export_def
	FLOW_DB=$(FLOW_RESULTS)/$(1) FLOW_DEF=$(FLOW_WORK)/$(DESIGN_TOP)_$(2).def \
	$(LAYOUT_CMD) $(PROJECT_DIR)/flow/export_def.tcl > $(FLOW_WORK)/export_$(2).log 2>&1
endef

# Lines of the sections of the flow settings whose titles begin with the
# given words, so that a stage runs again only when its own settings change.
# The lines ahead of the first section go with Netlist.
flow_settings = awk -v want='$(1)' 'FNR == 1 { keep = want ~ /Netlist/; ruler = 0 } \
                /^\# =+$$/ { ruler = !ruler; next } \
                ruler { title = $$2; sub(/,$$/, "", title); \
                        keep = index("|" want "|", "|" title "|") > 0; next } keep' $(FLOW_SETTINGS_FILES)

# $(1) stage, $(2) inputs, $(3) output, $(4) commands, $(5) settings that
# count as inputs, $(6) a command whose output counts as input. The commands
# run when the output is missing or the hash of the inputs differs from the
# last run.
define run_stage
	@mkdir -p $(FLOW_WORK)
	@hash=$$( (cat $(2); echo '$(5)'; $(or $(6),true)) | sha256sum | cut -d' ' -f1); \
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

.PHONY: synth floorplan slices place cts grt route final picture check_floorplan check_slices clean_flow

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
	    $(LAYOUT_CMD) $(PROJECT_DIR)/flow/export_def.tcl && \
	    $(call lean_remove,1_synth.odb 2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
	    2_4_floorplan_pdn.odb),,\
	    $(call flow_settings,Netlist|Floorplan|Scan))

# Bit-ordered sites of the datapath registers, planned on the floorplan with
# its scan flops, and placed before the first global placement
slices: floorplan
	$(call run_stage,slices,$(SLICES_INPUTS),$(SLICE_SITES),\
	    $(PYTHON) $(PROJECT_DIR)/scripts/slice_placement.py \
	    --def $(FLOW_WORK)/$(DESIGN_TOP)_floorplan.def \
	    $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) \
	    --halo $(MACRO_HALO) $(foreach entry,$(PORT_REGISTERS),--port-registers $(entry)) \
	    --tcl $(SLICE_SITES) --sites $(SLICE_CSV),\
	    $(PORT_REGISTERS))

place: slices
	$(call run_stage,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,\
	    rm -f $(STAGE_DEFS) && \
	    $(FLOW_MAKE) do-place && \
	    $(call export_def,3_place.odb,place) && \
	    IMAGE_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" IMAGE_DEF=$(FLOW_WORK)/$(DESIGN_TOP)_place.def \
	    IMAGE_PNG=$(FLOW_WORK)/$(DESIGN_TOP)_place.png IMAGE_WIDTH=3000 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(PROJECT_DIR)/flow/save_image.tcl \
	    > $(FLOW_WORK)/save_image.log 2>&1 && \
	    $(call lean_remove,2_floorplan.odb 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb \
	    3_4_place_resized.odb 3_5_place_dp.odb),,\
	    $(call flow_settings,Scan|Placement))

# Clock tree, with the timing repair behind it
cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,\
	    rm -f $(wordlist 2,4,$(STAGE_DEFS)) && \
	    $(FLOW_MAKE) do-cts && \
	    $(call export_def,4_cts.odb,cts) && \
	    $(call lean_remove,3_place.odb 4_1_cts.odb),,\
	    $(call flow_settings,Clock))

# Global route and the repairs on its parasitics. The router writes a
# congestion report only where it leaves overflow, and detailed routing does
# not start on one. The snapshots that it writes every fifth extra iteration
# (congestion-N.rpt) do not count, since the later iterations may clear them.
grt: cts
	$(call run_stage,grt,$(GRT_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,\
	    rm -f $(wordlist 3,4,$(STAGE_DEFS)) $(FLOW_REPORTS)/congestion*.rpt && \
	    $(FLOW_MAKE) do-grt && \
	    $(call lean_remove,4_cts.odb),,\
	    $(call flow_settings,Routing))

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,\
	    rm -f $(wordlist 4,4,$(STAGE_DEFS)) && \
	    { ! find $(FLOW_REPORTS) -maxdepth 1 -name 'congestion*.rpt' ! -name 'congestion-[0-9]*.rpt' | grep -q . || \
	      { echo "route: the global route overflowed"; exit 1; } } && \
	    $(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    $(call export_def,5_route.odb,route) && \
	    $(call lean_remove,5_1_grt.odb 5_2_route.odb 5_3_fillcell.odb route.guide),,\
	    $(call flow_settings,Routing))

# Final database, GDS and the DEF that sign-off reads
final: route
	$(call run_stage,final,$(FINAL_INPUTS),$(FLOW_WORK)/$(DESIGN_TOP)_final.def,\
	    $(FLOW_MAKE) do-finish && \
	    $(call lean_remove,5_route.odb 6_1_fill.odb 6_final.odb 6_final.spef) && \
	    $(FLOW_MAKE) do-gds && \
	    cp $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/$(DESIGN_TOP)_final.def && \
	    $(call lean_remove,6_1_merged.gds 6_final.gds 6_final.def,$(wordlist 2,3,$(STAGE_DEFS))))

# Small picture of the routed block for the README
LAYOUT_PNG ?= $(PROJECT_DIR)/doc/layout.png

picture: final
	IMAGE_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" IMAGE_DEF=$(FLOW_WORK)/$(DESIGN_TOP)_final.def \
	IMAGE_PNG=$(LAYOUT_PNG) IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(PROJECT_DIR)/flow/save_image.tcl \
	> $(FLOW_WORK)/picture.log 2>&1

# Floorplan picture for the README: cells coloured by unit, the SRAMs and
# the planned regions, without wiring. PICTURE_DEF selects another layout,
# such as the ECO's.
PICTURE_DEF ?= $(FLOW_WORK)/$(DESIGN_TOP)_final.def
PICTURE_PNG ?= $(PROJECT_DIR)/doc/floorplan.png

.PHONY: floorplan_picture
floorplan_picture:
	@test -f "$(PICTURE_DEF)" || { echo "floorplan_picture: no $(PICTURE_DEF)"; exit 1; }
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 \
	$(KLAYOUT_PYTHON) $(PROJECT_DIR)/scripts/floorplan_picture.py --def $(PICTURE_DEF) \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) --settings $(FLOW_SETTINGS_FILES) --png $(PICTURE_PNG)

# Every scripted register against its planned site, in the DEF of the latest
# stage that was built
SLICE_DEF ?= $(lastword $(wildcard $(STAGE_DEFS)))

check_slices:
	@test -n "$(SLICE_DEF)" || { echo "check_slices: no placed DEF in $(FLOW_WORK)"; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/slice_check.py --def $(SLICE_DEF) --sites $(SLICE_CSV)

# The project's own check of the placed design against the floorplan
FLOORPLAN_CHECK_DEF     ?= $(FLOW_WORK)/$(DESIGN_TOP)_place.def
FLOORPLAN_CHECK_OPTIONS ?=
LIMITS_FILE             ?= $(PROJECT_DIR)/signoff/$(DESIGN_TOP).limits.toml

check_floorplan:
	$(PYTHON) $(PROJECT_DIR)/scripts/floorplan_check.py --def $(FLOORPLAN_CHECK_DEF) $(FLOORPLAN_CHECK_OPTIONS) \
	    --settings $(FLOW_SETTINGS_FILES) --limits $(LIMITS_FILE) \
	    --lef $(CELL_LEFS) $(SRAM_LEFS)

# Cell area of each region in the synthesized netlist, every flop as its
# scan twin, from which the floorplan document sizes the regions
.PHONY: region_area
region_area: synth
	$(PYTHON) $(PROJECT_DIR)/scripts/region_area.py --netlist $(SYNTH_NETLIST) \
	    --liberty $(firstword $(SLOW_LIBERTY))

clean_flow:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)

# ============================================================================
# Own checks of the layout
# ============================================================================

FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check_topmetal2 random_start
check_topmetal2:
	$(KLAYOUT_PYTHON) $(PROJECT_DIR)/scripts/topmetal2_check.py --top $(DESIGN_TOP) $(FINAL_GDS)

random_start:
	$(PROJECT_DIR)/scripts/random_start.sh

# Worst setup and hold of the final database in each mode and corner, on the
# flow's own extraction unless a corner's parasitics are given, to hold the
# flow's repairs against sign-off
MODE_TIMING_DIR    ?= $(PROJECT_DIR)/build/mode_timing
MODE_TIMING_SOURCE ?= $(FLOW_RESULTS)/6_final
MODE_TIMING_SPEF_slow ?=
MODE_TIMING_SPEF_fast ?=

.PHONY: mode_timing
mode_timing:
	@mkdir -p $(MODE_TIMING_DIR)
	@for corner in slow fast; do \
	    for mode in func shift capture; do \
	        report=$(MODE_TIMING_DIR)/$${mode}_$${corner}.rpt; \
	        liberty="$(SLOW_LIBERTY)"; [ $$corner = fast ] && liberty="$(FAST_LIBERTY)"; \
	        spef=$(MODE_TIMING_SOURCE).spef; \
	        [ $$corner = slow ] && [ -n "$(MODE_TIMING_SPEF_slow)" ] && spef=$(MODE_TIMING_SPEF_slow); \
	        [ $$corner = fast ] && [ -n "$(MODE_TIMING_SPEF_fast)" ] && spef=$(MODE_TIMING_SPEF_fast); \
	        TIMING_DB=$(MODE_TIMING_SOURCE).odb TIMING_SPEF=$$spef \
	        TIMING_SDC=$(SDC) TIMING_LIBERTY="$$liberty" TIMING_MODE=$$mode TIMING_REPORT=$$report \
	        $(LAYOUT_CMD) $(PROJECT_DIR)/flow/mode_timing.tcl > $$report.log 2>&1 \
	            || { tail -20 $$report.log; exit 1; }; \
	        grep -Eq '^setup -?[0-9]+[.][0-9]+$$' $$report && grep -Eq '^hold +-?[0-9]+[.][0-9]+$$' $$report \
	            || { echo "mode_timing: no slack in $$report"; exit 1; }; \
	        printf '%-8s %-5s setup %8s ns  hold %8s ns\n' $$mode $$corner \
	            $$(awk '$$1 == "setup" { print $$2 }' $$report) $$(awk '$$1 == "hold" { print $$2 }' $$report); \
	    done; \
	done

# ============================================================================
# Sign-off
# ============================================================================

# Every level from the committed files, the hand-off views, then the sign-off
# command and the project's own checks: release 1.3, the derivative's
# release 2.1 and the two levels of version 3, whose LEF pins must equal
# those of releases 1.2 and 2.0. The views are built ahead of the sign-off
# run, which holds the committed ones to them. A failing step stops the
# rest, and a check that signoff/pending lists is reported as a miss.
# Releases 1.0 to 1.2 and 2.0 are signed off at the commit of release 3.0
# (run record R28), where ECO 1 and ECO 2 still run.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	rm -rf $(PROJECT_DIR)/build/flow $(SYNTH_DIR) $(HANDOFF_DIR) $(ECO1_DIR) $(REL13_DIR) $(MPE3_DIR) \
	    $(PROJECT_DIR)/$(V3_TREE) $(V3_DIR) $(V3MPE3_DIR)
	$(MAKE) engine_counts || { grep -q '^engine_counts ' $(PROJECT_DIR)/signoff/pending && \
	    echo "engine_counts: a miss that signoff/pending lists"; }
	$(MAKE) rel13_final
	$(MAKE) rel13_handoff
	signoff run $(SIGNOFF_FLAGS) $(REL13_CONFIG) | tee $(PROJECT_DIR)/build/signoff_conger_mpe_1_3.log
	grep -q '^SIGNOFF PASS' $(PROJECT_DIR)/build/signoff_conger_mpe_1_3.log
	$(MAKE) rel13_checks
	$(MAKE) mpe3_final
	$(MAKE) mpe3_handoff
	signoff run $(SIGNOFF_FLAGS) $(MPE3_CONFIG) | tee $(PROJECT_DIR)/build/signoff_conger_mpe3.log
	grep -Eq '^SIGNOFF (PASS|OPEN)' $(PROJECT_DIR)/build/signoff_conger_mpe3.log
	@grep -q '^SIGNOFF OPEN' $(PROJECT_DIR)/build/signoff_conger_mpe3.log && \
	    echo "conger_mpe3: SIGNOFF OPEN, listed misses of signoff/pending stand" || true
	$(MAKE) mpe3_checks
	$(MAKE) v3_final
	$(MAKE) v3_handoff
	signoff run $(SIGNOFF_FLAGS) $(V3_CONFIG) | tee $(PROJECT_DIR)/build/signoff_conger_mpe_v3.log
	grep -Eq '^SIGNOFF (PASS|OPEN)' $(PROJECT_DIR)/build/signoff_conger_mpe_v3.log
	@grep -q '^SIGNOFF OPEN' $(PROJECT_DIR)/build/signoff_conger_mpe_v3.log && \
	    echo "conger_mpe_v3: SIGNOFF OPEN, listed misses of signoff/pending stand" || true
	$(MAKE) v3_checks v3_lef_pins
	$(MAKE) v3mpe3_final
	$(MAKE) v3mpe3_handoff
	signoff run $(SIGNOFF_FLAGS) $(V3MPE3_CONFIG) | tee $(PROJECT_DIR)/build/signoff_conger_mpe3_v3.log
	grep -Eq '^SIGNOFF (PASS|OPEN)' $(PROJECT_DIR)/build/signoff_conger_mpe3_v3.log
	@grep -q '^SIGNOFF OPEN' $(PROJECT_DIR)/build/signoff_conger_mpe3_v3.log && \
	    echo "conger_mpe3_v3: SIGNOFF OPEN, listed misses of signoff/pending stand" || true
	$(MAKE) v3mpe3_checks v3mpe3_lef_pins

# The kit's extra DRC rules on the final GDS, which sign-off leaves out at
# this size. They take over an hour on one core, so they run outside CI and
# outside make signoff, from a copy of the configuration that turns them on.
EXTRA_RULES_DIR    = $(PROJECT_DIR)/build/extra_rules
EXTRA_RULES_CONFIG = $(PROJECT_DIR)/signoff/conger_mpe.toml

.PHONY: extra_rules
extra_rules:
	@test -s $(FINAL_GDS) || { echo "extra_rules: no $(FINAL_GDS), run make final"; exit 1; }
	mkdir -p $(EXTRA_RULES_DIR)
	sed 's/^extra_rules *= *false/extra_rules = true/' $(EXTRA_RULES_CONFIG) \
	    > $(EXTRA_RULES_DIR)/$(notdir $(EXTRA_RULES_CONFIG))
	grep -q '^extra_rules = true' $(EXTRA_RULES_DIR)/$(notdir $(EXTRA_RULES_CONFIG))
	cd $(PROJECT_DIR) && signoff run $(EXTRA_RULES_DIR)/$(notdir $(EXTRA_RULES_CONFIG)) --only drc \
	    --out $(EXTRA_RULES_DIR)/signoff | tee $(EXTRA_RULES_DIR)/signoff.log
	grep -q '^PASS  drc ' $(EXTRA_RULES_DIR)/signoff.log

# The same on release 1.2's GDS
extra_rules_eco2:
	$(MAKE) extra_rules FINAL_GDS=$(PROJECT_DIR)/build/eco2/$(DESIGN_TOP)_eco2.gds \
	    EXTRA_RULES_CONFIG=$(PROJECT_DIR)/signoff/conger_mpe_eco2.toml EXTRA_RULES_DIR=$(PROJECT_DIR)/build/extra_rules_eco2

# ============================================================================
# Hand-off views
# ============================================================================

# The views for the chip top are read from the routed database as it lies, so
# the flow must have reached final. Each timed view is written in a session
# of its own with one corner loaded, since a second corner would give the
# fast view the slow clock-to-output.
HANDOFF_DIR    ?= $(PROJECT_DIR)/build/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_SOURCE  = $(FLOW_RESULTS)/6_final
HANDOFF_SPEF    = $(HANDOFF_DIR)/$(DESIGN_TOP).spef
HANDOFF_SPEF_slow = $(HANDOFF_DIR)/$(DESIGN_TOP)_$(CORNER_slow).spef
HANDOFF_SPEF_fast = $(HANDOFF_DIR)/$(DESIGN_TOP)_$(CORNER_fast).spef
HANDOFF_MODES   = func shift capture
HANDOFF_CORNERS = slow fast

FAST_LIBERTY    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
CORNER_slow     = slow_1p08V_125C
CORNER_fast     = fast_1p32V_m40C
LIBERTY_slow    = $(SLOW_LIBERTY)
LIBERTY_fast    = $(FAST_LIBERTY)
RC_RULES        = $(PLATFORM_DIR)/rcx_patterns.rules

# The timing models leave the input drivers to the chip, so they are written
# from a copy of the constraints without set_driving_cell. Their mode leaves
# scan_en and test_mode free, which gives one model the arcs of every mode.
HANDOFF_MODEL_SDC  = $(HANDOFF_WORK)/$(DESIGN_TOP)_models.sdc
HANDOFF_MODEL_MODE = flow

flow_value = $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_SETTINGS_FILES) | tail -n 1)

# $(1) view, $(2) file in the hand-off folder, $(3) mode, $(4) constraints,
# $(5) corner
define handoff_session
	HANDOFF_VIEW=$(1) HANDOFF_OUTPUT=$(HANDOFF_DIR)/$(2) HANDOFF_LIBRARY=$(basename $(2)) \
	HANDOFF_DB=$(HANDOFF_SOURCE).odb HANDOFF_SPEF=$(HANDOFF_SPEF_$(5)) \
	HANDOFF_TECH_LEF=$(firstword $(CELL_LEFS)) HANDOFF_RCX_RULES=$(RC_RULES) \
	HANDOFF_MODE=$(3) HANDOFF_SDC=$(4) HANDOFF_LIBERTY="$(LIBERTY_$(5))" \
	$(LAYOUT_CMD) $(PROJECT_DIR)/flow/handoff.tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

# $(1) corner
define clock_session
	CLOCK_DB=$(HANDOFF_SOURCE).odb CLOCK_SPEF=$(HANDOFF_SPEF_$(1)) CLOCK_SDC=$(SDC) \
	CLOCK_LIBERTY="$(LIBERTY_$(1))" CLOCK_CORNER=$(CORNER_$(1)) \
	CLOCK_REPORT=$(HANDOFF_DIR)/clock_$(CORNER_$(1)).rpt \
	WEST_LOGIC_WIDTH=$(call flow_value,WEST_LOGIC_WIDTH) \
	MEMORY_COLUMN_WIDTH=$(call flow_value,MEMORY_COLUMN_WIDTH) \
	ENGINE_SLICE_WIDTH=$(call flow_value,ENGINE_SLICE_WIDTH) \
	$(LAYOUT_CMD) $(PROJECT_DIR)/flow/clock_report.tcl > $(HANDOFF_WORK)/clock_$(1).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/clock_$(1).log; exit 1; }
endef

.PHONY: handoff clock_report

# One extraction of the routed database at the kit's rules. The corners take
# its capacitance 12% high at the slow corner and 12% low at the fast one, as
# sign-off times them, by the unit of capacitance alone.
# The releases of conger_mpe take the layout tool's extractor. A block
# given HANDOFF_EXTRACTOR=signoff takes OpenROAD's, on the routed DEF with
# the cut resistances of the technology LEF, as sign-off extracts it, since
# the layout tool's reads 4% more capacitance (run record R13).
HANDOFF_EXTRACTOR ?= layout

$(HANDOFF_SPEF): $(HANDOFF_SOURCE).odb $(PROJECT_DIR)/flow/handoff.tcl $(PROJECT_DIR)/flow/extract_def.tcl
	mkdir -p $(HANDOFF_WORK)
ifeq ($(HANDOFF_EXTRACTOR),signoff)
	EXTRACT_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" EXTRACT_DEF=$(HANDOFF_SOURCE).def EXTRACT_RULES=$(RC_RULES) \
	EXTRACT_OUTPUT=$@ \
	$(EXTRACT_EXE) -exit -no_init -no_splash -threads $(NUM_CORES) $(PROJECT_DIR)/flow/extract_def.tcl \
	    > $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; rm -f $@; exit 1; }
else
	$(call handoff_session,parasitics,$(DESIGN_TOP).spef)
endif
	grep -q '^\*C_UNIT 1 PF$$' $@ || { echo "handoff: $@ has another unit of capacitance"; rm -f $@; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $@ > $(HANDOFF_SPEF_slow)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $@ > $(HANDOFF_SPEF_fast)

handoff: $(HANDOFF_SPEF)
	@for file in def gds v; do \
	    test -f $(HANDOFF_SOURCE).$$file || { echo "handoff: no $(HANDOFF_SOURCE).$$file, run make final"; exit 1; }; \
	done
	rm -f $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.gds .v .lef _*.sdc _*.lib)

	cp $(HANDOFF_SOURCE).gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(HANDOFF_SOURCE).v   $(HANDOFF_DIR)/$(DESIGN_TOP).v

	$(call handoff_session,abstract,$(DESIGN_TOP).lef)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,constraints,$(DESIGN_TOP)_$(mode).sdc,$(mode),$(SDC),slow) &&) true

	sed '/^[[:space:]]*set_driving_cell/d' $(SDC) > $(HANDOFF_MODEL_SDC)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,model,$(DESIGN_TOP)_$(CORNER_$(corner)).lib,$(HANDOFF_MODEL_MODE),$(HANDOFF_MODEL_SDC),$(corner)) &&) true

	$(PYTHON) $(PROJECT_DIR)/scripts/handoff_stamp.py --banner '$(LAYOUT_BANNER)' $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES))
	$(PYTHON) $(PROJECT_DIR)/scripts/handoff_check.py --top $(DESIGN_TOP) --def $(HANDOFF_SOURCE).def \
	    --banner '$(LAYOUT_BANNER)' \
	    --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(CORNER_$(corner)).lib) \
	    --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v --spef $(HANDOFF_SPEF) \
	    --sdc $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc) \
	    --gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_SOURCE).gds

# The abstract, the models and the constraints are committed under views/,
# and sign-off holds them to the ones just built. Copy only views built from
# the current routed database.
VIEWS_DIR ?= $(PROJECT_DIR)/views
VIEW_FILES = $(DESIGN_TOP).lef \
             $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_TOP)_$(CORNER_$(corner)).lib) \
             $(foreach mode,$(HANDOFF_MODES),$(DESIGN_TOP)_$(mode).sdc)

.PHONY: views
views:
	@for file in $(VIEW_FILES); do \
	    test $(HANDOFF_DIR)/$$file -nt $(HANDOFF_SOURCE).odb || \
	    { echo "views: $(HANDOFF_DIR)/$$file is missing or older than the routed database, run make handoff"; exit 1; }; \
	done
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) $(VIEWS_DIR)/

# The models' port arcs against the last sign-off run, which is only read,
# and against the flat block on the hand-off parasitics
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff/$(DESIGN_TOP)

.PHONY: model_compare
model_compare:
	$(PYTHON) $(PROJECT_DIR)/scripts/model_compare.py --signoff $(SIGNOFF_OUT) --def $(HANDOFF_SOURCE).def \
	    --models $(HANDOFF_DIR) \
	    $(foreach corner,$(HANDOFF_CORNERS),--corner $(CORNER_$(corner)) $(LIBERTY_$(corner))) \
	    --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v --spef '$(HANDOFF_DIR)/$(DESIGN_TOP)_{corner}.spef' $(MODEL_COMPARE_OPTIONS) \
	    > $(HANDOFF_WORK)/model_compare.txt; status=$$?; cat $(HANDOFF_WORK)/model_compare.txt; exit $$status

# Latency and skew of the clocks by region and at the SRAMs, and the largest
# slew on the trees, at each corner in the functional mode. Sign-off counts
# only the registers.
clock_report: $(HANDOFF_SPEF)
	$(foreach corner,$(HANDOFF_CORNERS),$(call clock_session,$(corner)) &&) true
	@cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/clock_$(CORNER_$(corner)).rpt)

# Clock, reset and scan-enable nets of the flops that an ECO added, their
# depth in buffers against their neighbours', and the sinks of given nets
ATTACH_SOURCE  ?= $(PROJECT_DIR)/build/eco1/$(DESIGN_TOP)_eco1
ATTACH_HANDOFF ?= $(PROJECT_DIR)/build/eco1/handoff
ATTACH_FLOPS   ?= $(PROJECT_DIR)/build/eco1/changes.txt
ATTACH_NETS    ?= clknet_leaf_107_clk clknet_leaf_375_clk
ATTACH_REPORT  ?= $(PROJECT_DIR)/build/eco1/attachment.rpt

.PHONY: attachment_report
attachment_report:
	ATTACH_DB=$(ATTACH_SOURCE).odb ATTACH_SPEF=$(ATTACH_HANDOFF)/$(DESIGN_TOP)_$(CORNER_slow).spef \
	ATTACH_SDC=$(SDC) ATTACH_LIBERTY="$(LIBERTY_slow)" ATTACH_FLOPS=$(ATTACH_FLOPS) \
	ATTACH_NETS="$(ATTACH_NETS)" ATTACH_REPORT=$(ATTACH_REPORT) \
	$(LAYOUT_CMD) $(PROJECT_DIR)/flow/attachment_report.tcl > $(ATTACH_REPORT).log 2>&1 \
	|| { tail -20 $(ATTACH_REPORT).log; exit 1; }
	@cat $(ATTACH_REPORT)

# ============================================================================
# ECO 1
# ============================================================================

# Release 1.0's sources stay as they are. The ECO's changes of RTL, bench,
# cases and model are patches in eco/, applied in name order to a copy of
# the frozen tree, and its design file names the copy from the root.
ECO1_DIR      = $(PROJECT_DIR)/build/eco1
ECO1_TREE     = build/eco1/tree
ECO1_DESIGN   = build/eco1/design.json
ECO1_PATCHES  = $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO1_SOURCES  = rtl tb model tests design.json

.PHONY: eco1_tree
eco1_tree:
	@test -n "$(ECO1_PATCHES)" || { echo "eco1_tree: no patch in eco/"; exit 1; }
	rm -rf $(PROJECT_DIR)/$(ECO1_TREE)
	mkdir -p $(PROJECT_DIR)/$(ECO1_TREE)
	cd $(PROJECT_DIR) && cp -r $(ECO1_SOURCES) $(ECO1_TREE)/
	find $(PROJECT_DIR)/$(ECO1_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO1_PATCHES); do \
	    echo "eco1_tree: $$(basename $$patch)"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(PROJECT_DIR)/$(ECO1_TREE) < $$patch || \
	        { echo "eco1_tree: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@! find $(PROJECT_DIR)/$(ECO1_TREE) -name '*.rej' | grep . || { echo "eco1_tree: rejected hunks"; exit 1; }
	cd $(PROJECT_DIR) && $(PYTHON) scripts/eco_design.py --tree $(ECO1_TREE) --output $(ECO1_DESIGN)

# The ECO's database, GDS, netlist, parasitics and scan chains, from its
# layout stage
ECO1_FINAL    = $(ECO1_DIR)/$(DESIGN_TOP)_eco1
ECO1_CHAINS   = $(ECO1_DIR)/scan_chains.rpt
ECO1_HANDOFF  = $(ECO1_DIR)/handoff
ECO1_VIEWS    = $(PROJECT_DIR)/views/eco1

include $(PROJECT_DIR)/eco/eco.mk
include $(PROJECT_DIR)/eco/eco2.mk

.PHONY: eco1 eco1_handoff eco1_views eco1_checks

eco1: eco1_tree
	$(MAKE) eco1_layout
	$(MAKE) eco1_figures

# Cells added, removed, resized and moved, nets rerouted and slack by mode
# and corner against the start. The sign-off configuration's list of start
# cells that the ECO may remove must be the one written here.
ECO1_CONFIG = $(PROJECT_DIR)/signoff/conger_mpe_eco1.toml

.PHONY: eco1_figures
eco1_figures:
	$(MAKE) mode_timing MODE_TIMING_DIR=$(ECO1_DIR)/mode_timing_start
	$(MAKE) mode_timing MODE_TIMING_SOURCE=$(ECO1_FINAL) MODE_TIMING_DIR=$(ECO1_DIR)/mode_timing
	$(PYTHON) $(PROJECT_DIR)/scripts/eco_figures.py --start $(FLOW_WORK)/$(DESIGN_TOP)_final.def \
	    --final $(ECO1_FINAL).def --timing-start $(ECO1_DIR)/mode_timing_start \
	    --timing-final $(ECO1_DIR)/mode_timing --report $(ECO1_DIR)/eco_figures.rpt \
	    --toml $(ECO1_DIR)/frozen_except.toml
	sed -n '/^# BEGIN frozen exceptions/,/^# END frozen exceptions/p' $(ECO1_CONFIG) | sed '1d;$$d' \
	    | diff - $(ECO1_DIR)/frozen_except.toml > $(ECO1_DIR)/frozen_except.diff \
	    || { echo "eco1_figures: the exceptions in $(ECO1_CONFIG) differ from $(ECO1_DIR)/frozen_except.toml"; exit 1; }

eco1_handoff:
	$(MAKE) handoff HANDOFF_SOURCE=$(ECO1_FINAL) HANDOFF_DIR=$(ECO1_HANDOFF)

eco1_views:
	$(MAKE) views HANDOFF_SOURCE=$(ECO1_FINAL) HANDOFF_DIR=$(ECO1_HANDOFF) VIEWS_DIR=$(ECO1_VIEWS)

# The project's own checks on the ECO's layout, as on release 1.0's. The
# floorplan check reads the routed database against the one the ECO started
# from, and the simulations take the patched tree and its cases. The first
# five need the layout alone, and CI runs them.
.PHONY: eco1_layout_checks
eco1_layout_checks:
	$(MAKE) check_floorplan FLOORPLAN_CHECK_DEF=$(ECO1_FINAL).def \
	    FLOORPLAN_CHECK_OPTIONS="--start $(FLOW_WORK)/$(DESIGN_TOP)_final.def --placed $(FLOW_WORK)/$(DESIGN_TOP)_place.def"
	$(MAKE) check_slices SLICE_DEF=$(ECO1_FINAL).def
	$(MAKE) check_topmetal2 FINAL_GDS=$(ECO1_FINAL).gds
	$(MAKE) equivalence DESIGN_JSON=$(ECO1_DESIGN) EQUIV_NETLIST=$(ECO1_FINAL).v \
	    EQUIV_SYNTH=$(ECO1_DIR)/synth/$(DESIGN_TOP).v EQUIV_WORK=$(ECO1_DIR)/equivalence
	$(MAKE) scan_shift SCAN_NETLIST=$(ECO1_FINAL).v SCAN_CHAINS=$(ECO1_CHAINS) SCAN_WORK=$(ECO1_DIR)/scan

eco1_checks: eco1_layout_checks
	$(MAKE) xcheck DESIGN_JSON=$(ECO1_DESIGN) SIM_WORK=$(ECO1_DIR)/simulation
	DESIGN=$(ECO1_DESIGN) WORK=$(ECO1_DIR)/random_start $(PROJECT_DIR)/scripts/random_start.sh
	$(MAKE) clock_gates DESIGN_JSON=$(ECO1_DESIGN) TESTBENCH=$(ECO1_TREE)/tb/conger_mpe_tb.sv \
	    GATE_CASES=$(ECO1_TREE)/tests/cases SIM_WORK=$(ECO1_DIR)/simulation
	$(MAKE) mode_timing MODE_TIMING_SOURCE=$(ECO1_FINAL) MODE_TIMING_DIR=$(ECO1_DIR)/mode_timing
	$(MAKE) clock_report HANDOFF_SOURCE=$(ECO1_FINAL) HANDOFF_DIR=$(ECO1_HANDOFF)

# ============================================================================
# ECO 2
# ============================================================================

# ECO 2 moves the clock, reset and scan-enable pins of ECO 1's flops onto
# the trees as the trees were built, on ECO 1's routed database. It changes
# no RTL, so the design, the patched tree and the netlist are ECO 1's.
ECO2_DIR     = $(PROJECT_DIR)/build/eco2
ECO2_CHAINS  = $(ECO2_DIR)/scan_chains.rpt
ECO2_HANDOFF = $(ECO2_DIR)/handoff
ECO2_VIEWS   = $(PROJECT_DIR)/views/eco2
ECO2_CONFIG  = $(PROJECT_DIR)/signoff/conger_mpe_eco2.toml

.PHONY: eco2 eco2_figures eco2_attachment eco2_handoff eco2_views eco2_parasitics eco2_timing eco2_layout_checks eco2_checks arc_compare extra_rules_eco2

eco2:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	$(MAKE) eco2_layout
	test -f $(ECO1_DIR)/mode_timing/func_slow.rpt || \
	    $(MAKE) mode_timing MODE_TIMING_SOURCE=$(ECO1_FINAL) MODE_TIMING_DIR=$(ECO1_DIR)/mode_timing
	$(MAKE) eco2_figures

# Cells added, removed, resized and moved and nets rerouted against ECO 1's
# layout, and the nets of ECO 1's flops before and after
eco2_figures:
	$(MAKE) mode_timing MODE_TIMING_SOURCE=$(ECO2_FINAL) MODE_TIMING_DIR=$(ECO2_DIR)/mode_timing_flow
	$(PYTHON) $(PROJECT_DIR)/scripts/eco_figures.py --start $(ECO1_FINAL).def \
	    --final $(ECO2_FINAL).def --timing-start $(ECO1_DIR)/mode_timing \
	    --timing-final $(ECO2_DIR)/mode_timing_flow --report $(ECO2_DIR)/eco_figures.rpt \
	    --toml $(ECO2_DIR)/eco_figures_except.toml
	$(PYTHON) $(PROJECT_DIR)/scripts/eco2_exceptions.py --changes $(ECO2_DIR)/changes.txt \
	    --output $(ECO2_DIR)/frozen_except.toml
	sed -n '/^# BEGIN frozen exceptions/,/^# END frozen exceptions/p' $(ECO2_CONFIG) | sed '1d;$$d' \
	    | diff - $(ECO2_DIR)/frozen_except.toml > $(ECO2_DIR)/frozen_except.diff \
	    || { echo "eco2_figures: the exceptions in $(ECO2_CONFIG) differ from $(ECO2_DIR)/frozen_except.toml"; exit 1; }

# Clock, reset and scan-enable nets of ECO 1's flops in 1.1 and in 1.2
eco2_attachment:
	$(MAKE) attachment_report ATTACH_SOURCE=$(ECO1_FINAL) ATTACH_HANDOFF=$(ECO1_HANDOFF) \
	    ATTACH_REPORT=$(ECO2_DIR)/attachment_eco1.rpt
	$(MAKE) attachment_report ATTACH_SOURCE=$(ECO2_FINAL) ATTACH_HANDOFF=$(ECO2_HANDOFF) \
	    ATTACH_REPORT=$(ECO2_DIR)/attachment_eco2.rpt ATTACH_NETS="clknet_leaf_107_clk clknet_leaf_375_clk $(addsuffix _out,$(addprefix eco2_clock_,1 2 3 4 5))"

eco2_handoff:
	$(MAKE) handoff HANDOFF_SOURCE=$(ECO2_FINAL) HANDOFF_DIR=$(ECO2_HANDOFF)

eco2_views:
	$(MAKE) views HANDOFF_SOURCE=$(ECO2_FINAL) HANDOFF_DIR=$(ECO2_HANDOFF) VIEWS_DIR=$(ECO2_VIEWS)

# The stage's last timing report, on parasitics extracted as sign-off
# extracts them: OpenROAD's extractor on the routed DEF with the cut
# resistances of the technology LEF, and the capacitance 12% high at the
# slow corner and 12% low at the fast one. The layout tool's extractor
# reads 4% more capacitance from the same DEF (run record R13).
ECO2_TIMING_DIR  = $(ECO2_DIR)/timing
ECO2_TIMING_SPEF = $(ECO2_TIMING_DIR)/$(DESIGN_TOP).spef
EXTRACT_EXE     ?= openroad

eco2_parasitics:
	mkdir -p $(ECO2_TIMING_DIR)
	EXTRACT_LEFS="$(CELL_LEFS) $(SRAM_LEFS)" EXTRACT_DEF=$(ECO2_FINAL).def EXTRACT_RULES=$(RC_RULES) \
	EXTRACT_OUTPUT=$(ECO2_TIMING_SPEF) \
	$(EXTRACT_EXE) -exit -no_init -no_splash -threads $(NUM_CORES) $(PROJECT_DIR)/flow/extract_def.tcl \
	    > $(ECO2_TIMING_DIR)/extract.log 2>&1 || { tail -20 $(ECO2_TIMING_DIR)/extract.log; exit 1; }
	grep -q '^\*C_UNIT 1 PF$$' $(ECO2_TIMING_SPEF) || { echo "eco2_parasitics: another unit of capacitance"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(ECO2_TIMING_SPEF) > $(ECO2_TIMING_DIR)/$(DESIGN_TOP)_$(CORNER_slow).spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(ECO2_TIMING_SPEF) > $(ECO2_TIMING_DIR)/$(DESIGN_TOP)_$(CORNER_fast).spef

eco2_timing: eco2_parasitics
	$(MAKE) mode_timing MODE_TIMING_SOURCE=$(ECO2_FINAL) MODE_TIMING_DIR=$(ECO2_DIR)/mode_timing \
	    MODE_TIMING_SPEF_slow=$(ECO2_TIMING_DIR)/$(DESIGN_TOP)_$(CORNER_slow).spef \
	    MODE_TIMING_SPEF_fast=$(ECO2_TIMING_DIR)/$(DESIGN_TOP)_$(CORNER_fast).spef

# The project's own checks on ECO 2's layout, as on ECO 1's. Equivalence
# takes ECO 1's patched RTL and netlist, since ECO 2 changes no logic.
eco2_layout_checks:
	$(MAKE) check_floorplan FLOORPLAN_CHECK_DEF=$(ECO2_FINAL).def \
	    FLOORPLAN_CHECK_OPTIONS="--start $(FLOW_WORK)/$(DESIGN_TOP)_final.def --placed $(FLOW_WORK)/$(DESIGN_TOP)_place.def"
	$(MAKE) check_slices SLICE_DEF=$(ECO2_FINAL).def
	$(MAKE) check_topmetal2 FINAL_GDS=$(ECO2_FINAL).gds
	$(MAKE) equivalence DESIGN_JSON=$(ECO1_DESIGN) EQUIV_NETLIST=$(ECO2_FINAL).v \
	    EQUIV_SYNTH=$(ECO1_DIR)/synth/$(DESIGN_TOP).v EQUIV_WORK=$(ECO2_DIR)/equivalence
	$(MAKE) scan_shift SCAN_NETLIST=$(ECO2_FINAL).v SCAN_CHAINS=$(ECO2_CHAINS) SCAN_WORK=$(ECO2_DIR)/scan

eco2_checks: eco2_layout_checks
	$(MAKE) xcheck DESIGN_JSON=$(ECO1_DESIGN) SIM_WORK=$(ECO2_DIR)/simulation
	DESIGN=$(ECO1_DESIGN) WORK=$(ECO2_DIR)/random_start $(PROJECT_DIR)/scripts/random_start.sh
	$(MAKE) clock_gates DESIGN_JSON=$(ECO1_DESIGN) TESTBENCH=$(ECO1_TREE)/tb/conger_mpe_tb.sv \
	    GATE_CASES=$(ECO1_TREE)/tests/cases SIM_WORK=$(ECO2_DIR)/simulation
	$(MAKE) eco2_timing
	$(MAKE) clock_report HANDOFF_SOURCE=$(ECO2_FINAL) HANDOFF_DIR=$(ECO2_HANDOFF)
	$(MAKE) eco2_attachment
	$(MAKE) arc_compare || { grep -q '^arc_compare ' $(PROJECT_DIR)/signoff/pending && \
	    echo "arc_compare: a miss that signoff/pending lists"; }

# Every port arc of release 1.2's timing models against release 1.0's, at
# both corners, within 20 ps
ARC_BASE ?= $(VIEWS_DIR)
ARC_NEW  ?= $(ECO2_HANDOFF)
ARC_REPORT ?= $(ECO2_DIR)/arc_compare.rpt
arc_compare:
	$(PYTHON) $(PROJECT_DIR)/scripts/arc_compare.py \
	    --base $(foreach corner,$(HANDOFF_CORNERS),$(ARC_BASE)/$(DESIGN_TOP)_$(CORNER_$(corner)).lib) \
	    --new $(foreach corner,$(HANDOFF_CORNERS),$(ARC_NEW)/$(DESIGN_TOP)_$(CORNER_$(corner)).lib) \
	    --report $(ARC_REPORT)

# ============================================================================
# Release 1.3 of conger_mpe
# ============================================================================

# Release 1.3 is ECO 1's patched tree with the change set of
# designs/conger_mpe_1_3/, laid out anew with release 1.0's settings on its
# outline, with release 1.2's pins. The derivative and version 3 take their
# RTL from this tree. make rel13_TARGET runs TARGET for it.
REL13_DIR     = $(PROJECT_DIR)/build/conger_mpe_1_3
REL13_TREE    = build/conger_mpe_1_3/tree
REL13_DESIGN  = build/conger_mpe_1_3/design.json
REL13_CONFIG  = $(PROJECT_DIR)/signoff/conger_mpe_1_3.toml
REL13_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/designs/conger_mpe_1_3/*.patch))
REL13_VARIABLES = DESIGN_JSON=$(REL13_DESIGN) \
                  FLOW_CONFIG=$(PROJECT_DIR)/flow/conger_mpe_1_3.mk \
                  FLOW_SETTINGS_FILES="$(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/conger_mpe_1_3.mk" \
                  SYNTH_DIR=$(REL13_DIR)/synth FLOW_WORK=$(REL13_DIR)/flow \
                  HANDOFF_DIR=$(REL13_DIR)/handoff \
                  VIEWS_DIR=$(PROJECT_DIR)/views/conger_mpe_1_3 MODE_TIMING_DIR=$(REL13_DIR)/mode_timing \
                  LAYOUT_PNG=$(REL13_DIR)/layout.png PICTURE_PNG=$(REL13_DIR)/floorplan.png \
                  EQUIV_WORK=$(REL13_DIR)/equivalence SCAN_WORK=$(REL13_DIR)/scan \
                  SIM_WORK=$(REL13_DIR)/simulation \
                  EXTRA_RULES_DIR=$(REL13_DIR)/extra_rules EXTRA_RULES_CONFIG=$(REL13_CONFIG) \
                  SIGNOFF_OUT=$(PROJECT_DIR)/build/signoff/conger_mpe_1_3 \
                  RELEASED_LEF=$(PROJECT_DIR)/views/eco2/conger_mpe.lef \
                  TESTBENCH=$(REL13_TREE)/tb/conger_mpe_tb.sv GATE_CASES=$(REL13_TREE)/tests/cases

# Every patched tree, each made again only when its sources changed, so that
# flows started side by side find them made and do not make them again
.PHONY: fresh_trees
fresh_trees:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	$(rel13_fresh_tree)
	$(mpe3_fresh_tree)
	$(v3_fresh_tree)
	$(v3mpe3_fresh_tree)

.PHONY: rel13_tree rel13_checks
rel13_tree:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	rm -rf $(PROJECT_DIR)/$(REL13_TREE)
	mkdir -p $(PROJECT_DIR)/$(REL13_TREE)
	cd $(PROJECT_DIR)/$(ECO1_TREE) && cp -r rtl tb model tests design.json $(PROJECT_DIR)/$(REL13_TREE)/
	find $(PROJECT_DIR)/$(REL13_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(REL13_PATCHES); do \
	    echo "rel13_tree: $$(basename $$patch)"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(PROJECT_DIR)/$(REL13_TREE) < $$patch || \
	        { echo "rel13_tree: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@! find $(PROJECT_DIR)/$(REL13_TREE) -name '*.rej' | grep . || { echo "rel13_tree: rejected hunks"; exit 1; }
	cd $(PROJECT_DIR) && $(PYTHON) scripts/eco_design.py --tree $(REL13_TREE) --output $(REL13_DESIGN)

# The project's own checks on the layout and RTL of release 1.3, as on
# release 1.0's
rel13_checks:
	$(MAKE) rel13_check_floorplan rel13_check_slices rel13_check_topmetal2 rel13_equivalence rel13_scan_shift
	$(MAKE) rel13_xcheck
	mkdir -p $(REL13_DIR)/random_start
	DESIGN=$(REL13_DESIGN) WORK=$(REL13_DIR)/random_start $(PROJECT_DIR)/scripts/random_start.sh
	$(MAKE) rel13_clock_gates
	$(MAKE) rel13_mode_timing
	$(MAKE) rel13_clock_report
	$(MAKE) rel13_lef_pins

rel13_%:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	$(rel13_fresh_tree)
	$(MAKE) $* $(REL13_VARIABLES)

# ============================================================================
# Derivative conger_mpe3
# ============================================================================

# The three-engine derivative is built by the targets above with its own
# design, settings and folders: make mpe3_TARGET runs TARGET for it, for
# example make mpe3_final, mpe3_check_floorplan or mpe3_handoff. Its units
# are release 1.2's, from ECO 1's patched tree, under a top of its own.
MPE3_DIR       = $(PROJECT_DIR)/build/conger_mpe3
MPE3_CONFIG    = $(PROJECT_DIR)/signoff/conger_mpe3.toml
MPE3_VARIABLES = DESIGN_TOP=conger_mpe3 DESIGN_JSON=designs/conger_mpe3/design.json \
                 FLOW_CONFIG=$(PROJECT_DIR)/flow/conger_mpe3.mk \
                 FLOW_SETTINGS_FILES="$(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/conger_mpe3.mk" \
                 SYNTH_DIR=$(MPE3_DIR)/synth FLOW_WORK=$(MPE3_DIR)/flow \
                 HANDOFF_DIR=$(MPE3_DIR)/handoff HANDOFF_EXTRACTOR=signoff \
                 VIEWS_DIR=$(PROJECT_DIR)/views/conger_mpe3_2_1 MODE_TIMING_DIR=$(MPE3_DIR)/mode_timing \
                 LAYOUT_PNG=$(PROJECT_DIR)/doc/conger_mpe3_layout.png \
                 PICTURE_PNG=$(PROJECT_DIR)/doc/conger_mpe3_floorplan.png \
                 EQUIV_WORK=$(MPE3_DIR)/equivalence SCAN_WORK=$(MPE3_DIR)/scan \
                 SIM_WORK=$(MPE3_DIR)/simulation \
                 EXTRA_RULES_DIR=$(MPE3_DIR)/extra_rules EXTRA_RULES_CONFIG=$(MPE3_CONFIG) \
                 MODE_TIMING_SPEF_slow=$(MPE3_DIR)/handoff/conger_mpe3_$(CORNER_slow).spef \
                 MODE_TIMING_SPEF_fast=$(MPE3_DIR)/handoff/conger_mpe3_$(CORNER_fast).spef \
                 RELEASED_LEF=$(PROJECT_DIR)/views/conger_mpe3/conger_mpe3.lef \
                 TESTBENCH=$(MPE3_TREE)/tb/conger_mpe_tb.sv GATE_CASES=tests/cases/conger_mpe3

# The project's own checks on the derivative's layout and RTL, as on
# release 1.0's. Slack by mode and the clock report read the hand-off
# parasitics, which come from the extraction that sign-off uses.
.PHONY: mpe3_checks
mpe3_checks:
	$(MAKE) mpe3_check_floorplan mpe3_check_slices mpe3_check_topmetal2 mpe3_equivalence mpe3_scan_shift
	$(MAKE) mpe3_xcheck
	mkdir -p $(MPE3_DIR)/random_start
	DESIGN=designs/conger_mpe3/design.json WORK=$(MPE3_DIR)/random_start $(PROJECT_DIR)/scripts/random_start.sh \
	    > $(MPE3_DIR)/random_start.log 2>&1; status=$$?; cat $(MPE3_DIR)/random_start.log; \
	test $$status -eq 0 || { grep -q '^mpe3_random_start ' $(PROJECT_DIR)/signoff/pending && \
	    $(PYTHON) $(PROJECT_DIR)/scripts/random_start_miss.py $(MPE3_DIR)/random_start.log acquisition && \
	    echo "mpe3_random_start: a miss that signoff/pending lists"; }
	$(MAKE) mpe3_clock_gates
	$(MAKE) mpe3_mode_timing
	$(MAKE) mpe3_clock_report
	$(MAKE) mpe3_lef_pins

# The derivative's bench is release 1.3's, from its tree, with the patches
# of designs/conger_mpe3/ applied to a copy of it
MPE3_TREE    = build/conger_mpe3/tree
MPE3_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/designs/conger_mpe3/*.patch))

.PHONY: mpe3_tree
mpe3_tree:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	$(rel13_fresh_tree)
	rm -rf $(PROJECT_DIR)/$(MPE3_TREE)
	mkdir -p $(PROJECT_DIR)/$(MPE3_TREE)
	cp -r $(PROJECT_DIR)/$(REL13_TREE)/tb $(PROJECT_DIR)/$(MPE3_TREE)/
	@for patch in $(MPE3_PATCHES); do \
	    echo "mpe3_tree: $$(basename $$patch)"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(PROJECT_DIR)/$(MPE3_TREE) < $$patch || \
	        { echo "mpe3_tree: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@! find $(PROJECT_DIR)/$(MPE3_TREE) -name '*.rej' | grep . || { echo "mpe3_tree: rejected hunks"; exit 1; }

# The pins of a level's committed LEF against those of the released block
# that a chip top placed before it
RELEASED_LEF ?= $(PROJECT_DIR)/views/$(DESIGN_TOP).lef

.PHONY: lef_pins
lef_pins:
	$(PYTHON) $(PROJECT_DIR)/scripts/lef_pins_compare.py $(RELEASED_LEF) $(VIEWS_DIR)/$(DESIGN_TOP).lef

# Version 3 of the function, a change set on a copy of release 1.3's tree
V3_TREE    = build/v3/tree
V3_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/designs/v3/*.patch))

.PHONY: v3_tree convergence_study convergence_diagnosis convergence_seeding
v3_tree:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	$(rel13_fresh_tree)
	rm -rf $(PROJECT_DIR)/$(V3_TREE)
	mkdir -p $(PROJECT_DIR)/$(V3_TREE)
	cd $(PROJECT_DIR)/$(REL13_TREE) && cp -r model rtl tb tests $(PROJECT_DIR)/$(V3_TREE)/
	find $(PROJECT_DIR)/$(V3_TREE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(V3_PATCHES); do \
	    echo "v3_tree: $$(basename $$patch)"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(PROJECT_DIR)/$(V3_TREE) < $$patch || \
	        { echo "v3_tree: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@! find $(PROJECT_DIR)/$(V3_TREE) -name '*.rej' | grep . || { echo "v3_tree: rejected hunks"; exit 1; }

# Convergence of release 1.2's model and of version 3's, 500 slots a row
STUDY_DIR = $(PROJECT_DIR)/build/study
convergence_study: v3_tree
	mkdir -p $(STUDY_DIR)
	$(PYTHON) scripts/convergence_study.py --model-root $(ECO1_TREE) > $(STUDY_DIR)/release_1_2.txt
	$(PYTHON) scripts/convergence_study.py --model-root $(V3_TREE) > $(STUDY_DIR)/v3.txt
	cat $(STUDY_DIR)/release_1_2.txt $(STUDY_DIR)/v3.txt

convergence_diagnosis:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	mkdir -p $(STUDY_DIR)
	$(PYTHON) scripts/convergence_study.py --model-root $(ECO1_TREE) --diagnosis > $(STUDY_DIR)/diagnosis.txt
	cat $(STUDY_DIR)/diagnosis.txt

# Where the one acquisition of version 3 leaves the weakest burst, with peak
# lists longer than the engines: the bound of any reseeding from that list
convergence_seeding: v3_tree
	mkdir -p $(STUDY_DIR)
	$(PYTHON) scripts/convergence_study.py --model-root $(V3_TREE) --seeding > $(STUDY_DIR)/seeding.txt
	cat $(STUDY_DIR)/seeding.txt

# Expected-response cases of the derivative, written by ECO 1's model at
# three engines; the check compares the committed ones with a fresh set
.PHONY: mpe3_cases mpe3_cases_check
mpe3_cases:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	cd $(PROJECT_DIR) && $(PYTHON) scripts/engine_cases.py --engines 3 --model-root $(ECO1_TREE)/model \
	    --output tests/cases/conger_mpe3

mpe3_cases_check:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	cd $(PROJECT_DIR) && $(PYTHON) scripts/engine_cases.py --engines 3 --model-root $(ECO1_TREE)/model \
	    --check tests/cases/conger_mpe3

mpe3_%:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	$(rel13_fresh_tree)
	$(mpe3_fresh_tree)
	$(MAKE) $* $(MPE3_VARIABLES)

# ============================================================================
# Version 3 of the function
# ============================================================================

# The two blocks of version 3 are built by the targets above with their own
# design, settings and folders. make v3_TARGET runs TARGET for conger_mpe_v3
# (two engines, release 1.0's outline), and make v3mpe3_TARGET for
# conger_mpe3_v3 (three engines, the derivative's outline). Their RTL and
# bench come from the change set's tree.
V3_DIR       = $(PROJECT_DIR)/build/conger_mpe_v3
V3_CONFIG    = $(PROJECT_DIR)/signoff/conger_mpe_v3.toml
V3_CASES     = tests/cases/conger_mpe_v3
V3_VARIABLES = DESIGN_JSON=designs/conger_mpe_v3/design.json \
               FLOW_CONFIG=$(PROJECT_DIR)/flow/conger_mpe_v3.mk \
               FLOW_SETTINGS_FILES="$(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/conger_mpe_v3.mk" \
               LIMITS_FILE=$(PROJECT_DIR)/signoff/conger_mpe_v3.limits.toml \
               SYNTH_DIR=$(V3_DIR)/synth FLOW_WORK=$(V3_DIR)/flow \
               HANDOFF_DIR=$(V3_DIR)/handoff HANDOFF_EXTRACTOR=signoff \
               VIEWS_DIR=$(PROJECT_DIR)/views/conger_mpe_v3 MODE_TIMING_DIR=$(V3_DIR)/mode_timing \
               LAYOUT_PNG=$(V3_DIR)/layout.png PICTURE_PNG=$(V3_DIR)/floorplan.png \
               EQUIV_WORK=$(V3_DIR)/equivalence SCAN_WORK=$(V3_DIR)/scan \
               SIM_WORK=$(V3_DIR)/simulation \
               EXTRA_RULES_DIR=$(V3_DIR)/extra_rules EXTRA_RULES_CONFIG=$(V3_CONFIG) \
               MODE_TIMING_SPEF_slow=$(V3_DIR)/handoff/conger_mpe_$(CORNER_slow).spef \
               MODE_TIMING_SPEF_fast=$(V3_DIR)/handoff/conger_mpe_$(CORNER_fast).spef \
               SIGNOFF_OUT=$(PROJECT_DIR)/build/signoff/conger_mpe_v3 \
               RELEASED_LEF=$(PROJECT_DIR)/views/eco2/conger_mpe.lef \
               TESTBENCH=$(V3_TREE)/tb/conger_mpe_tb.sv GATE_CASES=$(V3_CASES)

V3MPE3_DIR       = $(PROJECT_DIR)/build/conger_mpe3_v3
V3MPE3_CONFIG    = $(PROJECT_DIR)/signoff/conger_mpe3_v3.toml
V3MPE3_TREE      = build/conger_mpe3_v3/tree
V3MPE3_CASES     = tests/cases/conger_mpe3_v3
V3MPE3_VARIABLES = DESIGN_TOP=conger_mpe3 DESIGN_JSON=designs/conger_mpe3_v3/design.json \
                   FLOW_CONFIG=$(PROJECT_DIR)/flow/conger_mpe3_v3.mk \
                   FLOW_SETTINGS_FILES="$(addprefix $(PROJECT_DIR)/flow/,config.mk conger_mpe3.mk conger_mpe3_v3.mk)" \
                   LIMITS_FILE=$(PROJECT_DIR)/signoff/conger_mpe3_v3.limits.toml \
                   SYNTH_DIR=$(V3MPE3_DIR)/synth FLOW_WORK=$(V3MPE3_DIR)/flow \
                   HANDOFF_DIR=$(V3MPE3_DIR)/handoff HANDOFF_EXTRACTOR=signoff \
                   VIEWS_DIR=$(PROJECT_DIR)/views/conger_mpe3_v3 MODE_TIMING_DIR=$(V3MPE3_DIR)/mode_timing \
                   LAYOUT_PNG=$(V3MPE3_DIR)/layout.png PICTURE_PNG=$(V3MPE3_DIR)/floorplan.png \
                   EQUIV_WORK=$(V3MPE3_DIR)/equivalence SCAN_WORK=$(V3MPE3_DIR)/scan \
                   SIM_WORK=$(V3MPE3_DIR)/simulation \
                   EXTRA_RULES_DIR=$(V3MPE3_DIR)/extra_rules EXTRA_RULES_CONFIG=$(V3MPE3_CONFIG) \
                   MODE_TIMING_SPEF_slow=$(V3MPE3_DIR)/handoff/conger_mpe3_$(CORNER_slow).spef \
                   MODE_TIMING_SPEF_fast=$(V3MPE3_DIR)/handoff/conger_mpe3_$(CORNER_fast).spef \
                   SIGNOFF_OUT=$(PROJECT_DIR)/build/signoff/conger_mpe3_v3 \
                   RELEASED_LEF=$(PROJECT_DIR)/views/conger_mpe3/conger_mpe3.lef \
                   TESTBENCH=$(V3MPE3_TREE)/tb/conger_mpe_tb.sv GATE_CASES=$(V3MPE3_CASES)

# $(1) tree target, $(2) files that the tree is made from, $(3) a file of the
# tree, $(4) hash of the sources at the last build. The tree is made again
# when that file is missing or the sources changed, so that a new patch of
# the change set reaches the flow without a manual step.
define fresh_tree
	@hash=$$(for file in $(2); do echo "$$file"; cat "$$file"; done | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(3) ] || [ "$$hash" != "$$(cat $(4) 2>/dev/null)" ]; then \
	    $(MAKE) --no-print-directory $(1) && mkdir -p $(dir $(4)) && echo "$$hash" > $(4); \
	fi
endef

REL13_TREE_FILE  = $(PROJECT_DIR)/$(REL13_TREE)/rtl/conger_mpe.sv
MPE3_SOURCES     = $(REL13_PATCHES) $(MPE3_PATCHES)
MPE3_TREE_FILE   = $(PROJECT_DIR)/$(MPE3_TREE)/tb/conger_mpe_tb.sv
V3_SOURCES       = $(REL13_PATCHES) $(V3_PATCHES)
V3_TREE_FILE     = $(PROJECT_DIR)/$(V3_TREE)/rtl/conger_mpe.sv
V3MPE3_SOURCES   = $$(find $(PROJECT_DIR)/$(V3_TREE)/tb -type f | sort) $(V3MPE3_PATCHES)
V3MPE3_TREE_FILE = $(PROJECT_DIR)/$(V3MPE3_TREE)/tb/conger_mpe_tb.sv

rel13_fresh_tree  = $(call fresh_tree,rel13_tree,$(REL13_PATCHES),$(REL13_TREE_FILE),$(REL13_DIR)/tree.sha256)
mpe3_fresh_tree   = $(call fresh_tree,mpe3_tree,$(MPE3_SOURCES),$(MPE3_TREE_FILE),$(MPE3_DIR)/tree.sha256)
v3_fresh_tree     = $(call fresh_tree,v3_tree,$(V3_SOURCES),$(V3_TREE_FILE),$(V3_DIR)/tree.sha256)
v3mpe3_fresh_tree = $(call fresh_tree,v3mpe3_tree,$(V3MPE3_SOURCES),$(V3MPE3_TREE_FILE),$(V3MPE3_DIR)/tree.sha256)

# The derivative's bench of version 3 is a copy of the change set's bench
# with the patches of designs/conger_mpe3_v3/ applied. The change set's
# bench counts the real users at every engine count, so release 2.0's
# acquisition patch of designs/conger_mpe3/ is left out: it rewrites the
# same check and no longer applies.
V3MPE3_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/designs/conger_mpe3_v3/*.patch))

.PHONY: v3mpe3_tree v3_checks v3mpe3_checks
v3mpe3_tree:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	$(v3_fresh_tree)
	rm -rf $(PROJECT_DIR)/$(V3MPE3_TREE)
	mkdir -p $(PROJECT_DIR)/$(V3MPE3_TREE)
	cp -r $(PROJECT_DIR)/$(V3_TREE)/tb $(PROJECT_DIR)/$(V3MPE3_TREE)/
	@for patch in $(V3MPE3_PATCHES); do \
	    echo "v3mpe3_tree: $$(basename $$patch)"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(PROJECT_DIR)/$(V3MPE3_TREE) < $$patch || \
	        { echo "v3mpe3_tree: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@! find $(PROJECT_DIR)/$(V3MPE3_TREE) -name '*.rej' | grep . || { echo "v3mpe3_tree: rejected hunks"; exit 1; }

# The project's own checks on each layout and RTL of version 3, as on the
# released blocks
v3_checks:
	$(MAKE) v3_check_floorplan v3_check_slices v3_check_topmetal2 v3_equivalence v3_scan_shift
	$(MAKE) v3_xcheck
	DESIGN=designs/conger_mpe_v3/design.json WORK=$(V3_DIR)/random_start $(PROJECT_DIR)/scripts/random_start.sh
	$(MAKE) v3_clock_gates
	$(MAKE) v3_mode_timing
	$(MAKE) v3_clock_report

v3mpe3_checks:
	$(MAKE) v3mpe3_check_floorplan v3mpe3_check_slices v3mpe3_check_topmetal2 v3mpe3_equivalence v3mpe3_scan_shift
	$(MAKE) v3mpe3_xcheck
	mkdir -p $(V3MPE3_DIR)/random_start
	DESIGN=designs/conger_mpe3_v3/design.json WORK=$(V3MPE3_DIR)/random_start $(PROJECT_DIR)/scripts/random_start.sh \
	    > $(V3MPE3_DIR)/random_start.log 2>&1; status=$$?; cat $(V3MPE3_DIR)/random_start.log; \
	test $$status -eq 0 || { grep -q '^v3mpe3_random_start ' $(PROJECT_DIR)/signoff/pending && \
	    $(PYTHON) $(PROJECT_DIR)/scripts/random_start_miss.py $(V3MPE3_DIR)/random_start.log acquisition && \
	    echo "v3mpe3_random_start: a miss that signoff/pending lists"; }
	$(MAKE) v3mpe3_clock_gates
	$(MAKE) v3mpe3_mode_timing
	$(MAKE) v3mpe3_clock_report

v3_%:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	$(v3_fresh_tree)
	$(MAKE) $* $(V3_VARIABLES)

v3mpe3_%:
	test -f $(PROJECT_DIR)/$(ECO1_DESIGN) || $(MAKE) eco1_tree
	$(v3_fresh_tree)
	$(v3mpe3_fresh_tree)
	$(MAKE) $* $(V3MPE3_VARIABLES)

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci
ci:
	$(PROJECT_DIR)/scripts/ci.sh
