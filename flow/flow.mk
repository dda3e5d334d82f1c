# Implementation flow through placement, for each level

BUILD ?= build
FLOW_DIR := $(CURDIR)/flow
LEVELS := dfu_bank dfu_fe dfu_top
PARTITIONS := dfu_bank dfu_fe

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

MACROS_dfu_bank := fakeram_256x128 fakeram7_256x34
MACROS_dfu_fe := fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
MACROS_dfu_top :=

# The top sees the partitions through their placed abstracts
BLACKBOXES_dfu_top := $(PARTITIONS)
BLOCK_LEFS_dfu_top := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part).lef)
BLOCK_LIBS_SS_dfu_top := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part)_ss.lib)
BLOCK_LIBS_FF_dfu_top := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part)_ff.lib)

SDC_MODE ?= func
sdc = constraints/$1/$(SDC_MODE).sdc
sdc_files = $(wildcard constraints/$1/*.sdc)

# Settings that every layout session reads from its environment
layout_env = BLOCK=$1 BUILD_DIR=$(abspath $(BUILD)/$1) FLOW_DIR=$(FLOW_DIR) \
  SDC=$(abspath $(call sdc,$1)) THREADS=$(THREADS) MACROS="$(MACROS_$1)" \
  BLOCK_LEFS="$(abspath $(BLOCK_LEFS_$1))" BLOCK_LIBS_SS="$(abspath $(BLOCK_LIBS_SS_$1))" \
  BLOCK_LIBS_FF="$(abspath $(BLOCK_LIBS_FF_$1))"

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
  $(BUILD)/%/synth.v $(BUILD)/%/floorplan.odb $(BUILD)/%/place.odb $(BUILD)/%/place.def $(BUILD)/%/place.v \
  $(BUILD)/%_ss.lib $(BUILD)/%_ff.lib \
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

# Floorplan, taps, power grid and scan flops
FLOORPLAN_SCRIPTS := flow/lib/kit.tcl flow/lib/floorplan.tcl flow/lib/scan_swap.tcl \
  flow/lib/pdn_partition.tcl

$(BUILD)/%/floorplan.sum: $(BUILD)/%/synth.v FORCE
	$(call content_sum,$(FLOORPLAN_SCRIPTS) $(wildcard flow/$*/*.tcl) $(call sdc_files,$*) $(BLOCK_LEFS_$*))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.sum
	mkdir -p $(BUILD)/$*/logs
	$(call layout_env,$*) $(call layout,flow/lib/floorplan.tcl,$(BUILD)/$*/logs/floorplan.log)

# Placement, chains and repair
PLACE_SCRIPTS := flow/lib/kit.tcl flow/lib/place.tcl flow/lib/scan_stitch.tcl

$(BUILD)/%/place.sum: $(BUILD)/%/floorplan.odb FORCE
	$(call content_sum,$(BUILD)/$*/floorplan.def $(PLACE_SCRIPTS) $(wildcard flow/$*/*.tcl) $(call sdc_files,$*))

$(BUILD)/%/place.odb: $(BUILD)/%/place.sum
	$(call layout_env,$*) $(call layout,flow/lib/place.tcl,$(BUILD)/$*/logs/place.log)
	@cat $(BUILD)/$*/reports/place_wns.rpt $(BUILD)/$*/reports/place_tns.rpt

# Constraints that match nothing and unconstrained endpoints fail the level
check-constraints-%: $(BUILD)/%/place.odb
	$(call check_layout_log,$*,place)

$(BUILD)/%/place.def $(BUILD)/%/place.v: $(BUILD)/%/place.odb ;

# Abstracts of a placed partition, one session a corner
$(BUILD)/%/abstract.sum: $(BUILD)/%/place.odb FORCE
	$(call content_sum,$(BUILD)/$*/place.def flow/lib/abstract.tcl $(call sdc_files,$*))

$(BUILD)/dfu_bank/dfu_bank_ss.lib $(BUILD)/dfu_bank/dfu_bank_ff.lib $(BUILD)/dfu_bank/dfu_bank.lef: $(BUILD)/dfu_bank/abstract.sum
$(BUILD)/dfu_fe/dfu_fe_ss.lib $(BUILD)/dfu_fe/dfu_fe_ff.lib $(BUILD)/dfu_fe/dfu_fe.lef: $(BUILD)/dfu_fe/abstract.sum

$(BUILD)/%_ss.lib: 
	$(call layout_env,$(notdir $*)) CORNER=SS $(call layout,flow/lib/abstract.tcl,$(BUILD)/$(notdir $*)/logs/abstract_ss.log)

$(BUILD)/%_ff.lib:
	$(call layout_env,$(notdir $*)) CORNER=FF $(call layout,flow/lib/abstract.tcl,$(BUILD)/$(notdir $*)/logs/abstract_ff.log)

$(BUILD)/%.lef: $(BUILD)/%_ss.lib ;

# Pictures of the placed levels, in um a pixel
PICTURE_RESOLUTION_dfu_bank := 0.25
PICTURE_RESOLUTION_dfu_fe := 0.25
PICTURE_RESOLUTION_dfu_top := 0.4
runs/%_place.png: $(BUILD)/%/place.def
	QT_QPA_PLATFORM=offscreen MACROS="$(MACROS_$*)" BLOCK_LEFS="$(abspath $(BLOCK_LEFS_$*))" \
	  PICTURE_DEF=$(BUILD)/$*/place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	  openroad -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

# Floorplan and scan targets on the placed design
check-floorplan-%: $(BUILD)/%/place.def
	$(PYTHON) checks/floorplan_check.py --level $* --def $(BUILD)/$*/place.def --flow flow \
	  $(addprefix --lef ,$(BLOCK_LEFS_$*))

# The check must reject a bank whose west SRAM has its pins against the die edge
.PHONY: check-floorplan-rejects
check-floorplan-rejects:
	$(PYTHON) checks/floorplan_check.py --level dfu_bank --def tests/cases/bank_macro_turned.def \
	  --flow flow --expect-fail "pin edge against the die edge"

.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v
$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/floorplan.odb
$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/place.odb runs/%_place.png check-constraints-% check-floorplan-%

# Continuous integration: the front end through placement, its checks, equivalence
.PHONY: ci-flow
ci-flow: $(BUILD)/dfu_fe/place.odb check-constraints-dfu_fe check-floorplan-dfu_fe check-floorplan-rejects \
  check-constraints-rejects equivalence-dfu_fe

# The constraint check must reject a bank constraint file that names a missing port
.PHONY: check-constraints-rejects
check-constraints-rejects: $(BUILD)/dfu_bank/floorplan.odb
	$(call layout_env,dfu_bank) SDC=$(abspath tests/cases/bank_unmatched.sdc) \
	  PROBE_REPORT=$(BUILD)/dfu_bank/reports/probe_setup.rpt \
	  $(call layout,flow/lib/constraints_probe.tcl,$(BUILD)/dfu_bank/logs/probe.log)
	! $(PYTHON) tools/log_check.py $(BUILD)/dfu_bank/logs/probe.log
	@echo "tests/cases/bank_unmatched.sdc rejected as expected"
