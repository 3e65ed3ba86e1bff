# Nantahala-DQL build: model, testbench, flow and sign-off.
SHELL := /bin/bash

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci function layout release-floorplan release-signoff loop-report loop-report-bad picture signoff

include tb/tb.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include eco/eco.mk
include formal/formal.mk
include grade_1200/grade.mk
include grade_1200/formal.mk

# FUNCTION
# the bench on the revision 1.2 RTL, its mutants and coverage, judged by the
# sign-off command
function: eco-source
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff_function

# CONTINUOUS INTEGRATION
# model and vectors, four-state checks of 1.2 and 2.1, the 1.2 bench with mutants and
# coverage, the 2.1 bench and the counters' proofs, then for both grades the
# flow through global placement and scan stitching with the floorplan and
# SRAM derate checks and early sign-off on that database
ci:
	$(MAKE) model-check
	$(MAKE) cases-check
	$(MAKE) eco-source grade-source
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) xcheck TB_SOURCE=$(GRADE_SRC) TB_BUILD=$(GRADE_DIR)/tb
	$(MAKE) function
	$(MAKE) proof
	$(MAKE) proof-bad
	$(MAKE) grade-function GRADE_FUNCTION_CHECKS=lock,design,bench
	$(MAKE) grade-proof
	$(MAKE) grade-proof-bad
	$(MAKE) grade-extra-bench-bad
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad CHECK_DB=$(FLOW_DIR)/3_stitch.odb
	$(MAKE) check-sram-derate-bad SRAM_DB=$(FLOW_DIR)/3_stitch.odb
	$(MAKE) grade-ci

# WINDOW REQUEST LOOP
# The one-cycle loop in func at SS, TT and FF on the final database with the
# hand-off parasitics. The summary holds the lines that the run record quotes.
loop-report: $(HANDOFF_SPEF)
	$(FLOW_ENV) $(OPENROAD) -exit flow/report_loop.tcl > $(FLOW_DIR)/logs/loop_report.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/loop_report.log; exit 1; }
	@cat $(FLOW_DIR)/6_final_loop_summary.txt

# A multicycle path on the chip enable of bank 2 must fail the report.
loop-report-bad: $(HANDOFF_SPEF)
	@mkdir -p $(FLOW_DIR)/bad
	@if $(FLOW_ENV) LOOP_EXTRA_SDC=tests/cases/loop_multicycle.sdc LOOP_STEM=$(FLOW_DIR)/bad/loop \
		$(OPENROAD) -exit flow/report_loop.tcl > $(FLOW_DIR)/bad/loop_report.log 2>&1; then \
		echo "loop-report-bad: the report passed a multicycle path on the loop"; exit 1; \
	elif grep -q "the loop has an exception" $(FLOW_DIR)/bad/loop_report.log; then \
		echo "loop-report-bad: the report failed on the multicycle path, as it must"; \
	else \
		tail -5 $(FLOW_DIR)/bad/loop_report.log; echo "loop-report-bad: the report failed for another reason"; exit 1; \
	fi

# LAYOUT PICTURE
# doc/layout.png is generated from the database named by PICTURE_DB
PICTURE_DB ?= $(FLOW_DIR)/3_place.odb
picture: $(PICTURE_DB)
	echo "read_db $(PICTURE_DB); write_def $(FLOW_DIR)/picture.def" | $(OPENROAD) -exit /dev/stdin > $(FLOW_DIR)/logs/picture.log 2>&1
	PICTURE_DEF=$(FLOW_DIR)/picture.def PICTURE_PNG=doc/layout.png klayout -zz -r scripts/layout_picture.py

# SIGN-OFF
# The pins and outline of both grades are held to those of release 1.0, which
# its floorplan stage places. Revision 1.2 is built beside revision 2.1; the
# route lock keeps the two detailed routes, each up to 28 GB, apart. The two
# sign-off parts then run one after another, since each sign-off command
# uses every core. Each part writes the hand-off views and runs the sign-off
# command, our own checks and the counters' proof on its layout. Every part
# runs even when an earlier one fails, and the target fails if any did. After
# a change that moves the recorded figures, run it with SIGNOFF_FLAGS=--record
# (revision 1.2) or GRADE_SIGNOFF_FLAGS=--record (revision 2.1) and commit
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	$(MAKE) release-floorplan || status=1; \
	$(MAKE) -j2 -k layout grade-flow || status=1; \
	$(MAKE) release-signoff || status=1; \
	$(MAKE) proof || status=1; \
	$(MAKE) grade-checks || status=1; \
	exit $$status

RELEASE_DIR = build/flow
release-floorplan:
	$(MAKE) $(RELEASE_DIR)/2_floorplan.odb FLOW_DIR=$(RELEASE_DIR) DESIGN_JSON=design.json

layout: eco-source
	$(MAKE) gds $(FLOW_DIR)/layout.png

release-signoff:
	@status=0; \
	$(MAKE) handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k check-scan-shift check-clocks check-utilization check-vt check-sram-derate check-models loop-report || status=1; \
	exit $$status
