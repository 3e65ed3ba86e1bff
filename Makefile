# Nantahala-DQL build: model, testbench, flow and sign-off.
SHELL := /bin/bash

SIGNOFF_CONFIG ?= signoff/nantahala_dql.toml
FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: ci function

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
