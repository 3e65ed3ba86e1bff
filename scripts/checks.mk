CHECKS_MK := $(lastword $(MAKEFILE_LIST))
FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 900
CHECK_OPENROAD = openroad -no_init -no_splash -exit

# INPUTS
FINAL_DB ?= $(FLOW_DIR)/6_final.odb
FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(FLOW_DIR)/3_scan_chains.txt
CLOCK_DB ?= $(FINAL_DB)
UTIL_DB ?= $(FINAL_DB)
VT_DB ?= $(FINAL_DB)
SRAM_DB ?= $(FINAL_DB)

# LIMITS
# The outline was frozen for 54% of the first full pass's routed area. The
# routed design may rise two points over that and stay routable. It may fall
# to 50%, because the chains ordered by clock gate (run r07) removed about
# 5,000 hold buffers after the freeze and the frozen die cannot shrink with
# them. Under 50% the outline would be too large for the design.
CLOCK_LATENCY_LIMIT ?= 350
CLOCK_SKEW_LIMIT ?= 80
UTIL_BAND ?= 50 56
VT_SLVT_LIMIT ?= 25

# CLOCK SESSIONS
# CLOCK_PARASITICS is extract, placement (an estimate for an unrouted
# database) or the path of a SPEF file.
CLOCK_CORNERS ?= SS FF TT
CLOCK_MODES ?= func shift
CLOCK_PARASITICS ?= extract
CLOCK_SESSIONS = $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(corner)_$(mode)))

.PHONY: checks checks-bad check-scan-shift check-clocks check-utilization check-vt check-sram-derate \
	check-scan-shift-bad check-clocks-bad check-utilization-bad check-vt-bad check-sram-derate-bad

checks: check-scan-shift check-clocks check-utilization check-vt check-sram-derate check-models
checks-bad: check-scan-shift-bad check-clocks-bad check-utilization-bad check-vt-bad check-sram-derate-bad check-models-bad

# runs a check with a time-out and keeps its log
define run_check
	@mkdir -p $(CHECKS_DIR)
	@timeout $(CHECK_TIMEOUT) $(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "$(1): timed out after $(CHECK_TIMEOUT) s"; fi; \
	exit $$status
endef

# passes only when the check fails and its log shows the expected reason
define expect_failure
	@mkdir -p $(CHECKS_DIR)/bad
	@if timeout $(CHECK_TIMEOUT) $(2) > $(CHECKS_DIR)/bad/$(1).log 2>&1; then \
		cat $(CHECKS_DIR)/bad/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	elif grep -E -q '$(3)' $(CHECKS_DIR)/bad/$(1).log; then \
		grep -E '$(3)' $(CHECKS_DIR)/bad/$(1).log; echo "$(1): the check failed on the bad input, as it must"; \
	else \
		tail -5 $(CHECKS_DIR)/bad/$(1).log; echo "$(1): the check failed for another reason"; exit 1; \
	fi
endef

# SCAN SHIFT
SCAN_ENV = FLOW_HOME=$(FLOW_HOME) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_TIMEOUT=$(CHECK_TIMEOUT)

check-scan-shift:
	$(call run_check,check-scan-shift,env $(SCAN_ENV) SCAN_NETLIST=$(SCAN_NETLIST) \
		SCAN_WORK=$(CHECKS_DIR)/scan_shift tclsh scripts/check_scan_shift.tcl)

# Chain 3 re-tied to scan_en at its input must fail alone.
check-scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh tests/cases/broken_chain.tcl $(SCAN_NETLIST) $(CHECKS_DIR)/bad/broken_chain.v
	$(call expect_failure,check-scan-shift-bad,env $(SCAN_ENV) SCAN_NETLIST=$(CHECKS_DIR)/bad/broken_chain.v \
		SCAN_WORK=$(CHECKS_DIR)/bad/scan_shift tclsh scripts/check_scan_shift.tcl,^chain +3 length.*FAIL)
	@grep '^SCAN SHIFT FAIL: 1 of 16' $(CHECKS_DIR)/bad/check-scan-shift-bad.log || \
		{ echo "check-scan-shift-bad: chains other than 3 failed as well"; exit 1; }

# CLOCK TREE
# One OpenROAD session for each corner and mode, four at a time on one thread each.
CLOCK_ENV = FLOW_HOME=$(FLOW_HOME) CLOCK_DB=$(CLOCK_DB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	CLOCK_LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_WORK=$(CHECKS_DIR)/clocks

clock-session-%:
	@corner=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	timeout $(CHECK_TIMEOUT) env $(CLOCK_ENV) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
		$(CHECK_OPENROAD) -threads 1 scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks/$*.log 2>&1; \
	echo $$? > $(CHECKS_DIR)/clocks/$*.status

check-clocks:
	@test -n "$(CLOCK_SESSIONS)" || { echo "check-clocks: no corner or mode given"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/clocks
	@rm -f $(CHECKS_DIR)/clocks/*.status $(CHECKS_DIR)/clocks/*.log
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) -j4 CHECKS_DIR=$(CHECKS_DIR) CLOCK_DB=$(CLOCK_DB) \
		CLOCK_PARASITICS=$(CLOCK_PARASITICS) $(addprefix clock-session-,$(CLOCK_SESSIONS))
	@failed=""; \
	for session in $(CLOCK_SESSIONS); do \
		log=$(CHECKS_DIR)/clocks/$$session.log; \
		status=$$(cat $(CHECKS_DIR)/clocks/$$session.status 2>/dev/null || echo missing); \
		grep -E '^clocks |^check_clocks:' $$log 2>/dev/null | grep -v ': SRAM ' || tail -3 $$log 2>/dev/null; \
		if [ "$$status" = 124 ]; then echo "clocks $$session: timed out after $(CHECK_TIMEOUT) s"; fi; \
		if [ "$$status" != 0 ]; then failed="$$failed $$session"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-clocks: FAIL in$$failed"; exit 1; fi; \
	echo "check-clocks: insertion delay and skew of clk within limits in $(CLOCK_SESSIONS)"

# A skew limit of 1 ps must fail at the slow corner.
check-clocks-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call expect_failure,check-clocks-bad,env $(CLOCK_ENV) CLOCK_SKEW_LIMIT=1 CLOCK_CORNER=SS CLOCK_MODE=func \
		CLOCK_WORK=$(CHECKS_DIR)/bad/clocks $(CHECK_OPENROAD) -threads 4 scripts/check_clocks.tcl,^clocks SS func: FAIL.*skew .* over 1 ps)

# UTILIZATION
check-utilization:
	$(call run_check,check-utilization,env UTIL_DB=$(UTIL_DB) UTIL_BAND="$(UTIL_BAND)" \
		$(CHECK_OPENROAD) -threads 1 scripts/check_utilization.tcl)

# A band of 80 to 90%, which no routable core reaches, must fail.
check-utilization-bad:
	$(call expect_failure,check-utilization-bad,env UTIL_DB=$(UTIL_DB) UTIL_BAND="80 90" \
		$(CHECK_OPENROAD) -threads 1 scripts/check_utilization.tcl,FAIL.*outside the band of 80 to 90%)

# THRESHOLD VOLTAGE MIX
check-vt:
	$(call run_check,check-vt,env VT_DB=$(VT_DB) VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) \
		$(CHECK_OPENROAD) -threads 1 scripts/check_vt.tcl)

# A third of the cells swapped to SLVT must fail the limit.
check-vt-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	env CHECK_DB=$(VT_DB) BAD_DB=$(CHECKS_DIR)/bad/slvt_cells.odb $(CHECK_OPENROAD) -threads 1 tests/cases/slvt_cells.tcl
	$(call expect_failure,check-vt-bad,env VT_DB=$(CHECKS_DIR)/bad/slvt_cells.odb VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) \
		$(CHECK_OPENROAD) -threads 1 scripts/check_vt.tcl,FAIL.*SLVT share .* above the limit)

# SRAM CHECK DERATE
# The setup checks at SS and the hold checks at FF of every SRAM input, in func.
SRAM_ENV = FLOW_HOME=$(FLOW_HOME) GRADE=$(GRADE) SRAM_DB=$(SRAM_DB)

check-sram-derate:
	$(call run_check,check-sram-derate-SS,env $(SRAM_ENV) SRAM_CORNER=SS $(CHECK_OPENROAD) -threads 1 scripts/check_sram_derate.tcl)
	$(call run_check,check-sram-derate-FF,env $(SRAM_ENV) SRAM_CORNER=FF $(CHECK_OPENROAD) -threads 1 scripts/check_sram_derate.tcl)

# The check derates put back to 1, as the delay derate alone left them, must fail.
check-sram-derate-bad:
	$(call expect_failure,check-sram-derate-bad,env $(SRAM_ENV) SRAM_CORNER=FF SRAM_EXTRA_SDC=tests/cases/sram_check_without_derate.sdc \
		$(CHECK_OPENROAD) -threads 1 scripts/check_sram_derate.tcl,FAIL at FF.*without the 1.10 derate)
