FLOW_BUILD ?= build
RTL_FILES ?= $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The partition is synthesized from its own files alone, so a change of the top leaves its layout alone.
PART_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tmux_part.json"))["files"]))')
FIGURES ?= doc/figures

# A stage is redone only when the content of its inputs changes: each stamp file holds their digest.
STAMP = flow/stamp.sh
COMMON_SCRIPTS = flow/platform.tcl flow/wires.tcl flow/reports.tcl flow/scan.tcl flow/spares.tcl

# run_stage LEVEL STAGE FROM SETTINGS: runs flow/LEVEL/STAGE.tcl and keeps a dated copy of its log.
# mode_report LEVEL STAGE: setup and hold of a stage in each sign-off mode at the slow and fast corners.
define mode_report
	for mode in func shift; do for corner in SS FF; do \
	    FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC_DIR=constraints FLOW_THREADS=$(LAYOUT_THREADS) \
	    FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_FROM=$(FLOW_BUILD)/$(1)/$(2).odb FLOW_MODE=$$mode FLOW_CORNERS=$$corner \
	    $(call layout,flow/modes.tcl) > $(FLOW_BUILD)/$(1)/logs/$(2).$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(2).$$mode.$$corner.log; exit 1; }; \
	    grep "^$(2) " $(FLOW_BUILD)/$(1)/logs/$(2).$$mode.$$corner.log; \
	done; done
endef

define run_stage
	mkdir -p $(FLOW_BUILD)/$(1)/logs
	FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC_DIR=constraints FLOW_THREADS=$(LAYOUT_THREADS) \
	FLOW_NETLIST=$(FLOW_BUILD)/$(1)/synth/$(1).v $(if $(3),FLOW_FROM=$(3)) $($(1)_SETTINGS) $(4) \
	$(call layout,flow/$(1)/$(2).tcl) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }
	cp $(FLOW_BUILD)/$(1)/logs/$(2).log $(FLOW_BUILD)/$(1)/logs/$(2).$$(date +%Y%m%d-%H%M%S).log
	cat $(FLOW_BUILD)/$(1)/reports/$(2).summary.rpt 2>/dev/null || true
endef

.PHONY: flow flow-part flow-top part-synth part-floorplan part-place part-cts part-views part-modes part-picture \
    top-synth top-floorplan top-place top-modes top-picture
flow: flow-part flow-top
flow-part: part-place part-picture
flow-top: top-place top-picture

# PARTITION
PART = $(FLOW_BUILD)/tmux_part
PART_VIEWS = $(PART)/views/tmux_part.lef $(PART)/views/tmux_part_SS.lib $(PART)/views/tmux_part_TT.lib \
    $(PART)/views/tmux_part_FF.lib
tmux_part_SETTINGS = FLOW_ALLOC_PATTERN='$(PART_ALLOC_PATTERN)'
PART_CORNERS ?= SS FF
PART_ALLOC_PATTERN ?= ^g_quad\[%d\]\.u_alloc\.
STREAM ?= python3

.PHONY: part-groute part-route part-final part-gds part-route-picture

part-synth: $(PART)/synth/tmux_part.v
part-floorplan: $(PART)/floorplan.odb
part-place: $(PART)/place.odb
part-cts: $(PART)/cts.odb
part-groute: $(PART)/groute.odb
part-route: $(PART)/route.odb
part-final: $(PART)/final.odb
part-gds: $(PART)/final.gds
part-views: $(PART_VIEWS)
part-modes: $(PART)/place.odb
	$(call mode_report,tmux_part,place)
part-picture: $(FIGURES)/tmux_part_place.png
part-route-picture: $(FIGURES)/tmux_part_route.png

$(PART)/synth.stamp: FORCE
	@$(STAMP) $@ tools/synth_tmux_part.tcl constraints/tmux_part.sdc $(PART_RTL_FILES) -- $(PART_RTL_FILES)
$(PART)/synth/tmux_part.v: $(PART)/synth.stamp
	mkdir -p $(PART)/synth $(PART)/logs
	FLOW_SDC_DIR=constraints $(call synthesize,tmux_part,$(PART)/synth,$(PART_RTL_FILES)) > $(PART)/logs/synth.log 2>&1 \
	|| { tail -20 $(PART)/logs/synth.log; exit 1; }
	cp $(PART)/logs/synth.log $(PART)/logs/synth.$$(date +%Y%m%d-%H%M%S).log
	grep -E "^(cells|registers|area|worst slack) " $(PART)/logs/synth.log

$(PART)/floorplan.stamp: $(PART)/synth/tmux_part.v FORCE
	@$(STAMP) $@ $< $(COMMON_SCRIPTS) flow/tmux_part/setup.tcl flow/tmux_part/floorplan.tcl flow/tmux_part/pdn.tcl \
	    constraints/tmux_part.sdc
$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	$(call run_stage,tmux_part,floorplan)

$(PART)/place.stamp: $(PART)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(COMMON_SCRIPTS) flow/clock.tcl flow/tmux_part/setup.tcl flow/tmux_part/place.tcl \
	    constraints/tmux_part.sdc -- $(PART_ALLOC_PATTERN)
$(PART)/place.odb: $(PART)/place.stamp
	$(call run_stage,tmux_part,place,$(PART)/floorplan.odb)

$(PART)/cts.stamp: $(PART)/place.odb FORCE
	@$(STAMP) $@ $< $(COMMON_SCRIPTS) flow/tmux_part/setup.tcl flow/tmux_part/cts.tcl constraints/tmux_part.sdc \
	    tools/layout_settings.tcl -- $(PART_CORNERS)
$(PART)/cts.odb: $(PART)/cts.stamp
	$(call run_stage,tmux_part,cts,$(PART)/place.odb,FLOW_CORNERS='$(PART_CORNERS)')

