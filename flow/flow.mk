# Implementation flow of each level: synthesis, floorplan, placement, clock tree,
# global and detailed routing, ECO, final timing, GDS and the partitions' abstracts

BUILD ?= build
FLOW_DIR := $(CURDIR)/flow
LEVELS := dfu_bank dfu_fe dfu_top
PARTITIONS := dfu_bank dfu_fe

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

MACROS_dfu_bank := fakeram_256x128 fakeram7_256x34
MACROS_dfu_fe := fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
MACROS_dfu_top :=

# The top sees the partitions through their routed abstracts
BLACKBOXES_dfu_top := $(PARTITIONS)
BLOCKS_dfu_top := $(PARTITIONS)
BLOCK_LEFS_dfu_top := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part).lef)
BLOCK_LIBS_SS_dfu_top := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part)_ss.lib)
BLOCK_LIBS_FF_dfu_top := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part)_ff.lib)
BLOCK_LIBS_TT_dfu_top := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part)_tt.lib)

# The top's L2 link counts from a latency that differs by corner, so its
# layout sessions time each corner in a mode of its own
CORNER_MODES_dfu_top := 1

SDC_MODE ?= func
sdc = constraints/$1/$(SDC_MODE).sdc
sdc_files = $(wildcard constraints/$1/*.sdc)

# Settings that every layout session reads from its environment
layout_env = BLOCK=$1 BUILD_DIR=$(abspath $(BUILD)/$1) FLOW_DIR=$(FLOW_DIR) \
  SDC=$(abspath $(call sdc,$1)) THREADS=$(THREADS) MACROS="$(MACROS_$1)" \
  BLOCK_LEFS="$(abspath $(BLOCK_LEFS_$1))" BLOCK_LIBS_SS="$(abspath $(BLOCK_LIBS_SS_$1))" \
  BLOCK_LIBS_FF="$(abspath $(BLOCK_LIBS_FF_$1))" BLOCK_LIBS_TT="$(abspath $(BLOCK_LIBS_TT_$1))" \
  LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks CORNER_MODES=$(CORNER_MODES_$1)

# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a sum file that is rewritten only when the sums differ.
define content_sum
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) $1 > $@.new
@cmp -s $@.new $@ || mv $@.new $@
@rm -f $@.new
endef

.PHONY: FORCE
FORCE:

.PRECIOUS: $(BUILD)/%/synth.sum $(BUILD)/%/floorplan.sum $(BUILD)/%/place.sum $(BUILD)/%/abstract.sum \
  $(BUILD)/%/cts.sum $(BUILD)/%/cts.odb $(BUILD)/%/grt.sum $(BUILD)/%/grt.odb $(BUILD)/%/route.sum \
  $(BUILD)/%/route.odb $(BUILD)/%/eco.sum $(BUILD)/%/eco.odb $(BUILD)/%/eco.def $(BUILD)/%/final.sum \
  $(BUILD)/%/final.odb $(BUILD)/%/final.gds $(BUILD)/%/final.def \
  $(BUILD)/%/final.v $(BUILD)/%/final.spef $(BUILD)/%/grt.def $(BUILD)/%/cts.def $(BUILD)/%/route.def \
  $(BUILD)/%/synth.v $(BUILD)/%/floorplan.odb $(BUILD)/%/place.odb $(BUILD)/%/place.def $(BUILD)/%/place.v \
  $(BUILD)/%_ss.lib $(BUILD)/%_ff.lib $(BUILD)/%_tt.lib \
  $(BUILD)/%.lef

# Synthesis
$(BUILD)/%/synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(call sdc_files,$*) tools/synth.tcl $(BLOCK_LIBS_SS_$*))

$(BUILD)/dfu_top/synth.sum: $(BLOCK_LIBS_SS_dfu_top)

$(BUILD)/%/synth.v: export SYNTH_FILES = $(RTL_FILES)
$(BUILD)/%/synth.v: export SYNTH_SDC = $(call sdc,$*)
$(BUILD)/%/synth.v: export SYNTH_MACROS = $(MACROS_$*)
$(BUILD)/%/synth.v: export SYNTH_BLACKBOXES = $(BLACKBOXES_$*)
$(BUILD)/%/synth.v: export SYNTH_BOX_LIBS = $(BLOCK_LIBS_SS_$*)
$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	$(call synthesize,$*)

# Settings of a level that the floorplan and placement read
level_settings = $(addprefix flow/$1/,floorplan.tcl pdn.tcl pins.tcl setup.tcl)

# Floorplan, taps, power grid and scan flops
FLOORPLAN_SCRIPTS := flow/lib/kit.tcl flow/lib/floorplan.tcl flow/lib/scan_swap.tcl \
  flow/lib/pdn_partition.tcl flow/lib/rows.tcl

$(BUILD)/%/floorplan.sum: $(BUILD)/%/synth.v FORCE
	$(call content_sum,$(FLOORPLAN_SCRIPTS) $(call level_settings,$*) $(call sdc_files,$*) $(BLOCK_LEFS_$*))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.sum
	mkdir -p $(BUILD)/$*/logs
	$(call layout_env,$*) $(call layout,flow/lib/floorplan.tcl,$(BUILD)/$*/logs/floorplan.log)

# Placement, chains and repair
PLACE_SCRIPTS := flow/lib/kit.tcl flow/lib/place.tcl flow/lib/port_buffers.tcl flow/lib/rows.tcl flow/lib/spares.tcl \
  flow/lib/scan_stitch.tcl flow/lib/direct_outputs.tcl \
  flow/lib/bounded_endpoints.tcl tools/layout_hooks/block_wires.tcl

$(BUILD)/%/place.sum: $(BUILD)/%/floorplan.odb FORCE
	$(call content_sum,$(BUILD)/$*/floorplan.def $(PLACE_SCRIPTS) $(call level_settings,$*) $(wildcard flow/$*/held_cells.tcl) $(call sdc_files,$*))

$(BUILD)/%/place.odb: $(BUILD)/%/place.sum
	$(call layout_env,$*) $(call layout,flow/lib/place.tcl,$(BUILD)/$*/logs/place.log)
	@cat $(BUILD)/$*/reports/place_wns.rpt $(BUILD)/$*/reports/place_tns.rpt

# Clock tree, SRAM clocks and repair at both corners
CTS_SCRIPTS := flow/lib/kit.tcl flow/lib/cts.tcl flow/lib/clock_report.tcl flow/lib/hold_repair.tcl \
  flow/lib/rows.tcl flow/lib/early_branch.tcl flow/lib/clock_balance.tcl flow/lib/scan_order.tcl \
  tools/layout_hooks/clock_tree.tcl tools/layout_hooks/hold_repair.tcl

$(BUILD)/%/cts.sum: $(BUILD)/%/place.odb FORCE
	$(call content_sum,$(BUILD)/$*/place.def $(CTS_SCRIPTS) $(call level_settings,$*) flow/$*/clock.tcl \
	  $(call sdc_files,$*))

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.sum
	$(call layout_env,$*) $(call layout,flow/lib/cts.tcl,$(BUILD)/$*/logs/cts.log)
	@cat $(BUILD)/$*/reports/cts_summary.rpt $(BUILD)/$*/reports/cts_insertion.rpt

# Global routing and repair on routed wires
GRT_SCRIPTS := flow/lib/kit.tcl flow/lib/grt.tcl flow/lib/clock_report.tcl flow/lib/hold_repair.tcl tools/layout_hooks/hold_repair.tcl

$(BUILD)/%/grt.sum: $(BUILD)/%/cts.odb FORCE
	$(call content_sum,$(BUILD)/$*/cts.def $(GRT_SCRIPTS) flow/$*/clock.tcl flow/$*/route.tcl $(call sdc_files,$*))

$(BUILD)/%/grt.odb: $(BUILD)/%/grt.sum
	rm -f $(BUILD)/$*/reports/grt_congestion.rpt $(BUILD)/$*/reports/grt_congestion_final.rpt
	$(call layout_env,$*) $(call layout,flow/lib/grt.tcl,$(BUILD)/$*/logs/grt.log)
	@cat $(BUILD)/$*/reports/grt_summary.rpt $(BUILD)/$*/reports/grt_cells.rpt

# Detailed routing and fillers
ROUTE_SCRIPTS := flow/lib/kit.tcl flow/lib/route.tcl

$(BUILD)/%/route.sum: $(BUILD)/%/grt.odb FORCE
	$(call content_sum,$(BUILD)/$*/grt.def $(ROUTE_SCRIPTS) flow/$*/route.tcl)

$(BUILD)/%/route.odb: $(BUILD)/%/route.sum
	$(call layout_env,$*) $(call layout,flow/lib/route.tcl,$(BUILD)/$*/logs/route.log)

# ECO: repair on extracted wires at SS and FF, the changes routed incrementally.
# With nothing to repair, eco.odb and eco.def are the routed files unchanged.
ECO_SCRIPTS := flow/lib/kit.tcl flow/lib/eco.tcl flow/lib/clock_report.tcl flow/lib/hold_repair.tcl flow/lib/rows.tcl flow/lib/clock_balance.tcl \
  tools/layout_hooks/hold_repair.tcl

$(BUILD)/%/eco.sum: $(BUILD)/%/route.odb FORCE
	$(call content_sum,$(BUILD)/$*/route.def $(ECO_SCRIPTS) $(addprefix flow/$*/,setup.tcl clock.tcl route.tcl eco.tcl) \
	  $(call sdc_files,$*))

# At the top the first pass's routing moves the clock branches by up to
# 10 ps through coupling, so a second pass balances and repairs hold again
ECO_TWO_PASS := dfu_top
eco_first = $(if $(filter $1,$(ECO_TWO_PASS)),eco_first,eco)

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.sum
	$(call layout_env,$*) ECO_INPUT=route ECO_OUTPUT=$(call eco_first,$*) \
	  $(call layout,flow/lib/eco.tcl,$(BUILD)/$*/logs/$(call eco_first,$*).log)
	$(if $(filter $*,$(ECO_TWO_PASS)),$(call layout_env,$*) ECO_INPUT=eco_first ECO_OUTPUT=eco \
	  $(call layout,flow/lib/eco.tcl,$(BUILD)/$*/logs/eco.log))
	@cat $(BUILD)/$*/reports/eco_summary.rpt

$(BUILD)/%/eco.def: $(BUILD)/%/eco.odb ;

# Extraction, final timing, netlist and parasitics of the ECO's layout
FINAL_SCRIPTS := flow/lib/kit.tcl flow/lib/final.tcl flow/lib/clock_report.tcl

$(BUILD)/%/final.sum: $(BUILD)/%/eco.odb FORCE
	$(call content_sum,$(BUILD)/$*/eco.def $(FINAL_SCRIPTS) $(call sdc_files,$*))

$(BUILD)/%/final.odb: $(BUILD)/%/final.sum
	$(call layout_env,$*) $(call layout,flow/lib/final.tcl,$(BUILD)/$*/logs/final.log)
	@cat $(BUILD)/$*/reports/final_summary.rpt $(BUILD)/$*/reports/final_insertion.rpt $(BUILD)/$*/reports/final_cells.rpt

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# GDS: the routed DEF with the cells' layouts, merged by KLayout
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/lib/gds_merge.py
	$(PYTHON_EXE) flow/lib/gds_merge.py --def $(BUILD)/$*/final.def --out $@ \
	  $(addprefix --lef ,$(abspath $(BLOCK_LEFS_$*))) $(addprefix --macro ,$(MACROS_$*)) \
	  $(addprefix --block-gds ,$(foreach part,$(BLOCKS_$*),$(BUILD)/$(part)/final.gds)) \
	  > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }

