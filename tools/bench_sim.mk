# The testbench's holds run in the simulator (poppy), unchanged and with mutant 11's clock

SIM_BENCH_DIR = $(BUILD)/bench_sim

# Registers start at zero, as in Verilator. From unknown registers the bench stops before
# the first query.
sim_bench_run = poppy sim -f $1/files.f --top dfu_tb --timescale 1ns/1ps --seed 1 --x-initial 0 \
  --threads 1 --build-threads 4 +test=holds +period_ns=1 > $1/sim.log 2>&1

.PHONY: bench-sim

bench-sim:
	rm -rf $(SIM_BENCH_DIR) && mkdir -p $(SIM_BENCH_DIR)/fault/copy
	python3 tb/run_bench.py --design design.json --out $(SIM_BENCH_DIR)/clean $(addprefix --extra ,$(BENCH_CHECKS)) --files-only
	$(call sim_bench_run,$(SIM_BENCH_DIR)/clean); grep -e 'BENCH' $(SIM_BENCH_DIR)/clean/sim.log
	grep -v '^poppy: ' $(SIM_BENCH_DIR)/clean/sim.log | tail -1 | grep -q '^BENCH PASS'
	cp -r rtl $(SIM_BENCH_DIR)/fault/copy/rtl && patch -s -p1 -d $(SIM_BENCH_DIR)/fault/copy < tests/cases/mutant_11.patch
	python3 tb/run_bench.py --design design.json --out $(SIM_BENCH_DIR)/fault --root $(SIM_BENCH_DIR)/fault/copy \
	  $(addprefix --extra ,$(BENCH_CHECKS)) --files-only
	$(call sim_bench_run,$(SIM_BENCH_DIR)/fault); grep -e 'BENCH' $(SIM_BENCH_DIR)/fault/sim.log
	grep -m 1 'BENCH FAIL' $(SIM_BENCH_DIR)/fault/sim.log | grep -q '$(CLOCK_FAULT_TEXT)'

# The fill_error run in the simulator on the sources, where it must pass, and
# on copies with a wrong design of tests/cases/fill_error_*, where it must fail
# with the case's text
FILL_ERROR_SIM_DIR = $(BUILD)/bench_sim_fill_error
FILL_ERROR_CASES = link_ignored unsynchronised
FILL_ERROR_FAILURE_link_ignored = STATUS.FILL_ERROR reads 1 in a read of STATUS, expected 0
FILL_ERROR_FAILURE_unsynchronised = STATUS.FILL_ERROR reads 1 in a stream of reads, expected 0

fill_error_sim_run = poppy sim -f $1/files.f --top dfu_tb --timescale 1ns/1ps --seed 1 --x-initial 0 \
  --threads 1 --build-threads 4 +test=fill_error +period_ns=1 > $1/sim.log 2>&1

# $(call fill_error_copy,FOLDER,PATCH): the bench's files on a patched copy of rtl/
fill_error_copy = rm -rf $1 && mkdir -p $1/copy && cp -r rtl $1/copy/rtl && patch -s -p1 -d $1/copy < $2 && \
  python3 tb/run_bench.py --design design.json --out $1 --root $1/copy --files-only

.PHONY: fill-error-sim fill-error-mutants-sim

fill-error-sim:
	rm -rf $(FILL_ERROR_SIM_DIR) && mkdir -p $(FILL_ERROR_SIM_DIR)
	python3 tb/run_bench.py --design design.json --out $(FILL_ERROR_SIM_DIR)/clean \
	  $(addprefix --extra ,$(BENCH_CHECKS)) --files-only
	$(call fill_error_sim_run,$(FILL_ERROR_SIM_DIR)/clean); grep -e 'BENCH' -e 'fill error' $(FILL_ERROR_SIM_DIR)/clean/sim.log
	grep -v '^poppy: ' $(FILL_ERROR_SIM_DIR)/clean/sim.log | tail -1 | grep -q '^BENCH PASS'
	@for case in $(FILL_ERROR_CASES); do \
	  folder=$(FILL_ERROR_SIM_DIR)/$$case; \
	  $(call fill_error_copy,$$folder,tests/cases/fill_error_$$case.patch) || exit 1; \
	  $(call fill_error_sim_run,$$folder); grep -m 1 'BENCH' $$folder/sim.log; \
	  case $$case in \
	    link_ignored) text="$(FILL_ERROR_FAILURE_link_ignored)";; \
	    unsynchronised) text="$(FILL_ERROR_FAILURE_unsynchronised)";; \
	  esac; \
	  grep -m 1 'BENCH FAIL' $$folder/sim.log | grep -q "$$text" || { echo "$$case: not refused with '$$text'"; exit 1; }; \
	  echo "refused as expected: tests/cases/fill_error_$$case.patch"; \
	done

# The fill_error run in the simulator on each mutant of revision 2's logic,
# every one of which it must catch
FILL_ERROR_MUTANTS = $(basename $(notdir $(wildcard tests/cases/rev2_mutant_*.patch)))

fill-error-mutants-sim:
	test -n "$(FILL_ERROR_MUTANTS)"
	@rm -rf $(FILL_ERROR_SIM_DIR)/mutants; survived=""; \
	for mutant in $(FILL_ERROR_MUTANTS); do \
	  folder=$(FILL_ERROR_SIM_DIR)/mutants/$$mutant; \
	  $(call fill_error_copy,$$folder,tests/cases/$$mutant.patch) || exit 1; \
	  $(call fill_error_sim_run,$$folder); \
	  if grep -q 'BENCH FAIL' $$folder/sim.log; then echo "caught    $$mutant: $$(grep -m 1 'BENCH FAIL' $$folder/sim.log)"; \
	  else echo "survived  $$mutant"; survived="$$survived $$mutant"; fi; \
	done; \
	if [ -n "$$survived" ]; then echo "mutants not caught:$$survived"; exit 1; fi
