# Revision 2: a metal-only change on the routed top of the base release.
# The partitions and their views are the base's, unchanged.

REV2 := $(BUILD)/dfu_top_rev2

# Layouts held as built
# A make given HOLD_OPTIONS (-o for every stage file of every level and of
# the revision's top) remakes no layout, and the makes that it starts get
# the same options from LAYOUTS_HELD=1, since make passes no -o on. A
# content sum records its inputs by path, so a view folder's path to an
# unchanged layout reads as a change and rebuilds the level from synthesis.
# The top's timing views are not held, because a view folder's top needs
# them written from its own layout.
LAYOUT_STAGES := synth.sum synth.v floorplan.sum floorplan.odb floorplan.def place.sum place.odb place.def \
  place.v cts.sum cts.odb cts.def grt.sum grt.odb grt.def route.sum route.odb route.def eco.sum eco.odb eco.def \
  eco_first.odb eco_first.def final.sum final.odb final.def final.v final.spef final.gds
held_layouts = $(foreach level,$(LEVELS) dfu_top_rev2,$(addprefix $1/$(level)/,$(LAYOUT_STAGES))) \
  $(foreach part,$(PARTITIONS),$(addprefix $1/$(part)/,abstract.sum $(part)_ss.lib $(part)_tt.lib $(part)_ff.lib \
  $(part).lef))
HOLD_OPTIONS := $(if $(filter 1,$(LAYOUTS_HELD)),$(addprefix -o ,$(call held_layouts,$(BUILD))))

REV2_PATCH := eco/rev2/spares.tcl
REV2_SCRIPTS := flow/lib/kit.tcl flow/lib/spare_eco.tcl flow/dfu_top/setup.tcl flow/dfu_top/route.tcl

.PRECIOUS: $(REV2)/eco.sum $(REV2)/eco.odb $(REV2)/final.odb $(REV2)/final.def $(REV2)/final.v \
  $(REV2)/final.spef $(REV2)/final.gds

$(REV2)/eco.sum: $(BUILD)/dfu_top/final.odb FORCE
	$(call content_sum,$(BUILD)/dfu_top/final.def $(REV2_PATCH) $(REV2_SCRIPTS))

$(REV2)/eco.odb: $(REV2)/eco.sum
	mkdir -p $(REV2)/logs
	$(call layout_env,dfu_top) BUILD_DIR=$(abspath $(REV2)) ECO_BASE=$(abspath $(BUILD)/dfu_top/final.odb) \
	  ECO_PATCH=$(abspath $(REV2_PATCH)) $(call layout,flow/lib/spare_eco.tcl,$(REV2)/logs/spare_eco.log)
	@cat $(REV2)/reports/spare_eco_mapping.rpt

$(REV2)/final.odb: $(REV2)/eco.odb $(FINAL_SCRIPTS)
	$(call layout_env,dfu_top) BUILD_DIR=$(abspath $(REV2)) $(call layout,flow/lib/final.tcl,$(REV2)/logs/final.log)
	@cat $(REV2)/reports/final_summary.rpt

$(REV2)/final.def $(REV2)/final.v $(REV2)/final.spef: $(REV2)/final.odb ;

$(REV2)/final.gds: $(REV2)/final.def flow/lib/gds_merge.py $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.gds)
	$(PYTHON_EXE) flow/lib/gds_merge.py --def $(REV2)/final.def --out $@ \
	  $(addprefix --lef ,$(abspath $(BLOCK_LEFS_dfu_top))) \
	  $(addprefix --block-gds ,$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.gds)) \
	  > $(REV2)/logs/gds.log 2>&1 || { tail -20 $(REV2)/logs/gds.log; exit 1; }

runs/dfu_top_rev2_final.png: $(REV2)/final.def
	QT_QPA_PLATFORM=offscreen MACROS="" BLOCK_LEFS="$(abspath $(BLOCK_LEFS_dfu_top))" \
	  PICTURE_DEF=$(REV2)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_dfu_top) \
	  openroad -no_splash -exit flow/lib/picture.tcl > $(REV2)/logs/picture_final.log 2>&1

# The patched RTL synthesized as the base was, for equivalence with the
# changed layout. Its netlist is not laid out.
REV2_SYNTH := $(BUILD)/eco/rev2/synth

