# Scan shift of the flat layout netlists in the simulator (poppy)

BUILD ?= build
PYTHON ?= python3

SCAN_DIR = $(BUILD)/scan
SCAN_LEVELS = dfu_top dfu_fe dfu_bank
SCAN_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_CASES = $(wildcard tests/cases/scan_*.txt)
SCAN_BENCH = $(CURDIR)/tests/scan/scan_shift_tb.sv

# A level's routed netlist when its stages from placement on are current,
# else its placed one, so that a placement run after an older route is the
# one shifted
scan_netlist = $(shell $(PYTHON) checks/layout_stage.py --build $(BUILD) --level $1 --suffix v --purpose "taken for scan")

# A spare change's mapping report, whose used spare flops may stand outside
# the chains under their new names
SCAN_SPARE_MAPPING ?=
scan_trace = $(PYTHON) tests/scan/scan_chains.py --kit-models $(SCAN_KIT_MODELS) \
  $(if $(SCAN_SPARE_MAPPING),--mapping $(SCAN_SPARE_MAPPING))

# $(call scan_copy,FOLDER): the netlists are copied first, because the layout
# may rewrite them while the simulation runs
scan_copy = rm -rf $1 && mkdir -p $1 && \
  $(foreach level,$(SCAN_LEVELS),cp $(call scan_netlist,$(level)) $1/$(level).v && \
  echo "$(level): $(call scan_netlist,$(level)) $$(sha256sum $1/$(level).v | cut -c1-12)" >> $1/sources.txt &&) true

# $(call scan_run,FOLDER): cell models, chain trace and shift; sets trace and sim
# to the exit codes of the last two
scan_run = $(PYTHON) tests/scan/cell_models.py --kit-models $(SCAN_KIT_MODELS) \
  --macro-liberty $(SCAN_MACRO_LIBS) --out $1/cells.v $(addprefix $1/,$(addsuffix .v,$(SCAN_LEVELS))) || exit 1; \
  $(scan_trace) --header $1/scan_chains.svh \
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

# Each case takes a flop of the design off its chain and joins the flops on
# either side, so the chain still shifts and only the trace can refuse it.
# It must fail with the case's expect lines.
SCAN_TRACE_CASES = $(wildcard tests/cases/chain_*.txt)

.PHONY: scan-trace-rejects
scan-trace-rejects:
	test -n "$(SCAN_TRACE_CASES)"
	@for case in $(SCAN_TRACE_CASES); do \
	  folder=$(SCAN_DIR)/$$(basename $$case .txt); \
	  $(call scan_copy,$$folder) || exit 1; \
	  $(PYTHON) tests/scan/scan_fault.py --kit-models $(SCAN_KIT_MODELS) --folder $$folder $$case || exit 1; \
	  if $(scan_trace) --header $$folder/scan_chains.svh --report $$folder/trace.rpt \
	    $(addprefix $$folder/,$(addsuffix .v,$(SCAN_LEVELS))) > /dev/null; then \
	    echo "$$case: not rejected"; exit 1; fi; \
	  grep -e '^FAULT' -e '^SCAN TRACE' $$folder/trace.rpt; \
	  sed -n 's/^expect //p' $$case | while read -r pattern; do \
	    grep -E -- "$$pattern" $$folder/trace.rpt > /dev/null || { echo "no line matches: $$pattern"; exit 1; }; \
	  done || exit 1; \
	  echo "$$case: rejected"; \
	done

