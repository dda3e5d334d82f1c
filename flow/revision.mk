# Spare change: a change's gate-level patch (eco/NAME/spares.tcl) mapped
# onto the spares of the routed top, in build/dfu_top_NAME. The partitions
# keep their views.

SPARE_CHANGE = $(BUILD)/dfu_top_$(ECO)
SPARE_PATCH = eco/$(ECO)/spares.tcl
SPARE_SCRIPTS := flow/lib/kit.tcl flow/lib/spare_eco.tcl flow/dfu_top/setup.tcl flow/dfu_top/route.tcl

.PRECIOUS: $(BUILD)/dfu_top_%/eco.sum $(BUILD)/dfu_top_%/eco.odb $(BUILD)/dfu_top_%/final.odb \
  $(BUILD)/dfu_top_%/final.def $(BUILD)/dfu_top_%/final.v $(BUILD)/dfu_top_%/final.spef $(BUILD)/dfu_top_%/final.gds

$(SPARE_CHANGE)/eco.sum: $(BUILD)/dfu_top/final.odb FORCE
	@test -n "$(ECO)" && test -f $(SPARE_PATCH) || { echo "name a change with a gate-level patch: ECO=NAME"; exit 1; }
	$(call content_sum,$(BUILD)/dfu_top/final.def $(SPARE_PATCH) $(SPARE_SCRIPTS))

$(SPARE_CHANGE)/eco.odb: $(SPARE_CHANGE)/eco.sum
	mkdir -p $(SPARE_CHANGE)/logs
	$(call layout_env,dfu_top) BUILD_DIR=$(abspath $(SPARE_CHANGE)) ECO_BASE=$(abspath $(BUILD)/dfu_top/final.odb) \
	  ECO_PATCH=$(abspath $(SPARE_PATCH)) $(call layout,flow/lib/spare_eco.tcl,$(SPARE_CHANGE)/logs/spare_eco.log)
	@cat $(SPARE_CHANGE)/reports/spare_eco_mapping.rpt

$(SPARE_CHANGE)/final.odb: $(SPARE_CHANGE)/eco.odb $(FINAL_SCRIPTS)
	$(call layout_env,dfu_top) BUILD_DIR=$(abspath $(SPARE_CHANGE)) \
	  $(call layout,flow/lib/final.tcl,$(SPARE_CHANGE)/logs/final.log)
	@cat $(SPARE_CHANGE)/reports/final_summary.rpt

$(SPARE_CHANGE)/final.def $(SPARE_CHANGE)/final.v $(SPARE_CHANGE)/final.spef: $(SPARE_CHANGE)/final.odb ;

$(SPARE_CHANGE)/final.gds: $(SPARE_CHANGE)/final.def flow/lib/gds_merge.py \
  $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.gds)
	$(PYTHON_EXE) flow/lib/gds_merge.py --def $(SPARE_CHANGE)/final.def --out $@ \
	  $(addprefix --lef ,$(abspath $(BLOCK_LEFS_dfu_top))) \
	  $(addprefix --block-gds ,$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.gds)) \
	  > $(SPARE_CHANGE)/logs/gds.log 2>&1 || { tail -20 $(SPARE_CHANGE)/logs/gds.log; exit 1; }

# The patched RTL synthesized as the base was, for equivalence with the
# changed layout in the change's sign-off. Its netlist is not laid out.
ECO_SYNTH = $(ECO_COPY)/synth

$(ECO_SYNTH)/synth.v: export SYNTH_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
$(ECO_SYNTH)/synth.v: export SYNTH_SDC = $(call sdc,dfu_top)
$(ECO_SYNTH)/synth.v: export SYNTH_MACROS =
$(ECO_SYNTH)/synth.v: export SYNTH_BLACKBOXES = $(BLACKBOXES_dfu_top)
$(ECO_SYNTH)/synth.v: export SYNTH_BOX_LIBS = $(BLOCK_LIBS_SS_dfu_top)
$(ECO_SYNTH)/synth.v: $(ECO_DESIGN) tools/synth.tcl $(call sdc_files,dfu_top) $(BLOCK_LIBS_SS_dfu_top)
	$(call synthesize_into,dfu_top,$(ECO_SYNTH))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.v

# The change's own checks: its used spares against the plan with every other
# spare still free and within reach, the wires and vias it touched layer by
# layer, and the revision straps against the patched RTL
.PHONY: spare-change spare-change-checks
spare-change: $(SPARE_CHANGE)/final.odb $(SPARE_CHANGE)/final.gds

spare-change-checks: $(SPARE_CHANGE)/final.def $(ECO_DESIGN)
	mkdir -p $(BUILD)/spares
	$(call SPARE_CHECK,dfu_top,$(SPARE_CHANGE)/final.def) \
	  --mapping $(SPARE_CHANGE)/reports/spare_eco_mapping.rpt --json $(BUILD)/spares/dfu_top_$(ECO).json
	$(PYTHON) checks/layer_diff.py --base $(BUILD)/dfu_top/final.def --changed $(SPARE_CHANGE)/final.def \
	  --nets $(SPARE_CHANGE)/reports/spare_eco_nets.rpt --json $(SPARE_CHANGE)/reports/layers.json
	$(PYTHON) checks/revision_straps.py --def $(SPARE_CHANGE)/final.def --rtl $(ECO_SRC)/rtl/top/dfu_apb_regs.sv \
	  --reference $(BUILD)/dfu_top/final.def
