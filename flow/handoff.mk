# HAND-OFF
# One folder per revision under build/handoff, each with both levels' GDS, DEF, database, netlist, slow and fast
# parasitics, abstract and timing views, a resolved SDC per level and mode, the check of the top's views against
# flat timing, and a manifest of every file. The ECO revision's top is the base's frozen layout, with the changed
# partition in its GDS and timing views.
HANDOFF = $(FLOW_BUILD)/handoff
VIEW_CORNERS = SS TT FF
MODES = func shift
TOP_VIEWS = $(TOP)/views/tmux_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/tmux_top_$(corner).lib)
ECO_TOP_VIEWS = $(patsubst $(TOP)/%,$(ECO_TOP)/%,$(TOP_VIEWS))

.PHONY: handoff top-views eco-top-views top-boundary eco-top-boundary boundary-fault handoff-sdc sdc-readback-fault

top-views: $(TOP_VIEWS)
eco-top-views: $(ECO_TOP_VIEWS)
top-boundary: $(TOP)/views/boundary.txt
eco-top-boundary: $(ECO_TOP)/views/boundary.txt

# TOP VIEWS
# top_views BUILD: the routed top's abstract and a timing view per corner, one corner a session, timed on the
# partition views under BUILD
define top_views
	mkdir -p $(1)/tmux_top/logs
	for corner in $(VIEW_CORNERS); do \
	    FLOW_DIR=flow FLOW_BUILD=$(1) FLOW_SDC_DIR=constraints FLOW_THREADS=$(LAYOUT_THREADS) \
	    FLOW_FROM=$(TOP)/final.odb FLOW_CORNERS=$$corner $(call layout,flow/tmux_top/abstract.tcl) \
	    > $(1)/tmux_top/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(1)/tmux_top/logs/abstract_$$corner.log; rm -f $(1)/tmux_top/views/tmux_top.lef; exit 1; }; \
	done
endef

VIEW_SCRIPTS = flow/platform.tcl flow/tmux_top/setup.tcl flow/tmux_top/abstract.tcl constraints/tmux_top.sdc

$(TOP)/views.stamp: $(TOP)/final.def $(PART_VIEWS) FORCE
	@$(STAMP) $@ $(TOP)/final.odb $(PART_VIEWS) $(VIEW_SCRIPTS)
$(TOP)/views/tmux_top.lef: $(TOP)/views.stamp
	$(call top_views,$(FLOW_BUILD))
$(filter %.lib,$(TOP_VIEWS)): $(TOP)/views/tmux_top.lef

# The frozen top timed on the changed partition's views
$(ECO_TOP)/views.stamp: $(TOP)/final.def $(ECO_PART_VIEWS) FORCE
	@$(STAMP) $@ $(TOP)/final.odb $(ECO_PART_VIEWS) $(VIEW_SCRIPTS)
$(ECO_TOP)/views/tmux_top.lef: $(ECO_TOP)/views.stamp
	$(call top_views,$(ECO))
$(filter %.lib,$(ECO_TOP_VIEWS)): $(ECO_TOP)/views/tmux_top.lef

# BOUNDARY CHECK
# Each corner's top view, read alone with the block's constraints, against flat timing of both levels' netlists
# and parasitics: setup and hold at every link input, clock to output at every out bit. On the routed base the
# two never differed by more than 0.8 ps. The tolerance of 5 ps, half the hold uncertainty, leaves room for a later
# layout and still catches a view from the wrong corner or with a driving cell on the clock.
BOUNDARY_TOLERANCE = 5
BOUNDARY_SCRIPTS = scripts/boundary_timing.tcl scripts/compare_boundary.tcl constraints/tmux_top.sdc
BOUNDARY_FAULT_TEST = LAYOUT="$(LAYOUT)" tests/boundary_fault.sh $(TOP)/views/tmux_top.lef \
    $(TOP)/views/tmux_top_SS.lib $(TOP)/views/boundary/flat.SS SS $(BOUNDARY_TOLERANCE)