# Timed scan shift
# The same shift on the routed netlists with the kit's specify blocks, the
# layout's SDF and the timing checks on. SS is read at its maximum values and
# FF at its minimum, so that each corner stands at its own extreme. The top's
# SDF times the partitions as Liberty black boxes, so their cells are left out
# of it and each partition instance is annotated from its own level's SDF.
SCAN_TIMED_DIR = $(SCAN_DIR)/timed
SCAN_TIMED_CORNERS = ss ff
SCAN_TIMED_VALUES_ss = max
SCAN_TIMED_VALUES_ff = min
SCAN_TIMED_THREADS = 2
# Wall-clock limit of one run; a run stopped there is judged unfinished
SCAN_TIMED_SECONDS = 2400
SCAN_PARTITIONS = u_fe=dfu_fe u_bank0=dfu_bank u_bank1=dfu_bank u_bank2=dfu_bank u_bank3=dfu_bank
scan_sdf = $(SCAN_TIMED_DIR)/sdf/$1_$2.sdf
scan_sdfs = $(foreach level,$(SCAN_LEVELS),$(call scan_sdf,$(level),$1))

define scan_sdf_rule
$(call scan_sdf,$1,$2): flow/lib/sdf.tcl flow/lib/kit.tcl constraints/$1/scan.sdc constraints/$1/common.sdc \
  $(call routed_level,$1)
	mkdir -p $$(@D)
	$(call layout_env,$1) SDC=$(abspath constraints/$1/scan.sdc) CORNER=$(call upper_corner,$2) SDF=$$(abspath $$@) \
	  $(call layout,flow/lib/sdf.tcl,$(SCAN_TIMED_DIR)/sdf/$1_$2.log)
endef
$(foreach level,$(SCAN_LEVELS),$(foreach corner,$(SCAN_TIMED_CORNERS),\
  $(eval $(call scan_sdf_rule,$(level),$(corner)))))

# $(call scan_timed_setup,FOLDER): netlist copies with their layouts' sums,
# timed cell models and the chain trace, with the chains in shift order as
# the hand-off writes them
scan_timed_setup = rm -rf $1 && mkdir -p $1 && \
  $(foreach level,$(SCAN_LEVELS),cp $(BUILD)/$(level)/final.v $1/$(level).v && \
  echo "$(level): netlist $$(sha256sum < $1/$(level).v | cut -c1-12)," \
  "DEF $$(sha256sum < $(BUILD)/$(level)/final.def | cut -c1-12)" >> $1/sources.txt &&) \
  $(PYTHON) tests/scan/cell_models.py --timed --kit-models $(SCAN_KIT_MODELS) --macro-liberty $(SCAN_MACRO_LIBS) \
  --out $1/cells.v $(addprefix $1/,$(addsuffix .v,$(SCAN_LEVELS))) && \
  $(PYTHON) tests/scan/scan_chains.py --kit-models $(SCAN_KIT_MODELS) --header $1/scan_chains.svh \
  --report $1/trace.rpt --flops $1/flops.txt --order $1/order.txt $(addprefix $1/,$(addsuffix .v,$(SCAN_LEVELS))) \
  > /dev/null && \
  printf '%s\n' cells.v $(addsuffix .v,$(SCAN_LEVELS)) $(SCAN_BENCH) > $1/files.f

# $(call scan_sdf_args,INSTANCE LEVEL,FOLDER,CORNER): a partition copy's own
# level's SDF, then the top's wires into it
scan_sdf_args = \
  echo "-sdf $(SCAN_TIMED_VALUES_$3):scan_shift_tb.u_dut.$(word 1,$1)=$(abspath $2)/sdf/$(word 2,$1)_$3.sdf"; \
  echo "-sdf $(SCAN_TIMED_VALUES_$3):scan_shift_tb.u_dut.$(word 1,$1)=$(abspath $2)/sdf/$(word 1,$1)_ports.sdf";