# Constraints that match nothing and unconstrained endpoints fail the level
check-constraints-%: $(BUILD)/%/place.odb
	$(call check_layout_log,$*,place)

$(BUILD)/%/place.def $(BUILD)/%/place.v: $(BUILD)/%/place.odb ;

# Abstracts of a routed partition, one session a corner
$(BUILD)/%/abstract.sum: $(BUILD)/%/final.odb FORCE
	$(call content_sum,$(BUILD)/$*/final.def $(BUILD)/$*/final.spef flow/lib/abstract.tcl $(call sdc_files,$*))

$(foreach part,$(PARTITIONS),$(eval $(BUILD)/$(part)/$(part)_ss.lib $(BUILD)/$(part)/$(part)_ff.lib \
  $(BUILD)/$(part)/$(part)_tt.lib $(BUILD)/$(part)/$(part).lef: $(BUILD)/$(part)/abstract.sum))

$(BUILD)/%_ss.lib: 
	$(call layout_env,$(notdir $*)) CORNER=SS $(call layout,flow/lib/abstract.tcl,$(BUILD)/$(notdir $*)/logs/abstract_ss.log)

$(BUILD)/%_ff.lib:
	$(call layout_env,$(notdir $*)) CORNER=FF $(call layout,flow/lib/abstract.tcl,$(BUILD)/$(notdir $*)/logs/abstract_ff.log)

