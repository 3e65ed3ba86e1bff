# REVISION 2.1 SOURCES
# The revision 1.2 copy with the modules of grade_1200/rtl replaced whole.
# Bench, vectors, model and SRAM models come unchanged from the 1.2 copy.
GRADE_DIR = build/grade_1200
GRADE_SRC ?= $(GRADE_DIR)/src
GRADE_MODULES ?= $(sort $(wildcard grade_1200/rtl/*.v))
GRADE_PERIOD_NS = 0.8333

.PHONY: grade-source grade-function grade-flow grade-ci grade-signoff grade-checks grade-release-signoff

grade-source: $(GRADE_SRC)/source.stamp

$(GRADE_SRC)/source.stamp: $(ECO_SRC)/patch.stamp $(GRADE_MODULES) grade_1200/grade.mk grade_1200/design.jq
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(GRADE_SRC)/
	@for file in $(GRADE_MODULES); do \
		test -f $(GRADE_SRC)/rtl/$$(basename $$file) || { echo "grade-source: $$file replaces no module of the 1.2 RTL"; exit 1; }; \
		cp $$file $(GRADE_SRC)/rtl/; \
	done
	jq --arg period $(GRADE_PERIOD_NS) --arg source $(GRADE_SRC)/ -f grade_1200/design.jq $(ECO_SRC)/design.json > $(GRADE_SRC)/design.json
	@! grep -q 'build/eco/src' $(GRADE_SRC)/design.json || { echo "grade-source: design.json still names the 1.2 copy"; exit 1; }
	touch $@

# REVISION 2.1 FUNCTION
# The 1.2 bench on the 2.1 RTL, with mutants and coverage
GRADE_SIGNOFF_FLAGS ?=
GRADE_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
grade-function: grade-source
	signoff run signoff/nantahala_dql_1200.toml --only $(GRADE_FUNCTION_CHECKS) --out build/signoff_1200_function

# REVISION 2.1 FLOW
# The shared flow, with the grade's settings from flow/flow.mk.
GRADE_TARGET ?= gds $(GRADE_DIR)/flow/layout.png
grade-flow: grade-source
	$(MAKE) GRADE=1200 $(GRADE_TARGET)

# Continuous integration: through global placement and the scan chains, with
# the floorplan check and early sign-off on that database.
grade-ci: grade-source
	$(MAKE) GRADE=1200 ci-flow

# REVISION 2.1 SIGN-OFF
# From the RTL to GDS, then the hand-off views, the sign-off command and our
# own checks on the 2.1 layout, and the counters' proof on the 2.1 ring.
grade-signoff:
	@status=0; \
	$(MAKE) grade-flow || status=1; \
	$(MAKE) grade-checks || status=1; \
	exit $$status

grade-checks:
	@status=0; \
	$(MAKE) GRADE=1200 release-signoff SIGNOFF_FLAGS=$(GRADE_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) grade-proof || status=1; \
	exit $$status

# EXTRA BENCH, FAILING DEMONSTRATION
# The extra bench in Icarus on the 2.1 RTL, with the kit's flop and clock gate
# models. It must pass on its vectors and fail on the copy whose lane 29
# expects infinity for a NaN scale.
GRADE_EXTRA_DIR = $(GRADE_DIR)/extra
GRADE_EXTRA_BENCH = grade_1200/tb/nantahala_dql_extra_tb.sv

.PHONY: grade-extra-bench-bad

grade-extra-bench-bad: grade-source
	@mkdir -p $(GRADE_EXTRA_DIR)
	iverilog -g2012 -s nantahala_dql_extra_tb -o $(GRADE_EXTRA_DIR)/bench.vvp $(GRADE_EXTRA_BENCH) \
		$(GRADE_SRC)/rtl/*.v $(TB_MODELS) $(TB_CELLS) > $(GRADE_EXTRA_DIR)/build.log 2>&1 || \
		{ grep -v "sorry: ifnone" $(GRADE_EXTRA_DIR)/build.log | tail -5; exit 1; }
	vvp -n $(GRADE_EXTRA_DIR)/bench.vvp +test=nan > $(GRADE_EXTRA_DIR)/good.log 2>&1; \
		grep -q "^BENCH PASS" $(GRADE_EXTRA_DIR)/good.log || \
		{ tail -5 $(GRADE_EXTRA_DIR)/good.log; echo "grade-extra-bench-bad: the bench fails on its own vectors"; exit 1; }
	@vvp -n $(GRADE_EXTRA_DIR)/bench.vvp +test=nan +cases=tests/cases/grade_1200/bad > $(GRADE_EXTRA_DIR)/bad.log 2>&1; \
	if grep -q "^BENCH PASS" $(GRADE_EXTRA_DIR)/bad.log; then \
		echo "grade-extra-bench-bad: the bench passed the wrong expectation"; exit 1; \
	elif grep -q "lane 29 expected 7f80 actual 7fc0" $(GRADE_EXTRA_DIR)/bad.log; then \
		echo "grade-extra-bench-bad: the bench failed on lane 29's wrong expectation, as it must"; \
	else \
		tail -5 $(GRADE_EXTRA_DIR)/bad.log; echo "grade-extra-bench-bad: the bench failed for another reason"; exit 1; \
	fi
