# Revision 2 as patches on the frozen sources

ECO_REV2 := $(BUILD)/eco/rev2
ECO_REV2_SRC := $(ECO_REV2)/src
ECO_REV2_DESIGN := $(ECO_REV2)/design.json
ECO_REV2_PATCHES := eco/rev2/rtl.patch eco/rev2/model.patch eco/rev2/tb.patch
ECO_REV2_RUNS := +test=fill_error
ECO_SOURCES := $(shell find rtl tb model -type f)

# $(call eco_copy,FOLDER,PATCHES): rtl/, tb/ and model/ copied into FOLDER and patched.
# The patches are written against the frozen sources, so a hunk that needs an offset
# or fuzz fails as well as one that does not apply or was applied already.
define eco_copy
rm -rf $1 && mkdir -p $1
cp -r rtl tb model $1/
for file in $2; do \
  patch -p1 -d $1 --forward --fuzz=0 --no-backup-if-mismatch -r - < $$file > $1/patch.log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || grep -q '^Hunk' $1/patch.log; then \
    cat $1/patch.log; echo "$$file does not apply cleanly to the sources"; exit 1; fi; \
done; rm $1/patch.log
endef

.PHONY: rev2-src rev2-bench rev2-rejects rev2-copy-reject

rev2-src: $(ECO_REV2_DESIGN)

$(ECO_REV2_DESIGN): design.json eco/eco_design.py $(ECO_REV2_PATCHES) $(ECO_SOURCES)
	$(call eco_copy,$(ECO_REV2_SRC),$(ECO_REV2_PATCHES))
	$(PYTHON) eco/eco_design.py --design design.json --copy $(ECO_REV2_SRC) \
	  $(addprefix --run ,$(ECO_REV2_RUNS)) --out $@

# Every run of the patched bench on the patched RTL, with the rise check on the clock gates
rev2-bench: $(ECO_REV2_DESIGN)
	$(PYTHON) tb/run_bench.py --design $(ECO_REV2_DESIGN) --out $(ECO_REV2)/tb --jobs $(TB_JOBS) \
	  --extra $(ECO_REV2_SRC)/$(BENCH_CHECKS)

# Copies for the rejection cases, each with its own list of patches
ECO_REV2_CASES := unpatched link_ignored unsynchronised
ECO_REV2_PATCHES_unpatched := eco/rev2/model.patch eco/rev2/tb.patch
ECO_REV2_PATCHES_link_ignored := $(ECO_REV2_PATCHES) eco/rev2/cases/link_ignored.patch
ECO_REV2_PATCHES_unsynchronised := $(ECO_REV2_PATCHES) eco/rev2/cases/unsynchronised.patch
ECO_REV2_PATCHES_twice := $(ECO_REV2_PATCHES) eco/rev2/rtl.patch

$(ECO_REV2)/cases/%/design.json: design.json eco/eco_design.py $(ECO_REV2_PATCHES) $(wildcard eco/rev2/cases/*.patch) \
  $(ECO_SOURCES)
	$(call eco_copy,$(ECO_REV2)/cases/$*/src,$(ECO_REV2_PATCHES_$*))
	$(PYTHON) eco/eco_design.py --design design.json --copy $(ECO_REV2)/cases/$*/src \
	  $(addprefix --run ,$(ECO_REV2_RUNS)) --out $@

# The fill_error run must fail on each wrong design: revision 1's RTL, which has
# neither the flag nor the new ID, a flag that also takes beats while the link is
# down, and a FILL_ERROR read straight from the core's flag
ECO_REV2_FAILURE_unpatched := ID (000) read 44465501, expected 44465502
ECO_REV2_FAILURE_link_ignored := STATUS.FILL_ERROR reads 1 in a read of STATUS, expected 0
ECO_REV2_FAILURE_unsynchronised := STATUS.FILL_ERROR reads 1 in a stream of reads, expected 0

.PHONY: $(addprefix rev2-bench-reject-,$(ECO_REV2_CASES))
$(addprefix rev2-bench-reject-,$(ECO_REV2_CASES)): rev2-bench-reject-%: $(ECO_REV2)/cases/%/design.json
	$(PYTHON) tb/run_bench.py --design $< --out $(ECO_REV2)/cases/$*/tb --jobs $(TB_JOBS) --only fill_error \
	  --expect-failure "$(ECO_REV2_FAILURE_$*)"

# A patch applied a second time must stop the copy
rev2-copy-reject:
	mkdir -p $(ECO_REV2)/cases
	if $(MAKE) --no-print-directory $(ECO_REV2)/cases/twice/design.json > $(ECO_REV2)/cases/twice.log 2>&1; then \
	  echo "rtl.patch applied twice passed"; exit 1; fi
	grep -q "^eco/rev2/rtl.patch does not apply cleanly" $(ECO_REV2)/cases/twice.log \
	  && echo "rejected as expected: rtl.patch applied twice"

rev2-rejects: rev2-copy-reject $(addprefix rev2-bench-reject-,$(ECO_REV2_CASES))

# Mutants of the new logic, one on each patched copy. The bench must catch every one.
ECO_REV2_MUTANTS := $(basename $(notdir $(wildcard eco/rev2/mutants/*.patch)))
ECO_REV2_MUTANT_DESIGNS := $(foreach mutant,$(ECO_REV2_MUTANTS),$(ECO_REV2)/mutants/$(mutant)/design.json)

$(ECO_REV2)/mutants/%/design.json: design.json eco/eco_design.py $(ECO_REV2_PATCHES) eco/rev2/mutants/%.patch \
  $(ECO_SOURCES)
	$(call eco_copy,$(ECO_REV2)/mutants/$*/src,$(ECO_REV2_PATCHES) eco/rev2/mutants/$*.patch)
	$(PYTHON) eco/eco_design.py --design design.json --copy $(ECO_REV2)/mutants/$*/src \
	  $(addprefix --run ,$(ECO_REV2_RUNS)) --out $@