$(BUILD)/%_tt.lib:
	$(call layout_env,$(notdir $*)) CORNER=TT $(call layout,flow/lib/abstract.tcl,$(BUILD)/$(notdir $*)/logs/abstract_tt.log)

$(BUILD)/%.lef: $(BUILD)/%_ss.lib ;

# Pictures of the placed levels, in um a pixel
PICTURE_RESOLUTION_dfu_bank := 0.25
PICTURE_RESOLUTION_dfu_fe := 0.25
PICTURE_RESOLUTION_dfu_top := 0.4
runs/%_place.png: $(BUILD)/%/place.def
	QT_QPA_PLATFORM=offscreen MACROS="$(MACROS_$*)" BLOCK_LEFS="$(abspath $(BLOCK_LEFS_$*))" \
	  PICTURE_DEF=$(BUILD)/$*/place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	  openroad -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

runs/%_final.png: $(BUILD)/%/final.def
	QT_QPA_PLATFORM=offscreen MACROS="$(MACROS_$*)" BLOCK_LEFS="$(abspath $(BLOCK_LEFS_$*))" \
	  PICTURE_DEF=$(BUILD)/$*/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	  openroad -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$*/logs/picture_final.log 2>&1

# The top's routed clk tree alone, coloured by part, over the partitions'
# outlines. Only the GUI session draws highlights and labels, and -exit keeps
# a failing script from leaving it open.
runs/dfu_top_clock.png: $(BUILD)/dfu_top/final.def flow/lib/clock_picture.tcl
	QT_QPA_PLATFORM=offscreen MACROS="$(MACROS_dfu_top)" BLOCK_LEFS="$(abspath $(BLOCK_LEFS_dfu_top))" \
	  PICTURE_DEF=$(BUILD)/dfu_top/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_dfu_top) \
	  PICTURE_CLOCK=clk PICTURE_EARLY='query_ready*' \
	  openroad -no_splash -no_settings -gui -exit flow/lib/clock_picture.tcl \
	  > $(BUILD)/dfu_top/logs/clock_picture.log 2>&1 || { tail -3 $(BUILD)/dfu_top/logs/clock_picture.log; exit 1; }

