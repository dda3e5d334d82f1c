# Views for chip integration, and the documents generated from the layouts

HANDOFF := $(BUILD)/handoff
# The revision that the top's straps must give, a number. A base build takes
# the APB registers' REVISION, and a spare change's hand-off passes its own.
REVISION ?= $(shell printf '%d' 0x$$(sed -n 's/.*localparam logic \[7:0\] REVISION = 8.h\([0-9a-fA-F]*\);.*/\1/p' \
  rtl/top/dfu_apb_regs.sv))
MANIFEST = $(PYTHON) checks/handoff_manifest.py --build $(BUILD) --rules $(RC_RULES) --modes $(HANDOFF_MODES) \
  --straps $(BUILD)/dfu_top/final.def --revision $(REVISION)
HANDOFF_MODES := func scan
RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
upper_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$1)))

# Timing views of the top
# The top's constraints give every input an outside driver, which the timing
# model would add to every arc, so its views are written from a copy of the
# functional constraints without set_driving_cell. The partitions' own
# constraints drop that line when timing_views is set.
TOP_VIEW_SDC := $(BUILD)/dfu_top/view_constraints
TOP_LIBS := $(foreach corner,ss tt ff,$(BUILD)/dfu_top/dfu_top_$(corner).lib)

$(TOP_VIEW_SDC)/func.sdc: constraints/dfu_top/func.sdc constraints/dfu_top/common.sdc
	mkdir -p $(@D)
	cp constraints/dfu_top/func.sdc $@
	sed '/^[[:space:]]*set_driving_cell/d' constraints/dfu_top/common.sdc > $(@D)/common.sdc
	! grep -n set_driving_cell $(@D)/func.sdc $(@D)/common.sdc

$(BUILD)/dfu_top/abstract.sum: $(TOP_VIEW_SDC)/func.sdc $(BLOCK_LEFS_dfu_top) \
  $(BLOCK_LIBS_SS_dfu_top) $(BLOCK_LIBS_TT_dfu_top) $(BLOCK_LIBS_FF_dfu_top)

$(TOP_LIBS): $(BUILD)/dfu_top/dfu_top_%.lib: $(BUILD)/dfu_top/abstract.sum
	$(call layout_env,dfu_top) SDC=$(abspath $(TOP_VIEW_SDC)/func.sdc) CORNER=$(call upper_corner,$*) \
	  $(call layout,flow/lib/abstract.tcl,$(BUILD)/dfu_top/logs/abstract_$*.log)

.PHONY: views-dfu_top
views-dfu_top: $(TOP_LIBS) $(BUILD)/dfu_top/dfu_top.lef

# Hand-off folder
# Each level's views take the level's name. The kit's extraction rules hold
# one RC model, so the one SPEF is that model's (rc0), and the manifest fails
# if the rules ever hold more. Each mode's constraints come with common.sdc
# written in at the line that sources it, and with the port budgets'
# reference registers resolved on the routed level, so that they read
# without sign-off's SDC procedures.
HANDOFF_SDC_BUILD := $(BUILD)/handoff_sdc
routed_level = $(BUILD)/$1/final.odb $(BUILD)/$1/final.spef $(BLOCK_LEFS_$1) $(BLOCK_LIBS_SS_$1) $(BLOCK_LIBS_FF_$1)

define handoff_level
$(HANDOFF)/$1/$1.gds: $(BUILD)/$1/final.gds
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$1/$1.lef: $(BUILD)/$1/$1.lef
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$1/$1_%.lib: $(BUILD)/$1/$1_%.lib
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$1/$1.v: $(BUILD)/$1/final.v
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$1/$1_rc0.spef: $(BUILD)/$1/final.spef
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$1/$1_%.sdc: constraints/$1/%.sdc constraints/$1/common.sdc flow/lib/handoff_sdc.tcl flow/lib/kit.tcl \
  $(call routed_level,$1)
	mkdir -p $$(@D) $(HANDOFF_SDC_BUILD)/$1
	$(call layout_env,$1) SDC=$(abspath constraints/$1)/$$*.sdc MODE=$$* HANDOFF_SDC=$$(abspath $$@) \
	  HANDOFF_RECORD=$(abspath $(HANDOFF_SDC_BUILD)/$1)/$$*_reference.csv \
	  HANDOFF_CORNER_BLOCKS=$(abspath $(HANDOFF_SDC_BUILD)/$1)/$$*_corner_blocks.tcl \
	  $(call layout,flow/lib/handoff_sdc.tcl,$(HANDOFF_SDC_BUILD)/$1/$$*_resolve.log)

# Port slacks of the routed level under the source and the delivered file
$(HANDOFF_SDC_BUILD)/$1/%_source.csv: constraints/$1/%.sdc constraints/$1/common.sdc flow/lib/port_slacks.tcl \
  flow/lib/kit.tcl $(call routed_level,$1)
	mkdir -p $$(@D)
	$(call layout_env,$1) SDC=$(abspath constraints/$1)/$$*.sdc TREE_BUILT=1 PORT_SLACKS=$$(abspath $$@) \
	  $(call layout,flow/lib/port_slacks.tcl,$$(@D)/$$*_source.log)

# and under the source as the flow reads it, each corner in a mode of its own
# where the level's numbers differ by corner
$(HANDOFF_SDC_BUILD)/$1/%_flow.csv: constraints/$1/%.sdc constraints/$1/common.sdc flow/lib/port_slacks.tcl \
  flow/lib/kit.tcl $(call routed_level,$1)
	mkdir -p $$(@D)
	$(call layout_env,$1) SDC=$(abspath constraints/$1)/$$*.sdc TREE_BUILT=1 FLOW_FORM=1 PORT_SLACKS=$$(abspath $$@) \
	  $(call layout,flow/lib/port_slacks.tcl,$$(@D)/$$*_flow.log)

