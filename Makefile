# Nantahala-DQL build: model, testbench, flow and sign-off.
SHELL := /bin/bash

SIGNOFF_CONFIG ?= signoff/nantahala_dql.toml
FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: ci function loop-report picture

include tb/tb.mk
include flow/flow.mk

# FUNCTION
# the bench on the RTL and the mutants, judged by the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff_function

# CONTINUOUS INTEGRATION
# model and vectors, four-state check, bench and mutants, then the flow through
# global placement with the floorplan check and early sign-off on that database
ci:
	$(MAKE) model-check
	$(MAKE) cases-check
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) function
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad CHECK_DB=$(FLOW_DIR)/3_gplace.odb

# WINDOW REQUEST LOOP
# path report of the one-cycle loop on the placed database
loop-report: $(FLOW_DIR)/3_place.odb
	$(FLOW_ENV) $(OPENROAD) -exit flow/report_loop.tcl > $(FLOW_DIR)/logs/loop_report.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/loop_report.log; exit 1; }
	@head -60 $(FLOW_DIR)/3_place_loop.txt

# LAYOUT PICTURE
# doc/layout.png is generated from the database named by PICTURE_DB
PICTURE_DB ?= $(FLOW_DIR)/3_place.odb
picture: $(PICTURE_DB)
	echo "read_db $(PICTURE_DB); write_def $(FLOW_DIR)/picture.def" | $(OPENROAD) -exit /dev/stdin > $(FLOW_DIR)/logs/picture.log 2>&1
	PICTURE_DEF=$(FLOW_DIR)/picture.def PICTURE_PNG=doc/layout.png klayout -zz -r scripts/layout_picture.py
