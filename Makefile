# Kittentails-TMUX: make ci runs what CI runs; make signoff runs the whole sign-off.

SHELL := bash
.DEFAULT_GOAL := help
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# SIGNOFF_RECORD=--record renews runs/signoff.csv from a whole run, after a change that moves its figures
SIGNOFF_RECORD ?=
CI_OUT ?= build/ci

include tools/tools.mk
include flow/flow.mk
-include tb/tb.mk
include tests/tests.mk
include flow/handoff.mk

.PHONY: help ci ci-function ci-early ci-floorplan cycle-match

help:
	@echo "make ci           function checks with coverage and mutants, both levels routed and checked, equivalence, early sign-off, floorplan check"
	@echo "make handoff      GDS, databases, LEF, Liberty, netlists, SPEF and SDC of both levels and both revisions in build/handoff"
	@echo "make signoff      every level to GDS, the sign-off command on both levels and both revisions, and the own checks"
	@echo "make bench        every testbench run in the simulator"
	@echo "make flow         synthesis and layout of both levels"
	@echo "make cycle-match  every bench run on the current and the reference RTL, compared cycle by cycle"
	@echo "make scan-check   every scan chain of both levels traced and shifted in the final netlists"
	@echo "make xcheck       the top RTL in four states: no output unknown once the resets have acted"
	@echo "make xcheck-netlist  the same on the final netlists of both levels"
	@echo "make apb-reset-check  the APB slave and its reset around APB resets of the minimum length"
	@echo "make drc-draws    further draws of the sign-off DRC windows on both base levels, then drc-coverage"

# FUNCTION
ci-function:
	$(SIGNOFF) run signoff/tmux_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function-top
	$(SIGNOFF) run signoff/tmux_part.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(CI_OUT)/function-part

# EARLY SIGN-OFF ON THE PLACED LEVELS
ci-early: flow
	$(SIGNOFF) run signoff/tmux_part.toml -j $(SIGNOFF_CORES) --early $(PART)/place.def --out $(CI_OUT)/early-part
	$(SIGNOFF) run signoff/tmux_top.toml -j $(SIGNOFF_CORES) --early $(TOP)/place.def --out $(CI_OUT)/early-top

ci: ci-function apb-reset-check ci-early ci-floorplan ci-part ci-top scan-check

cycle-match:
	scripts/cycle_match.sh

# FLOORPLAN AND SCAN TARGETS OF THE PLACED LEVELS
PART_LEF ?= $(PART)/views/tmux_part.lef
ci-floorplan: flow
	CHECK_LEVEL=tmux_part CHECK_DEF=$(PART)/place.def openroad -exit scripts/check_floorplan.tcl
	tests/check_floorplan_fault.sh $(PART)/place.def
	CHECK_LEVEL=tmux_top CHECK_DEF=$(TOP)/place.def CHECK_PART_LEF=$(PART_LEF) openroad -exit scripts/check_floorplan.tcl

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, then the project's own checks. A failing
# step does not stop the others; the target fails at the end if any did.
.PHONY: signoff top-signoff top-slvt
top-signoff: $(TOP)/final.gds
	$(SIGNOFF) run signoff/tmux_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(FLOW_BUILD)/signoff/tmux_top

# Each level's own share bounds the die's, which is their weighted mean.
top-slvt: $(TOP)/final.def
	CHECK_DEF=$(TOP)/final.def CHECK_PART_LEF=$(PART)/views/tmux_part.lef CHECK_LIMIT_PCT=28 \
	    openroad -exit scripts/check_slvt_share.tcl > $(TOP)/logs/check_slvt_share.log 2>&1 \
	    || { grep -E "^SLVT|^FAIL|Error" $(TOP)/logs/check_slvt_share.log; exit 1; }
	grep "^SLVT" $(TOP)/logs/check_slvt_share.log

signoff:
	status=0; \
	for target in part-signoff top-signoff top-flat top-checks top-slvt part-equiv top-equiv scan-check xcheck \
	    xcheck-netlist apb-reset-check part-cap-slack cycle-match eco-part eco-gds eco-cells eco-equiv eco-timing eco-bench \
	    eco-part-signoff eco-top-signoff eco-checks; do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || { status=1; echo "== $$target FAILED"; }; \
	done; \
	exit $$status

