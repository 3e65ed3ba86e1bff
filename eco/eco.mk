# REVISION 1.1 SOURCES
# The released RTL, bench, model and vectors stay as they are. Revision 1.1
# is a patch applied to a copy of them under build/eco/src.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/revision_1_1.patch
ECO_COPIED = rtl tb model design.json tests/cases/bench

.PHONY: eco-source

eco-source: $(ECO_SRC)/patch.stamp

$(ECO_SRC)/patch.stamp: $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases/bench $(ECO_SRC)/tests/cases/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# REVISION 1.1 LAYOUT
# The ECO edits the release's routed database in place. Its synthesized
# netlist, for the equivalence checks only, comes from the patched RTL.
ECO_FLOW = $(ECO_DIR)/flow
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell jq -r '.files[]' design.json))
ECO_CONFIG ?= signoff/nantahala_dql_eco.toml
ECO_SIGNOFF_FLAGS ?=
ECO_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(ECO_FLOW) NUM_THREADS=$(NUM_THREADS) TMPDIR=/tmp FLOW_SDC=$(FLOW_SDC)

.PHONY: eco-synth eco-layout eco-signoff eco-checks

eco-synth: eco-source
	$(MAKE) synth FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

# The sub-makes that run the flow's synthesis, hand-off and checks on the ECO
# layout take FLOW_DIR as ECO_FLOW, and keep the flow's own rules.
ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(ECO_FLOW)/eco.stamp: FORCE
	@mkdir -p $(ECO_FLOW)/logs
	@cat $(FLOW_DIR)/6_final.odb eco/revision_1_1.tcl $(FLOW_COMMON) $(CONSTRAINTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/eco.stamp
	@start=$$(date +%s); \
	$(ECO_ENV) ECO_START=$(FLOW_DIR)/6_final.odb flock $(ROUTE_LOCK) $(OPENROAD) -exit eco/revision_1_1.tcl > $(ECO_FLOW)/logs/7_eco.log 2>&1 || \
		{ tail -20 $(ECO_FLOW)/logs/7_eco.log; exit 1; }; \
	echo "7_eco $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/times.txt
	cp $(FLOW_DIR)/3_scan_chains.txt $(ECO_FLOW)/
	@cat $(ECO_FLOW)/7_eco_summary.txt

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb flow/stream.py
	$(ECO_ENV) $(PYTHON_EXE) flow/stream.py > $(ECO_FLOW)/logs/7_stream.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/7_stream.log; exit 1; }

$(ECO_FLOW)/layout.png: $(ECO_FLOW)/6_final.odb scripts/layout_picture.py
	PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE_PNG=$@ FLOW_HOME=$(FLOW_HOME) klayout -zz -r scripts/layout_picture.py
endif

eco-layout: eco-synth
	$(MAKE) $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/layout.png

# REVISION 1.1 SIGN-OFF
# From a built release 1.0 layout: the ECO, its hand-off views, the sign-off
# command on the ECO configuration, the own checks on the ECO layout and the
# counters' proof.
eco-signoff:
	@status=0; \
	$(MAKE) eco-layout || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

eco-checks:
	@status=0; \
	$(MAKE) handoff FLOW_DIR=$(ECO_FLOW) || status=1; \
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) --out build/signoff_eco || status=1; \
	$(MAKE) -k check-scan-shift check-clocks check-utilization check-vt check-models loop-report \
		FLOW_DIR=$(ECO_FLOW) CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) proof || status=1; \
	exit $$status
