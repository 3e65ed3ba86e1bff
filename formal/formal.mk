# FORMAL PROOF OF THE RING COUNTERS
PYTHON ?= python3
FORMAL_DIR ?= build/formal
FORMAL_RUN = HARNESS_DIR=$(abspath formal) sby -f -j 2 --prefix $(FORMAL_DIR)/counters formal/counters.sby

.PHONY: proof proof-bad

proof:
	$(MAKE) eco-source
	@mkdir -p $(FORMAL_DIR)
	RTL_DIR=$(abspath $(ECO_SRC)/rtl) $(FORMAL_RUN) proof cover > $(FORMAL_DIR)/proof.log 2>&1 || \
		{ grep -E "summary|DONE|ERROR" $(FORMAL_DIR)/proof.log | tail -20; echo "proof: sby did not pass"; exit 1; }
	$(PYTHON) formal/proof_log.py proved $(FORMAL_DIR)/counters_proof
	$(PYTHON) formal/proof_log.py covered $(FORMAL_DIR)/counters_cover

# On the release 1.0 RTL the saturation and restart properties must fail.
proof-bad:
	@mkdir -p $(FORMAL_DIR)
	@if RTL_DIR=$(abspath rtl) $(FORMAL_RUN) bad > $(FORMAL_DIR)/proof_bad.log 2>&1; then \
		echo "proof-bad: the proof passed on the release 1.0 RTL"; exit 1; fi
	$(PYTHON) formal/proof_log.py failed $(FORMAL_DIR)/counters_bad
	@echo "proof-bad: the 1.0 counters wrap at 0xFFFF_FFFF and run on through a snapshot, as expected"