# $(call scan_timed_shift,FOLDER,CORNER,TOP_SDF): the SDF copies, with the
# partitions' cells taken out of the top's and negative check limits raised
# to zero, the shift, and the verdict's exit status
scan_timed_shift = start=$$(date +%s); \
  $(PYTHON) tests/scan/sdf_scopes.py --top $3 --out $1/sdf \
  $(foreach entry,$(SCAN_PARTITIONS),--partition $(subst =,=$(abspath $(SCAN_TIMED_DIR))/sdf/,$(entry))_$2.sdf) \
  > $1/sdf_scopes.log || { cat $1/sdf_scopes.log; exit 2; }; \
  { echo "-sdf $(SCAN_TIMED_VALUES_$2):scan_shift_tb.u_dut=$(abspath $1)/sdf/top.sdf"; \
  $(foreach entry,$(SCAN_PARTITIONS),$(call scan_sdf_args,$(subst =, ,$(entry)),$1,$2)) } > $1/sdf.args; \
  (cd $1 && timeout $(SCAN_TIMED_SECONDS) poppy sim -f files.f +incdir+. --top scan_shift_tb --seed 1 \
  --threads $(SCAN_TIMED_THREADS) --build-threads $(SCAN_TIMED_THREADS) -f sdf.args -sdf_port_wires \
  -tchk_xgen -tchk_report checks.rpt > sim.log 2>&1); sim=$$?; \
  $(PYTHON) tools/scan_timed_verdict.py --corner $(call upper_corner,$2) --values $(SCAN_TIMED_VALUES_$2) \
  --log $1/sim.log --status $$sim --checks $1/checks.rpt --sdf-args $1/sdf.args --flops $1/flops.txt \
  --seconds $$(( $$(date +%s) - start )) --report $1/verdict.rpt

.PHONY: scan-shift-timed scan-shift-timed-rejects $(addprefix scan-shift-timed-run-,$(SCAN_TIMED_CORNERS))

# Both corners side by side, each on the SDF already written. The runs do
# not depend on the layouts, because two makes that check the layouts' sums
# at once race on the same sum files.
scan-shift-timed: $(foreach corner,$(SCAN_TIMED_CORNERS),$(call scan_sdfs,$(corner)))
	@for corner in $(SCAN_TIMED_CORNERS); do \
	  $(MAKE) --no-print-directory scan-shift-timed-run-$$corner > $(SCAN_TIMED_DIR)/$$corner.log 2>&1 & \
	done; failed=""; \
	for corner in $(SCAN_TIMED_CORNERS); do wait -n || failed=yes; done; \
	for corner in $(SCAN_TIMED_CORNERS); do cat $(SCAN_TIMED_DIR)/$$corner.log; done; \
	test -z "$$failed"

$(addprefix scan-shift-timed-run-,$(SCAN_TIMED_CORNERS)): scan-shift-timed-run-%:
	@$(call scan_timed_setup,$(SCAN_TIMED_DIR)/$*) || exit 2
	@cat $(SCAN_TIMED_DIR)/$*/sources.txt
	@$(call scan_timed_shift,$(SCAN_TIMED_DIR)/$*,$*,$(call scan_sdf,dfu_top,$*))

# Each case doctors a copy of the top's FF SDF so that one link of chain 6
# misses hold, and the run must fail as the case's expect lines say. Status
# 2, a run that could not be judged, fails here too.
SCAN_TIMED_REJECTS = $(SCAN_TIMED_DIR)/rejects
SCAN_TIMED_CASES = $(wildcard tests/cases/timed_scan_*.txt)

scan-shift-timed-rejects: $(call scan_sdfs,ff)
	@test -n "$(SCAN_TIMED_CASES)"
	@mkdir -p $(SCAN_TIMED_REJECTS); \
	for case in $(SCAN_TIMED_CASES); do \
	  $(MAKE) --no-print-directory scan-shift-timed-reject SCAN_TIMED_CASE=$$case \
	    > $(SCAN_TIMED_REJECTS)/$$(basename $$case .txt).log 2>&1 & \
	done; failed=""; \
	for case in $(SCAN_TIMED_CASES); do wait -n || failed=yes; done; \
	for case in $(SCAN_TIMED_CASES); do cat $(SCAN_TIMED_REJECTS)/$$(basename $$case .txt).log; done; \
	test -z "$$failed"
	@$(MAKE) --no-print-directory scan-timed-verdict-rejects

