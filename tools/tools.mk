SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
PICTURE ?= openroad

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# synthesize LEVEL OUT_DIR SOURCES
synthesize = $(SYNTHESIS) tools/synth_$(1).tcl $(2) $(SYNTH_THREADS) $(3)

# layout SCRIPT
layout = FLOW_TOOL_SETTINGS=tools/layout_settings.tcl $(LAYOUT) -exit $(1)

# picture SCRIPT
picture = QT_QPA_PLATFORM=offscreen $(PICTURE) -gui -exit $(1)

# Equivalence: the final netlist of a level against its RTL, and the planted-fault test of the ECO's proof
EQUIV_PART = tools/eqcheck_part.sh
EQUIV_PART_JOB = tools/eqcheck_tmux_part.yaml
EQUIV_TOP = tools/eqcheck_top.sh
EQUIV_ECO_FAULT = tools/eqcheck_eco_fault.sh