# boundary LABEL VIEWS PART_FLAT TOP_FLAT: the comparison at each corner into VIEWS/boundary/result.txt
define boundary
	mkdir -p $(2)/boundary
	rm -f $(2)/boundary/result.txt
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	    BOUNDARY_SIDE=view BOUNDARY_CORNER=$$corner BOUNDARY_LEF=$(2)/tmux_top.lef \
	    BOUNDARY_LIB=$(2)/tmux_top_$$corner.lib BOUNDARY_OUT=$(2)/boundary/view.$$corner \
	    $(call layout,scripts/boundary_timing.tcl) > $(2)/boundary/view.$$corner.log 2>&1 \
	    || { tail -20 $(2)/boundary/view.$$corner.log; exit 1; }; \
	    BOUNDARY_SIDE=flat BOUNDARY_CORNER=$$corner BOUNDARY_PART_NETLIST=$(3).v BOUNDARY_PART_SPEF=$(3).spef \
	    BOUNDARY_TOP_NETLIST=$(4).v BOUNDARY_TOP_SPEF=$(4).spef BOUNDARY_OUT=$(2)/boundary/flat.$$corner \
	    $(call layout,scripts/boundary_timing.tcl) > $(2)/boundary/flat.$$corner.log 2>&1 \
	    || { tail -20 $(2)/boundary/flat.$$corner.log; exit 1; }; \
	    tclsh scripts/compare_boundary.tcl $(2)/boundary/view.$$corner $(2)/boundary/flat.$$corner "$(1) $$corner" \
	        $(BOUNDARY_TOLERANCE) >> $(2)/boundary/result.txt || status=1; \
	done; \
	cat $(2)/boundary/result.txt; \
	exit $$status
endef

$(TOP)/views/boundary.txt: $(TOP_VIEWS) $(FLAT)/tmux_part.spef $(FLAT)/tmux_top.spef $(BOUNDARY_SCRIPTS) \
    tests/boundary_fault.sh
	$(call boundary,base,$(TOP)/views,$(FLAT)/tmux_part,$(FLAT)/tmux_top)
	$(BOUNDARY_FAULT_TEST)
	mv $(TOP)/views/boundary/result.txt $@

# The changed partition's flat parasitics are extracted as the base's are, beside the frozen top's.
$(ECO_TOP)/views/boundary.txt: $(ECO_TOP_VIEWS) $(ECO_PART)/final.odb $(FLAT)/tmux_top.spef $(BOUNDARY_SCRIPTS)
	$(MAKE) --no-print-directory $(ECO_FLAT)/tmux_part.spef FLAT=$(ECO_FLAT) FLAT_PART_DB=$(ECO_PART)/final.odb
	$(call boundary,eco,$(ECO_TOP)/views,$(ECO_FLAT)/tmux_part,$(FLAT)/tmux_top)
	mv $(ECO_TOP)/views/boundary/result.txt $@

# A view with the clock to output of out_data[5] 2% slower must fail the check.
boundary-fault: $(TOP)/views/boundary.txt
	$(BOUNDARY_FAULT_TEST)

# RESOLVED CONSTRAINTS
# One SDC per level and mode, written by the timer from the routed level. Every budget is a number against the
# register nearest the mean clock arrival at SS, TT and FF together, which the file names as its reference pin.
# The partition's shift file holds scan_en at 1 on the registers' scan enables instead of at the port. The
# clock gates' test enables stay free, so that a timer which reads the kit's gate as shipped still clocks every
# register behind a gate.
RESOLVED_SDC = $(foreach mode,$(MODES),$(PART)/sdc/tmux_part.$(mode).sdc $(TOP)/sdc/tmux_top.$(mode).sdc)
ECO_RESOLVED_SDC = $(foreach mode,$(MODES),$(ECO_PART)/sdc/tmux_part.$(mode).sdc $(ECO_TOP)/sdc/tmux_top.$(mode).sdc)

# resolved_sdc BUILD LEVEL DATABASE: the file of the rule's target, in the mode of its stem
define resolved_sdc
	mkdir -p $(@D)
	FLOW_DIR=flow FLOW_BUILD=$(1) FLOW_SDC_DIR=constraints FLOW_THREADS=$(LAYOUT_THREADS) FLOW_LEVEL=$(2) \
	FLOW_MODE=$* FLOW_FROM=$(3) FLOW_CORNERS='$(VIEW_CORNERS)' SDC_OUT=$@ \
	$(call layout,scripts/resolved_sdc.tcl) > $(@:.sdc=.log) 2>&1 || { tail -20 $(@:.sdc=.log); rm -f $@; exit 1; }
	tail -1 $(@:.sdc=.log)
endef

$(PART)/sdc/tmux_part.%.sdc: $(PART)/final.def constraints/tmux_part.sdc scripts/resolved_sdc.tcl
	$(call resolved_sdc,$(FLOW_BUILD),tmux_part,$(PART)/final.odb)
$(TOP)/sdc/tmux_top.%.sdc: $(TOP)/final.def $(PART_VIEWS) constraints/tmux_top.sdc scripts/resolved_sdc.tcl
	$(call resolved_sdc,$(FLOW_BUILD),tmux_top,$(TOP)/final.odb)
$(ECO_PART)/sdc/tmux_part.%.sdc: $(ECO_PART)/final.odb constraints/tmux_part.sdc scripts/resolved_sdc.tcl
	$(call resolved_sdc,$(ECO),tmux_part,$(ECO_PART)/final.odb)
$(ECO_TOP)/sdc/tmux_top.%.sdc: $(TOP)/final.def $(ECO_PART_VIEWS) constraints/tmux_top.sdc scripts/resolved_sdc.tcl
	$(call resolved_sdc,$(ECO),tmux_top,$(TOP)/final.odb)