# The verdict must refuse a log in which one partition copy was not annotated
# or one SDF cell was left unmatched, read from the first case's run
SCAN_VERDICT_REJECTS = $(SCAN_TIMED_REJECTS)/verdict
scan_case_folder = $(SCAN_TIMED_REJECTS)/$(basename $(notdir $(firstword $(SCAN_TIMED_CASES))))
scan_verdict = $(PYTHON) tools/scan_timed_verdict.py --corner FF --values min --log $1 --status 1 \
  --checks $(scan_case_folder)/checks.rpt --sdf-args $(scan_case_folder)/sdf.args \
  --flops $(scan_case_folder)/flops.txt --seconds 0 --report $(SCAN_VERDICT_REJECTS)/report.txt

.PHONY: scan-timed-verdict-rejects
scan-timed-verdict-rejects:
	rm -rf $(SCAN_VERDICT_REJECTS) && mkdir -p $(SCAN_VERDICT_REJECTS)
	grep -v '^\[sdf\] .*/dfu_bank_ff.sdf (Min, scope scan_shift_tb.u_dut.u_bank2)' $(scan_case_folder)/sim.log \
	  > $(SCAN_VERDICT_REJECTS)/missing_scope.log
	$(call scan_verdict,$(SCAN_VERDICT_REJECTS)/missing_scope.log) > $(SCAN_VERDICT_REJECTS)/missing_scope.txt; \
	  $(call expect_refusal,a log without the annotation of u_bank2)
	grep 'not annotated: dfu_bank_ff.sdf on scan_shift_tb.u_dut.u_bank2' $(SCAN_VERDICT_REJECTS)/missing_scope.txt
	sed -E -e '/dfu_fe_ff.sdf \(Min, scope scan_shift_tb.u_dut.u_fe\)/!b' \
	  -e 's|cells [0-9]+/([0-9]+) matched \(0 not found|cells 0/\1 matched (\1 not found|' \
	  $(scan_case_folder)/sim.log > $(SCAN_VERDICT_REJECTS)/unmatched.log
	$(call scan_verdict,$(SCAN_VERDICT_REJECTS)/unmatched.log) > $(SCAN_VERDICT_REJECTS)/unmatched.txt; \
	  $(call expect_refusal,a log with the front end's SDF cells unmatched)
	grep 'dfu_fe_ff.sdf on scan_shift_tb.u_dut.u_fe: [0-9]* cells unmatched' $(SCAN_VERDICT_REJECTS)/unmatched.txt

.PHONY: scan-shift-timed-reject
scan-shift-timed-reject: folder = $(SCAN_TIMED_REJECTS)/$(basename $(notdir $(SCAN_TIMED_CASE)))
scan-shift-timed-reject:
	@test -f "$(SCAN_TIMED_CASE)" && grep -q '^expect ' $(SCAN_TIMED_CASE)
	@$(call scan_timed_setup,$(folder)) || exit 1
	cp $(call scan_sdf,dfu_top,ff) $(folder)/dfu_top_ff.sdf
	$(PYTHON) tests/scan/scan_fault.py --kit-models $(SCAN_KIT_MODELS) --folder $(folder) \
	  --sdf $(folder)/dfu_top_ff.sdf $(SCAN_TIMED_CASE)
	@$(call scan_timed_shift,$(folder),ff,$(folder)/dfu_top_ff.sdf) > $(folder)/verdict.log; \
	  status=$$?; cat $(folder)/verdict.log; (exit $$status); $(call expect_miss,$(SCAN_TIMED_CASE))
	@sed -n 's/^expect //p' $(SCAN_TIMED_CASE) | while read -r pattern; do \
	  grep -E -- "$$pattern" $(folder)/verdict.log > /dev/null || { echo "no line matches: $$pattern"; exit 1; }; \
	done
