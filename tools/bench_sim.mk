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

# Revision 2's fill_error run in the simulator, on the patched copy and on the copy
# whose flag also takes beats while the link is down, where it must fail
REV2_SIM_DIR = $(BUILD)/bench_sim_rev2
REV2_SIM_FAULT_TEXT = $(ECO_REV2_FAILURE_link_ignored)

rev2_sim_run = poppy sim -f $1/files.f --top dfu_tb --timescale 1ns/1ps --seed 1 --x-initial 0 \
  --threads 1 --build-threads 4 +test=fill_error +period_ns=1 > $1/sim.log 2>&1

.PHONY: rev2-bench-sim

rev2-bench-sim: $(ECO_REV2_DESIGN) $(ECO_REV2)/cases/link_ignored/design.json
	rm -rf $(REV2_SIM_DIR) && mkdir -p $(REV2_SIM_DIR)
	python3 tb/run_bench.py --design $(ECO_REV2_DESIGN) --out $(REV2_SIM_DIR)/clean \
	  --extra $(ECO_REV2_SRC)/$(BENCH_CHECKS) --files-only
	$(call rev2_sim_run,$(REV2_SIM_DIR)/clean); grep -e 'BENCH' -e 'fill error' $(REV2_SIM_DIR)/clean/sim.log
	grep -v '^poppy: ' $(REV2_SIM_DIR)/clean/sim.log | tail -1 | grep -q '^BENCH PASS'
	python3 tb/run_bench.py --design $(ECO_REV2)/cases/link_ignored/design.json --out $(REV2_SIM_DIR)/fault \
	  --extra $(ECO_REV2_SRC)/$(BENCH_CHECKS) --files-only
	$(call rev2_sim_run,$(REV2_SIM_DIR)/fault); grep -e 'BENCH' $(REV2_SIM_DIR)/fault/sim.log
	grep -m 1 'BENCH FAIL' $(REV2_SIM_DIR)/fault/sim.log | grep -q '$(REV2_SIM_FAULT_TEXT)'

# The fill_error run in the simulator on each mutant of revision 2's logic
.PHONY: rev2-mutants-sim

rev2-mutants-sim: $(ECO_REV2_MUTANT_DESIGNS)
	@rm -rf $(REV2_SIM_DIR)/mutants; survived=""; \
	for mutant in $(ECO_REV2_MUTANTS); do \
	  folder=$(REV2_SIM_DIR)/mutants/$$mutant; \
	  python3 tb/run_bench.py --design $(ECO_REV2)/mutants/$$mutant/design.json --out $$folder --files-only; \
	  $(call rev2_sim_run,$$folder); \
	  if grep -q 'BENCH FAIL' $$folder/sim.log; then echo "caught    $$mutant: $$(grep -m 1 'BENCH FAIL' $$folder/sim.log)"; \
	  else echo "survived  $$mutant"; survived="$$survived $$mutant"; fi; \
	done; \
	if [ -n "$$survived" ]; then echo "mutants not caught:$$survived"; exit 1; fi
