HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODEL_CORNERS = SS FF
HANDOFF_MODES = func shift
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/nantahala_dql_$(corner).spef)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/nantahala_dql,.gds .lef .v) $(HANDOFF_SPEF) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/nantahala_dql_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_DIR)/nantahala_dql_$(corner).lib)

# The views are made from the final layout as it stands. They depend on the
# final netlist, which no rule makes, because a prerequisite on 6_final.odb
# or 6_final.gds runs the flow's stamps and can remake the layout. The
# scripts read 6_final.odb, which the final stage writes with the netlist.
HANDOFF_INPUTS = $(FLOW_DIR)/6_final.v
HANDOFF_THREADS ?= 4
HANDOFF_ENV = NUM_THREADS=$(HANDOFF_THREADS)

.PHONY: handoff check-models check-models-bad

# HAND-OFF
handoff: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
		test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@missing=$$(comm -23 \
		<(awk '/^module / {top = ($$2 == "nantahala_dql")} \
			top && $$1 ~ /^(input|output|inout)$$/ {name = $$NF; sub(/;/, "", name); \
				if (NF == 3) {gsub(/[^0-9:]/, "", $$2); split($$2, range, ":"); \
					for (bit = range[2]; bit <= range[1]; bit++) print name "[" bit "]"} \
				else print name}' $(HANDOFF_DIR)/nantahala_dql.v | sort) \
		<(sed -n 's/^ *PIN \(.*\)$$/\1/p' $(HANDOFF_DIR)/nantahala_dql.lef | sort)); \
	if [ -n "$$missing" ]; then echo "handoff: ports missing from the LEF:" $$missing; exit 1; fi
	@for corner in $(HANDOFF_MODEL_CORNERS); do \
		lib=$(HANDOFF_DIR)/nantahala_dql_$$corner.lib; \
		grep -Eq 'cell *\( *"?nantahala_dql"? *\)' $$lib && grep -Eq 'pin *\( *"?clk"? *\)' $$lib || \
			{ echo "handoff: $$lib holds no cell nantahala_dql with pin clk"; exit 1; }; \
	done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# ABSTRACT
$(HANDOFF_DIR)/nantahala_dql.lef: $(HANDOFF_INPUTS) flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,handoff_lef,$(HANDOFF_ENV) $(OPENROAD) -exit flow/handoff_lef.tcl)

# PARASITICS
# One extraction, written once for each corner.
$(HANDOFF_SPEF) &: $(HANDOFF_INPUTS) flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,handoff_spef,$(HANDOFF_ENV) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
		$(OPENROAD) -exit flow/handoff_spef.tcl)

# TIMING MODELS
# One session per corner, with only that corner's Liberty loaded. With both
# corners in one session the FF model gets the SS clock-to-output delays.
# The model's constraints drop the port drivers, or write_timing_model adds
# the clk driver's delay to every arc. They count the budgets from the clock
# edge, since the model takes no port delay, so the slacks that derate its
# checks move with the paths inside the block alone.
# The grade's period and budgets stand in it as numbers.
$(FLOW_DIR)/handoff_func.sdc: constraints/func.sdc constraints/common.sdc constraints/grade.sdc flow/handoff.mk
	@mkdir -p $(dir $@)
	echo 'source constraints/grade.sdc; foreach name {core_period ring_period fill_budget desc_budget op_budget} {puts "set $$name [set $$name]"}' \
		| tclsh > $@.grade
	sed -e '/^source constraints\/grade.sdc$$/r $@.grade' -e '/^source constraints\/grade.sdc$$/d' \
		-e '/^source constraints\/common.sdc$$/r constraints/common.sdc' -e '/^source constraints\/common.sdc$$/d' \
		constraints/func.sdc | sed -e '/^ *set_driving_cell/d' -e 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' > $@
	@grep -q '^set core_period [0-9]' $@ || { echo "handoff: $@ has no core period"; exit 1; }
	@grep -q '^create_clock -name clk ' $@ || { echo "handoff: $@ has no clock clk"; exit 1; }
	@! grep -q 'at_mean_arrival\|set_driving_cell' $@ || { echo "handoff: $@ still counts from the mean arrival or sets a driver"; exit 1; }

