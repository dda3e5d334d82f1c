# Scan shift of the flat layout netlists in the simulator (poppy)

BUILD ?= build
PYTHON ?= python3

SCAN_DIR = $(BUILD)/scan
SCAN_LEVELS = dfu_top dfu_fe dfu_bank
SCAN_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_CASES = $(wildcard tests/cases/scan_*.txt)
SCAN_BENCH = $(CURDIR)/tests/scan/scan_shift_tb.sv

# Routed netlist of a level where there is one, else the placed one
scan_netlist = $(firstword $(wildcard $(BUILD)/$1/final.v) $(BUILD)/$1/place.v)

# $(call scan_copy,FOLDER): the netlists are copied first, because the layout
# may rewrite them while the simulation runs
scan_copy = rm -rf $1 && mkdir -p $1 && \
  $(foreach level,$(SCAN_LEVELS),cp $(call scan_netlist,$(level)) $1/$(level).v && \
  echo "$(level): $(call scan_netlist,$(level)) $$(sha256sum $1/$(level).v | cut -c1-12)" >> $1/sources.txt &&) true

# $(call scan_run,FOLDER): cell models, chain trace and shift; sets trace and sim
# to the exit codes of the last two
scan_run = $(PYTHON) tests/scan/cell_models.py --kit-models $(SCAN_KIT_MODELS) \
  --macro-liberty $(SCAN_MACRO_LIBS) --out $1/cells.v $(addprefix $1/,$(addsuffix .v,$(SCAN_LEVELS))) || exit 1; \
  $(PYTHON) tests/scan/scan_chains.py --kit-models $(SCAN_KIT_MODELS) --header $1/scan_chains.svh \
  --report $1/trace.rpt $(addprefix $1/,$(addsuffix .v,$(SCAN_LEVELS))) > /dev/null; trace=$$?; \
  test -s $1/scan_chains.svh || exit 1; \
  printf '%s\n' cells.v $(addsuffix .v,$(SCAN_LEVELS)) $(SCAN_BENCH) > $1/files.f; \
  (cd $1 && poppy sim -f files.f +incdir+. --top scan_shift_tb -nospecify --seed 1 \
  --threads 2 --build-threads 2 > sim.log 2>&1); sim=$$?

.PHONY: scan-shift scan-shift-rejects

scan-shift:
	@$(call scan_copy,$(SCAN_DIR)/design)
	@cat $(SCAN_DIR)/design/sources.txt
	@$(call scan_run,$(SCAN_DIR)/design); \
	  cat $(SCAN_DIR)/design/trace.rpt; \
	  grep -e '^chain' -e '^ *[0-9]  ' -e 'SCAN SHIFT' -e '^ERROR' $(SCAN_DIR)/design/sim.log; \
	  test $$trace -eq 0 && test $$sim -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/design/sim.log

# Each case breaks a chain in a copy of the netlists. The shift itself must
# reject the copy, whatever the trace says, so a case that no longer applies
# or a copy that does not compile counts against the target.
scan-shift-rejects:
	test -n "$(SCAN_CASES)"
	@for case in $(SCAN_CASES); do \
	  folder=$(SCAN_DIR)/$$(basename $$case .txt); \
	  $(call scan_copy,$$folder) || exit 1; \
	  $(PYTHON) tests/scan/scan_fault.py --kit-models $(SCAN_KIT_MODELS) --folder $$folder $$case || exit 1; \
	  $(call scan_run,$$folder); \
	  grep -e '^FAULT' -e '^SCAN TRACE' $$folder/trace.rpt; \
	  grep -e '^ *[0-9]  .*FAIL' -e 'SCAN SHIFT' $$folder/sim.log; \
	  if [ $$sim -ne 0 ] && grep -q 'SCAN SHIFT FAIL: [0-9]* of' $$folder/sim.log; then \
	    echo "$$case: rejected"; \
	  else \
	    echo "$$case: not rejected"; exit 1; \
	  fi; \
	done