# Each file is read alone at FF by a fresh timer session with its level's netlist and the kit's libraries as
# shipped, the four of a revision side by side. Any message while reading, a port without a delay, a register
# without a clock or an endpoint without a check fails it.
# sdc_readback PART_DIR TOP_DIR PART_VIEWS: the results into the rule's target with .new appended
define sdc_readback
	for mode in $(MODES); do \
	    READBACK_LEVEL=tmux_part READBACK_CORNER=FF READBACK_SDC=$(1)/sdc/tmux_part.$$mode.sdc \
	    READBACK_NETLIST=$(1)/final.v READBACK_SPEF=$(1)/final.spef \
	    sta -no_splash -exit scripts/sdc_readback.tcl > $(1)/sdc/readback.$$mode.log 2>&1 & \
	    READBACK_LEVEL=tmux_top READBACK_CORNER=FF READBACK_SDC=$(2)/sdc/tmux_top.$$mode.sdc \
	    READBACK_NETLIST=$(TOP)/final.v READBACK_SPEF=$(TOP)/final.spef READBACK_PART_LIB=$(3)/tmux_part_FF.lib \
	    sta -no_splash -exit scripts/sdc_readback.tcl > $(2)/sdc/readback.$$mode.log 2>&1 & \
	done; wait
	grep -h "^FAIL\|^readback" $(foreach mode,$(MODES),$(1)/sdc/readback.$(mode).log $(2)/sdc/readback.$(mode).log) \
	    | tee $@.new
	test $$(grep -c "^readback .* PASS$$" $@.new) -eq 4
endef
SDC_READBACK_FAULT_TEST = tests/sdc_readback_fault.sh $(TOP)/sdc/tmux_top.func.sdc $(TOP)/final.v $(TOP)/final.spef \
    $(PART)/views/tmux_part_FF.lib $(PART)/sdc/tmux_part.shift.sdc $(PART)/final.v $(PART)/final.spef

$(TOP)/sdc/readback.txt: $(RESOLVED_SDC) scripts/sdc_readback.tcl tests/sdc_readback_fault.sh
	$(call sdc_readback,$(PART),$(TOP),$(PART)/views)
	$(SDC_READBACK_FAULT_TEST)
	mv $@.new $@
$(ECO_TOP)/sdc/readback.txt: $(ECO_RESOLVED_SDC) scripts/sdc_readback.tcl
	$(call sdc_readback,$(ECO_PART),$(ECO_TOP),$(ECO_PART)/views)
	mv $@.new $@

handoff-sdc: $(TOP)/sdc/readback.txt $(ECO_TOP)/sdc/readback.txt

# A copy without one link input's delays and with a constraint on a missing port must fail the read-back, and so
# must the partition's shift file with scan_en held at its port.
sdc-readback-fault: $(TOP)/sdc/tmux_top.func.sdc $(PART)/sdc/tmux_part.shift.sdc
	$(SDC_READBACK_FAULT_TEST)

