# Engineering changes as patches on the released sources
#
# A change NAME keeps in eco/NAME/ its patches to the released rtl/, model/
# and tb/ (rtl.patch, model.patch, tb.patch, those it needs, applied in that
# order), the bench runs it adds (runs.txt, one plusargs entry a line) and
# its gate-level patch on the spares (spares.tcl).

ECO ?=
ECO_COPY = $(BUILD)/eco/$(ECO)
ECO_SRC = $(ECO_COPY)/src
ECO_DESIGN = $(ECO_COPY)/design.json
ECO_PATCHES = $(wildcard $(addprefix eco/$(ECO)/,rtl.patch model.patch tb.patch))
ECO_RUNS = $(wildcard eco/$(ECO)/runs.txt)
ECO_SOURCES := $(shell find rtl tb model -type f)

# $(call eco_copy,FOLDER,PATCHES): rtl/, tb/ and model/ copied into FOLDER and patched.
# The patches are written against the released sources, so a hunk that needs an offset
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

.PHONY: eco-src eco-bench

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): design.json eco/eco_design.py $(ECO_PATCHES) $(ECO_RUNS) $(ECO_SOURCES)
	@test -n "$(ECO)" && test -n "$(ECO_PATCHES)" || { echo "name a change with patches in eco/: ECO=NAME"; exit 1; }
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))
	$(PYTHON) eco/eco_design.py --design design.json --copy $(ECO_SRC) $(addprefix --runs ,$(ECO_RUNS)) --out $@

# Every run of the patched bench on the patched RTL, with the rise check on the clock gates
eco-bench: $(ECO_DESIGN)
	$(PYTHON) tb/run_bench.py --design $(ECO_DESIGN) --out $(ECO_COPY)/tb --jobs $(TB_JOBS) \
	  --extra $(ECO_SRC)/$(BENCH_CHECKS)
