# Command lines of the four-state simulator, for tb/tb.mk and tests/tests.mk.
SIMULATOR ?= poppy
SIMULATOR_THREADS ?= 4

# simulate_random TOP SOURCES INCLUDE_DIR DUT SEED PLUSARGS
# The design under test starts from a random two-state state drawn from SEED.
simulate_random = $(SIMULATOR) sim --threads $(SIMULATOR_THREADS) --top $(1) -I$(3) --two-state=random:$(5) --two-state-module $(4) $(6) $(2)

# simulate TOP SOURCES OPTIONS
# Every register and memory starts unknown.
simulate = $(SIMULATOR) sim --threads $(SIMULATOR_THREADS) --top $(1) $(3) $(2)

# simulate_netlist TOP SOURCES OPTIONS
# A netlist with the kit's cell models, which run without their delays and timing checks.
simulate_netlist = $(SIMULATOR) sim --threads $(SIMULATOR_THREADS) --top $(1) -nospecify $(3) $(2)
