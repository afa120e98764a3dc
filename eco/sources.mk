# Release 1.1 sources: version 1.0's RTL, testbench, model and cases with the
# patches of this folder applied, in the build folder

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH_ORDER := rtl model tb tb_credit
ECO_PATCHES := $(wildcard $(ECO_PATCH_ORDER:%=eco/%.patch))
ECO_BASE_FILES := $(shell git ls-files rtl tb model tests 2>/dev/null || find rtl tb model tests -type f)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/inputs.sha: FORCE
	@scripts/stamp.sh $@ "$(ECO_PATCHES)" $(ECO_BASE_FILES) $(ECO_PATCHES)

# The cases are generated again from the patched model.
$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py > /dev/null
	touch $@