.PHONY: clock-picture
clock-picture: runs/dfu_top_clock.png

# Floorplan and scan targets on the placed design
check-floorplan-%: $(BUILD)/%/place.def
	$(PYTHON) checks/floorplan_check.py --level $* --def $(BUILD)/$*/place.def --flow flow \
	  $(addprefix --lef ,$(BLOCK_LEFS_$*))
	$(call SPARE_CHECK,$*,$(BUILD)/$*/place.def)
	$(call PIN_STRIP_CHECK,$*,$(BUILD)/$*/place.def)

# Spare cells of each level against the spare plan, on the placed and on the
# final layout. An ECO's used spares are listed with --used.
SPARE_CHECK = $(PYTHON) checks/spare_check.py --level $1 --def $2 $(addprefix --lef ,$(BLOCK_LEFS_$1))

# Port buffers at their pins and spares out of the pin strips. The clocks
# and the scan enable, which the constraints hold by case analysis, get no
# port buffer.
UNBUFFERED_dfu_bank := clk scan_en
UNBUFFERED_dfu_fe := clk scan_en
UNBUFFERED_dfu_top := clk pclk scan_en
PIN_STRIP_CHECK = $(PYTHON) checks/pin_strip_check.py --level $1 --def $2 --flow flow $(addprefix --lef ,$(BLOCK_LEFS_$1)) \
  $(addprefix --unbuffered ,$(UNBUFFERED_$1))

