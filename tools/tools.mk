# Installed tools: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck)

THREADS ?= 6
BUILD ?= build
PYTHON ?= python3

# $(call synthesize,LEVEL) from the project root, with the SYNTH_* variables exported
define synthesize
mkdir -p $(BUILD)/$1/logs
SYNTH_TOP=$1 SYNTH_OUT=$(BUILD)/$1 THREADS=$(THREADS) \
  gatesyn tools/synth.tcl > $(BUILD)/$1/logs/synth.log 2>&1 \
  || { tail -20 $(BUILD)/$1/logs/synth.log; exit 1; }
grep -h -e 'FLOW-040' -e 'PROOF-001' $(BUILD)/$1/logs/synth.log
endef

# $(call synthesize_into,TOP,FOLDER): the same, for sources other than the
# design's, such as a revision's patched copy
define synthesize_into
mkdir -p $2/logs
SYNTH_TOP=$1 SYNTH_OUT=$2 THREADS=$(THREADS) \
  gatesyn tools/synth.tcl > $2/logs/synth.log 2>&1 \
  || { tail -20 $2/logs/synth.log; exit 1; }
grep -h -e 'FLOW-040' -e 'PROOF-001' $2/logs/synth.log
endef

# $(call flat_timer,THREADS) SCRIPT: timing of a level with its partitions
# read flat. OpenSTA left every net that crosses a partition's edge without
# parasitics (8,722 drivers at the top), since it does not join the top's
# SPEF to the partitions' at their pins; the layout tool does.
flat_timer = laypnr -threads $1 -no_splash -exit

# $(call layout,SCRIPT,LOG)
define layout
laypnr -threads $(THREADS) -no_splash -exit $1 > $2 2>&1 || { tail -20 $2; exit 1; }
endef

# $(call check_layout_log,LEVEL,STAGE): constraints that match nothing,
# unconstrained endpoints and grid faults in the layout tool's own words.
# An endpoint that the stage found bounded by a set_max_delay is taken off.
define check_layout_log
$(PYTHON) tools/log_check.py $(BUILD)/$1/logs/$2.log $(BUILD)/$1/reports/check_setup.rpt \
  $(BUILD)/$1/reports/bounded_endpoints.rpt
endef

# Equivalence of a placed level with its RTL
# The checker refuses inputs in its own folder and paths through links, so it
# runs in the real build folder with its inputs one folder below. Scan
# outputs are taken off both sides: the RTL ties them low, the layout drives
# them from the chains. scan_en is held low, so the scan muxes pass D.
EQ_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
eq_dir = $(realpath $(BUILD))/$1/equivalence
eq_libs = $(EQ_LIBS) $(foreach macro,$(MACROS_$1),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
comma := ,
space := $(subst x,,x x)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$1)))

.PHONY: equivalence-dfu_bank equivalence-dfu_fe
equivalence-dfu_bank equivalence-dfu_fe: equivalence-%: $(BUILD)/%/place.v
	rm -rf $(call eq_dir,$*) && mkdir -p $(call eq_dir,$*)/in
	gatesyn ref --top $* $(addprefix --lib ,$(call eq_libs,$*)) --remove-port scan_out \
	  -o $(call eq_dir,$*)/in/reference.v $(RTL_FILES) > $(call eq_dir,$*)/reference.log 2>&1
	$(PYTHON) tools/eqcheck_netlist.py $(BUILD)/$*/place.v $(call eq_dir,$*)/in/netlist.v scan_out
	cp -r $(BUILD)/$*/stages $(call eq_dir,$*)/in/stages
	sed -e 's|@TOP@|$*|g' -e "s|@LIBS@|$(call yaml_list,$(call eq_libs,$*))|" \
	  tools/eqcheck_job.yaml > $(call eq_dir,$*)/job.yaml
	cd $(call eq_dir,$*) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -4 eqcheck.log; exit $$status

# Equivalence of the placed top with its RTL, the partitions compared at
# their pins. Two clocks make the checker leave out its guards against
# pulses on clocks and resets, so crossings are not judged here. The
# synthesis stages name the partitions without their ports, so the job
# takes no hints.
.PHONY: equivalence-dfu_top equivalence-dfu_top-rejects
eq_top_run = cd $1 && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log

# $(call eq_top_setup,FOLDER): the reference and the job
define eq_top_setup
rm -rf $1 && mkdir -p $1/in
gatesyn ref --top dfu_top $(addprefix --lib ,$(call eq_libs,dfu_top)) $(addprefix --blackbox ,$(BLACKBOXES_dfu_top)) \
  --remove-port scan_out -o $1/in/reference.v $(RTL_FILES) > $1/reference.log 2>&1 || { tail -5 $1/reference.log; exit 1; }
sed "s|@LIBS@|$(call yaml_list,$(call eq_libs,dfu_top))|" tools/eqcheck_top_job.yaml > $1/job.yaml
endef

equivalence-dfu_top: $(BUILD)/dfu_top/place.v
	$(call eq_top_setup,$(call eq_dir,dfu_top))
	$(PYTHON) tools/eqcheck_netlist.py $(BUILD)/dfu_top/place.v $(call eq_dir,dfu_top)/in/netlist.v scan_out
	$(call eq_top_run,$(call eq_dir,dfu_top)); exit $$status

# A top with revision bit 1 strapped to its tie-low cell must be found not equivalent (exit 1)
equivalence-dfu_top-rejects: $(BUILD)/dfu_top/place.v
	$(call eq_top_setup,$(call eq_dir,dfu_top)_strap)
	$(PYTHON) tests/cases/strap_swapped_netlist.py $(BUILD)/dfu_top/place.v $(call eq_dir,dfu_top)_strap/swapped.v
	$(PYTHON) tools/eqcheck_netlist.py $(call eq_dir,dfu_top)_strap/swapped.v $(call eq_dir,dfu_top)_strap/in/netlist.v scan_out
	$(call eq_top_run,$(call eq_dir,dfu_top)_strap); \
	  if [ $$status -ne 1 ]; then echo "a top with a bit on the wrong strap gave exit $$status, expected 1"; exit 1; fi; \
	  echo "refused as expected: revision bit 1 on its tie-low cell"