$(REV2_SYNTH)/synth.v: export SYNTH_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_REV2_DESIGN))
$(REV2_SYNTH)/synth.v: export SYNTH_SDC = $(call sdc,dfu_top)
$(REV2_SYNTH)/synth.v: export SYNTH_MACROS =
$(REV2_SYNTH)/synth.v: export SYNTH_BLACKBOXES = $(BLACKBOXES_dfu_top)
$(REV2_SYNTH)/synth.v: export SYNTH_BOX_LIBS = $(BLOCK_LIBS_SS_dfu_top)
$(REV2_SYNTH)/synth.v: $(ECO_REV2_DESIGN) tools/synth.tcl $(call sdc_files,dfu_top) $(BLOCK_LIBS_SS_dfu_top)
	$(call synthesize_into,dfu_top,$(REV2_SYNTH))

.PHONY: final-dfu_top_rev2 spare-check-rev2
final-dfu_top_rev2: $(REV2)/final.odb $(REV2)/final.gds

# The revision's spares are listed as used, and every other spare of the
# top must still be free and within reach
spare-check-rev2: $(REV2)/final.def
	$(call SPARE_CHECK,dfu_top,$(REV2)/final.def) \
	  --mapping $(REV2)/reports/spare_eco_mapping.rpt --json $(BUILD)/spares/dfu_top_rev2.json

# Checks of the revision's layout with the base's partitions. A view folder
# holds the partitions' and the revision's outputs under the level names, so
# the base's checks read it as they read a build. The view takes the layouts
# as built: it only links them, and every make on it holds them.
REV2_VIEW := $(BUILD)/rev2_view
rev2_make = $(MAKE) --no-print-directory BUILD=$(REV2_VIEW) LAYOUTS_HELD=1 \
  $(addprefix -o ,$(call held_layouts,$(REV2_VIEW)))
REV2_BUILT := $(foreach level,$(PARTITIONS),$(addprefix $(BUILD)/$(level)/,final.odb final.def final.v final.spef \
  final.gds $(level).lef $(level)_ss.lib $(level)_tt.lib $(level)_ff.lib)) \
  $(addprefix $(REV2)/,final.odb final.def final.v final.spef final.gds)
.PHONY: rev2-view rev2-flat rev2-partitions rev2-clock-budgets rev2-scan-shift rev2-checks spare-check-rev2-rejects \
  rev2-layers

# Links are replaced one by one, so that the runs already written in the
# view stay beside each other
rev2-view:
	@missing="$(filter-out $(wildcard $(REV2_BUILT)),$(REV2_BUILT))"; \
	  if [ -n "$$missing" ]; then echo "not built: $$missing"; exit 1; fi
	mkdir -p $(REV2_VIEW)
	$(foreach part,$(PARTITIONS),ln -sfn $(abspath $(BUILD)/$(part)) $(REV2_VIEW)/$(part) &&) true
	ln -sfn $(abspath $(REV2)) $(REV2_VIEW)/dfu_top

# The run's stamp, which the clock budgets read, names the copies it timed.
# Its figures go to a table in the view folder, so that runs/targets.csv
# keeps the base's.
rev2-flat: rev2-view
	$(rev2_make) $(addprefix targets-copy-,$(LEVELS))
	$(PYTHON) checks/targets/run_stamp.py --run rev2_flat --build $(REV2_VIEW) --inputs $(REV2_VIEW)/targets/inputs \
	  --table $(REV2_VIEW)/targets.csv --out $(REV2_VIEW)/targets/targets_flat.json $(LEVELS)
	$(rev2_make) TARGET_RUN=rev2_flat TARGET_TABLE=$(REV2_VIEW)/targets.csv \
	  targets-timing-dfu_top targets-hold-dfu_top targets-clock-dfu_top

# The base's partitions timed alone again in the view, so that the clock
# note's tables all come from runs on the revision's layouts
rev2-partitions: rev2-view
	$(rev2_make) $(addprefix targets-copy-,$(PARTITIONS))
	$(PYTHON) checks/targets/run_stamp.py --run rev2_partitions --build $(REV2_VIEW) \
	  --inputs $(REV2_VIEW)/targets/inputs --table $(REV2_VIEW)/targets.csv \
	  --out $(REV2_VIEW)/targets/targets_partitions.json $(PARTITIONS)
	$(rev2_make) -k TARGET_RUN=rev2_partitions TARGET_TABLE=$(REV2_VIEW)/targets.csv \
	  $(addprefix targets-timing-,$(PARTITIONS)) $(addprefix targets-hold-,$(PARTITIONS)) \
	  $(addprefix targets-clock-,$(PARTITIONS))

rev2-clock-budgets: rev2-flat
	$(PYTHON) checks/clock_budgets.py --build $(REV2_VIEW) --out $(REV2_VIEW)/clock_budgets.inc

rev2-scan-shift: rev2-view
	$(rev2_make) scan-shift

