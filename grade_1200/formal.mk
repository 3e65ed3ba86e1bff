# FORMAL PROOF OF THE REVISION 2.1 RING COUNTERS
GRADE_FORMAL_DIR ?= $(GRADE_DIR)/formal
GRADE_FORMAL_BAD_RTL = $(GRADE_FORMAL_DIR)/bad_rtl
GRADE_FORMAL_RUN = HARNESS_DIR=$(abspath grade_1200/formal) sby -f -j 2 --prefix $(GRADE_FORMAL_DIR)/counters grade_1200/formal/counters.sby

.PHONY: grade-proof grade-proof-bad

grade-proof:
	$(MAKE) grade-source
	@mkdir -p $(GRADE_FORMAL_DIR)
	RTL_DIR=$(abspath $(GRADE_SRC)/rtl) $(GRADE_FORMAL_RUN) proof cover > $(GRADE_FORMAL_DIR)/proof.log 2>&1 || \
		{ grep -E "summary|DONE|ERROR" $(GRADE_FORMAL_DIR)/proof.log | tail -20; echo "grade-proof: sby did not pass"; exit 1; }
	$(PYTHON) grade_1200/formal/grade_proof_log.py proved $(GRADE_FORMAL_DIR)/counters_proof
	$(PYTHON) grade_1200/formal/grade_proof_log.py covered $(GRADE_FORMAL_DIR)/counters_cover

# With the carry into the upper bytes taken out, the step properties must fail.
grade-proof-bad:
	$(MAKE) grade-source
	rm -rf $(GRADE_FORMAL_BAD_RTL)
	mkdir -p $(GRADE_FORMAL_BAD_RTL)
	cp $(GRADE_SRC)/rtl/dql_ring.v $(GRADE_SRC)/rtl/dql_sync.v $(GRADE_SRC)/rtl/dql_clock_gate.v $(GRADE_FORMAL_BAD_RTL)/
	patch -s $(GRADE_FORMAL_BAD_RTL)/dql_ring.v < tests/cases/ring_without_carry.patch
	@if RTL_DIR=$(abspath $(GRADE_FORMAL_BAD_RTL)) $(GRADE_FORMAL_RUN) bad > $(GRADE_FORMAL_DIR)/proof_bad.log 2>&1; then \
		echo "grade-proof-bad: the proof passed on the ring without the carry"; exit 1; fi
	$(PYTHON) grade_1200/formal/grade_proof_log.py failed $(GRADE_FORMAL_DIR)/counters_bad
	@echo "grade-proof-bad: without the carry a count of 0x...FF steps to 0x...00, as expected"
