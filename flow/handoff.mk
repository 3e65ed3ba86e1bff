HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/nantahala_dql,.lef _SS.lib _FF.lib .v .spef .gds .sdc)

# The views are made from the final layout as it stands. They depend on the
# final netlist and SPEF, which no rule makes, because a prerequisite on
# 6_final.odb or 6_final.gds runs the flow's stamps and can remake the layout.
HANDOFF_INPUTS = $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef

.PHONY: handoff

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
	@for corner in SS FF; do \
		lib=$(HANDOFF_DIR)/nantahala_dql_$$corner.lib; \
		grep -Eq 'cell *\( *"?nantahala_dql"? *\)' $$lib && grep -Eq 'pin *\( *"?clk"? *\)' $$lib || \
			{ echo "handoff: $$lib holds no cell nantahala_dql with pin clk"; exit 1; }; \
	done
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# ABSTRACT
$(HANDOFF_DIR)/nantahala_dql.lef: $(HANDOFF_INPUTS) flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,handoff_lef,$(OPENROAD) -exit flow/handoff_lef.tcl)

# TIMING MODELS
# One session per corner, with only that corner's Liberty loaded. With both
# corners in one session the FF model gets the SS clock-to-output delays.
# Drop the port drivers, or write_timing_model adds the clk driver's delay to every arc.
$(FLOW_DIR)/handoff_func.sdc: constraints/func.sdc constraints/common.sdc
	sed -e '/^source constraints\/common.sdc$$/r constraints/common.sdc' -e '/^source constraints\/common.sdc$$/d' \
		constraints/func.sdc | sed '/^ *set_driving_cell/d' > $@
	@grep -q '^create_clock -name clk ' $@ || { echo "handoff: $@ has no clock clk"; exit 1; }

$(HANDOFF_DIR)/nantahala_dql_%.lib: $(HANDOFF_INPUTS) $(FLOW_DIR)/handoff_func.sdc constraints/crossings.sdc \
		flow/handoff_model.tcl flow/setup.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,handoff_$*,HANDOFF_CORNER=$* HANDOFF_SDC=$(FLOW_DIR)/handoff_func.sdc \
		$(OPENROAD) -exit flow/handoff_model.tcl)

# The SS session writes the SDC as well.
$(HANDOFF_DIR)/nantahala_dql.sdc: $(HANDOFF_DIR)/nantahala_dql_SS.lib
	@test -s $@ || { echo "handoff: $@ was not written with the SS model"; exit 1; }

# NETLIST, PARASITICS, LAYOUT AND CONSTRAINTS
$(HANDOFF_DIR)/nantahala_dql.v: $(FLOW_DIR)/6_final.v
$(HANDOFF_DIR)/nantahala_dql.spef: $(FLOW_DIR)/6_final.spef
$(HANDOFF_DIR)/nantahala_dql.v $(HANDOFF_DIR)/nantahala_dql.spef:
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The GDS is streamed after the final stage, so it must be newer than 6_final.odb.
$(HANDOFF_DIR)/nantahala_dql.gds: $(HANDOFF_INPUTS)
	@test $(FLOW_DIR)/6_final.gds -nt $(FLOW_DIR)/6_final.odb || \
		{ echo "handoff: $(FLOW_DIR)/6_final.gds is missing or older than 6_final.odb"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/6_final.gds $@