# Wires and vias that the change touched, layer by layer, and any net that
# it did not route but whose wires moved
rev2-layers: $(REV2)/final.def
	$(PYTHON) checks/layer_diff.py --base $(BUILD)/dfu_top/final.def --changed $(REV2)/final.def \
	  --nets $(REV2)/reports/spare_eco_nets.rpt --json $(REV2)/reports/layers.json

rev2-checks: spare-check-rev2 spare-check-rev2-rejects rev2-layers rev2-flat rev2-clock-budgets rev2-scan-shift \
  rev2-reset-check rev2-rejects

# A used spare with an input taken off its net must be refused
spare-check-rev2-rejects: $(REV2)/final.def
	mkdir -p $(BUILD)/spares/cases
	sed 's/( spare_g25_aoi21_1 A1 )//' $(REV2)/final.def > $(BUILD)/spares/cases/rev2_open_input.def
	$(call SPARE_CHECK,dfu_top,$(BUILD)/spares/cases/rev2_open_input.def) \
	  --mapping $(REV2)/reports/spare_eco_mapping.rpt --expect-fail "spare_g25_aoi21_1/A1: input of a used spare left open"

# Hand-off of revision 2: the base's views of the partitions and the
# revision's top, from the view folder. The layouts there are taken as
# built, and the top's timing views are written from the revision's layout.
.PHONY: rev2-handoff
rev2-handoff: rev2-view
	$(rev2_make) REVISION=2 handoff

# The revision's delivered files read in OpenSTA, and the shift of its
# routed netlists with the layout's delays, whose chains must then be the
# delivered ones (rev2-scan-mask below)
.PHONY: rev2-handoff-sta rev2-scan-shift-timed
rev2-handoff-sta: rev2-view
	$(rev2_make) handoff-sta

rev2-scan-shift-timed: rev2-view
	$(rev2_make) scan-shift-timed
	$(MAKE) --no-print-directory rev2-scan-mask

# Flops of the revision outside the chains. The timed shift's chains must
# be the delivered ones in the delivered order, and what the flops' state
# reaches in a capture must be the mask that the integration guide states.
REV2_OUTSIDE := u_fill_buffer.fill_error_flag$$_DFFE_PP_ u_apb_regs.u_fill_error_sync.stage1_q$$_DFF_P_ \
  u_apb_regs.u_fill_error_sync.stage2_q$$_DFF_P_
REV2_MASK := u_apb_regs.apb_prdata[3]$$_DFFE_PP_
REV2_CHAINS := $(REV2_VIEW)/handoff/dfu_top/dfu_top_scan_chains.txt
scan_mask = cd tests/scan && $(PYTHON) scan_mask.py --netlist $(abspath $(REV2_VIEW))/handoff/dfu_top/dfu_top.v \
  --kit-models $(SCAN_KIT_MODELS) $(foreach flop,$(REV2_OUTSIDE),--outside '$(flop)') \
  $(foreach flop,$(REV2_MASK),--mask '$(flop)') --order $(abspath $1) --report $(abspath $2)
.PHONY: rev2-scan-mask rev2-scan-mask-rejects
rev2-scan-mask:
	$(call scan_mask,$(REV2_CHAINS),$(REV2_VIEW)/scan/mask.rpt) \
	  $(foreach corner,$(SCAN_TIMED_CORNERS),--shifted $(abspath $(REV2_VIEW))/scan/timed/$(corner)/order.txt)

# The check must refuse a chain file that puts the flag on the chain in the
# place of the register that it reaches
REV2_MASK_REJECTS := $(REV2_VIEW)/scan/mask_rejects
rev2-scan-mask-rejects:
	rm -rf $(REV2_MASK_REJECTS) && mkdir -p $(REV2_MASK_REJECTS)
	sed -f tests/cases/scan_mask_flag_chained.sed $(REV2_CHAINS) > $(REV2_MASK_REJECTS)/chains.txt
	! cmp -s $(REV2_CHAINS) $(REV2_MASK_REJECTS)/chains.txt
	($(call scan_mask,$(REV2_MASK_REJECTS)/chains.txt,$(REV2_MASK_REJECTS)/report.txt)) \
	  > $(REV2_MASK_REJECTS)/check.log; $(call expect_miss,a chain file with the flag on chain 7)
	grep -F 'FAIL u_fill_buffer.fill_error_flag$$_DFFE_PP_ is on chain 7' $(REV2_MASK_REJECTS)/check.log

