# ----------------------------------------------------------------------------
# simulation.mk : Poppy runs beside the sign-off bench
# ----------------------------------------------------------------------------

# Keep the including Makefile's default goal
SIMULATION_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# ============================================================================
# Sources and options
# ============================================================================

SIM_WORK     = $(PROJECT_DIR)/build/simulation
SIM_THREADS ?= 4
SIM_PERIOD  ?= 7.692

# Functional kit models of the clock gate cell and of the SRAM masters
KIT_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS   = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(foreach m,$(SRAM_MASTERS),$(KIT_MODELS)/sg13g2_sram/verilog/$(m).v)

# Defines of the design's bench, such as the top of another engine count
BENCH_DEFINES ?= $(shell cd $(PROJECT_DIR) && $(PYTHON) -c 'import json, sys; \
                 print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines") or []))' $(DESIGN_JSON))

# poppy sim compiles and runs in one call, in four states unless told
SIM_RUN      = cd $(PROJECT_DIR) && $(SIM_EXE) sim +define+FUNCTIONAL $(addprefix +define+,$(BENCH_DEFINES)) \
               --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(RTL_FILES) $(SIM_MODELS)

# $(1) log: the run exited 0 and ended in BENCH PASS
sim_verdict  = verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1); \
               if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(1); then \
                   result=pass; \
               else \
                   result="FAIL (exit $$status, $${verdict:-no verdict})"; failed=$$((failed + 1)); \
               fi

.PHONY: xcheck engine_counts

# ============================================================================
# Unknown control outputs after reset
# ============================================================================

# Four states from X, then the design alone in two states from a random
# start. XCHECK_SEED=N repeats a start.
XCHECK_BENCH = tests/xcheck_tb.sv
ifndef XCHECK_SEED
XCHECK_SEED := $(shell shuf -i 1-999999 -n 1)
endif

xcheck:
	@mkdir -p $(SIM_WORK)
	@failed=0; \
	( $(SIM_RUN) $(XCHECK_BENCH) --top xcheck_tb ) > $(SIM_WORK)/xcheck_four_state.log 2>&1; \
	status=$$?; $(call sim_verdict,$(SIM_WORK)/xcheck_four_state.log); \
	echo "xcheck four-state from X: $$result"; \
	( $(SIM_RUN) $(XCHECK_BENCH) --top xcheck_tb \
	    --two-state=random:$(XCHECK_SEED) --two-state-module $(DESIGN_TOP) ) > $(SIM_WORK)/xcheck_two_state.log 2>&1; \
	status=$$?; $(call sim_verdict,$(SIM_WORK)/xcheck_two_state.log); \
	echo "xcheck two-state random start $(XCHECK_SEED): $$result"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Testbench runs at other engine counts
# ============================================================================

# The collision and fec_stall runs take collision_N from tests/cases. The
# users and workload cases are written by the model for N engines.
ENGINE_COUNTS ?= 4 5
ENGINE_RUNS   ?= collision fec_stall users workload
TESTBENCH     ?= tb/conger_mpe_tb.sv

engine_counts:
	@mkdir -p $(SIM_WORK)
	@failed=0; \
	for count in $(ENGINE_COUNTS); do \
	    cd $(PROJECT_DIR) && $(PYTHON) scripts/engine_cases.py --engines $$count \
	        --output $(SIM_WORK)/cases_$$count users workload || exit 1; \
	    for run in $(ENGINE_RUNS); do \
	        case $$run in \
	            users|workload) cases=$(SIM_WORK)/cases_$$count ;; \
	            *)              cases=tests/cases ;; \
	        esac; \
	        log=$(SIM_WORK)/engines_$$count.$$run.log; \
	        ( $(SIM_RUN) +define+CONGER_ENGINE_COUNT=$$count $(TESTBENCH) --top conger_mpe_tb \
	            +test=$$run +cases=$$cases +period_ns=$(SIM_PERIOD) ) > $$log 2>&1; \
	        status=$$?; $(call sim_verdict,$$log); \
	        printf '%d engines  %-10s %s\n' $$count $$run "$$result"; \
	    done; \
	done; \
	[ $$failed -eq 0 ]

# ============================================================================
# Engine clock gates
# ============================================================================

# The bench counts the gated clock of each engine and fails where an engine
# without a user sees an edge during a slot's passes. The monitor is bound
# into the clock gate cells, which the sign-off bench may not reach, so it
# runs here alone. Only users and workload have slots without users.
GATE_RUNS ?= users workload
GATE_CASES ?=

.PHONY: clock_gates
clock_gates:
	@mkdir -p $(SIM_WORK)
	@failed=0; \
	for run in $(GATE_RUNS); do \
	    log=$(SIM_WORK)/clock_gates.$$run.log; \
	    ( $(SIM_RUN) +define+CONGER_CLOCK_GATE_CHECK $(TESTBENCH) --top conger_mpe_tb \
	        +test=$$run $(if $(GATE_CASES),+cases=$(GATE_CASES)) +period_ns=$(SIM_PERIOD) ) > $$log 2>&1; \
	    status=$$?; $(call sim_verdict,$$log); \
	    grep -E '^engine clock gates:' $$log; \
	    printf 'clock gates  %-10s %s\n' $$run "$$result"; \
	done; \
	[ $$failed -eq 0 ]

.DEFAULT_GOAL := $(SIMULATION_DEFAULT_GOAL)
