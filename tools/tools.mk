# Installed tools: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck)

THREADS ?= 6
PYTHON ?= python3

# $(call synthesize,LEVEL) from the project root, with the SYNTH_* variables exported
define synthesize
mkdir -p $(BUILD)/$1/logs
SYNTH_TOP=$1 SYNTH_OUT=$(BUILD)/$1 THREADS=$(THREADS) \
  gatesyn tools/synth.tcl > $(BUILD)/$1/logs/synth.log 2>&1 \
  || { tail -20 $(BUILD)/$1/logs/synth.log; exit 1; }
grep -h -e 'FLOW-040' -e 'PROOF-001' $(BUILD)/$1/logs/synth.log
endef

# $(call layout,SCRIPT,LOG)
define layout
laypnr -threads $(THREADS) -no_splash -exit $1 > $2 2>&1 || { tail -20 $2; exit 1; }
endef

# $(call check_layout_log,LEVEL,STAGE): constraints that match nothing,
# unconstrained endpoints and grid faults in the layout tool's own words
define check_layout_log
$(PYTHON) tools/log_check.py $(BUILD)/$1/logs/$2.log $(BUILD)/$1/reports/check_setup.rpt
endef