.PHONY: spare-check spare-check-rejects $(addprefix spare-check-,$(LEVELS))
$(addprefix spare-check-,$(LEVELS)): spare-check-%: $(BUILD)/%/final.def $(BUILD)/%/place.def
	mkdir -p $(BUILD)/spares
	$(call SPARE_CHECK,$*,$(BUILD)/$*/final.def) --json $(BUILD)/spares/$*.json
	$(call PIN_STRIP_CHECK,$*,$(BUILD)/$*/final.def) --placed $(BUILD)/$*/place.def --json $(BUILD)/spares/$*_pins.json

spare-check: $(addprefix spare-check-,$(LEVELS)) spare-check-rejects

# The checks must refuse a spare output that drives a net, a spare input off
# its tie net, a level whose spares stand out of reach, a port buffer moved
# away from its pin, a port buffer over another cell, a port whose net
# reaches logic beside its buffer and a spare group in a pin strip
spare-check-rejects: $(BUILD)/dfu_bank/place.def
	mkdir -p $(BUILD)/spares/cases
	$(PYTHON) tests/cases/spare_faults.py $(BUILD)/dfu_bank/place.def $(BUILD)/spares/cases
	$(call SPARE_CHECK,dfu_bank,$(BUILD)/spares/cases/spare_connected.def) --expect-fail "spare_g00_nor2_1/Y: output connected"
	$(call SPARE_CHECK,dfu_bank,$(BUILD)/spares/cases/spare_untied.def) --expect-fail "spare_g00_xor2_1/B: input not tied"
	$(call SPARE_CHECK,dfu_bank,$(BUILD)/spares/cases/spare_moved.def) --expect-fail "um from the nearest flop spare"
	$(PYTHON) tests/cases/pin_strip_faults.py $(BUILD)/dfu_bank/place.def $(BUILD)/spares/cases
	$(call PIN_STRIP_CHECK,dfu_bank,$(BUILD)/spares/cases/port_buffer_moved.def) --expect-fail "of fill_data[0] stands"
	$(call PIN_STRIP_CHECK,dfu_bank,$(BUILD)/spares/cases/port_buffer_overlap.def) \
	  --expect-fail "of fill_data[3] overlaps"
	$(call PIN_STRIP_CHECK,dfu_bank,$(BUILD)/spares/cases/port_buffer_bypassed.def) \
	  --expect-fail "port rsp_valid has no buffer of its own"
	$(call PIN_STRIP_CHECK,dfu_bank,$(BUILD)/spares/cases/spare_in_strip.def) \
	  --expect-fail "um from the N edge, inside its pin strip"

