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
