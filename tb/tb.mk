PYTHON ?= python3
TB_BUILD ?= build/tb
# The four-state check runs on a revision's copy of the RTL, which make
# eco-source (1.2) or make grade-source (2.1) builds first.
TB_SOURCE ?= build/eco/src
TB_RTL = $(patsubst rtl/%,$(TB_SOURCE)/rtl/%,$(wildcard rtl/*.v))
TB_MODELS = $(wildcard tb/models/*.v)
TB_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: model-check cases cases-check xcheck xcheck-bad

# REFERENCE MODEL AND VECTORS

model-check:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py tests/cases/bench

cases-check:
	rm -rf $(TB_BUILD)/cases-check
	$(PYTHON) model/gen_cases.py $(TB_BUILD)/cases-check
	diff -r -q tests/cases/bench $(TB_BUILD)/cases-check
	@echo "cases-check: tests/cases/bench matches its generator"

# FOUR-STATE CHECK AFTER RESET

$(TB_BUILD)/xcheck.vvp: tb/xcheck_tb.v $(TB_RTL) $(TB_MODELS)
	@test -n "$(TB_RTL)" || { echo "xcheck: no RTL in $(TB_SOURCE)/rtl"; exit 1; }
	@test -f "$(TB_CELLS)" || { echo "xcheck: cell models not found at $(TB_CELLS)"; exit 1; }
	mkdir -p $(TB_BUILD)
	iverilog -g2012 -s xcheck_tb -o $@ tb/xcheck_tb.v $(TB_RTL) $(TB_MODELS) $(TB_CELLS)

xcheck: $(TB_BUILD)/xcheck.vvp
	vvp -n $< > $(TB_BUILD)/xcheck.log 2>&1; status=$$?; cat $(TB_BUILD)/xcheck.log; \
	  grep -q "^XCHECK PASS" $(TB_BUILD)/xcheck.log && exit $$status; exit 1

# The same check with the resets never asserted must report a failure.
xcheck-bad: $(TB_BUILD)/xcheck.vvp
	@if vvp -n $< +no_reset > $(TB_BUILD)/xcheck-bad.log 2>&1; then \
	  cat $(TB_BUILD)/xcheck-bad.log; echo "xcheck-bad: the check passed with no reset"; exit 1; fi
	@grep -q "^XCHECK FAIL" $(TB_BUILD)/xcheck-bad.log || \
	  { cat $(TB_BUILD)/xcheck-bad.log; echo "xcheck-bad: the run failed without an XCHECK FAIL line"; exit 1; }
	@grep "^XCHECK FAIL" $(TB_BUILD)/xcheck-bad.log
	@echo "xcheck-bad: the check reports the missing reset, as expected"
