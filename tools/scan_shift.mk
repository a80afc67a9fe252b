# ----------------------------------------------------------------------------
# scan_shift.mk : scan shift simulation of the routed netlist
# ----------------------------------------------------------------------------

# Keep the including Makefile's default goal
SCAN_DEFAULT_GOAL := $(.DEFAULT_GOAL)

SCAN_WORK     = $(PROJECT_DIR)/build/scan
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS  ?= $(FLOW_REPORTS)/scan_chains.rpt
SCAN_BENCH    = tests/scan_shift_tb.sv
SCAN_LIBERTY  = $(firstword $(SLOW_LIBERTY))

# The cells are modelled from their Liberty functions, with flops that update
# after every clock pin has seen its edge. The kit's models update their flops
# as the edge arrives, so a flop behind a deeper branch of the clock tree
# would take its neighbour's new value and a chain would skip a stage.
SCAN_CELLS    = $(SCAN_WORK)/cells.v
SCAN_MODELS   = $(SCAN_CELLS) tests/sg13g2_slgcp_1.sv \
                $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach m,$(SRAM_MASTERS),$(KIT_MODELS)/sg13g2_sram/verilog/$(m).v)

.PHONY: scan_shift

# Every chain at once, with test_mode and scan_en high, each on its own clock
scan_shift:
	@mkdir -p $(SCAN_WORK)
	@test $(SCAN_CELLS) -nt $(SCAN_LIBERTY) || \
	yosys -q -l $(SCAN_WORK)/cells.log \
	    -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $(SCAN_CELLS)" || \
	{ echo "scan_shift: no cell models, see $(SCAN_WORK)/cells.log"; rm -f $(SCAN_CELLS); exit 1; }
	@test -s $(SCAN_NETLIST) || { echo "scan_shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "scan_shift: no chain report $(SCAN_CHAINS)"; exit 1; }
	@failed=0; start=$$(date +%s); \
	( cd $(PROJECT_DIR) && $(SIM_EXE) sim +define+FUNCTIONAL --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) --top scan_shift_tb \
	    +chains=$(SCAN_CHAINS) ) > $(SCAN_WORK)/scan_shift.log 2>&1; \
	status=$$?; $(call sim_verdict,$(SCAN_WORK)/scan_shift.log); \
	grep -E '^chain ' $(SCAN_WORK)/scan_shift.log; \
	echo "scan_shift $(SCAN_NETLIST): $$result in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

.DEFAULT_GOAL := $(SCAN_DEFAULT_GOAL)