$(HANDOFF_DIR)/nantahala_dql_%.lib: $(HANDOFF_DIR)/nantahala_dql_%.spef $(FLOW_DIR)/handoff_func.sdc \
		constraints/crossings.sdc flow/handoff_model.tcl flow/setup.tcl
	$(call run_stage,handoff_$*,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(FLOW_DIR)/handoff_func.sdc \
		$(OPENROAD) -exit flow/handoff_model.tcl)

# CONSTRAINTS
$(HANDOFF_DIR)/nantahala_dql_%.sdc: $(HANDOFF_DIR)/nantahala_dql_SS.spef constraints/%.sdc constraints/common.sdc constraints/grade.sdc \
		constraints/crossings.sdc flow/handoff_sdc.tcl flow/setup.tcl
	$(call run_stage,handoff_$*_sdc,$(HANDOFF_ENV) HANDOFF_MODE=$* $(OPENROAD) -exit flow/handoff_sdc.tcl)

# NETLIST AND LAYOUT
$(HANDOFF_DIR)/nantahala_dql.v: $(FLOW_DIR)/6_final.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The GDS is streamed after the final stage, so it must be newer than 6_final.odb.
$(HANDOFF_DIR)/nantahala_dql.gds: $(HANDOFF_INPUTS)
	@test $(FLOW_DIR)/6_final.gds -nt $(FLOW_DIR)/6_final.odb || \
		{ echo "handoff: $(FLOW_DIR)/6_final.gds is missing or older than 6_final.odb"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/6_final.gds $@

# MODEL CHECK
# Flat port slacks of the final layout at each model corner, then the models
# alone against them.
MODEL_CHECK_DIR = $(FLOW_DIR)/model_check
MODEL_PORTS = $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(MODEL_CHECK_DIR)/ports_$(corner).txt)
MODEL_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) MODEL_LEF=$(HANDOFF_DIR)/nantahala_dql.lef MODEL_PORTS_DIR=$(MODEL_CHECK_DIR) \
	MODEL_WORK=$(CHECKS_DIR)/models

$(MODEL_CHECK_DIR)/ports_%.txt: $(HANDOFF_DIR)/nantahala_dql_%.spef constraints/func.sdc constraints/common.sdc constraints/grade.sdc \
		constraints/crossings.sdc flow/handoff_ports.tcl flow/setup.tcl
	@mkdir -p $(MODEL_CHECK_DIR)
	$(call run_stage,model_ports_$*,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_PORTS=$@ \
		$(OPENROAD) -exit flow/handoff_ports.tcl)

check-models: $(MODEL_PORTS) $(HANDOFF_DIR)/nantahala_dql.lef \
		$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_DIR)/nantahala_dql_$(corner).lib)
	$(call run_check,check-models,env $(MODEL_CHECK_ENV) \
		MODEL_SS=$(HANDOFF_DIR)/nantahala_dql_SS.lib MODEL_FF=$(HANDOFF_DIR)/nantahala_dql_FF.lib \
		$(CHECK_OPENROAD) scripts/check_models.tcl)

# The SS model without the setup arc of desc_valid must fail.
check-models-bad: $(MODEL_PORTS) $(HANDOFF_DIR)/nantahala_dql.lef \
		$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_DIR)/nantahala_dql_$(corner).lib)
	@mkdir -p $(CHECKS_DIR)/bad
	tclsh tests/cases/missing_arc.tcl $(HANDOFF_DIR)/nantahala_dql_SS.lib desc_valid setup_rising \
		$(CHECKS_DIR)/bad/missing_arc_SS.lib
	$(call expect_failure,check-models-bad,env $(MODEL_CHECK_ENV) \
		MODEL_SS=$(CHECKS_DIR)/bad/missing_arc_SS.lib MODEL_FF=$(HANDOFF_DIR)/nantahala_dql_FF.lib \
		$(CHECK_OPENROAD) scripts/check_models.tcl,^desc_valid: no setup arc at SS)
