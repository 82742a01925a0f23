include tools/simulator.mk

# SCAN SHIFT
# Every chain of each level is traced in its final netlist and then shifted in the simulator with the
# kit's cell models. scan-trace and scan-shift take any netlist, for the fault test.
SCAN_DIR ?= build/scan
SCAN_CELLS = $(SCAN_DIR)/cells.f
SCAN_CLOCKS = core_clk apb_clk
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_OUT ?= $(SCAN_DIR)/$(SCAN_TOP)
SCAN_HEADER ?= $(SCAN_OUT)

.PHONY: scan-check scan-check-part scan-check-top scan-trace scan-shift

scan-check: scan-check-part scan-check-top
	tests/scan_chain_fault.sh $(SCAN_DIR) $(PART)/final.v $(TOP)/final.v

scan-check-part: $(PART)/final.v $(SCAN_CELLS)
	@$(MAKE) --no-print-directory scan-trace scan-shift SCAN_TOP=tmux_part SCAN_NETLISTS="$(PART)/final.v"

scan-check-top: $(TOP)/final.def $(PART)/final.v $(SCAN_CELLS)
	@$(MAKE) --no-print-directory scan-trace scan-shift SCAN_TOP=tmux_top SCAN_NETLISTS="$(PART)/final.v $(TOP)/final.v"

# The kit ships models of its RVT cells only. The LVT and SLVT cells have the same functions, so they get copies
# under their own names, made at run time.
$(SCAN_CELLS): $(CELL_MODELS) sim/fakeram_256x64.sv tests/tests.mk
	@mkdir -p $(SCAN_DIR)/models
	@rm -f $@.new
	@for model in $(CELL_MODELS); do \
	  echo $$model >> $@.new; \
	  for vt in L SL; do \
	    copy=$(SCAN_DIR)/models/$$(basename $$model .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@echo sim/fakeram_256x64.sv >> $@.new
	@mv $@.new $@

scan-trace: $(SCAN_CELLS)
	@mkdir -p $(SCAN_OUT)
	@python3 scripts/scan_chains.py --top $(SCAN_TOP) $(foreach netlist,$(SCAN_NETLISTS),--netlist $(netlist)) \
	    --cells $(SCAN_CELLS) --clocks "$(SCAN_CLOCKS)" --out $(SCAN_OUT)/scan_chains > $(SCAN_OUT)/trace.log 2>&1; \
	status=$$?; \
	grep -E "^(tmux_|FAULT|SCAN)" $(SCAN_OUT)/trace.log; \
	exit $$status

scan-shift: $(SCAN_CELLS)
	@mkdir -p $(SCAN_OUT)
	@$(call simulate_netlist,scan_shift_tb,tests/scan_shift_tb.sv -f $(SCAN_CELLS) $(SCAN_NETLISTS),\
	    -I$(SCAN_HEADER) $(if $(filter tmux_top,$(SCAN_TOP)),-DTOP_LEVEL)) > $(SCAN_OUT)/shift.log 2>&1; \
	status=$$?; \
	grep -E "^chain|SCAN SHIFT" $(SCAN_OUT)/shift.log; \
	test $$status -eq 0 && grep -qx "SCAN SHIFT PASS" $(SCAN_OUT)/shift.log

# FOUR-STATE RESET CHECK
# The top from an unknown start through both resets, then idle links, markers and a few register
# accesses: no output may be unknown once its reset has acted. xcheck runs the RTL, xcheck-netlist the
# final netlists of both levels with the kit's cell models. xcheck-run takes any sources, for the fault test.
XCHECK_DIR ?= build/xcheck
XCHECK_OUT ?= $(XCHECK_DIR)/rtl
XCHECK_SOURCES ?= $(wildcard sim/*.sv) $(RTL_FILES)
XCHECK_NETLISTS ?=

.PHONY: xcheck xcheck-netlist xcheck-run

xcheck:
	@$(MAKE) --no-print-directory xcheck-run XCHECK_OUT=$(XCHECK_DIR)/rtl
	tests/xcheck_fault.sh rtl $(XCHECK_DIR)/fault-rtl

xcheck-netlist: $(TOP)/final.def $(PART)/final.v $(SCAN_CELLS)
	@$(MAKE) --no-print-directory xcheck-run XCHECK_OUT=$(XCHECK_DIR)/netlist \
	    XCHECK_NETLISTS="$(PART)/final.v $(TOP)/final.v"
	tests/xcheck_fault.sh netlist $(XCHECK_DIR)/fault-netlist $(PART)/final.v $(TOP)/final.v

xcheck-run:
	@mkdir -p $(XCHECK_OUT)
	@$(if $(XCHECK_NETLISTS),\
	    $(call simulate_netlist,xcheck_tb,tests/xcheck_tb.sv -f $(SCAN_CELLS) $(XCHECK_NETLISTS)),\
	    $(call simulate,xcheck_tb,tests/xcheck_tb.sv $(XCHECK_SOURCES))) > $(XCHECK_OUT)/xcheck.log 2>&1; \
	status=$$?; \
	grep -E "^(out_|apb_|core|[0-9]+ beats|no whole|XCHECK)|unknown bits|never ended|gave 0x" $(XCHECK_OUT)/xcheck.log; \
	test $$status -eq 0 && grep -qx "XCHECK PASS" $(XCHECK_OUT)/xcheck.log

# APB RESET ALONE
# The APB slave and its reset logic against a core-side responder, with APB resets of the minimum length
# placed around reads and writes. apb-reset-run takes any RTL folder, for the fault test.
APB_RESET_DIR ?= build/apb_reset
APB_RESET_OUT ?= $(APB_RESET_DIR)/rtl
APB_RESET_RTL ?= rtl
APB_RESET_SOURCES = tests/apb_reset_tb.sv $(foreach name,tmux_sync tmux_test_gate tmux_reset tmux_apb,$(APB_RESET_RTL)/$(name).sv)

.PHONY: apb-reset-check apb-reset-run

apb-reset-check:
	@$(MAKE) --no-print-directory apb-reset-run APB_RESET_OUT=$(APB_RESET_DIR)/rtl
	tests/apb_reset_fault.sh $(APB_RESET_DIR)/fault

apb-reset-run:
	@mkdir -p $(APB_RESET_OUT)
	@$(call simulate,apb_reset_tb,$(APB_RESET_SOURCES)) > $(APB_RESET_OUT)/apb_reset.log 2>&1; \
	status=$$?; \
	grep -E "FAILED|^[0-9]+ accesses|^APB RESET" $(APB_RESET_OUT)/apb_reset.log; \
	test $$status -eq 0 && grep -q "^APB RESET PASS" $(APB_RESET_OUT)/apb_reset.log