# Revision straps of the top against the RTL's REVISION, on the routed top
# when its stages from placement on are current, else on the placed one. The
# floorplan fixes them, so they must stand where it put them.
STRAP_DEF ?= $(shell $(PYTHON) checks/layout_stage.py --build $(BUILD) --level dfu_top --suffix def \
  --purpose "taken for the strap check")
STRAP_CHECK = $(PYTHON) checks/revision_straps.py --reference $(BUILD)/dfu_top/floorplan.def

.PHONY: revision-straps revision-straps-rejects
revision-straps: $(BUILD)/dfu_top/place.def
	$(STRAP_CHECK) --def $(STRAP_DEF)

# The check must refuse a bit strapped to the wrong cell of its pair, a pair
# split apart and a strap cell that is not fixed
STRAP_CASES := $(BUILD)/straps
revision-straps-rejects: $(BUILD)/dfu_top/place.def
	mkdir -p $(STRAP_CASES)
	$(PYTHON) tests/cases/revision_strap_faults.py $(BUILD)/dfu_top/place.def $(STRAP_CASES)
	$(STRAP_CHECK) --def $(STRAP_CASES)/strap_wrong_cell.def --expect-fail "bit 1: strapped to the tie-low cell"
	$(STRAP_CHECK) --def $(STRAP_CASES)/strap_split_pair.def --expect-fail "bit 5: u_apb_regs"
	$(STRAP_CHECK) --def $(STRAP_CASES)/strap_unfixed.def --expect-fail "placed, not fixed"

# The choice of layout must pass over a route that is older than its placement
.PHONY: layout-stage-rejects
layout-stage-rejects:
	rm -rf $(BUILD)/layout_stage_case
	$(PYTHON) tests/cases/layout_stage_case.py $(BUILD)/layout_stage_case

# The check must reject a bank whose west SRAM has its pins against the die edge
.PHONY: check-floorplan-rejects
check-floorplan-rejects:
	$(PYTHON) checks/floorplan_check.py --level dfu_bank --def tests/cases/bank_macro_turned.def \
	  --flow flow --expect-fail "pin edge against the die edge"

