# ----------------------------------------------------------------------------
# scan_shift.mk : scan shift simulation of the routed netlist
# ----------------------------------------------------------------------------

# Keep the including Makefile's default goal
SCAN_DEFAULT_GOAL := $(.DEFAULT_GOAL)

SCAN_WORK     = $(PROJECT_DIR)/build/scan
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS  ?= $(FLOW_REPORTS)/scan_chains.rpt
SCAN_BENCH    = tests/scan_shift_tb.sv

# Kit models of every cell and SRAM, without their timing paths and checks
SCAN_OPTIONS  = +define+FUNCTIONAL $(addprefix +define+,$(BENCH_DEFINES)) --timescale 1ns/1ps -nospecify \
                --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

.PHONY: scan_shift

# Every chain at once, with test_mode and scan_en high, each on its own clock
scan_shift:
	@mkdir -p $(SCAN_WORK)
	@test -s $(SCAN_NETLIST) || { echo "scan_shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "scan_shift: no chain report $(SCAN_CHAINS)"; exit 1; }
	@failed=0; start=$$(date +%s); \
	( cd $(PROJECT_DIR) && $(SIM_EXE) sim $(SCAN_OPTIONS) \
	    $(SIM_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) --top scan_shift_tb \
	    +chains=$(SCAN_CHAINS) ) > $(SCAN_WORK)/scan_shift.log 2>&1; \
	status=$$?; $(call sim_verdict,$(SCAN_WORK)/scan_shift.log); \
	grep -E '^chain [0-9]+,' $(SCAN_WORK)/scan_shift.log; \
	echo "scan_shift $(SCAN_NETLIST): $$result in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

.DEFAULT_GOAL := $(SCAN_DEFAULT_GOAL)
