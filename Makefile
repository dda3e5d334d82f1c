# Thiers-DFU build

SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := build

include tools/tools.mk
include flow/flow.mk
include flow/targets.mk
include model/model.mk
include tb/tb.mk
include tools/xcheck.mk
include tools/scan.mk

.PHONY: help ci signoff-ci early-ci

help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       testbench runs on the RTL"
	@echo "make model       protocol models (outside CI)"
	@echo "make place-dfu_fe, place-dfu_bank, place-dfu_top    flow through placement"

# Sign-off groups that need only the sources
signoff-ci:
	signoff run signoff/dfu_top.toml --only lock,design,bench,mutants

# Constraints and taps before routing: the placed front end, the synthesized bank and top
early-ci: $(BUILD)/dfu_fe/place.def $(BUILD)/dfu_bank/synth.v $(BUILD)/dfu_top/synth.v
	signoff run signoff/dfu_fe.toml --early $(BUILD)/dfu_fe/place.def --out $(BUILD)/signoff/early/dfu_fe
	signoff run signoff/dfu_bank.toml --early $(BUILD)/dfu_bank/synth.v --out $(BUILD)/signoff/early/dfu_bank
	signoff run signoff/dfu_top.toml --early $(BUILD)/dfu_top/synth.v --out $(BUILD)/signoff/early/dfu_top

ci: signoff-ci reset-check reset-check-fault ci-flow early-ci
