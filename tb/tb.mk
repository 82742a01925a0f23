BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.7794
BENCH_RUNS ?= workload uneven edges full burst markers lockreset apbreset resets regs counters
BENCH_RANDOM_RUN ?= resets
BENCH_RANDOM_SEED ?= 7
BENCH_SOURCES := $(wildcard sim/*.sv) $(wildcard rtl/*.sv) model/tmux_model_pkg.sv tb/tmux_tb.sv
BENCH_PROGRAM := $(BENCH_DIR)/obj/Vtmux_tb

include tools/simulator.mk

.PHONY: bench bench-build bench-random

# Built as sign-off builds it: two-state, random start values, -O1.
$(BENCH_PROGRAM): $(BENCH_SOURCES) tb/tmux_tests.svh tb/tb.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --top-module tmux_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-UNOPTFLAT --x-initial unique --x-assign unique -Itb --Mdir $(BENCH_DIR)/obj -j $(BENCH_THREADS) \
	  -CFLAGS -O1 $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; false)

bench-build: $(BENCH_PROGRAM)

# Every run, with the seed that sign-off uses; a run passes when its last
# line is BENCH PASS.
bench: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/run.$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_PROGRAM) +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^FIGURE\|^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  printf '%-10s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep -q '^FIGURE' $$log && grep '^FIGURE' $$log | sed 's/^/           /'; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $$log; then failed=1; fi; \
	done; \
	exit $$failed

# One run in the four-state simulator from a random start of the design.
bench-random:
	mkdir -p $(BENCH_DIR)
	$(call simulate_random,tmux_tb,$(BENCH_SOURCES),tb,tmux_top,$(BENCH_RANDOM_SEED),+test=$(BENCH_RANDOM_RUN) +period_ns=$(BENCH_PERIOD_NS)) \
	  > $(BENCH_DIR)/random.$(BENCH_RANDOM_RUN).log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^FIGURE' $(BENCH_DIR)/random.$(BENCH_RANDOM_RUN).log | grep -v '^\s*$$' | tail -1); \
	echo "$(BENCH_RANDOM_RUN) from a random start: $$last"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"
