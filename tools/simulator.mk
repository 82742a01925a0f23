# Command line of the four-state simulator, for tb/tb.mk.
SIMULATOR ?= poppy
SIMULATOR_THREADS ?= 4

# simulate_random TOP SOURCES INCLUDE_DIR DUT SEED PLUSARGS
# The design under test starts from a random two-state state drawn from SEED.
simulate_random = $(SIMULATOR) sim --threads $(SIMULATOR_THREADS) --top $(1) -I$(3) --two-state=random:$(5) --two-state-module $(4) $(6) $(2)
