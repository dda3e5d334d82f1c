# Testbench runs on the RTL, built in Verilator from the project root

TB_BUILD := $(BUILD)/tb
TB_JOBS ?= 3

# The rise check on the clock gates and the handshake check are bound inside the design,
# which sign-off's bench may not be, so only the project's own runs add them
BENCH_CHECKS := tb/dfu_clock_gate_check.sv tb/dfu_handshake_check.sv
CLOCK_FAULT_TEXT := off the rising edge of clk

.PHONY: bench bench-clock-fault

bench:
	python3 tb/run_bench.py --design design.json --out $(TB_BUILD) --jobs $(TB_JOBS) $(addprefix --extra ,$(BENCH_CHECKS))

# A copy with the inverted clock of sign-off's mutant 11 must fail every run on that check
bench-clock-fault:
	rm -rf $(TB_BUILD)/clock_fault && mkdir -p $(TB_BUILD)/clock_fault/copy
	cp -r rtl $(TB_BUILD)/clock_fault/copy/rtl && patch -s -p1 -d $(TB_BUILD)/clock_fault/copy < tests/cases/mutant_11.patch
	python3 tb/run_bench.py --design design.json --out $(TB_BUILD)/clock_fault --jobs $(TB_JOBS) \
	  --root $(TB_BUILD)/clock_fault/copy $(addprefix --extra ,$(BENCH_CHECKS)) --expect-failure "$(CLOCK_FAULT_TEXT)"
