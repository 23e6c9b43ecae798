# Last repair of the top on its routed result
#
# The repair stage of the flow routes every net of the top again after its
# rounds, so its hold repair works on parasitics that the route then
# changes, and it never times the shift mode. This stage repairs the result
# in rounds of one corner and one mode each (flow/top/repair_rounds.tcl):
#   1. SS, func: late clock branches taken in (flow/top/clock_pull.tcl) and
#      drivers of nets over the slew limit sized up;
#   2. SS, func: setup and hold;
#   3. FF, func: hold;
#   4. FF, shift: hold;
#   5. SS, shift: hold.
# It then routes the changed nets once, with those at the two V1.S.2
# markers of signoff-12 and the scan enable nets of the solver's coefficient
# registers (flow/top/strip_wires.tcl).
#
# The nets that round 1 changes in the tree are timed on placement estimates
# until that route. One of them, a delay buffer's input net that now runs
# 135 um to the engine control's branch, came out about 30 ps slower at FF
# once routed, which moves that branch's registers after their repair.
# Its database and final views are those of the ORFS variant "repair".

FLOW_TOP_REPAIR_RESULTS := $(FLOW_BUILD)/top/orfs/results/asap7/etdfe_top/repair
FLOW_TOP_REPAIR_FILES := $(FLOW_DIR)/top/repair_rounds.tcl $(FLOW_DIR)/top/clock_pull.tcl \
  $(FLOW_DIR)/top/slew_eco.tcl $(FLOW_DIR)/top/strip_wires.tcl $(FLOW_DIR)/scripts/eco.tcl \
  $(FLOW_DIR)/top_repair.mk

# The cap is the session's arrival at SS. Flat sign-off read the latest
# register 7.8% later than this session on layout-14 (402.4 against 373.2
# ps), so 335 ps here stands for about 361 ps there.
FLOW_TOP_REPAIR := FLOW_VARIANT=repair ECO_INPUT=$(FLOW_TOP_BUILD)/eco.odb \
  ECO_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl \
  REPAIR_ROUNDS='{slow {} func clock} {slow {setup hold} func} {fast hold func} {fast hold shift} {slow hold shift}' \
  ECO_CLOCK_TCL=$(FLOW_DIR)/top/clock_pull.tcl CLOCK_PULL_CAP=335 CLOCK_PULL_FLOOR=45 \
  REPAIR_STRIP_SCRIPT=$(FLOW_DIR)/top/strip_wires.tcl REPAIR_STRIP_POINTS='318.55 79.01 89.81 97.37' \
  REPAIR_STRIP_PINS='u_engine/u_solver/g_coef*/SE' \
  HOLD_SLACK_MARGIN=15 ECO_CLOCK_WIRE_LAYER=M5 \
  ECO_SWAP_MODE=func ECO_SWAP_METHOD=repair ECO_SWAP_SETUP_MARGIN=5

.PHONY: top-repair
top-repair: $(FLOW_TOP_BUILD)/repaired.odb

$(FLOW_TOP_BUILD)/repair.stamp: $(FLOW_TOP_BUILD)/final.odb flow-stamps-always
	$(call flow_stamp,top,route,--own,$(FLOW_TOP_BUILD)/eco.odb $(FLOW_TOP_REPAIR_FILES))

$(FLOW_TOP_BUILD)/repaired.odb: $(FLOW_TOP_BUILD)/repair.stamp
	mkdir -p $(FLOW_TOP_REPAIR_RESULTS) $(subst /results/,/objects/,$(FLOW_TOP_REPAIR_RESULTS)) \
	  $(subst /results/,/logs/,$(FLOW_TOP_REPAIR_RESULTS)) $(subst /results/,/reports/,$(FLOW_TOP_REPAIR_RESULTS))
	$(call flow_orfs,top,run RUN_SCRIPT=$(FLOW_DIR)/top/repair_rounds.tcl RUN_LOG_NAME_STEM=5_4_repair $(FLOW_TOP_REPAIR))
	$(call flow_orfs,top,do-finish do-gds FLOW_VARIANT=repair)
	cp $(FLOW_TOP_REPAIR_RESULTS)/6_final.odb $@
	cp $(FLOW_TOP_REPAIR_RESULTS)/6_final.gds $(FLOW_TOP_BUILD)/repaired.gds
	cp $(FLOW_TOP_REPAIR_RESULTS)/6_final.v $(FLOW_TOP_BUILD)/repaired.v

# Picture of the die for the README from the repaired top
.PHONY: die-picture-repaired
die-picture-repaired: $(FLOW_TOP_BUILD)/repaired.odb $(FLOW_CHAIN_BUILD)/final.odb
	openroad -python -no_splash -exit $(FLOW_DIR)/../scripts/die_picture.py $< \
	  $(FLOW_BUILD)/top/orfs/reports/asap7/etdfe_top/repair/final_placement.webp.png \
	  $(FLOW_CHAIN_BUILD)/orfs/reports/asap7/etdfe_chain/base/final_placement.webp.png \
	  $(FLOW_DIR)/../doc/images/etdfe_top_final.png