.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
  $(addprefix cts-,$(LEVELS)) $(addprefix grt-,$(LEVELS)) $(addprefix route-,$(LEVELS)) \
  $(addprefix eco-,$(LEVELS)) $(addprefix final-,$(LEVELS)) $(addprefix views-,$(PARTITIONS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v
$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/floorplan.odb
$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/place.odb runs/%_place.png check-constraints-% check-floorplan-%
$(addprefix cts-,$(LEVELS)): cts-%: $(BUILD)/%/cts.odb
$(addprefix grt-,$(LEVELS)): grt-%: $(BUILD)/%/grt.odb
$(addprefix route-,$(LEVELS)): route-%: $(BUILD)/%/route.odb
$(addprefix eco-,$(LEVELS)): eco-%: $(BUILD)/%/eco.odb
$(addprefix final-,$(LEVELS)): final-%: $(BUILD)/%/final.odb $(BUILD)/%/final.gds runs/%_final.png
final-dfu_top: runs/dfu_top_clock.png
$(foreach part,$(PARTITIONS),$(eval views-$(part): $(BUILD)/$(part)/$(part)_ss.lib $(BUILD)/$(part)/$(part)_ff.lib \
  $(BUILD)/$(part)/$(part)_tt.lib $(BUILD)/$(part)/$(part).lef final-$(part)))

# Continuous integration: the front end through placement, its checks, equivalence
.PHONY: ci-flow
ci-flow: $(BUILD)/dfu_fe/place.odb check-constraints-dfu_fe check-floorplan-dfu_fe check-floorplan-rejects \
  check-constraints-rejects equivalence-dfu_fe

# The constraint check must reject a bank constraint file that names a missing
# port, front-end constraints that leave one input untimed beside a reset that
# a set_max_delay bounds, and a register whose bounded input is joined by an
# untimed one
CASE_BUILD := $(BUILD)/constraint_cases
.PHONY: check-constraints-rejects
check-constraints-rejects: $(BUILD)/dfu_bank/floorplan.odb $(BUILD)/dfu_fe/place.odb
	mkdir -p $(BUILD)/dfu_bank/reports $(BUILD)/dfu_bank/logs
	$(call layout_env,dfu_bank) SDC=$(abspath tests/cases/bank_unmatched.sdc) \
	  PROBE_DB=$(BUILD)/dfu_bank/floorplan.odb PROBE_REPORT=$(BUILD)/dfu_bank/reports/probe_setup.rpt \
	  PROBE_BOUNDS=$(BUILD)/dfu_bank/reports/probe_bounds.rpt \
	  $(call layout,flow/lib/constraints_probe.tcl,$(BUILD)/dfu_bank/logs/probe.log)
	! $(PYTHON) tools/log_check.py $(BUILD)/dfu_bank/logs/probe.log
	@echo "tests/cases/bank_unmatched.sdc rejected as expected"
	$(call layout_env,dfu_fe) SDC=$(abspath tests/cases/fe_unbounded_input.sdc) \
	  PROBE_DB=$(BUILD)/dfu_fe/place.odb PROBE_REPORT=$(BUILD)/dfu_fe/reports/probe_setup.rpt \
	  PROBE_BOUNDS=$(BUILD)/dfu_fe/reports/probe_bounds.rpt \
	  $(call layout,flow/lib/constraints_probe.tcl,$(BUILD)/dfu_fe/logs/probe.log)
	! $(PYTHON) tools/log_check.py $(BUILD)/dfu_fe/logs/probe.log $(BUILD)/dfu_fe/reports/probe_setup.rpt \
	  $(BUILD)/dfu_fe/reports/probe_bounds.rpt > $(BUILD)/dfu_fe/logs/probe_check.log
	@cat $(BUILD)/dfu_fe/logs/probe_check.log
	grep -q 'unconstrained endpoint filled_error_q' $(BUILD)/dfu_fe/logs/probe_check.log
	grep -q 'bounded by set_max_delay: rst_n_q' $(BUILD)/dfu_fe/logs/probe_check.log
	@echo "tests/cases/fe_unbounded_input.sdc rejected as expected: filled_error untimed, rst_n taken off"
	mkdir -p $(CASE_BUILD)
	$(call layout_env,dfu_bank) SDC=$(abspath tests/cases/joined_inputs.sdc) \
	  PROBE_NETLIST=tests/cases/joined_inputs.v PROBE_TOP=joined_inputs \
	  PROBE_REPORT=$(CASE_BUILD)/joined_setup.rpt PROBE_BOUNDS=$(CASE_BUILD)/joined_bounds.rpt \
	  $(call layout,flow/lib/constraints_probe.tcl,$(CASE_BUILD)/joined.log)
	! $(PYTHON) tools/log_check.py $(CASE_BUILD)/joined.log $(CASE_BUILD)/joined_setup.rpt \
	  $(CASE_BUILD)/joined_bounds.rpt > $(CASE_BUILD)/joined_check.log
	@cat $(CASE_BUILD)/joined_check.log
	grep -q 'unconstrained endpoint u_register/D (untimed from open_in)' $(CASE_BUILD)/joined_check.log
	@echo "tests/cases/joined_inputs.sdc rejected as expected: open_in untimed beside bounded_in"
	! $(PYTHON) tools/log_check.py $(BUILD)/dfu_fe/logs/place.log tests/cases/unclocked_register_setup.rpt \
	  > $(CASE_BUILD)/unclocked_check.log
	grep -q 'unclocked register pin u_counters.count\[3\]' $(CASE_BUILD)/unclocked_check.log
	@echo "tests/cases/unclocked_register_setup.rpt rejected as expected: a register without a clock beside a spare flop"