$(HANDOFF_SDC_BUILD)/$1/%_delivered.csv: $(HANDOFF)/$1/$1_%.sdc flow/lib/port_slacks.tcl
	mkdir -p $$(@D)
	$(call layout_env,$1) SDC=$$(abspath $$<) TREE_BUILT=0 PORT_SLACKS=$$(abspath $$@) \
	  $(call layout,flow/lib/port_slacks.tcl,$$(@D)/$$*_delivered.log)
	$(PYTHON) tools/log_check.py $$(@D)/$$*_delivered.log

# One file a corner, with each reference register's arrival there written
# into the budgets, for timers that take a reference pin's arrival otherwise
$(HANDOFF)/$1/$1_%_ss.sdc $(HANDOFF)/$1/$1_%_ff.sdc: $(HANDOFF)/$1/$1_%.sdc flow/lib/handoff_corner_sdc.tcl \
  flow/lib/kit.tcl $(call routed_level,$1)
	$(call layout_env,$1) MODE=$$* DELIVERED_SDC=$$(abspath $$<) \
	  HANDOFF_RECORD=$(abspath $(HANDOFF_SDC_BUILD)/$1)/$$*_reference.csv \
	  CORNER_RECORD=$(abspath $(HANDOFF_SDC_BUILD)/$1)/$$*_corner_reference.csv \
	  CORNER_PORTS=$(abspath $(HANDOFF_SDC_BUILD)/$1)/$$*_corner_ports.csv \
	  HANDOFF_CORNER_BLOCKS=$(abspath $(HANDOFF_SDC_BUILD)/$1)/$$*_corner_blocks.tcl \
	  CORNER_CLOCKS=$(abspath $(HANDOFF_SDC_BUILD)/$1)/$$*_corner_clocks.csv \
	  CORNER_SDC_PREFIX=$$(abspath $$(@D))/$1_$$* \
	  $(call layout,flow/lib/handoff_corner_sdc.tcl,$(HANDOFF_SDC_BUILD)/$1/$$*_corner.log)

HANDOFF_SDC_SLACKS += $(foreach mode,$(HANDOFF_MODES),$(addprefix $(HANDOFF_SDC_BUILD)/$1/$(mode),_source.csv _delivered.csv))
HANDOFF_CORNER_SLACKS += $(foreach mode,$(HANDOFF_MODES),$(addprefix $(HANDOFF_SDC_BUILD)/$1/$(mode),_ss_delivered.csv \
  _ff_delivered.csv _flow.csv))

HANDOFF_FILES += $(addprefix $(HANDOFF)/$1/$1,.gds .lef _ss.lib _tt.lib _ff.lib .v _rc0.spef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc _$(mode)_ss.sdc _$(mode)_ff.sdc))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# Scan chains in shift order, traced through the delivered netlists of
# every level, with each flop's state against the bit shifted in. The
# chain order follows the layout, so the tester takes it from here.
HANDOFF_SCAN_BUILD := $(BUILD)/handoff_scan
$(HANDOFF)/dfu_top/dfu_top_scan_chains.txt: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).v) \
  tests/scan/scan_chains.py
	mkdir -p $(@D) $(HANDOFF_SCAN_BUILD)
	$(PYTHON) tests/scan/scan_chains.py --kit-models $(SCAN_KIT_MODELS) --header $(HANDOFF_SCAN_BUILD)/scan_chains.svh \
	  --report $(HANDOFF_SCAN_BUILD)/trace.rpt --order $@.tmp $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).v) \
	  > $(HANDOFF_SCAN_BUILD)/trace.log || { tail -5 $(HANDOFF_SCAN_BUILD)/trace.log; exit 1; }
	mv $@.tmp $@
HANDOFF_FILES += $(HANDOFF)/dfu_top/dfu_top_scan_chains.txt

# Every port's worst setup and hold slack at SS and FF, under the source
# and the delivered constraints, must agree within 0.1 ps
.PHONY: handoff-sdc-check
handoff-sdc-check: $(HANDOFF_SDC_SLACKS)
	$(PYTHON) checks/handoff_sdc_check.py --dir $(HANDOFF_SDC_BUILD) --build $(BUILD) --modes $(HANDOFF_MODES) \
	  --report $(HANDOFF_SDC_BUILD)/report.txt $(LEVELS)

# The corner files' port slacks against the source constraints: exact at
# inputs, and at outputs counted from a reference register no better and at
# most that register's early to late spread worse, since an output's capture
# lies outside the level and shares none of its tree. Ports that the corner
# files count from a virtual clock must match the flow's own timing exactly,
# and the file of both corners must differ there by the reference register's
# offset from the mean (less, at outputs, the clock path it shares).
.PHONY: handoff-corner-check
handoff-corner-check: $(HANDOFF_SDC_SLACKS) $(HANDOFF_CORNER_SLACKS)
	$(PYTHON) checks/handoff_corner_check.py --dir $(HANDOFF_SDC_BUILD) --build $(BUILD) --modes $(HANDOFF_MODES) \
	  --report $(HANDOFF_SDC_BUILD)/corner_report.txt $(LEVELS)

handoff: handoff-corner-check