# Sign-off's count of the cells that the change added and removed, in the
# recorded and the release run, each counted cell put to its cause from the
# frozen comparison's own files. A cell that is not a renamed spare or a
# spare given its first pin fails the count.
REV2_SIGNOFF_RUNS := $(BUILD)/signoff/dfu_top_rev2 $(BUILD)/signoff/release/dfu_top_rev2
frozen_cells = $(PYTHON) checks/frozen_cells.py --report $1/report.json --frozen $2 --final-netlist $1/layout/final.v
.PHONY: rev2-frozen-cells rev2-frozen-cells-rejects
rev2-frozen-cells:
	$(foreach run,$(REV2_SIGNOFF_RUNS),$(call frozen_cells,$(run),$(run)/frozen) &&) true

# A cell in the changed layout's place list that the released top lacks
REV2_FROZEN_REJECTS := $(BUILD)/frozen_rejects
rev2-frozen-cells-rejects:
	rm -rf $(REV2_FROZEN_REJECTS) && mkdir -p $(REV2_FROZEN_REJECTS)
	ln -s $(abspath $(firstword $(REV2_SIGNOFF_RUNS)))/frozen/start.txt \
	  $(abspath $(firstword $(REV2_SIGNOFF_RUNS)))/frozen/start.v $(REV2_FROZEN_REJECTS)/
	sed -f tests/cases/frozen_cell_added.sed $(firstword $(REV2_SIGNOFF_RUNS))/frozen/final.txt \
	  > $(REV2_FROZEN_REJECTS)/final.txt
	$(call frozen_cells,$(firstword $(REV2_SIGNOFF_RUNS)),$(REV2_FROZEN_REJECTS)) > $(REV2_FROZEN_REJECTS)/check.log; \
	  $(call expect_miss,a place list with a buffer that the released top lacks)
	grep -F 'FAIL eco_case_buf (BUFx2_ASAP7_75t_L at 100.008 20.25 R0) is a cell the start layout did not have' \
	  $(REV2_FROZEN_REJECTS)/check.log

# Generated tables and the clock picture of the documents, from the runs on
# the view: rev2-partitions, rev2-flat, rev2-handoff and rev2-handoff-sta
# first. Each generator stops where the view's layouts are no longer the
# ones that those runs read. The top's sign-off report is the revision's,
# whose build/ paths name the real build.
REV2_REPORTS := dfu_bank=$(BUILD)/signoff/dfu_bank/report.json dfu_fe=$(BUILD)/signoff/dfu_fe/report.json \
  dfu_top=$(BUILD)/signoff/dfu_top_rev2/report.json
.PHONY: rev2-docs rev2-clock-tree-note rev2-integration-figures rev2-model-check-figures rev2-clock-picture \
  rev2-doc-rejects
rev2-docs: rev2-integration-figures rev2-model-check-figures rev2-clock-tree-note rev2-clock-picture

rev2-clock-tree-note: rev2-view
	$(rev2_make) clock-tree-note

# The revision's OpenSTA reading leaves three port sides of the top without
# a cause (apb_paddr[2], [3] and [5] hold, as in release 1.4's top), and the
# generator refuses such a run, so the OpenSTA table keeps the run that it
# names until that cause is found.
REV2_DOC_BLOCKS := sources outline power drop scope pins-top pins-partitions entry supply budgets scan reference \
  handoff-slacks corner-slacks
rev2-integration-figures: rev2-view
	$(rev2_make) DOC_REPORTS="$(REV2_REPORTS)" DOC_SIGNOFF_BUILD=$(BUILD) DOC_BLOCKS="$(REV2_DOC_BLOCKS)" \
	  integration-figures

rev2-model-check-figures: rev2-view
	$(rev2_make) model-check-figures

# Drawn again even where the picture is newer than the DEF, since it may
# show another layout
rev2-clock-picture: rev2-view
	rm -f runs/dfu_top_clock.png
	$(rev2_make) runs/dfu_top_clock.png

# The generators must refuse the view once its bank differs from the one
# that the runs read, as doc-rejects does on a build, and the model check's
# tables must refuse a failed level that no open item names. The copy of
# the build keeps sign-off's paths, and a view of it the level names.
REV2_DOC_REJECTS := $(REV2_VIEW)/docs/rejects
rev2_doc_figures = $(PYTHON) checks/integration_figures.py --build $(REV2_DOC_REJECTS)/view \
  --signoff-build $(REV2_DOC_REJECTS)/build --signoff-table runs/signoff.csv \
  --scan-trace $(REV2_VIEW)/docs/scan_trace.rpt --handoff-sdc $(REV2_VIEW)/handoff_sdc \
  --handoff-sta $(REV2_VIEW)/handoff_sta
