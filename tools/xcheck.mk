# Four-state reset check in the simulator (poppy)

BUILD ?= build
PYTHON ?= python3

XCHECK_DIR = $(BUILD)/xcheck
XCHECK_TOP = dfu_reset_check_tb
XCHECK_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_BENCH = $(wildcard tb/macros/*.sv) $(wildcard tests/xcheck/*.sv)
XCHECK_FAULTS = $(wildcard tests/cases/reset_check_*.patch)

# $(call xcheck_run,FOLDER,RTL_FILES)
# Give the simulator no initial-value option. Registers, arrays and latches must
# start unknown, which is its default.
xcheck_run = mkdir -p $1 && printf '%s\n' $2 $(XCHECK_BENCH) > $1/files.f \
  && poppy sim -f $1/files.f --top $(XCHECK_TOP) --timescale 1ns/1ps --seed 1 \
  --threads 1 --build-threads 1 > $1/sim.log 2>&1

.PHONY: reset-check reset-check-fault

reset-check:
	rm -rf $(XCHECK_DIR)/design
	@$(call xcheck_run,$(XCHECK_DIR)/design,$(XCHECK_RTL)); status=$$?; \
	  grep -e '^ERROR' -e 'core ready' -e 'RESET CHECK' $(XCHECK_DIR)/design/sim.log; \
	  test $$status -eq 0 && grep -q '^RESET CHECK PASS' $(XCHECK_DIR)/design/sim.log

# Each patch takes the reset off one register in a copy of the RTL. The check
# must end with its own verdict of unknown outputs there, so a patch that no
# longer applies or a copy that fails to compile counts against the target.
reset-check-fault:
	test -n "$(XCHECK_FAULTS)"
	rm -rf $(XCHECK_DIR)/fault
	@for patch in $(XCHECK_FAULTS); do \
	  folder=$(XCHECK_DIR)/fault/$$(basename $$patch .patch); \
	  mkdir -p $$folder && cp -r rtl $$folder/rtl && patch -s -p1 -d $$folder < $$patch || exit 1; \
	  $(call xcheck_run,$$folder,$(addprefix $$folder/,$(XCHECK_RTL))); status=$$?; \
	  grep -m 3 -e '^ERROR' -e 'RESET CHECK' $$folder/sim.log; \
	  if [ $$status -ne 0 ] && grep -q '^RESET CHECK FAIL: [0-9]* unknown' $$folder/sim.log; then \
	    echo "$$patch: caught"; \
	  else \
	    echo "$$patch: not caught"; exit 1; \
	  fi; \
	done
