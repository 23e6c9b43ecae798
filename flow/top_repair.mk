# Last repair of the top on its final routed database
#
# The repair stage routes every net of the top again after its rounds, so
# its fast round mends hold on parasitics that the route then changes. This
# stage runs the same script once more on the result, one corner a round,
# with an incremental route after each round: drivers of nets over the slew
# limit at SS, then hold at FF. Its database and final views are those of the
# ORFS variant "repair".
#
# The drivers are sized by flow/top/slew_eco.tcl in the script's hook for the
# first round's own changes. The script's repair_design stops with EST-0104
# (inconsistent parasitics state) when no such change has run before it.

FLOW_TOP_REPAIR_RESULTS := $(FLOW_BUILD)/top/orfs/results/asap7/etdfe_top/repair
FLOW_TOP_REPAIR := FLOW_VARIANT=repair ECO_INPUT=$(FLOW_TOP_BUILD)/eco.odb \
  ECO_ROUNDS='{slow {}} {fast hold}' ECO_CLOCK_TCL=$(FLOW_DIR)/top/slew_eco.tcl \
  HOLD_SLACK_MARGIN=15 ECO_CLOCK_WIRE_LAYER=M5

.PHONY: top-repair
top-repair: $(FLOW_TOP_BUILD)/repaired.odb

$(FLOW_TOP_BUILD)/repair.stamp: $(FLOW_TOP_BUILD)/final.odb flow-stamps-always
	$(call flow_stamp,top,route,--own,$(FLOW_TOP_BUILD)/eco.odb $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/top_repair.mk \
	  $(FLOW_DIR)/top/slew_eco.tcl)

$(FLOW_TOP_BUILD)/repaired.odb: $(FLOW_TOP_BUILD)/repair.stamp
	mkdir -p $(FLOW_TOP_REPAIR_RESULTS) $(subst /results/,/objects/,$(FLOW_TOP_REPAIR_RESULTS)) \
	  $(subst /results/,/logs/,$(FLOW_TOP_REPAIR_RESULTS)) $(subst /results/,/reports/,$(FLOW_TOP_REPAIR_RESULTS))
	$(call flow_orfs,top,run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(FLOW_TOP_REPAIR))
	$(call flow_orfs,top,do-finish do-gds FLOW_VARIANT=repair)
	cp $(FLOW_TOP_REPAIR_RESULTS)/6_final.odb $@
	cp $(FLOW_TOP_REPAIR_RESULTS)/6_final.gds $(FLOW_TOP_BUILD)/repaired.gds
	cp $(FLOW_TOP_REPAIR_RESULTS)/6_final.v $(FLOW_TOP_BUILD)/repaired.v