# The corner check must refuse each corner's file timed at the other corner,
# and a top SS file that times the L2 link from the reference register
HANDOFF_CORNER_REJECTS := $(HANDOFF_SDC_BUILD)/corner_rejects
.PHONY: handoff-corner-rejects
handoff-corner-rejects: $(HANDOFF_SDC_SLACKS) $(HANDOFF_CORNER_SLACKS)
	rm -rf $(HANDOFF_CORNER_REJECTS) && mkdir -p $(HANDOFF_CORNER_REJECTS)/dfu_bank $(HANDOFF_CORNER_REJECTS)/top/dfu_top
	cp $(addprefix $(HANDOFF_SDC_BUILD)/dfu_bank/func_,source.csv flow.csv corner_reference.csv corner_ports.csv \
	  corner_clocks.csv) $(HANDOFF_CORNER_REJECTS)/dfu_bank/
	cp $(HANDOFF_SDC_BUILD)/dfu_bank/func_ff_delivered.csv $(HANDOFF_CORNER_REJECTS)/dfu_bank/func_ss_delivered.csv
	cp $(HANDOFF_SDC_BUILD)/dfu_bank/func_ss_delivered.csv $(HANDOFF_CORNER_REJECTS)/dfu_bank/func_ff_delivered.csv
	$(PYTHON) checks/handoff_corner_check.py --dir $(HANDOFF_CORNER_REJECTS) --build $(BUILD) --modes func \
	  --report $(HANDOFF_CORNER_REJECTS)/report.txt dfu_bank > $(HANDOFF_CORNER_REJECTS)/check.log; \
	  $(call expect_miss,the bank's corner files timed at each other's corner)
	grep "^dfu_bank func: FAIL" $(HANDOFF_CORNER_REJECTS)/check.log
	cp $(addprefix $(HANDOFF_SDC_BUILD)/dfu_top/func_,source.csv flow.csv corner_reference.csv corner_ports.csv \
	  corner_clocks.csv ff_delivered.csv) $(HANDOFF_CORNER_REJECTS)/top/dfu_top/
	cp $(HANDOFF_SDC_BUILD)/dfu_top/func_source.csv $(HANDOFF_CORNER_REJECTS)/top/dfu_top/func_ss_delivered.csv
	$(PYTHON) checks/handoff_corner_check.py --dir $(HANDOFF_CORNER_REJECTS)/top --build $(BUILD) --modes func \
	  --report $(HANDOFF_CORNER_REJECTS)/top/report.txt dfu_top > $(HANDOFF_CORNER_REJECTS)/top.log; \
	  $(call expect_miss,the top's SS file with the L2 link on the reference register)
	grep -m 1 "differs: l2_fill_data.* at SS: the flow's .* against the corner file's" $(HANDOFF_CORNER_REJECTS)/top.log

.PHONY: handoff
# The manifest carries the model check's verdict of every level, mode and
# corner. A failed model check still fails the hand-off, after the manifest
# has been written with it.
handoff: $(HANDOFF_FILES) handoff-sdc-check $(BUILD)/dfu_top/final.def
	@status=0; $(MAKE) --no-print-directory $(HOLD_OPTIONS) model-check || status=1; \
	$(MANIFEST) --dir $(HANDOFF) --model-check $(MODEL_CHECK)/report.txt \
	  --out $(HANDOFF)/manifest.json $(LEVELS) || exit 1; \
	if [ $$status -ne 0 ]; then echo "hand-off written, but its model check failed"; exit 1; fi

# The manifest must refuse a hand-off folder that lacks one view, one whose
# front-end SDC sources sign-off's procedures, one whose bank SS file is
# the file with reference pins and one whose chain file skips a flop
HANDOFF_REJECTS := $(BUILD)/handoff_rejects
.PHONY: handoff-rejects
handoff-rejects: handoff
	rm -rf $(HANDOFF_REJECTS) && mkdir -p $(HANDOFF_REJECTS)
	cp -al $(HANDOFF) $(HANDOFF_REJECTS)/missing_view
	rm $(HANDOFF_REJECTS)/missing_view/manifest.json $(HANDOFF_REJECTS)/missing_view/dfu_bank/dfu_bank_ff.lib
	$(MANIFEST) --dir $(HANDOFF_REJECTS)/missing_view --out $(HANDOFF_REJECTS)/missing_view/manifest.json $(LEVELS); \
	  $(call expect_miss,a hand-off folder without the bank's FF Liberty)
	cp -al $(HANDOFF) $(HANDOFF_REJECTS)/signoff_sdc
	rm $(HANDOFF_REJECTS)/signoff_sdc/manifest.json $(HANDOFF_REJECTS)/signoff_sdc/dfu_fe/dfu_fe_func.sdc
	awk -v common=constraints/dfu_fe/common.sdc \
	  '/^source .*common\.sdc/ { while ((getline line < common) > 0) print line; next } { print }' \
	  constraints/dfu_fe/func.sdc > $(HANDOFF_REJECTS)/signoff_sdc/dfu_fe/dfu_fe_func.sdc
	$(MANIFEST) --dir $(HANDOFF_REJECTS)/signoff_sdc --out $(HANDOFF_REJECTS)/signoff_sdc/manifest.json $(LEVELS) \
	  > $(HANDOFF_REJECTS)/signoff_sdc.log; \
	  $(call expect_miss,a front-end SDC that sources sign-off's procedures)
	grep "dfu_fe_func.sdc still refers to sign-off's procedures" $(HANDOFF_REJECTS)/signoff_sdc.log
	cp -al $(HANDOFF) $(HANDOFF_REJECTS)/corner_reference
	rm $(HANDOFF_REJECTS)/corner_reference/manifest.json $(HANDOFF_REJECTS)/corner_reference/dfu_bank/dfu_bank_func_ss.sdc
	cp $(HANDOFF)/dfu_bank/dfu_bank_func.sdc $(HANDOFF_REJECTS)/corner_reference/dfu_bank/dfu_bank_func_ss.sdc
	$(MANIFEST) --dir $(HANDOFF_REJECTS)/corner_reference --out $(HANDOFF_REJECTS)/corner_reference/manifest.json $(LEVELS) \
	  > $(HANDOFF_REJECTS)/corner_reference.log; \
	  $(call expect_miss,a bank SS file that still names its reference pin)
	grep "dfu_bank_func_ss.sdc is the SS file but still counts from a reference pin" $(HANDOFF_REJECTS)/corner_reference.log
	cp -al $(HANDOFF) $(HANDOFF_REJECTS)/chain_gap
	rm $(HANDOFF_REJECTS)/chain_gap/manifest.json $(HANDOFF_REJECTS)/chain_gap/dfu_top/dfu_top_scan_chains.txt
	awk '!($$1 == 6 && $$2 == 100)' $(HANDOFF)/dfu_top/dfu_top_scan_chains.txt \
	  > $(HANDOFF_REJECTS)/chain_gap/dfu_top/dfu_top_scan_chains.txt
	$(MANIFEST) --dir $(HANDOFF_REJECTS)/chain_gap --out $(HANDOFF_REJECTS)/chain_gap/manifest.json $(LEVELS) \
	  > $(HANDOFF_REJECTS)/chain_gap.log; \
	  $(call expect_miss,a chain file that skips one flop of chain 6)
	grep "gives position 101 of chain 6 after 99" $(HANDOFF_REJECTS)/chain_gap.log

# The manifest must also refuse a top whose straps give another revision
# than REVISION. A copy with bit 1 on its tie-low cell gives 0 for 2, and the
# empty folder only stands in for the views.
HANDOFF_REVISION_REJECTS := $(BUILD)/handoff_revision_rejects
.PHONY: handoff-revision-rejects
handoff-revision-rejects: $(BUILD)/dfu_top/place.def
	rm -rf $(HANDOFF_REVISION_REJECTS) && mkdir -p $(HANDOFF_REVISION_REJECTS)/views
	$(PYTHON) tests/cases/revision_strap_faults.py $(BUILD)/dfu_top/place.def $(HANDOFF_REVISION_REJECTS)
	$(MANIFEST) --straps $(HANDOFF_REVISION_REJECTS)/strap_wrong_cell.def --dir $(HANDOFF_REVISION_REJECTS)/views \
	  --out $(HANDOFF_REVISION_REJECTS)/manifest.json dfu_top > $(HANDOFF_REVISION_REJECTS)/check.log; \
	  $(call expect_miss,a top strapped to revision 0 against REVISION $(REVISION))
	grep "strap_wrong_cell.def give revision 0, expected $(REVISION)" $(HANDOFF_REVISION_REJECTS)/check.log

# The slack comparison must refuse bank constraints whose budgets count
# from the clock pin, as they would with the reference left out
HANDOFF_SDC_REJECTS := $(HANDOFF_SDC_BUILD)/rejects
.PHONY: handoff-sdc-rejects
handoff-sdc-rejects: $(HANDOFF_SDC_BUILD)/dfu_bank/func_source.csv $(HANDOFF)/dfu_bank/dfu_bank_func.sdc
	rm -rf $(HANDOFF_SDC_REJECTS) && mkdir -p $(HANDOFF_SDC_REJECTS)/dfu_bank
	sed 's/^set core_clock .*/set core_clock {-clock clk}/' $(HANDOFF)/dfu_bank/dfu_bank_func.sdc \
	  > $(HANDOFF_SDC_REJECTS)/dfu_bank_func.sdc
	grep -x 'set core_clock {-clock clk}' $(HANDOFF_SDC_REJECTS)/dfu_bank_func.sdc
	cp $(HANDOFF_SDC_BUILD)/dfu_bank/func_source.csv $(HANDOFF_SDC_BUILD)/dfu_bank/func_reference.csv \
	  $(HANDOFF_SDC_REJECTS)/dfu_bank/
	$(call layout_env,dfu_bank) SDC=$(abspath $(HANDOFF_SDC_REJECTS))/dfu_bank_func.sdc TREE_BUILT=0 \
	  PORT_SLACKS=$(abspath $(HANDOFF_SDC_REJECTS))/dfu_bank/func_delivered.csv \
	  $(call layout,flow/lib/port_slacks.tcl,$(HANDOFF_SDC_REJECTS)/dfu_bank/func_delivered.log)
	$(PYTHON) checks/handoff_sdc_check.py --dir $(HANDOFF_SDC_REJECTS) --build $(BUILD) --modes func \
	  --report $(HANDOFF_SDC_REJECTS)/report.txt dfu_bank > $(HANDOFF_SDC_REJECTS)/check.log; \
	  $(call expect_miss,bank constraints without their reference register)
	grep "^dfu_bank func: FAIL" $(HANDOFF_SDC_REJECTS)/check.log

# Timing models against the routed levels
# Every level and mode at SS and FF, one corner a session: the routed level
# under its delivered constraints, the routed level under the same
# constraints with the budgets counted from the clock port, and the model
# alone in a wrapper under the latter. The first session writes the
# constraints of the other two, so that both read the same budgets.
MODEL_CHECK := $(BUILD)/model_check
MODEL_CORNERS := ss ff

# $(call model_check_level,FOLDER,LEVEL,MODELS): the wrapper of each corner's model
define model_check_level
$1/$2/model_%.v: $3/$2/$2_%.lib $(HANDOFF)/$2/$2.v checks/model_check.py
	mkdir -p $$(@D)
	$(PYTHON) checks/model_check.py wrapper --level $2 --netlist $(HANDOFF)/$2/$2.v --model $$< --out $$@
endef

# $(call model_check_case,FOLDER,LEVEL,MODE,CORNER,MODELS): the three sessions
define model_check_case
$1/$2/$3_$4_delivered.csv $1/$2/$3_$4_clock_port.sdc $1/$2/$3_$4_reference.csv &: $(HANDOFF)/$2/$2_$3.sdc \
  flow/lib/model_timing.tcl flow/lib/kit.tcl $(call routed_level,$2)
	mkdir -p $1/$2
	$(call layout_env,$2) CORNER=$(call upper_corner,$4) SDC=$(abspath $(HANDOFF)/$2/$2_$3.sdc) \
	  MODEL_TIMING=$(abspath $1/$2/$3_$4_delivered.csv) MODEL_SDC=$(abspath $1/$2/$3_$4_clock_port.sdc) \
	  MODEL_REFERENCE=$(abspath $1/$2/$3_$4_reference.csv) \
	  $(call layout,flow/lib/model_timing.tcl,$1/$2/$3_$4_delivered.log)
	$(PYTHON) tools/log_check.py $1/$2/$3_$4_delivered.log

$1/$2/$3_$4_clock_port.csv: $1/$2/$3_$4_clock_port.sdc
	$(call layout_env,$2) CORNER=$(call upper_corner,$4) SDC=$$(abspath $$<) MODEL_TIMING=$$(abspath $$@) \
	  $(call layout,flow/lib/model_timing.tcl,$1/$2/$3_$4_clock_port.log)
	$(PYTHON) tools/log_check.py $1/$2/$3_$4_clock_port.log

$1/$2/$3_$4_model.csv: $1/$2/$3_$4_clock_port.sdc $1/$2/model_$4.v $5/$2/$2_$4.lib $(HANDOFF)/$2/$2.lef
	$(call layout_env,$2) CORNER=$(call upper_corner,$4) SDC=$$(abspath $$<) MODEL_TIMING=$$(abspath $$@) \
	  MODEL_LIB=$(abspath $5/$2/$2_$4.lib) MODEL_LEF=$(abspath $(HANDOFF)/$2/$2.lef) \
	  MODEL_NETLIST=$(abspath $1/$2/model_$4.v) \
	  $(call layout,flow/lib/model_timing.tcl,$1/$2/$3_$4_model.log)
	$(PYTHON) tools/log_check.py $1/$2/$3_$4_model.log
endef
model_check_files = $(foreach mode,$3,$(foreach corner,$(MODEL_CORNERS),\
  $(addprefix $1/$2/$(mode)_$(corner),_delivered.csv _clock_port.csv _model.csv)))

$(foreach level,$(LEVELS),$(eval $(call model_check_level,$(MODEL_CHECK),$(level),$(HANDOFF))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),\
  $(eval $(call model_check_case,$(MODEL_CHECK),$(level),$(mode),$(corner),$(HANDOFF))))))
MODEL_VIEWS = --handoff $(HANDOFF) --build $(BUILD)
model-check model-check-rejects model-check-figures: export PYTHONDONTWRITEBYTECODE = 1

# Every compared arc must agree within 10 ps, and each group of arcs (input
# setup and hold, output setup and hold) within 3 ps on average. The delivered
# files' reference registers follow the layout, so the hand-off constraints
# are checked first.
.PHONY: model-check
model-check: $(foreach level,$(LEVELS),$(call model_check_files,$(MODEL_CHECK),$(level),$(HANDOFF_MODES))) \
  handoff-sdc-check
	$(PYTHON) checks/model_check.py compare --dir $(MODEL_CHECK) --models $(HANDOFF) $(MODEL_VIEWS) \
	  --references $(HANDOFF_SDC_BUILD) --modes $(HANDOFF_MODES) --report $(MODEL_CHECK)/report.txt $(LEVELS)

# The comparison must refuse bank models whose clock arcs carry the clock
# port's driver, as a model writer that counts set_driving_cell gives them.
# The layout tool writes the same file with the drivers as without, so the
# refused models are the delivered ones with every clock arc moved by what
# the driver adds at the reference register. The guide's generator must
# then refuse the figures of the passing run on these models. Last, the
# comparison must refuse a top whose L2 link counts from another register
# of clk than the core's budgets.
MODEL_CHECK_REJECTS := $(MODEL_CHECK)/rejects
$(eval $(call model_check_level,$(MODEL_CHECK_REJECTS),dfu_bank,$(MODEL_CHECK_REJECTS)))
$(foreach corner,$(MODEL_CORNERS),\
  $(eval $(call model_check_case,$(MODEL_CHECK_REJECTS),dfu_bank,func,$(corner),$(MODEL_CHECK_REJECTS))))

# The rules are explicit, since the flow's pattern rules for a level's
# views would match these names too.
define model_check_reject
$(MODEL_CHECK_REJECTS)/written_$1.lib: constraints/dfu_bank/func.sdc constraints/dfu_bank/common.sdc \
  flow/lib/driven_model.tcl flow/lib/kit.tcl $(call routed_level,dfu_bank) $(HANDOFF)/dfu_bank/dfu_bank_$1.lib
	mkdir -p $(MODEL_CHECK_REJECTS)
	$(call layout_env,dfu_bank) CORNER=$(call upper_corner,$1) SDC=$(abspath constraints/dfu_bank/func.sdc) \
	  MODEL_OUT=$$(abspath $$@) $(call layout,flow/lib/driven_model.tcl,$(MODEL_CHECK_REJECTS)/written_$1.log)
	cmp $$@ $(HANDOFF)/dfu_bank/dfu_bank_$1.lib || { echo "the bank's $1 model differs with the drivers"; exit 1; }
	@echo "written with the input drivers, the bank's $1 model equals the delivered one"

$(MODEL_CHECK_REJECTS)/undriven_$1_reference.csv: $(HANDOFF)/dfu_bank/dfu_bank_func.sdc flow/lib/model_timing.tcl \
  flow/lib/kit.tcl $(call routed_level,dfu_bank)
	mkdir -p $(MODEL_CHECK_REJECTS)
	$(call layout_env,dfu_bank) CORNER=$(call upper_corner,$1) SDC=$$(abspath $$<) MODEL_NO_DRIVERS=1 \
	  MODEL_TIMING=$(abspath $(MODEL_CHECK_REJECTS))/undriven_$1.csv MODEL_SDC=$(abspath $(MODEL_CHECK_REJECTS))/undriven_$1.sdc \
	  MODEL_REFERENCE=$$(abspath $$@) $(call layout,flow/lib/model_timing.tcl,$(MODEL_CHECK_REJECTS)/undriven_$1.log)

$(MODEL_CHECK_REJECTS)/dfu_bank/dfu_bank_$1.lib: $(HANDOFF)/dfu_bank/dfu_bank_$1.lib $(MODEL_CHECK_REJECTS)/written_$1.lib \
  $(MODEL_CHECK)/dfu_bank/func_$1_reference.csv $(MODEL_CHECK_REJECTS)/undriven_$1_reference.csv checks/model_check.py
	mkdir -p $$(@D)
	$(PYTHON) checks/model_check.py driven --model $$< --driven $(MODEL_CHECK)/dfu_bank/func_$1_reference.csv \
	  --undriven $(MODEL_CHECK_REJECTS)/undriven_$1_reference.csv --out $$@
endef
$(foreach corner,$(MODEL_CORNERS),$(eval $(call model_check_reject,$(corner))))

.PHONY: model-check-rejects
model-check-rejects: $(call model_check_files,$(MODEL_CHECK_REJECTS),dfu_bank,func) model-check
	$(PYTHON) checks/model_check.py compare --dir $(MODEL_CHECK_REJECTS) --models $(MODEL_CHECK_REJECTS) \
	  $(MODEL_VIEWS) --references $(HANDOFF_SDC_BUILD) --modes func --report $(MODEL_CHECK_REJECTS)/report.txt dfu_bank \
	  > $(MODEL_CHECK_REJECTS)/check.log; \
	  $(call expect_miss,a bank model with the clock driver in every arc)
	grep -A 12 "^dfu_bank func SS: FAIL" $(MODEL_CHECK_REJECTS)/check.log | grep -m 4 "FAIL"
	grep -A 12 "^dfu_bank func FF: FAIL" $(MODEL_CHECK_REJECTS)/check.log | grep -m 4 "FAIL"
	rm -rf $(MODEL_CHECK_REJECTS)/views && mkdir -p $(MODEL_CHECK_REJECTS)/views
	cp -as $(abspath $(HANDOFF))/dfu_fe $(abspath $(HANDOFF))/dfu_top $(MODEL_CHECK_REJECTS)/views/
	mkdir -p $(MODEL_CHECK_REJECTS)/views/dfu_bank && cp $(MODEL_CHECK_REJECTS)/dfu_bank/*.lib $(MODEL_CHECK_REJECTS)/views/dfu_bank/
	cp doc/integration.rst $(MODEL_CHECK_REJECTS)/
	$(PYTHON) checks/model_check.py figures --dir $(MODEL_CHECK) --models $(MODEL_CHECK_REJECTS)/views $(MODEL_VIEWS) \
	  --pending signoff/pending --doc $(MODEL_CHECK_REJECTS)/integration.rst > $(MODEL_CHECK_REJECTS)/figures.log; \
	  $(call expect_refusal,the guide's generator on other bank models)
	grep "dfu_bank_ss.lib is no longer the file that the model check read" $(MODEL_CHECK_REJECTS)/figures.log
	rm -rf $(MODEL_CHECK_REJECTS)/references && mkdir -p $(MODEL_CHECK_REJECTS)/references
	cp -r $(MODEL_CHECK)/dfu_top $(MODEL_CHECK_REJECTS)/references/
	awk -F, -v OFS=, '$$1 == "l2_clock" { $$3 = "u_fill_buffer.other/CLK" } { print }' \
	  $(MODEL_CHECK)/dfu_top/func_ss_reference.csv > $(MODEL_CHECK_REJECTS)/references/dfu_top/func_ss_reference.csv
	$(PYTHON) checks/model_check.py compare --dir $(MODEL_CHECK_REJECTS)/references --models $(HANDOFF) $(MODEL_VIEWS) \
	  --references $(HANDOFF_SDC_BUILD) --modes func --report $(MODEL_CHECK_REJECTS)/references/report.txt dfu_top \
	  > $(MODEL_CHECK_REJECTS)/references.log; $(call expect_refusal,the top's L2 link on another register of clk)
	grep "func_ss_reference.csv names two references of clk" $(MODEL_CHECK_REJECTS)/references.log

# Delivered files read in OpenSTA
# Each level, mode and corner is read in a session of its own, as the chip
# team will: the delivered netlist and SPEF with the kit's Liberty of that
# corner, and at the top the partitions as their delivered models. The top's
# SPEF is not joined to the partitions' at their pins, so only its own is read.
HANDOFF_STA_BUILD := $(BUILD)/handoff_sta
STA_CORNERS := SS FF
STA = sta -threads $(THREADS) -no_splash -exit
lower = $(shell echo $1 | tr A-Z a-z)

# $(call sta_session,LEVEL,MODE,CORNER,SDC,NAME)
define sta_session
$(HANDOFF_STA_BUILD)/$1/$5.csv: $4 $(HANDOFF)/$1/$1.v $(HANDOFF)/$1/$1_rc0.spef checks/handoff_sta.tcl checks/handoff_sta_read.tcl \
  $(foreach part,$(BLOCKS_$1),$(HANDOFF)/$(part)/$(part)_$(call lower,$3).lib)
	mkdir -p $$(@D)
	LEVEL=$1 MODE=$2 CORNER=$3 HANDOFF=$(abspath $(HANDOFF)) DELIVERED_SDC=$(abspath $4) MACROS="$(MACROS_$1)" \
	  PARTITIONS="$(BLOCKS_$1)" PORT_SLACKS=$$(abspath $$@) PORT_PATHS=$$(abspath $$(@D)/$5_paths.csv) \
	  SESSION_SUMMARY=$$(abspath $$(@D)/$5_summary.txt) \
	  $(STA) checks/handoff_sta.tcl > $$(@D)/$5.log 2>&1 || { tail -20 $$(@D)/$5.log; exit 1; }

HANDOFF_STA_SLACKS += $(HANDOFF_STA_BUILD)/$1/$5.csv
endef
# Both kinds of file: the one with reference pins, and the one of the corner
define sta_sessions
$(call sta_session,$1,$2,$3,$(HANDOFF)/$1/$1_$2.sdc,$2_$3)
$(call sta_session,$1,$2,$3,$(HANDOFF)/$1/$1_$2_$(call lower,$3).sdc,$2_$(call lower,$3)_$3)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(STA_CORNERS),\
  $(eval $(call sta_sessions,$(level),$(mode),$(corner))))))

# Every difference from the flow's timer, port by port, put to its cause
.PHONY: handoff-sta
handoff-sta: $(HANDOFF_STA_SLACKS) $(HANDOFF_SDC_SLACKS) $(HANDOFF_CORNER_SLACKS)
	$(PYTHON) checks/handoff_sta_check.py --sta-dir $(HANDOFF_STA_BUILD) --flow-dir $(HANDOFF_SDC_BUILD) \
	  --build $(BUILD) --modes $(HANDOFF_MODES) --report $(HANDOFF_STA_BUILD)/report.txt \
	  --differences $(HANDOFF_STA_BUILD)/differences.csv --summary $(HANDOFF_STA_BUILD)/summary.csv $(LEVELS)

# Worst path of each cause in both timers, with full clock paths, for every
# session that the comparison's summary names
define sta_paths
$(HANDOFF_STA_BUILD)/$1/$5_opensta_paths.rpt: $(HANDOFF_STA_BUILD)/summary.csv checks/handoff_sta_paths.tcl \
  checks/handoff_sta_read.tcl $4 $(HANDOFF)/$1/$1.v $(HANDOFF)/$1/$1_rc0.spef
	LEVEL=$1 MODE=$2 KIND=$6 CORNER=$3 HANDOFF=$(abspath $(HANDOFF)) DELIVERED_SDC=$(abspath $4) \
	  MACROS="$(MACROS_$1)" PARTITIONS="$(BLOCKS_$1)" PATH_LIST=$$(abspath $$<) PATH_REPORT=$$(abspath $$@) \
	  $(STA) checks/handoff_sta_paths.tcl > $$(@D)/$5_opensta_paths.log 2>&1 \
	  || { tail -20 $$(@D)/$5_opensta_paths.log; exit 1; }

$(HANDOFF_STA_BUILD)/$1/$5_flow_paths.rpt: $(HANDOFF_STA_BUILD)/summary.csv flow/lib/port_paths.tcl flow/lib/kit.tcl $4
	$(call layout_env,$1) SDC=$(abspath $4) MODE=$2 KIND=$6 CORNER=$3 PATH_LIST=$$(abspath $$<) \
	  PATH_REPORT=$$(abspath $$@) $(call layout,flow/lib/port_paths.tcl,$$(@D)/$5_flow_paths.log)

HANDOFF_STA_PATHS += $(HANDOFF_STA_BUILD)/$1/$5_opensta_paths.rpt $(HANDOFF_STA_BUILD)/$1/$5_flow_paths.rpt
endef
define sta_path_sessions
$(call sta_paths,$1,$2,$3,$(HANDOFF)/$1/$1_$2.sdc,$2_$3,reference)
$(call sta_paths,$1,$2,$3,$(HANDOFF)/$1/$1_$2_$(call lower,$3).sdc,$2_$(call lower,$3)_$3,corner)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(STA_CORNERS),\
  $(eval $(call sta_path_sessions,$(level),$(mode),$(corner))))))

# The summary is rewritten only when its content changes, so the paths of
# an unchanged comparison are not read again
$(HANDOFF_STA_BUILD)/summary.csv: ;

.PHONY: handoff-sta-paths
handoff-sta-paths: handoff-sta
	$(MAKE) --no-print-directory $(HOLD_OPTIONS) $(HANDOFF_STA_PATHS)

# The comparison must refuse a slack that no cause explains, here the bank's
# req_tag[3] given 5 ps more setup at SS, and a paths file that has lost columns
HANDOFF_STA_REJECTS := $(HANDOFF_STA_BUILD)/rejects
sta_check_rejects = $(PYTHON) checks/handoff_sta_check.py --sta-dir $(HANDOFF_STA_REJECTS)/$1 \
  --flow-dir $(HANDOFF_SDC_BUILD) --build $(BUILD) --modes func --report $(HANDOFF_STA_REJECTS)/$1/report.txt \
  --differences $(HANDOFF_STA_REJECTS)/$1/differences.csv --summary $(HANDOFF_STA_REJECTS)/$1/summary.csv dfu_bank \
  > $(HANDOFF_STA_REJECTS)/$1.log

.PHONY: handoff-sta-rejects
handoff-sta-rejects: handoff-sta
	rm -rf $(HANDOFF_STA_REJECTS)
	mkdir -p $(HANDOFF_STA_REJECTS)/shifted/dfu_bank $(HANDOFF_STA_REJECTS)/cut/dfu_bank
	cp $(HANDOFF_STA_BUILD)/dfu_bank/func_* $(HANDOFF_STA_REJECTS)/shifted/dfu_bank/
	cp $(HANDOFF_STA_BUILD)/dfu_bank/func_* $(HANDOFF_STA_REJECTS)/cut/dfu_bank/
	awk -F, -v OFS=, '$$1 == "req_tag[3]" { $$4 = sprintf("%.4f", $$4 + 5) } { print }' \
	  $(HANDOFF_STA_BUILD)/dfu_bank/func_SS.csv > $(HANDOFF_STA_REJECTS)/shifted/dfu_bank/func_SS.csv
	! cmp -s $(HANDOFF_STA_BUILD)/dfu_bank/func_SS.csv $(HANDOFF_STA_REJECTS)/shifted/dfu_bank/func_SS.csv
	$(call sta_check_rejects,shifted); $(call expect_miss,an OpenSTA slack 5 ps off)
	grep "unexplained: req_tag\[3\] setup" $(HANDOFF_STA_REJECTS)/shifted.log
	cut -d, -f1-16 $(HANDOFF_STA_BUILD)/dfu_bank/func_FF_paths.csv > $(HANDOFF_STA_REJECTS)/cut/dfu_bank/func_FF_paths.csv
	$(call sta_check_rejects,cut); $(call expect_refusal,a paths file that has lost two columns)
	grep "func_FF_paths.csv does not begin with" $(HANDOFF_STA_REJECTS)/cut.log

# Generated tables of the documents
# Both generators read the build as it stands and stop on an input that is
# missing or no longer matches the layout. The clock note reads the outputs
# of the target checks, so targets-partitions and targets-flat run first.
DOC_BUILD := $(BUILD)/docs
.PHONY: clock-tree-note integration-figures model-check-figures doc-rejects
clock-tree-note:
	$(PYTHON) checks/clock_tree_note.py --targets $(TARGET_BUILD) --build $(BUILD) --doc doc/clock_tree.rst $(LEVELS)

$(DOC_BUILD)/scan_trace.rpt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v)
	mkdir -p $(@D)
	$(PYTHON) tests/scan/scan_chains.py --kit-models $(SCAN_KIT_MODELS) --header $(@D)/scan_chains.svh \
	  --report $@ $^ > $(@D)/scan_trace.log

# Sign-off's reports of the levels, and the folder that their build/ paths
# stand for. A view folder of a revision gives other ones. DOC_BLOCKS names
# the tables to write where not all of them can be.
DOC_REPORTS ?= $(foreach level,$(LEVELS),$(level)=$(BUILD)/signoff/$(level)/report.json)
DOC_SIGNOFF_BUILD ?= $(BUILD)
DOC_BLOCKS ?=

integration-figures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).lef) $(BUILD)/dfu_top/final.def \
  $(DOC_BUILD)/scan_trace.rpt
	$(PYTHON) checks/integration_figures.py --build $(BUILD) --signoff-build $(DOC_SIGNOFF_BUILD) \
	  --signoff-table runs/signoff.csv $(addprefix --report ,$(DOC_REPORTS)) --scan-trace $(DOC_BUILD)/scan_trace.rpt \
	  --handoff-sdc $(HANDOFF_SDC_BUILD) --handoff-sta $(HANDOFF_STA_BUILD) $(if $(DOC_BLOCKS),--blocks $(DOC_BLOCKS)) \
	  --doc doc/integration.rst $(LEVELS)

# The model check's tables come from its last run on the views and layouts
# in the build. A level that failed is written only where an open item in
# signoff/pending names it, and its rows say so.
model-check-figures:
	$(PYTHON) checks/model_check.py figures --dir $(MODEL_CHECK) --models $(HANDOFF) $(MODEL_VIEWS) \
	  --pending signoff/pending --doc doc/integration.rst

# Both generators must refuse a build whose bank has changed since the runs
# behind the tables: a copy of the build with the bank's DEF and LEF edited.
DOC_REJECTS := $(DOC_BUILD)/rejects
expect_refusal = status=$$?; test $$status -eq 2 || { echo "$1 was not refused (exit $$status)"; exit 1; }; \
  echo "$1 refused as expected"

doc-rejects: $(DOC_BUILD)/scan_trace.rpt
	rm -rf $(DOC_REJECTS) && mkdir -p $(DOC_REJECTS)/build
	cp -as $(abspath $(BUILD))/dfu_bank $(abspath $(BUILD))/dfu_fe $(abspath $(BUILD))/dfu_top \
	  $(abspath $(BUILD))/signoff $(DOC_REJECTS)/build/
	rm $(DOC_REJECTS)/build/dfu_bank/final.def $(DOC_REJECTS)/build/dfu_bank/dfu_bank.lef
	sed -f tests/cases/targets_bank_clock_open.sed $(BUILD)/dfu_bank/final.def > $(DOC_REJECTS)/build/dfu_bank/final.def
	sed 's/^  SIZE .*/  SIZE 150 BY 86.4 ;/' $(BUILD)/dfu_bank/dfu_bank.lef > $(DOC_REJECTS)/build/dfu_bank/dfu_bank.lef
	cp doc/clock_tree.rst doc/integration.rst $(DOC_REJECTS)/
	$(PYTHON) checks/clock_tree_note.py --targets $(TARGET_BUILD) --build $(DOC_REJECTS)/build \
	  --doc $(DOC_REJECTS)/clock_tree.rst $(LEVELS); \
	  $(call expect_refusal,the clock note on a bank DEF edited after the target runs)
	$(PYTHON) checks/integration_figures.py --build $(DOC_REJECTS)/build --signoff-table runs/signoff.csv \
	  $(foreach level,$(LEVELS),--report $(level)=$(DOC_REJECTS)/build/signoff/$(level)/report.json) --scan-trace $(DOC_BUILD)/scan_trace.rpt \
	  --handoff-sdc $(HANDOFF_SDC_BUILD) --handoff-sta $(HANDOFF_STA_BUILD) --doc $(DOC_REJECTS)/integration.rst $(LEVELS); \
	  $(call expect_refusal,the integration tables on a bank LEF edited after sign-off)
	$(PYTHON) checks/integration_figures.py --build $(DOC_REJECTS)/build --signoff-table runs/signoff.csv \
	  --scan-trace $(DOC_BUILD)/scan_trace.rpt --handoff-sdc $(HANDOFF_SDC_BUILD) --handoff-sta $(HANDOFF_STA_BUILD) \
	  --blocks reference handoff-slacks corner-slacks opensta --doc $(DOC_REJECTS)/integration.rst $(LEVELS) \
	  > $(DOC_REJECTS)/handoff.log; $(call expect_refusal,the hand-off tables on a bank DEF edited after the hand-off runs)
	grep "written on another layout of dfu_bank (final.def" $(DOC_REJECTS)/handoff.log