rev2-doc-rejects: rev2-view
	$(rev2_make) $(REV2_VIEW)/docs/scan_trace.rpt
	rm -rf $(REV2_DOC_REJECTS) && mkdir -p $(REV2_DOC_REJECTS)/build $(REV2_DOC_REJECTS)/view
	cp -as $(foreach level,$(LEVELS) dfu_top_rev2,$(abspath $(BUILD))/$(level)) $(REV2_DOC_REJECTS)/build/
	rm $(REV2_DOC_REJECTS)/build/dfu_bank/final.def $(REV2_DOC_REJECTS)/build/dfu_bank/dfu_bank.lef
	sed -f tests/cases/targets_bank_clock_open.sed $(BUILD)/dfu_bank/final.def > $(REV2_DOC_REJECTS)/build/dfu_bank/final.def
	sed 's/^  SIZE .*/  SIZE 150 BY 86.4 ;/' $(BUILD)/dfu_bank/dfu_bank.lef > $(REV2_DOC_REJECTS)/build/dfu_bank/dfu_bank.lef
	$(foreach part,$(PARTITIONS),ln -s ../build/$(part) $(REV2_DOC_REJECTS)/view/$(part) &&) true
	ln -s ../build/dfu_top_rev2 $(REV2_DOC_REJECTS)/view/dfu_top
	cp doc/clock_tree.rst doc/integration.rst $(REV2_DOC_REJECTS)/
	$(PYTHON) checks/clock_tree_note.py --targets $(REV2_VIEW)/targets --build $(REV2_DOC_REJECTS)/view \
	  --doc $(REV2_DOC_REJECTS)/clock_tree.rst $(LEVELS) > $(REV2_DOC_REJECTS)/clock_note.log; \
	  $(call expect_refusal,the clock note on a bank DEF edited after the revision's runs)
	grep "dfu_bank/final.def has changed since run rev2_partitions" $(REV2_DOC_REJECTS)/clock_note.log
	$(rev2_doc_figures) $(addprefix --report ,$(REV2_REPORTS)) --doc $(REV2_DOC_REJECTS)/integration.rst $(LEVELS) \
	  > $(REV2_DOC_REJECTS)/signoff.log; \
	  $(call expect_refusal,the integration tables on a bank edited after sign-off)
	grep "dfu_bank/final.def has changed since the sign-off run of dfu_bank" $(REV2_DOC_REJECTS)/signoff.log
	$(rev2_doc_figures) --blocks reference handoff-slacks corner-slacks opensta --doc $(REV2_DOC_REJECTS)/integration.rst \
	  $(LEVELS) \
	  > $(REV2_DOC_REJECTS)/handoff.log; $(call expect_refusal,the hand-off tables on a bank edited after the hand-off)
	grep "written on another layout of dfu_bank (final.def" $(REV2_DOC_REJECTS)/handoff.log
	$(PYTHON) checks/model_check.py figures --dir $(REV2_VIEW)/model_check --models $(REV2_VIEW)/handoff \
	  --handoff $(REV2_VIEW)/handoff --build $(REV2_VIEW) --pending tests/cases/model_check_open_bank.txt \
	  --doc $(REV2_DOC_REJECTS)/integration.rst > $(REV2_DOC_REJECTS)/model_check.log; \
	  $(call expect_refusal,the model check's tables with an open item that names the bank alone)
	grep "which no open item names" $(REV2_DOC_REJECTS)/model_check.log

# Sign-off of revision 2 after make signoff: the change on the released top,
# the command with its own configuration, then the revision's own checks.
# Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_ARGS_dfu_top_rev2 ?= --record
.PHONY: signoff-rev2
signoff-rev2: final-dfu_top_rev2 $(REV2_SYNTH)/synth.v $(ECO_REV2_DESIGN)
	@mkdir -p $(BUILD)/signoff/steps; failed=""; \
	signoff run signoff/dfu_top_rev2.toml -j 5 $(SIGNOFF_ARGS_dfu_top_rev2) --out $(BUILD)/signoff/dfu_top_rev2 \
	  > $(BUILD)/signoff/steps/signoff-rev2.log 2>&1 || failed="$$failed sign-off"; \
	tail -3 $(BUILD)/signoff/steps/signoff-rev2.log; \
	$(MAKE) --no-print-directory -k rev2-checks > $(BUILD)/signoff/steps/rev2-checks.log 2>&1 || failed="$$failed rev2-checks"; \
	tail -3 $(BUILD)/signoff/steps/rev2-checks.log; \
	if [ -n "$$failed" ]; then echo "revision 2 failed:$$failed"; exit 1; fi; echo "every step of revision 2 passed"