$(PART)/groute.stamp: $(PART)/cts.odb FORCE
	@$(STAMP) $@ $< $(COMMON_SCRIPTS) flow/tmux_part/setup.tcl flow/tmux_part/groute.tcl constraints/tmux_part.sdc \
	    tools/layout_settings.tcl -- $(PART_CORNERS)
$(PART)/groute.odb: $(PART)/groute.stamp
	$(call run_stage,tmux_part,groute,$(PART)/cts.odb,FLOW_CORNERS='$(PART_CORNERS)')

$(PART)/route.stamp: $(PART)/groute.odb FORCE
	@$(STAMP) $@ $< $(COMMON_SCRIPTS) flow/tmux_part/setup.tcl flow/tmux_part/route.tcl constraints/tmux_part.sdc \
	    -- $(PART_CORNERS)
$(PART)/route.odb: $(PART)/route.stamp
	$(call run_stage,tmux_part,route,$(PART)/groute.odb,FLOW_CORNERS='$(PART_CORNERS)')

$(PART)/final.stamp: $(PART)/route.odb FORCE
	@$(STAMP) $@ $< $(COMMON_SCRIPTS) flow/tmux_part/setup.tcl flow/tmux_part/finish.tcl constraints/tmux_part.sdc \
	    -- $(PART_CORNERS)
$(PART)/final.odb: $(PART)/final.stamp
	$(call run_stage,tmux_part,finish,$(PART)/route.odb,FLOW_CORNERS='$(PART_CORNERS)')
$(PART)/final.def $(PART)/final.v: $(PART)/final.odb

# GDS: the routed layout with the cells' own layouts as instances.
$(PART)/gds.stamp: $(PART)/final.def FORCE
	@$(STAMP) $@ $< flow/tmux_part/stream.py
$(PART)/final.gds: $(PART)/gds.stamp
	$(STREAM) flow/tmux_part/stream.py $(PART)/final.def $@ > $(PART)/logs/stream.log 2>&1 \
	|| { tail -20 $(PART)/logs/stream.log; exit 1; }
	tail -1 $(PART)/logs/stream.log

# Views for the top, from the routed database: LEF and a Liberty view per corner.
$(PART)/views.stamp: $(PART)/final.odb FORCE
	@$(STAMP) $@ $< flow/platform.tcl flow/tmux_part/setup.tcl flow/tmux_part/abstract.tcl constraints/tmux_part.sdc
$(PART)/views/tmux_part.lef: $(PART)/views.stamp
	$(call run_stage,tmux_part,abstract,$(PART)/final.odb,FLOW_CORNERS=SS TIMING_VIEW=1)
	mv $(PART)/logs/abstract.log $(PART)/logs/abstract_SS.log
	$(call run_stage,tmux_part,abstract,$(PART)/final.odb,FLOW_CORNERS=TT TIMING_VIEW=1)
	mv $(PART)/logs/abstract.log $(PART)/logs/abstract_TT.log
	$(call run_stage,tmux_part,abstract,$(PART)/final.odb,FLOW_CORNERS=FF TIMING_VIEW=1)
	mv $(PART)/logs/abstract.log $(PART)/logs/abstract_FF.log
$(PART)/views/tmux_part_SS.lib $(PART)/views/tmux_part_TT.lib $(PART)/views/tmux_part_FF.lib: $(PART)/views/tmux_part.lef

$(FIGURES)/tmux_part_route.png: $(PART)/final.def flow/tmux_part/picture.tcl
	mkdir -p $(FIGURES)
	PICTURE_DEF=$(PART)/final.def PICTURE_OUT=$@ \
	$(call picture,flow/tmux_part/picture.tcl) > $(PART)/logs/route_picture.log 2>&1 \
	|| { tail -20 $(PART)/logs/route_picture.log; exit 1; }

$(FIGURES)/tmux_part_place.png: $(PART)/place.odb flow/picture.tcl
	mkdir -p $(FIGURES)
	PICTURE_DEF=$(PART)/place.def PICTURE_OUT=$@ PICTURE_CELLS=$(PART)/reports/place_cells.png \
	$(call picture,flow/picture.tcl) > $(PART)/logs/picture.log 2>&1 || { tail -20 $(PART)/logs/picture.log; exit 1; }

# Own checks of a routed partition against the specification's targets that sign-off does not measure: clock
# insertion and skew at both corners (the plan gives the partition 280 ps of the 646), the SLVT share and the
# utilization. part-checks runs them on the base and then their planted-fault tests.
.PHONY: part-checks part-own-checks part-equiv part-signoff ci-part
CHECKED_PART ?= $(PART)
part-own-checks:
	for corner in SS FF; do \
	    CHECK_DEF=$(CHECKED_PART)/final.def CHECK_SPEF=$(CHECKED_PART)/final.spef CHECK_SDC=constraints/tmux_part.sdc \
	    CHECK_CLOCK=core_clk CHECK_CORNER=$$corner CHECK_INSERTION_PS=280 CHECK_SKEW_PS=60 \
	    openroad -exit scripts/check_clock_tree.tcl > $(CHECKED_PART)/logs/check_clock_tree.$$corner.log 2>&1 \
	    || { grep -A2 -E "^clock|^FAIL|Error" $(CHECKED_PART)/logs/check_clock_tree.$$corner.log; exit 1; }; \
	    grep -A2 "^clock" $(CHECKED_PART)/logs/check_clock_tree.$$corner.log; \
	done
	CHECK_DEF=$(CHECKED_PART)/final.def CHECK_LIMIT_PCT=28 openroad -exit scripts/check_slvt_share.tcl \
	    > $(CHECKED_PART)/logs/check_slvt_share.log 2>&1 \
	    || { grep -E "^SLVT|^FAIL|Error" $(CHECKED_PART)/logs/check_slvt_share.log; exit 1; }
	grep "^SLVT" $(CHECKED_PART)/logs/check_slvt_share.log
	CHECK_DEF=$(CHECKED_PART)/final.def CHECK_LIMIT_PCT=63 openroad -exit scripts/check_utilization.tcl \
	    > $(CHECKED_PART)/logs/check_utilization.log 2>&1 \
	    || { grep -E "^utilization|^FAIL|Error" $(CHECKED_PART)/logs/check_utilization.log; exit 1; }
	grep "^utilization" $(CHECKED_PART)/logs/check_utilization.log