# CYCLE MATCH AND ECO CELL COUNT
# The comparison is run again only when the RTL, the bench or the comparison itself changes.
CYCLE_MATCH_SUMMARY = build/cycle_match/summary.txt
$(FLOW_BUILD)/cycle_match.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(wildcard sim/*.sv tb/*.sv tb/*.svh model/*.sv tests/cycle_match/*) design.json \
	    scripts/cycle_match.sh
$(CYCLE_MATCH_SUMMARY): $(FLOW_BUILD)/cycle_match.stamp
	scripts/cycle_match.sh || { rm -f $@; exit 1; }

$(ECO)/eco_cells.txt: $(ECO_PART)/final.odb $(PART)/final.odb scripts/check_eco_cells.tcl
	$(MAKE) --no-print-directory eco-cells
	grep "^eco cells" $(ECO_PART)/logs/cells.log > $@

# DELIVERY
# Each file as NAME:SOURCE:TARGET:LOG, where LOG is the log of the run that wrote the source, or commit:PATH for
# a committed file. The kit has one set of extraction rules, so the slow and fast parasitics are one extraction.
define level_files
    $(2).gds:$(1)/final.gds:$(3)-gds:$(1)/logs/stream.log
    $(2).def:$(1)/final.def:$(3)-final:$(1)/logs/$(4).log
    $(2).odb:$(1)/final.odb:$(3)-final:$(1)/logs/$(4).log
    $(2).v:$(1)/final.v:$(3)-final:$(1)/logs/$(4).log
    $(2).SS.spef:$(1)/final.spef:$(3)-final:$(1)/logs/$(4).log
    $(2).FF.spef:$(1)/final.spef:$(3)-final:$(1)/logs/$(4).log
    $(2).lef:$(1)/views/$(2).lef:$(3)-views:$(1)/logs/abstract_SS.log
    $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).lib:$(1)/views/$(2)_$(corner).lib:$(3)-views:$(1)/logs/abstract_$(corner).log)
    $(foreach mode,$(MODES),$(2).$(mode).sdc:$(1)/sdc/$(2).$(mode).sdc:handoff-sdc:$(1)/sdc/$(2).$(mode).log)
endef

BASE_FILES = $(call level_files,$(PART),tmux_part,part,finish) $(call level_files,$(TOP),tmux_top,top,final) \
    boundary.txt:$(TOP)/views/boundary.txt:top-boundary:$(TOP)/views/boundary.txt \
    sdc_readback.txt:$(TOP)/sdc/readback.txt:handoff-sdc:$(TOP)/sdc/readback.txt \
    cycle_match.txt:$(CYCLE_MATCH_SUMMARY):cycle-match:$(CYCLE_MATCH_SUMMARY) \
    cycle_match.rst:runs/cycle_match.rst:-:commit:runs/cycle_match.rst

# The frozen top keeps the base's database, DEF, netlist and parasitics.
ECO_FILES = \
    tmux_part.gds:$(ECO_PART)/final.gds:eco-gds:$(ECO_PART)/logs/stream.log \
    $(foreach view,def odb v,tmux_part.$(view):$(ECO_PART)/final.$(view):eco-part:$(ECO_PART)/logs/eco.log) \
    $(foreach corner,SS FF,tmux_part.$(corner).spef:$(ECO_PART)/final.spef:eco-part:$(ECO_PART)/logs/eco.log) \
    tmux_part.lef:$(ECO_PART)/views/tmux_part.lef:eco-views:$(ECO_PART)/logs/abstract_SS.log \
    $(foreach corner,$(VIEW_CORNERS),tmux_part_$(corner).lib:$(ECO_PART)/views/tmux_part_$(corner).lib:eco-views:$(ECO_PART)/logs/abstract_$(corner).log) \
    $(foreach mode,$(MODES),tmux_part.$(mode).sdc:$(ECO_PART)/sdc/tmux_part.$(mode).sdc:handoff-sdc:$(ECO_PART)/sdc/tmux_part.$(mode).log) \
    tmux_top.gds:$(ECO_TOP)/final.gds:eco-top-gds:$(ECO_TOP)/logs/stream.log \
    $(foreach view,def odb v,tmux_top.$(view):$(TOP)/final.$(view):top-final:$(TOP)/logs/final.log) \
    $(foreach corner,SS FF,tmux_top.$(corner).spef:$(TOP)/final.spef:top-final:$(TOP)/logs/final.log) \
    tmux_top.lef:$(ECO_TOP)/views/tmux_top.lef:eco-top-views:$(ECO_TOP)/logs/abstract_SS.log \
    $(foreach corner,$(VIEW_CORNERS),tmux_top_$(corner).lib:$(ECO_TOP)/views/tmux_top_$(corner).lib:eco-top-views:$(ECO_TOP)/logs/abstract_$(corner).log) \
    $(foreach mode,$(MODES),tmux_top.$(mode).sdc:$(ECO_TOP)/sdc/tmux_top.$(mode).sdc:handoff-sdc:$(ECO_TOP)/sdc/tmux_top.$(mode).log) \
    boundary.txt:$(ECO_TOP)/views/boundary.txt:eco-top-boundary:$(ECO_TOP)/views/boundary.txt \
    sdc_readback.txt:$(ECO_TOP)/sdc/readback.txt:handoff-sdc:$(ECO_TOP)/sdc/readback.txt \
    eco_cells.txt:$(ECO)/eco_cells.txt:eco-cells:$(ECO_PART)/logs/cells.log

DELIVERED = $(addprefix base/,$(strip $(BASE_FILES))) $(addprefix eco/,$(strip $(ECO_FILES)))

handoff: $(sort $(foreach entry,$(DELIVERED),$(word 2,$(subst :, ,$(entry)))))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/base $(HANDOFF)/eco
	for entry in $(DELIVERED); do \
	    IFS=: read -r name source target log <<< "$$entry"; \
	    cp $$source $(HANDOFF)/$$name; \
	    echo "$$name $$target $$log" >> $(HANDOFF)/files.list; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF)/files.list $(HANDOFF) > $(HANDOFF)/manifest.txt
	rm $(HANDOFF)/files.list
	cat $(HANDOFF)/base/boundary.txt $(HANDOFF)/eco/boundary.txt $(HANDOFF)/eco/eco_cells.txt
	echo "handoff: $$(ls $(HANDOFF)/base | wc -l) files for the base and $$(ls $(HANDOFF)/eco | wc -l) for the ECO revision in $(HANDOFF), listed in manifest.txt"
