# Revision 2: a metal-only change on the routed top of the base release.
# The partitions and their views are the base's, unchanged.

REV2 := $(BUILD)/dfu_top_rev2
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

.PHONY: final-dfu_top_rev2 spare-check-rev2
final-dfu_top_rev2: $(REV2)/final.odb $(REV2)/final.gds

# The revision's spares are listed as used, and every other spare of the
# top must still be free and within reach
spare-check-rev2: $(REV2)/final.def
	$(call SPARE_CHECK,dfu_top,$(REV2)/final.def) \
	  $(addprefix --used ,$(shell awk '{print $$3}' $(REV2)/reports/spare_eco_mapping.rpt)) \
	  --json $(BUILD)/spares/dfu_top_rev2.json
