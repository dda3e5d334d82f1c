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

.PHONY: rev2-src

rev2-src: $(ECO_REV2_DESIGN)

$(ECO_REV2_DESIGN): design.json eco/eco_design.py $(ECO_REV2_PATCHES) $(ECO_SOURCES)
	$(call eco_copy,$(ECO_REV2_SRC),$(ECO_REV2_PATCHES))
	$(PYTHON) eco/eco_design.py --design design.json --copy $(ECO_REV2_SRC) \
	  $(addprefix --run ,$(ECO_REV2_RUNS)) --out $@