part-checks: $(PART)/final.def
	$(MAKE) --no-print-directory part-own-checks CHECKED_PART=$(PART)
	tests/check_clock_tree_fault.sh $(PART)/final.def $(PART)/final.spef
	tests/check_slvt_share_fault.sh $(PART)/final.def
	tests/check_utilization_fault.sh $(PART)/final.def

# Equivalence of the final netlist with the RTL, scan held off
part-equiv: $(PART)/final.def $(EQUIV_PART) $(EQUIV_PART_JOB)
	$(EQUIV_PART) $(PART)/equiv $(PART)/final.v $(PART)/synth/stages

# The whole sign-off of the partition, then its own checks
part-signoff: $(PART)/final.gds $(PART_VIEWS)
	$(SIGNOFF) run signoff/tmux_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(FLOW_BUILD)/signoff/tmux_part
	$(MAKE) --no-print-directory part-checks

# CI: the routed partition held to what CI demands in both modes at both corners, then its equivalence with
# the RTL. The four sessions run side by side.
ci-part: $(PART)/final.def
	for mode in func shift; do for corner in SS FF; do \
	    FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC_DIR=constraints FLOW_THREADS=2 \
	    FLOW_LEVEL=tmux_part FLOW_FROM=$(PART)/final.odb FLOW_MODE=$$mode FLOW_CORNERS=$$corner \
	    FLOW_SPEF=$(PART)/final.spef $(call layout,scripts/check_routed.tcl) \
	    > $(PART)/logs/check_routed.$$mode.$$corner.log 2>&1 & \
	done; done; wait
	for mode in func shift; do for corner in SS FF; do \
	    grep -q "^check_routed .* 0 failures" $(PART)/logs/check_routed.$$mode.$$corner.log \
	    || { grep -E "^FAIL|Error" $(PART)/logs/check_routed.$$mode.$$corner.log; exit 1; }; \
	    grep "^check_routed" $(PART)/logs/check_routed.$$mode.$$corner.log; \
	done; done
	LAYOUT="$(LAYOUT)" tests/check_routed_fault.sh tmux_part $(PART)/final.odb
	$(EQUIV_PART) $(PART)/equiv $(PART)/final.v $(PART)/synth/stages

# ECO REVISION OF THE PARTITION
# The crossing cap, taken after netlist freeze. The RTL change is a patch applied to a copy of rtl/, which is
# synthesized for its own netlist and the equivalence run's hints. The layout change is a script on the routed
# base, which it reads and never writes.
ECO = $(FLOW_BUILD)/eco
ECO_PART = $(ECO)/tmux_part
ECO_PATCH = eco/crossing_cap.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO)/rtl/%,$(PART_RTL_FILES))
ECO_CELL_LIMIT = 300
ECO_BENCH = $(ECO)/bench
ECO_BENCH_PATCH = eco/crossing_cap_bench.patch

.PHONY: eco-rtl eco-synth eco-part eco-gds eco-design eco-cells eco-equiv eco-timing part-cap-slack eco-bench

eco-rtl: $(ECO)/rtl/patched
eco-synth: $(ECO)/synth/tmux_part.v
eco-part: $(ECO_PART)/final.odb
eco-gds: $(ECO_PART)/final.gds
eco-design: $(ECO)/tmux_part_eco.json

$(ECO)/rtl.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(RTL_FILES)
$(ECO)/rtl/patched: $(ECO)/rtl.stamp
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)/rtl
	cp $(RTL_FILES) $(ECO)/rtl/
	patch --fuzz=0 -p1 -d $(ECO) < $(ECO_PATCH)
	touch $@

$(ECO)/synth.stamp: $(ECO)/rtl/patched FORCE
	@$(STAMP) $@ tools/synth_tmux_part.tcl constraints/tmux_part.sdc $(ECO_RTL_FILES) -- $(ECO_RTL_FILES)
$(ECO)/synth/tmux_part.v: $(ECO)/synth.stamp
	mkdir -p $(ECO)/synth $(ECO)/logs
	FLOW_SDC_DIR=constraints $(call synthesize,tmux_part,$(ECO)/synth,$(ECO_RTL_FILES)) > $(ECO)/logs/synth.log 2>&1 \
	|| { tail -20 $(ECO)/logs/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack) " $(ECO)/logs/synth.log

# Design description of the patched revision for its own sign-off configuration, with the patched bench and its
# cap run
$(ECO)/tmux_part_eco.json: designs/tmux_part.json $(ECO)/rtl/patched $(ECO_BENCH)/patched
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    move = lambda files: [sys.argv[2] + f[3:] if f.startswith("rtl/") else f for f in files]; \
	    bench = lambda files: [sys.argv[3] + "/" + f if f.startswith(("tb/", "model/")) else f for f in files]; \
	    d["files"] = move(d["files"]); d["bench"]["files"] = bench(move(d["bench"]["files"])); \
	    d["bench"]["plusargs"].append("+test=cap"); print(json.dumps(d, indent=2))' \
	    designs/tmux_part.json $(ECO)/rtl $(ECO_BENCH) > $@

