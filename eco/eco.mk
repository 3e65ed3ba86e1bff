# REVISION 1.2 SOURCES
# The released RTL, bench, model and vectors stay as they are. The 937.5 ps
# design is a copy of them under build/eco/src with the patches of revisions
# 1.1 and 1.2 applied in order. Its vectors are generated again by its own
# model, because revision 1.2 changes the expected products of subnormal
# scales.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/revision_1_1.patch eco/revision_1_2.patch
ECO_COPIED = rtl tb model design.json tests/cases/bench

.PHONY: eco-source

eco-source: $(ECO_SRC)/patch.stamp

$(ECO_SRC)/patch.stamp: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases/bench $(ECO_SRC)/tests/cases/
	@for patch in $(ECO_PATCHES); do \
		echo "patch $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py tests/cases/bench
	touch $@