# DRC BEYOND THE SAMPLE
# The sign-off DRC checks a fifth of a level's 10 um windows, drawn by seed. Further draws on both base levels, each
# in its own folder, and the shares that all draws have checked of the partition, its six copies in the top's draws
# included, and of the top's own area outside the copies. Seed 0 is the whole sign-off run's own draw.
DRC_PART_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
DRC_TOP_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
DRC_CORES ?= 4
DRC_DRAWS = $(FLOW_BUILD)/drc
DRC_MIN_PCT ?= 95
DRC_TOP_MIN_PCT ?= 95
PYTHON_EXE ?= python3
.PHONY: drc-draws drc-coverage drc-seed0

# A seed whose folder already holds a draw of the present GDS is skipped, so the lists can grow between runs.
drc-draws: drc-seed0 $(PART)/final.gds $(TOP)/final.gds
	layout=$$(sha256sum $(PART)/final.gds | cut -d' ' -f1); \
	for seed in $(DRC_PART_SEEDS); do \
	    grep -qs $$layout $(DRC_DRAWS)/part-seed$$seed/report.json && { echo "part seed $$seed: drawn before"; continue; }; \
	    $(SIGNOFF) run signoff/tmux_part.toml -j $(DRC_CORES) --only drc --seed $$seed --out $(DRC_DRAWS)/part-seed$$seed \
	    | tail -3; \
	done
	layout=$$(sha256sum $(TOP)/final.gds | cut -d' ' -f1); \
	for seed in $(DRC_TOP_SEEDS); do \
	    grep -qs $$layout $(DRC_DRAWS)/top-seed$$seed/report.json && { echo "top seed $$seed: drawn before"; continue; }; \
	    $(SIGNOFF) run signoff/tmux_top.toml -j $(DRC_CORES) --only drc --seed $$seed --out $(DRC_DRAWS)/top-seed$$seed \
	    | tail -3; \
	done
	$(MAKE) --no-print-directory drc-coverage

# Seed 0 comes from the whole sign-off runs, so make signoff must have run in this build.
drc-seed0:
	@test -f $(FLOW_BUILD)/signoff/tmux_part/report.json -a -f $(FLOW_BUILD)/signoff/tmux_top/report.json \
	    || { echo "no sign-off run in $(FLOW_BUILD)/signoff for seed 0 of both levels: run make signoff first"; exit 1; }

# Every draw folder present counts. Each share is first seen to fail on the seed-0 draw of its level alone.
DRC_PART_FOLDERS = $(FLOW_BUILD)/signoff/tmux_part $(patsubst %/,%,$(sort $(wildcard $(DRC_DRAWS)/part-seed*/)))
DRC_TOP_FOLDERS = $(FLOW_BUILD)/signoff/tmux_top $(patsubst %/,%,$(sort $(wildcard $(DRC_DRAWS)/top-seed*/)))
DRC_TOP_LAYOUT = --top-gds $(TOP)/final.gds --top-def $(TOP)/final.def --top-min-pct $(DRC_TOP_MIN_PCT)
drc-coverage: drc-seed0
	mkdir -p $(DRC_DRAWS)
	! $(PYTHON_EXE) scripts/drc_coverage.py --part-gds $(PART)/final.gds --part-draw $(FLOW_BUILD)/signoff/tmux_part \
	    --min-pct $(DRC_MIN_PCT) --jobs $(DRC_CORES) > $(DRC_DRAWS)/coverage_fault.log 2>&1
	grep -q "^FAIL partition area checked" $(DRC_DRAWS)/coverage_fault.log
	! $(PYTHON_EXE) scripts/drc_coverage.py --part-gds $(PART)/final.gds $(DRC_TOP_LAYOUT) \
	    --top-draw $(FLOW_BUILD)/signoff/tmux_top --min-pct $(DRC_MIN_PCT) --jobs $(DRC_CORES) \
	    > $(DRC_DRAWS)/coverage_top_fault.log 2>&1
	grep -q "^FAIL top own area checked" $(DRC_DRAWS)/coverage_top_fault.log
	$(PYTHON_EXE) scripts/drc_coverage.py --part-gds $(PART)/final.gds $(DRC_TOP_LAYOUT) \
	    $(foreach folder,$(DRC_PART_FOLDERS),--part-draw $(folder)) $(foreach folder,$(DRC_TOP_FOLDERS),--top-draw $(folder)) \
	    --min-pct $(DRC_MIN_PCT) --jobs $(DRC_CORES) > $(DRC_DRAWS)/coverage.log 2>&1; \
	status=$$?; grep -v "^own windows never checked\|^windows not checked whole" $(DRC_DRAWS)/coverage.log; exit $$status
