# Testbench runs on the RTL, built in Verilator from the project root

TB_BUILD := $(BUILD)/tb
TB_JOBS ?= 3

.PHONY: bench

bench:
	python3 tb/run_bench.py --design design.json --out $(TB_BUILD) --jobs $(TB_JOBS)
