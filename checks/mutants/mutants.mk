# Proofs that surviving mutants change no output under the specification's rules

PROOF_DIR = $(BUILD)/proofs

.PHONY: proof-mutant-110 proof-mutant-104 proof-mutant-104-rejects

# Top mutant 110, the response station's valid register without its reset, proved by
# k-induction on the unmutated top with the mutant's register beside it. The clock gates
# become enables and the pclk side is left free.
proof-mutant-110:
	rm -rf $(PROOF_DIR)/mutant_110 && mkdir -p $(PROOF_DIR)/mutant_110
	yosys -q -l $(PROOF_DIR)/mutant_110/read.log -p "read_slang --top dfu_top --single-unit \
	  --timescale 1ns/1ps --ignore-timing $(RTL_FILES) checks/mutants/cells.sv checks/mutants/response_valid.sv; \
	  hierarchy -top dfu_top; proc; flatten; opt_clean; write_rtlil $(PROOF_DIR)/mutant_110/design.il"
	$(PYTHON) checks/mutants/single_clock.py $(PROOF_DIR)/mutant_110/design.il $(PROOF_DIR)/mutant_110/model.il --free pclk
	cp checks/mutants/response_valid.sby $(PROOF_DIR)/mutant_110/
	cd $(PROOF_DIR)/mutant_110 && sby -f response_valid.sby > sby.log 2>&1; status=$$?; \
	  grep -e 'summary: engine' -e 'successful proof' -e 'DONE' sby.log; exit $$status

# Mutant 104 holds the tag SRAM's chip enable high, so the SRAM also reads in
# cycles where the stage asks for nothing. F3 loads the tag word only in the cycle after
# a read asked for by a query entering F2, a stalled F2 or REREAD, and both copies read the
# same word then. No write can take that cycle, because a fill write is followed by REREAD
# and the INIT sweep runs with F1 to F3 empty. The extra reads write nothing. The proof is
# k-induction on an unmutated and a mutated copy of the descriptor stage, whose SRAMs share
# one set of contents, with scan_en held low.

# $(call tag_enable_model,FOLDER,PATCH)
define tag_enable_model
rm -rf $1 && mkdir -p $1/copy
cp -r rtl $1/copy/rtl && patch -s -p1 --fuzz=0 -d $1/copy < $2
sed 's/^module dfu_fe_descriptor$$/module dfu_fe_descriptor_mutant/' $1/copy/rtl/fe/dfu_fe_descriptor.sv > $1/mutant.sv
grep -q '^module dfu_fe_descriptor_mutant$$' $1/mutant.sv
yosys -q -l $1/read.log -p "read_slang --top dfu_tag_enable_proof --single-unit \
  --timescale 1ns/1ps --ignore-timing $(RTL_FILES) $1/mutant.sv checks/mutants/tag_enable.sv; \
  hierarchy -top dfu_tag_enable_proof; proc; flatten; opt_clean; write_rtlil $1/design.il"
$(PYTHON) checks/mutants/single_clock.py $1/design.il $1/model.il
cp checks/mutants/tag_enable.sby $1/
endef

proof-mutant-104:
	$(call tag_enable_model,$(PROOF_DIR)/mutant_104,tests/cases/mutant_104.patch)
	cd $(PROOF_DIR)/mutant_104 && sby -f tag_enable.sby > sby.log 2>&1; status=$$?; \
	  grep -e 'summary: engine' -e 'successful proof' -e 'DONE' sby.log; exit $$status

# The same proof must end in a trace on mutants that do change the outputs: the enable
# held low, and the stalled F2's read taken off the enable
TAG_ENABLE_REJECTS := enable_low no_stall_read

.PHONY: $(addprefix proof-mutant-104-reject-,$(TAG_ENABLE_REJECTS))
proof-mutant-104-rejects: $(addprefix proof-mutant-104-reject-,$(TAG_ENABLE_REJECTS))

$(addprefix proof-mutant-104-reject-,$(TAG_ENABLE_REJECTS)): proof-mutant-104-reject-%:
	$(call tag_enable_model,$(PROOF_DIR)/mutant_104_$*,tests/cases/mutant_104_$*.patch)
	cd $(PROOF_DIR)/mutant_104_$* && sby -f tag_enable.sby > sby.log 2>&1; status=$$?; \
	  grep -e 'Assert failed' -e 'DONE' sby.log; \
	  if [ $$status -ne 2 ] || ! grep -q 'returned FAIL for basecase' sby.log; then \
	    echo "mutant_104_$*: the proof gave no trace, expected a failure"; exit 1; fi