# Testbench of the patched revision. The model and the cap run are a patch applied to a copy of tb/ and model/,
# built on the patched RTL as the base bench is built and judged by the same rule. The cap run must then fail on
# the base RTL, which has no cap.
ECO_BENCH_RUNS = $(BENCH_RUNS) cap
ECO_BENCH_SOURCES = $(ECO_BENCH)/model/tmux_model_pkg.sv $(ECO_BENCH)/tb/tmux_tb.sv
ECO_BENCH_OPTIONS = --binary --timing --top-module tmux_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --x-initial unique --x-assign unique -I$(ECO_BENCH)/tb -j $(BENCH_THREADS) -CFLAGS -O1

$(ECO_BENCH)/copy.stamp: FORCE
	@$(STAMP) $@ $(ECO_BENCH_PATCH) $(wildcard tb/* model/*)
$(ECO_BENCH)/patched: $(ECO_BENCH)/copy.stamp
	rm -rf $(ECO_BENCH)/tb $(ECO_BENCH)/model
	mkdir -p $(ECO_BENCH)
	cp -r tb model $(ECO_BENCH)/
	patch --fuzz=0 -p1 -d $(ECO_BENCH) < $(ECO_BENCH_PATCH)
	touch $@

$(ECO_BENCH)/obj/Vtmux_tb: $(ECO_BENCH)/patched $(ECO)/rtl/patched $(wildcard sim/*.sv)
	verilator $(ECO_BENCH_OPTIONS) --Mdir $(ECO_BENCH)/obj $(wildcard sim/*.sv) $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL_FILES)) \
	    $(ECO_BENCH_SOURCES) > $(ECO_BENCH)/build.log 2>&1 || { tail -20 $(ECO_BENCH)/build.log; exit 1; }

$(ECO_BENCH)/base/Vtmux_tb: $(ECO_BENCH)/patched $(RTL_FILES) $(wildcard sim/*.sv)
	verilator $(ECO_BENCH_OPTIONS) --Mdir $(ECO_BENCH)/base $(wildcard sim/*.sv) $(RTL_FILES) $(ECO_BENCH_SOURCES) \
	    > $(ECO_BENCH)/build_base.log 2>&1 || { tail -20 $(ECO_BENCH)/build_base.log; exit 1; }

eco-bench: $(ECO_BENCH)/obj/Vtmux_tb $(ECO_BENCH)/base/Vtmux_tb
	@failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_BENCH)/run.$$run.log; \
	  start=$$(date +%s.%N); \
	  $(ECO_BENCH)/obj/Vtmux_tb +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^FIGURE\|^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  printf '%-10s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $$log; then failed=1; fi; \
	done; \
	log=$(ECO_BENCH)/run.cap.base.log; \
	start=$$(date +%s.%N); \
	$(ECO_BENCH)/base/Vtmux_tb +verilator+seed+1 +test=cap +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^FIGURE\|^- ' $$log | grep -v '^\s*$$' | tail -1); \
	printf '%-10s %6.1f s  %s, as it must on the base RTL\n' cap $$(echo "$$end - $$start" | bc) "$$last"; \
	case "$$last" in "BENCH FAIL"*) ;; *) failed=1;; esac; \
	exit $$failed

# The change itself, made on the routed base by rewiring spares and routing the touched nets again
$(ECO)/eco.stamp: $(PART)/final.odb $(PART)/synth/tmux_part.v FORCE
	@$(STAMP) $@ $(PART)/final.odb $(PART)/synth/tmux_part.v $(COMMON_SCRIPTS) flow/truncate.tcl \
	    flow/tmux_part/setup.tcl flow/tmux_part/eco.tcl constraints/tmux_part.sdc -- $(PART_CORNERS)
$(ECO_PART)/final.odb: $(ECO)/eco.stamp
	mkdir -p $(ECO_PART)/logs
	FLOW_DIR=flow FLOW_BUILD=$(ECO) FLOW_SDC_DIR=constraints FLOW_THREADS=$(LAYOUT_THREADS) \
	FLOW_FROM=$(PART)/final.odb FLOW_CORNERS='$(PART_CORNERS)' \
	$(call layout,flow/tmux_part/eco.tcl) > $(ECO_PART)/logs/eco.log 2>&1 \
	|| { tail -20 $(ECO_PART)/logs/eco.log; exit 1; }
	grep "^eco" $(ECO_PART)/logs/eco.log
$(ECO_PART)/final.def $(ECO_PART)/final.v $(ECO_PART)/final.spef: $(ECO_PART)/final.odb

$(ECO_PART)/gds.stamp: $(ECO_PART)/final.def FORCE
	@$(STAMP) $@ $< flow/tmux_part/stream.py
$(ECO_PART)/final.gds: $(ECO_PART)/gds.stamp
	$(STREAM) flow/tmux_part/stream.py $(ECO_PART)/final.def $@ > $(ECO_PART)/logs/stream.log 2>&1 \
	|| { tail -20 $(ECO_PART)/logs/stream.log; exit 1; }
	tail -1 $(ECO_PART)/logs/stream.log

# Cells added or moved against the base, at most 300 in the partition, then the count's planted-fault test
eco-cells: $(ECO_PART)/final.odb
	COUNT_DB=$(PART)/final.odb COUNT_LIST=$(ECO)/base.cells $(call layout,scripts/check_eco_cells.tcl) \
	    > $(ECO_PART)/logs/cells_base.log 2>&1 || { tail -5 $(ECO_PART)/logs/cells_base.log; exit 1; }
	COUNT_DB=$(ECO_PART)/final.odb COUNT_LIST=$(ECO)/eco.cells COUNT_BASE=$(ECO)/base.cells \
	    COUNT_LIMIT=$(ECO_CELL_LIMIT) $(call layout,scripts/check_eco_cells.tcl) > $(ECO_PART)/logs/cells.log 2>&1 \
	    || { grep -E "^eco|^FAIL|Error" $(ECO_PART)/logs/cells.log; exit 1; }
	grep "^eco" $(ECO_PART)/logs/cells.log
	LAYOUT="$(LAYOUT)" tests/check_eco_cells_fault.sh $(ECO)/base.cells $(ECO_PART)/final.odb

# Equivalence of the changed layout's netlist with the patched RTL, then a wrong compare that must fail
eco-equiv: $(ECO_PART)/final.odb $(ECO)/synth/tmux_part.v $(EQUIV_PART) $(EQUIV_PART_JOB)
	$(EQUIV_PART) $(ECO_PART)/equiv $(ECO_PART)/final.v $(ECO)/synth/stages $(ECO)/rtl
	$(EQUIV_ECO_FAULT) $(ECO_PART)/final.v $(ECO)/synth/stages $(ECO)/rtl

# Timing of the changed layout as CI holds a routed level, and the slack behind each truncate decision
eco-timing: $(ECO_PART)/final.odb
	status=0; \
	for mode in func shift; do for corner in SS FF; do \
	    FLOW_DIR=flow FLOW_BUILD=$(ECO) FLOW_SDC_DIR=constraints FLOW_THREADS=2 \
	    FLOW_LEVEL=tmux_part FLOW_FROM=$(ECO_PART)/final.odb FLOW_MODE=$$mode FLOW_CORNERS=$$corner \
	    FLOW_SPEF=$(ECO_PART)/final.spef $(call layout,scripts/check_routed.tcl) \
	    > $(ECO_PART)/logs/check_routed.$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E "^check_routed|^FAIL" $(ECO_PART)/logs/check_routed.$$mode.$$corner.log; \
	done; done; \
	for corner in SS FF; do \
	    CHECK_DB=$(ECO_PART)/final.odb CHECK_SPEF=$(ECO_PART)/final.spef CHECK_SDC=constraints/tmux_part.sdc \
	    CHECK_CORNER=$$corner CHECK_SLACK_PS=0 $(call layout,scripts/check_cap_slack.tcl) \
	    > $(ECO_PART)/logs/check_cap_slack.$$corner.log 2>&1 || status=1; \
	    grep -E "^cap|^FAIL" $(ECO_PART)/logs/check_cap_slack.$$corner.log; \
	done; \
	exit $$status

# The slack that the base keeps behind each truncate decision for the cap, at least 150 ps at SS. The check's
# own test goes first, with bounds either side of the measured figure.
part-cap-slack: $(PART)/final.def
	mkdir -p $(ECO)/logs
	LAYOUT="$(LAYOUT)" tests/check_cap_slack_fault.sh $(PART)/final.odb $(PART)/final.spef
	CHECK_DB=$(PART)/final.odb CHECK_SPEF=$(PART)/final.spef CHECK_SDC=constraints/tmux_part.sdc CHECK_CORNER=SS \
	    CHECK_SLACK_PS=150 $(call layout,scripts/check_cap_slack.tcl) > $(ECO)/logs/part_cap_slack.log 2>&1 \
	    || { grep -E "^cap|^FAIL|Error" $(ECO)/logs/part_cap_slack.log; exit 1; }
	grep "^cap" $(ECO)/logs/part_cap_slack.log

# Full reports of the paths into the SRAM clock gates' enables at SS, for the enable budget
.PHONY: part-enable-paths
part-enable-paths: $(PART)/final.def
	REPORT_DB=$(PART)/final.odb REPORT_SPEF=$(or $(ENABLE_SPEF),$(PART)/final.spef) \
	    $(call layout,scripts/report_enable_paths.tcl) > $(PART)/logs/enable_paths.log 2>&1 \
	    || { tail -20 $(PART)/logs/enable_paths.log; exit 1; }
	grep -E "^enable|slack \(" $(PART)/logs/enable_paths.log

# Hold buffers of a routed level counted by the class of endpoint that each buffer chain ends at, with the
# stage and margin that inserted each, and the gap at FF between the global-route estimate and extraction at
# every end. HOLD_BUILD may name another build, which is only read, so nothing here rebuilds a stage.
HOLD_LEVEL ?= tmux_part
HOLD_BUILD ?= $(FLOW_BUILD)
HOLD_OUT ?= $(FLOW_BUILD)/hold/$(HOLD_LEVEL)
HOLD_DB = $(HOLD_BUILD)/$(HOLD_LEVEL)
hold_count = FLOW_DIR=flow FLOW_BUILD=$(HOLD_BUILD) FLOW_SDC_DIR=constraints FLOW_THREADS=1 FLOW_LEVEL=$(HOLD_LEVEL) \
    HOLD_OUT=$(HOLD_OUT) $(1) $(call layout,scripts/count_hold_buffers.tcl) > $(HOLD_OUT)/$(2).log 2>&1
hold_step = $(call hold_count,$(1),$(2)) || { tail -5 $(HOLD_OUT)/$(2).log; exit 1; }

.PHONY: hold-buffer-count
hold-buffer-count:
	mkdir -p $(HOLD_OUT)
	rm -f $(HOLD_OUT)/*.txt $(HOLD_OUT)/*.csv
	pids=; \
	for stage in place cts groute final; do \
	    ( $(call hold_step,HOLD_STEP=names HOLD_TAG=$$stage FLOW_FROM=$(HOLD_DB)/$$stage.odb,names.$$stage) ) & \
	    pids="$$pids $$!"; \
	done; \
	( $(call hold_step,HOLD_STEP=chains FLOW_FROM=$(HOLD_DB)/final.odb,chains) ) & pids="$$pids $$!"; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; [ $$status = 0 ]
	pids=; \
	for mode in func shift; do \
	    ( $(call hold_step,HOLD_STEP=timing HOLD_TAG=groute FLOW_MODE=$$mode FLOW_FROM=$(HOLD_DB)/groute.odb,timing.groute.$$mode) ) & \
	    pids="$$pids $$!"; \
	    ( $(call hold_step,HOLD_STEP=timing HOLD_TAG=final FLOW_MODE=$$mode FLOW_FROM=$(HOLD_DB)/final.odb \
	        FLOW_SPEF=$(HOLD_DB)/final.spef,timing.final.$$mode) ) & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; [ $$status = 0 ]
	grep -h "^hold_buffers" $(HOLD_OUT)/chains.log $(HOLD_OUT)/timing.*.log
	$(call hold_count,HOLD_STEP=summary,summary) || { grep -E "^(hold_buffers|FAIL)" $(HOLD_OUT)/summary.log; exit 1; }
	grep "^hold_buffers" $(HOLD_OUT)/summary.log

# TOP
TOP = $(FLOW_BUILD)/tmux_top
TOP_CORNERS ?= SS FF

TOP_SCRIPTS = $(COMMON_SCRIPTS) flow/tmux_top/setup.tcl flow/tmux_top/trunk.tcl
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: top-cts top-groute top-route top-final top-gds top-route-picture

top-synth: $(TOP)/synth/tmux_top.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-groute: $(TOP)/groute.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.def
top-gds: $(TOP)/final.gds
top-picture: $(FIGURES)/tmux_top_place.png
top-modes: $(TOP)/place.odb
	$(call mode_report,tmux_top,place)

$(TOP)/synth.stamp: $(PART)/views/tmux_part_SS.lib FORCE
	@$(STAMP) $@ tools/synth_tmux_top.tcl constraints/tmux_top.sdc $(PART)/views/tmux_part_SS.lib $(RTL_FILES) \
	    -- $(RTL_FILES)
$(TOP)/synth/tmux_top.v: $(TOP)/synth.stamp
	mkdir -p $(TOP)/synth $(TOP)/logs
	FLOW_SDC_DIR=constraints FLOW_PART_VIEW=$(PART)/views/tmux_part_SS.lib \
	$(call synthesize,tmux_top,$(TOP)/synth,$(RTL_FILES)) > $(TOP)/logs/synth.log 2>&1 \
	|| { tail -20 $(TOP)/logs/synth.log; exit 1; }
	cp $(TOP)/logs/synth.log $(TOP)/logs/synth.$$(date +%Y%m%d-%H%M%S).log
	grep -E "^(cells|registers|area|worst slack) " $(TOP)/logs/synth.log

$(TOP)/floorplan.stamp: $(TOP)/synth/tmux_top.v $(PART_VIEWS) FORCE
	@$(STAMP) $@ $< $(PART_VIEWS) $(COMMON_SCRIPTS) flow/tmux_top/setup.tcl flow/tmux_top/floorplan.tcl \
	    flow/tmux_top/pdn.tcl constraints/tmux_top.sdc
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run_stage,tmux_top,floorplan)

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(PART_VIEWS) $(COMMON_SCRIPTS) flow/tmux_top/setup.tcl flow/tmux_top/place.tcl \
	    constraints/tmux_top.sdc
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_stage,tmux_top,place,$(TOP)/floorplan.odb)

# Clock tree: the hand-built trunk, then trees below the strip roots, padded to the partitions' registers.
$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $< $(PART_VIEWS) $(TOP_SCRIPTS) flow/tmux_top/cts.tcl constraints/tmux_top.sdc \
	    tools/layout_settings.tcl -- $(TOP_CORNERS)
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run_stage,tmux_top,cts,$(TOP)/place.odb,FLOW_CORNERS='$(TOP_CORNERS)')

$(TOP)/groute.stamp: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $< $(PART_VIEWS) $(TOP_SCRIPTS) flow/tmux_top/groute.tcl constraints/tmux_top.sdc \
	    tools/layout_settings.tcl -- $(TOP_CORNERS)
$(TOP)/groute.odb: $(TOP)/groute.stamp
	$(call run_stage,tmux_top,groute,$(TOP)/cts.odb,FLOW_CORNERS='$(TOP_CORNERS)')

$(TOP)/route.stamp: $(TOP)/groute.odb FORCE
	@$(STAMP) $@ $< $(PART_VIEWS) $(TOP_SCRIPTS) flow/tmux_top/route.tcl constraints/tmux_top.sdc -- $(TOP_CORNERS)
$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run_stage,tmux_top,route,$(TOP)/groute.odb,FLOW_CORNERS='$(TOP_CORNERS)')

# Final database, DEF, netlist and parasitics
$(TOP)/final.stamp: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $< $(PART_VIEWS) $(TOP_SCRIPTS) flow/tmux_top/final.tcl constraints/tmux_top.sdc -- $(TOP_CORNERS)
$(TOP)/final.def: $(TOP)/final.stamp
	$(call run_stage,tmux_top,final,$(TOP)/route.odb,FLOW_CORNERS='$(TOP_CORNERS)')

# GDS: the top's DEF with the cells' and the partition's layouts as instances
$(TOP)/gds.stamp: $(TOP)/final.def $(PART)/final.gds $(PART)/views/tmux_part.lef FORCE
	@$(STAMP) $@ $(TOP)/final.def $(PART)/final.gds $(PART)/views/tmux_part.lef flow/tmux_top/stream.py
$(TOP)/final.gds: $(TOP)/gds.stamp
	klayout -zz -r flow/tmux_top/stream.py -rd design=$(TOP)/final.def -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PART)/views/tmux_part.lef" \
	    -rd cells="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PART)/final.gds" \
	    > $(TOP)/logs/stream.log 2>&1 || { tail -20 $(TOP)/logs/stream.log; exit 1; }
	tail -1 $(TOP)/logs/stream.log

# FLAT TIMING
# Both levels' final netlists and parasitics timed together, in each mode at the slow and fast corners, with the
# clock insertion, skew and port register checks of the specification.
FLAT = $(TOP)/flat
FLAT_PART_DB ?= $(PART)/final.odb
.PHONY: top-flat
top-flat: $(FLAT)/tmux_part.spef $(FLAT)/tmux_top.spef scripts/flat_timing.tcl constraints/tmux_top.sdc
	rm -f $(FLAT)/*.result
	for mode in func shift; do for corner in SS FF; do \
	    FLAT_DIR=$(FLAT) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(call layout,scripts/flat_timing.tcl) \
	    > $(FLAT)/$$mode.$$corner.log 2>&1 || { tail -20 $(FLAT)/$$mode.$$corner.log; exit 1; }; \
	    tail -1 $(FLAT)/$$mode.$$corner.result; \
	done; done
	! grep -h "^FAIL" $(FLAT)/*.result

# The top's own checks, each of which is first seen to fail on a planted fault
.PHONY: top-checks
top-checks: $(TOP)/final.def $(FLAT)/tmux_part.spef $(FLAT)/tmux_top.spef
	CHECK_LEVEL=tmux_top CHECK_DEF=$(TOP)/final.def CHECK_PART_LEF=$(PART)/views/tmux_part.lef \
	    openroad -exit scripts/check_floorplan.tcl > $(TOP)/logs/check_floorplan.log 2>&1 \
	    || { grep "^FAIL" $(TOP)/logs/check_floorplan.log; exit 1; }
	tests/check_channel_fault.sh $(TOP)/final.def $(PART)/views/tmux_part.lef
	LAYOUT="$(LAYOUT)" tests/flat_timing_fault.sh $(FLAT)

# CI: the routed top held to what CI demands in both modes at both corners, then its equivalence with the RTL
.PHONY: ci-top
ci-top: $(TOP)/final.def
	for mode in func shift; do for corner in SS FF; do \
	    FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC_DIR=constraints FLOW_THREADS=$(LAYOUT_THREADS) \
	    FLOW_LEVEL=tmux_top FLOW_FROM=$(TOP)/final.odb FLOW_MODE=$$mode FLOW_CORNERS=$$corner \
	    FLOW_SPEF=$(TOP)/final.spef $(call layout,scripts/check_routed.tcl) \
	    > $(TOP)/logs/check_routed.$$mode.$$corner.log 2>&1 \
	    || { grep -E "^FAIL|Error" $(TOP)/logs/check_routed.$$mode.$$corner.log; exit 1; }; \
	    grep "^check_routed" $(TOP)/logs/check_routed.$$mode.$$corner.log; \
	done; done
	LAYOUT="$(LAYOUT)" tests/check_routed_fault.sh tmux_top $(TOP)/final.odb
	$(EQUIV_TOP) $(TOP)/equiv $(TOP)/final.v $(TOP)/synth/stages $(RTL_FILES)

# Equivalence of the final netlist with the RTL, the partitions as black boxes
.PHONY: top-equiv
top-equiv: $(TOP)/final.def $(EQUIV_TOP)
	$(EQUIV_TOP) $(TOP)/equiv $(TOP)/final.v $(TOP)/synth/stages $(RTL_FILES)

$(FLAT)/tmux_part.stamp: $(FLAT_PART_DB) FORCE
	@$(STAMP) $@ $(FLAT_PART_DB) scripts/flat_parasitics.tcl
$(FLAT)/tmux_part.spef: $(FLAT)/tmux_part.stamp
	mkdir -p $(FLAT)
	LEVEL_DB=$(FLAT_PART_DB) LEVEL_OUT=$(FLAT)/tmux_part $(call layout,scripts/flat_parasitics.tcl) > $(FLAT)/tmux_part.log 2>&1 \
	|| { tail -20 $(FLAT)/tmux_part.log; exit 1; }
$(FLAT)/tmux_top.stamp: $(TOP)/final.def FORCE
	@$(STAMP) $@ $(TOP)/final.odb scripts/flat_parasitics.tcl
$(FLAT)/tmux_top.spef: $(FLAT)/tmux_top.stamp
	mkdir -p $(FLAT)
	LEVEL_DB=$(TOP)/final.odb LEVEL_OUT=$(FLAT)/tmux_top $(call layout,scripts/flat_parasitics.tcl) \
	> $(FLAT)/tmux_top.log 2>&1 || { tail -20 $(FLAT)/tmux_top.log; exit 1; }

# Routed picture: every cell and wire but the supplies
top-route-picture: $(FIGURES)/tmux_top_route.png
$(FIGURES)/tmux_top_route.png: $(TOP)/final.def flow/picture.tcl
	mkdir -p $(FIGURES)
	PICTURE_DEF=$(TOP)/final.def PICTURE_LEFS=$(PART)/views/tmux_part.lef PICTURE_CELLS=$@ \
	PICTURE_OUT=$(TOP)/reports/final_density.png $(call picture,flow/picture.tcl) > $(TOP)/logs/route_picture.log 2>&1 \
	|| { tail -20 $(TOP)/logs/route_picture.log; exit 1; }

$(FIGURES)/tmux_top_place.png: $(TOP)/place.odb flow/picture.tcl
	mkdir -p $(FIGURES)
	PICTURE_DEF=$(TOP)/place.def PICTURE_LEFS=$(PART)/views/tmux_part.lef PICTURE_OUT=$@ \
	$(call picture,flow/picture.tcl) > $(TOP)/logs/picture.log 2>&1 || { tail -20 $(TOP)/logs/picture.log; exit 1; }

# ECO REVISION AT THE TOP
# The top is frozen. Its routed layout takes the changed partition's GDS, and its sign-off the changed
# partition's views, written from the changed database one corner a session as the base's are.
ECO_TOP = $(ECO)/tmux_top
ECO_PART_VIEWS = $(ECO_PART)/views/tmux_part.lef $(ECO_PART)/views/tmux_part_SS.lib \
    $(ECO_PART)/views/tmux_part_TT.lib $(ECO_PART)/views/tmux_part_FF.lib

.PHONY: eco-views eco-top-gds eco-top-design eco-part-signoff eco-top-signoff eco-signoff

eco-views: $(ECO_PART_VIEWS)
eco-top-gds: $(ECO_TOP)/final.gds
eco-top-design: $(ECO)/design_eco.json

$(ECO_PART)/views/tmux_part.lef: $(ECO_PART)/final.odb flow/tmux_part/abstract.tcl
	for corner in SS TT FF; do \
	    FLOW_DIR=flow FLOW_BUILD=$(ECO) FLOW_SDC_DIR=constraints FLOW_THREADS=$(LAYOUT_THREADS) \
	    FLOW_FROM=$(ECO_PART)/final.odb FLOW_CORNERS=$$corner TIMING_VIEW=1 \
	    $(call layout,flow/tmux_part/abstract.tcl) > $(ECO_PART)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_PART)/logs/abstract_$$corner.log; exit 1; }; \
	done
$(ECO_PART)/views/tmux_part_SS.lib $(ECO_PART)/views/tmux_part_TT.lib $(ECO_PART)/views/tmux_part_FF.lib: \
    $(ECO_PART)/views/tmux_part.lef

# The frozen top has no layout of its own: its GDS is streamed from the base's DEF with the changed partition.
$(ECO_TOP)/gds.stamp: $(TOP)/final.def $(ECO_PART)/final.gds $(ECO_PART)/views/tmux_part.lef FORCE
	@$(STAMP) $@ $(TOP)/final.def $(ECO_PART)/final.gds $(ECO_PART)/views/tmux_part.lef flow/tmux_top/stream.py
$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.stamp
	mkdir -p $(ECO_TOP)/logs
	klayout -zz -r flow/tmux_top/stream.py -rd design=$(TOP)/final.def -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ECO_PART)/views/tmux_part.lef" \
	    -rd cells="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO_PART)/final.gds" \
	    > $(ECO_TOP)/logs/stream.log 2>&1 || { tail -20 $(ECO_TOP)/logs/stream.log; exit 1; }
	tail -1 $(ECO_TOP)/logs/stream.log

# Design description of the whole block in the ECO revision: the patched RTL and bench
$(ECO)/design_eco.json: design.json $(ECO)/rtl/patched $(ECO_BENCH)/patched
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    move = lambda files: [sys.argv[2] + f[3:] if f.startswith("rtl/") else f for f in files]; \
	    bench = lambda files: [sys.argv[3] + "/" + f if f.startswith(("tb/", "model/")) else f for f in files]; \
	    d["files"] = move(d["files"]); d["bench"]["files"] = bench(move(d["bench"]["files"])); \
	    d["bench"]["inc"] = [sys.argv[3] + "/" + f if f.split("/")[0] in ("tb", "model") else f \
	        for f in d["bench"].get("inc") or []]; \
	    d["bench"]["plusargs"].append("+test=cap"); print(json.dumps(d, indent=2))' \
	    design.json $(ECO)/rtl $(ECO_BENCH) > $@

# Sign-off of the ECO revision, the partition first, since the top's levels check needs its passing run
eco-part-signoff: $(ECO_PART)/final.gds $(ECO)/tmux_part_eco.json $(ECO)/synth/tmux_part.v
	$(SIGNOFF) run signoff/tmux_part_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(ECO)/signoff/tmux_part
eco-top-signoff: $(ECO_TOP)/final.gds $(TOP)/final.def $(ECO_PART_VIEWS) $(ECO)/design_eco.json
	$(SIGNOFF) run signoff/tmux_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(ECO)/signoff/tmux_top
eco-signoff: eco-part-signoff eco-top-signoff

# The own checks of the base, run again on the ECO revision: the changed partition's clock tree, SLVT share and
# utilization, the top's SLVT share over the changed partition's abstract, flat timing of both levels in both modes
# at SS and FF with the changed partition (clock insertion, skew and port registers included), the scan shift
# through every chain and the four-state reset check on the revision's netlists. Their planted-fault tests ran
# with the base.
ECO_FLAT = $(ECO_TOP)/flat
.PHONY: eco-checks
eco-checks: $(ECO_PART)/final.def $(ECO_PART_VIEWS) $(TOP)/final.def
	mkdir -p $(ECO_TOP)/logs
	status=0; \
	$(MAKE) --no-print-directory part-own-checks CHECKED_PART=$(ECO_PART) || status=1; \
	CHECK_DEF=$(TOP)/final.def CHECK_PART_LEF=$(ECO_PART)/views/tmux_part.lef CHECK_LIMIT_PCT=28 \
	    openroad -exit scripts/check_slvt_share.tcl > $(ECO_TOP)/logs/check_slvt_share.log 2>&1 || status=1; \
	grep -E "^SLVT|^FAIL|Error" $(ECO_TOP)/logs/check_slvt_share.log; \
	$(MAKE) --no-print-directory top-flat FLAT=$(ECO_FLAT) FLAT_PART_DB=$(ECO_PART)/final.odb || status=1; \
	$(MAKE) --no-print-directory scan-trace scan-shift SCAN_TOP=tmux_part SCAN_NETLISTS="$(ECO_PART)/final.v" \
	    SCAN_OUT=$(SCAN_DIR)/eco/tmux_part || status=1; \
	$(MAKE) --no-print-directory scan-trace scan-shift SCAN_TOP=tmux_top SCAN_NETLISTS="$(ECO_PART)/final.v $(TOP)/final.v" \
	    SCAN_OUT=$(SCAN_DIR)/eco/tmux_top || status=1; \
	$(MAKE) --no-print-directory xcheck-run XCHECK_OUT=$(XCHECK_DIR)/eco-netlist \
	    XCHECK_NETLISTS="$(ECO_PART)/final.v $(TOP)/final.v" || status=1; \
	exit $$status

.PHONY: FORCE
FORCE:
