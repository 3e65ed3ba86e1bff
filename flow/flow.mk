FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# SPEED GRADE
# GRADE 1066 builds revision 1.2 from the copy under build/eco/src, and GRADE
# 1200 builds revision 2.1 from its own tree. Every setting that differs
# between the grades is here.
# The two flows run side by side, so their thread counts add up to the
# machine's 15 cores, and each is pinned so that a run repeats.
GRADE ?= 1066
export GRADE
ifeq ($(GRADE),1200)
NUM_THREADS = 7
FLOW_DIR ?= build/grade_1200/flow
CHECKS_DIR ?= build/grade_1200/checks
DESIGN_JSON ?= build/grade_1200/src/design.json
SIGNOFF_CONFIG ?= signoff/nantahala_dql_1200.toml
SIGNOFF_OUT ?= build/signoff_1200
SYNTH_PERIOD_PS ?= 833.3
CTS_BANKS_AT_LOOP = 1
CTS_ROOT_OFF_MACROS = 1
CTS_LATE_LEAVES_UP = 0
# The 2.1 logic is about 10% larger on the same die, so the band reaches two
# points over the 55% that the plan expects.
UTIL_BAND ?= 50 57
else ifeq ($(GRADE),1066)
NUM_THREADS = 8
FLOW_DIR ?= build/grade_1066/flow
CHECKS_DIR ?= build/grade_1066/checks
DESIGN_JSON ?= build/eco/src/design.json
SIGNOFF_CONFIG ?= signoff/nantahala_dql_1066.toml
SIGNOFF_OUT ?= build/signoff_1066
SYNTH_PERIOD_PS ?= 937.5
CTS_BANKS_AT_LOOP = 0
CTS_ROOT_OFF_MACROS = 0
CTS_LATE_LEAVES_UP = 1
else
$(error unknown GRADE '$(GRADE)': 1066 or 1200)
endif

# SETTINGS BY STAGE
SYNTH_VTS ?= LVT
PLACE_DENSITY ?= 0.62
FLOW_SDC ?= constraints/flow.sdc

RTL_FILES ?= $(shell jq -r '.files[]' $(DESIGN_JSON))

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(FLOW_DIR) NUM_THREADS=$(NUM_THREADS) TMPDIR=/tmp \
	RTL_FILES="$(RTL_FILES)" SYNTH_VTS="$(SYNTH_VTS)" SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	PLACE_DENSITY=$(PLACE_DENSITY) FLOW_SDC=$(FLOW_SDC) CTS_BANKS_AT_LOOP=$(CTS_BANKS_AT_LOOP) CTS_ROOT_OFF_MACROS=$(CTS_ROOT_OFF_MACROS) CTS_LATE_LEAVES_UP=$(CTS_LATE_LEAVES_UP)
OPENROAD = openroad -no_init
FLOW_COMMON = flow/setup.tcl flow/settings.tcl
CONSTRAINTS = constraints/grade.sdc constraints/flow.sdc constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/crossings.sdc

# A stage's stamp holds a hash of its settings and input files. It is rewritten
# only when that hash changes, so its time stamp moves only with its content.
define stamp
	@mkdir -p $(FLOW_DIR)/logs
	@{ echo '$(1)'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# runs a stage and records its wall time
define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(FLOW_ENV) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/logs/times.txt
endef

# A detailed route of the whole block peaks at about 28 GB, so two of them
# would not fit in the machine's 48 GB. Routing stages of both grades take
# this lock, and the second waits for the first.
ROUTE_LOCK = build/route.lock

.PHONY: synth scan floorplan gplace stitch place cts grt route eco final gds early check-floorplan check-floorplan-bad ci-flow FORCE

synth: $(FLOW_DIR)/1_synth.v
scan: $(FLOW_DIR)/1_scan.odb
floorplan: $(FLOW_DIR)/2_pdn.odb
gplace: $(FLOW_DIR)/3_gplace.odb
stitch: $(FLOW_DIR)/3_stitch.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# SYNTHESIS
$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_VTS) $(SYNTH_PERIOD_PS),$(RTL_FILES) flow/synth.tcl)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) names no RTL (make eco-source or grade-source first)"; exit 1; }
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)
	@cat $(FLOW_DIR)/1_synth_summary.txt

# SCAN FLOP SWAP
$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,,$(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth_reset_sync.txt flow/scan.tcl $(FLOW_COMMON))

$(FLOW_DIR)/1_scan.odb: $(FLOW_DIR)/scan.stamp
	$(call run_stage,1_scan,$(OPENROAD) -exit flow/scan.tcl)
	@cat $(FLOW_DIR)/1_scan_domains.txt

# FLOORPLAN, MACROS, PINS AND TAPS
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_scan.odb FORCE
	$(call stamp,,$(FLOW_DIR)/1_scan.odb flow/floorplan.tcl $(FLOW_COMMON))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,2_floorplan,$(OPENROAD) -exit flow/floorplan.tcl)

# POWER GRID
$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,,$(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON))

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_stage,2_pdn,$(OPENROAD) -exit flow/pdn.tcl)

# GLOBAL PLACEMENT
$(FLOW_DIR)/gplace.stamp: $(FLOW_DIR)/2_pdn.odb FORCE
	$(call stamp,$(PLACE_DENSITY) $(FLOW_SDC),$(FLOW_DIR)/2_pdn.odb flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW_DIR)/3_gplace.odb: $(FLOW_DIR)/gplace.stamp
	$(call run_stage,3_gplace,$(OPENROAD) -exit flow/global_place.tcl)

