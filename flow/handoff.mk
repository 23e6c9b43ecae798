# Hand-off views of the top: GDS, netlist, abstract, Liberty a corner, SPEF,
# and the constraints of each mode
FLOW_HANDOFF := $(FLOW_BUILD)/../handoff

.PHONY: handoff
handoff: $(FLOW_TOP_BUILD)/final.odb
	$(foreach corner,slow typical fast,$(call flow_orfs,top,run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner)) &&) true
	$(foreach mode,func shift,$(call flow_orfs,top,run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_mode_sdc.tcl \
	  RUN_LOG_NAME_STEM=sdc_$(mode) HANDOFF_MODE=$(mode) CORNERS=slow) &&) true
	mkdir -p $(FLOW_HANDOFF)
	cp $(FLOW_TOP_RESULTS)/6_final.gds $(FLOW_HANDOFF)/etdfe_top.gds
	cp $(FLOW_TOP_RESULTS)/6_final.v $(FLOW_HANDOFF)/etdfe_top.v
	cp $(FLOW_TOP_RESULTS)/6_final.spef $(FLOW_HANDOFF)/etdfe_top.spef
	cp $(FLOW_TOP_RESULTS)/etdfe_top.lef $(FLOW_HANDOFF)/
	cp $(foreach corner,slow typical fast,$(FLOW_TOP_RESULTS)/etdfe_top_$(corner).lib) $(FLOW_HANDOFF)/
	cp $(foreach mode,func shift,$(FLOW_TOP_RESULTS)/etdfe_top_$(mode).sdc) $(FLOW_HANDOFF)/
	cp $(FLOW_DIR)/../doc/bus_plan.rst $(FLOW_DIR)/../doc/integration.rst $(FLOW_HANDOFF)/