# SCAN CHAINS
$(FLOW_DIR)/stitch.stamp: $(FLOW_DIR)/3_gplace.odb FORCE
	$(call stamp,,$(FLOW_DIR)/3_gplace.odb flow/stitch.tcl $(FLOW_COMMON))

$(FLOW_DIR)/3_stitch.odb: $(FLOW_DIR)/stitch.stamp
	$(call run_stage,3_stitch,$(OPENROAD) -exit flow/stitch.tcl)

# REPAIR AND DETAILED PLACEMENT
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/3_stitch.odb FORCE
	$(call stamp,$(FLOW_SDC),$(FLOW_DIR)/3_stitch.odb flow/detail_place.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,3_place,$(OPENROAD) -exit flow/detail_place.tcl)
	@cat $(FLOW_DIR)/3_place_timing.txt | head -3

# CLOCK TREE AND TIMING REPAIR
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$(FLOW_SDC) $(CTS_BANKS_AT_LOOP) $(CTS_ROOT_OFF_MACROS) $(CTS_LATE_LEAVES_UP),$(FLOW_DIR)/3_place.odb flow/cts.tcl flow/reports.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run_stage,4_cts,$(OPENROAD) -exit flow/cts.tcl)
	@cat $(FLOW_DIR)/4_cts_report.txt

# GLOBAL ROUTE
# global_route stops on overflow, so no routed database follows from it.
$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$(FLOW_SDC),$(FLOW_DIR)/4_cts.odb flow/global_route.tcl flow/reports.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW_DIR)/5_grt.odb: $(FLOW_DIR)/grt.stamp
	$(call run_stage,5_grt,$(OPENROAD) -exit flow/global_route.tcl)
	@cat $(FLOW_DIR)/5_grt_report.txt

# DETAILED ROUTE
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/5_grt.odb FORCE
	$(call stamp,,$(FLOW_DIR)/5_grt.odb flow/detail_route.tcl $(FLOW_COMMON))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	@mkdir -p $(dir $(ROUTE_LOCK))
	$(call run_stage,5_route,flock $(ROUTE_LOCK) $(OPENROAD) -exit flow/detail_route.tcl)

# TIMING ECO ON THE ROUTED BLOCK
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$(FLOW_SDC),$(FLOW_DIR)/5_route.odb flow/eco.tcl flow/reports.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/eco.stamp
	@mkdir -p $(dir $(ROUTE_LOCK))
	$(call run_stage,5_eco,flock $(ROUTE_LOCK) $(OPENROAD) -exit flow/eco.tcl)
	@cat $(FLOW_DIR)/5_eco_report.txt

# FILL, FINAL DATABASE AND GDS
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/5_eco.odb FORCE
	$(call stamp,$(FLOW_SDC),$(FLOW_DIR)/5_eco.odb flow/final.tcl flow/reports.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.stamp
	$(call run_stage,6_final,$(OPENROAD) -exit flow/final.tcl)
	@cat $(FLOW_DIR)/6_final_report.txt

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/stream.py
	$(call run_stage,6_stream,$(PYTHON_EXE) flow/stream.py)

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/6_final.odb scripts/layout_picture.py
	PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$@ FLOW_HOME=$(FLOW_HOME) klayout -zz -r scripts/layout_picture.py

# CHECKS
# EARLY_DB and CHECK_DB name the database that the checks read.
EARLY_DB ?= $(FLOW_DIR)/3_place.odb
CHECK_DB ?= $(FLOW_DIR)/3_place.odb

early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) --out $(SIGNOFF_OUT)_early

check-floorplan: $(CHECK_DB)
	$(FLOW_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) -exit scripts/check_floorplan.tcl

# A macro turned back to R0, with its pins facing west, must fail the check.
check-floorplan-bad: $(CHECK_DB)
	@mkdir -p $(FLOW_DIR)/bad
	$(FLOW_ENV) CHECK_DB=$(CHECK_DB) BAD_DB=$(FLOW_DIR)/bad/rotated_macro.odb \
		$(OPENROAD) -exit tests/cases/rotated_macro.tcl
	@if $(FLOW_ENV) CHECK_DB=$(FLOW_DIR)/bad/rotated_macro.odb $(OPENROAD) -exit scripts/check_floorplan.tcl \
		> $(FLOW_DIR)/bad/check.log 2>&1; then \
		echo "check-floorplan-bad: the check passed a rotated macro"; exit 1; \
	elif grep -q "faces west" $(FLOW_DIR)/bad/check.log; then \
		echo "check-floorplan-bad: the check failed on the rotated macro, as it must"; \
	else \
		tail -5 $(FLOW_DIR)/bad/check.log; echo "check-floorplan-bad: the check failed for another reason"; exit 1; \
	fi

# Continuous integration: through global placement and the scan chains, then
# the checks on that database.
ci-flow:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) stitch
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan CHECK_DB=$(FLOW_DIR)/3_stitch.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-sram-derate SRAM_DB=$(FLOW_DIR)/3_stitch.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) early EARLY_DB=$(FLOW_DIR)/3_stitch.odb

FORCE:
