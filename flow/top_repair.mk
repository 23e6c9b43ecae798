# Last repair of the top on its routed result
#
# The flow's repair stage routes every net again after its rounds, so this
# stage repairs that result in rounds of one corner and one mode each
# (flow/top/repair_rounds.tcl):
#   1. SS, func: cells moved off a V1.S.2 marker, late clock branches taken
#      in (flow/top/clock_pull.tcl) and drivers of nets over the slew limit
#      sized up (flow/top/repair_clock.tcl);
#   then a route of the nets that round 1 changed, so that the later rounds
#   time the changed clock nets on extracted wires;
#   2. SS, func: setup and hold;
#   3. FF, func: hold;
#   4. FF, shift: hold;
#   5. SS, shift: hold;
#   then a route of the nets that the rounds changed.
#
# A delay buffer taken out of the tree leaves its loads on its input's net.
# On a placement estimate a 135 um net of that kind read about 30 ps faster
# at FF than routed, so the rounds after the first time those nets routed.
# The pull still keeps a buffer whose input net would span more than
# 160 um, which bounds the error of the estimate that it decides on. On the
# routed top delaybuf_25_core_clk, whose removal layout-15 made, merges
# nets of 154 um, and delaybuf_24_core_clk, ahead of it, 197 um.
#
# The first route also lays again the nets at the V1.S.2 markers of
# REPAIR_STRIP_POINTS, which the router does not check, and the scan enable
# nets of the solver's coefficient registers, on which the incremental route
# stopped with DRT-1231 (flow/top/strip_wires.tcl).
#
# The rounds read flow/top/repair_sdc.tcl, which leaves scan_en free in
# shift. Held at 1 it stops the clock at every clock gate in OpenSTA.
#
# The steps run flow/top/repair_eco.tcl, which is flow/scripts/eco.tcl with
# the parasitics estimated again after the fillers of a routed round's
# database are taken out (EST-0104 otherwise).
#
# Its database and final views are those of the ORFS variant "repair".

FLOW_TOP_REPAIR_RESULTS := $(FLOW_BUILD)/top/orfs/results/asap7/etdfe_top/repair
FLOW_TOP_REPAIR_FILES := $(FLOW_DIR)/top/repair_rounds.tcl $(FLOW_DIR)/top/clock_pull.tcl $(FLOW_DIR)/top/repair_clock.tcl \
  $(FLOW_DIR)/top/slew_eco.tcl $(FLOW_DIR)/top/strip_wires.tcl $(FLOW_DIR)/top/repair_sdc.tcl \
  $(FLOW_DIR)/top/eco_sdc.tcl $(FLOW_DIR)/top/repair_eco.tcl $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/top_repair.mk

# The cap is the session's arrival at SS. Flat sign-off read the latest
# register 8.2% later than the routed result of layout-15 (369.9 against
# 342.0 ps), and taking out the trunk's delay buffer after the pull put the
# top's registers about 7 ps later, so 316 ps here stands for the 350 ps
# limit.
FLOW_TOP_REPAIR := FLOW_VARIANT=repair ECO_INPUT=$(FLOW_TOP_BUILD)/eco.odb \
  ECO_SCRIPT=$(FLOW_DIR)/top/repair_eco.tcl \
  REPAIR_ROUNDS='{slow {} func clock} route {slow {setup hold} func} {fast hold func} {fast hold shift} {slow hold shift}' \
  ECO_CLOCK_TCL=$(FLOW_DIR)/top/repair_clock.tcl ECO_SDC_TCL=$(FLOW_DIR)/top/repair_sdc.tcl CLOCK_PULL_CAP=316 CLOCK_PULL_FLOOR=45 CLOCK_PULL_SPAN=160 \
  REPAIR_STRIP_SCRIPT=$(FLOW_DIR)/top/strip_wires.tcl REPAIR_STRIP_POINTS='318.55 79.01 89.81 97.37' \
  REPAIR_STRIP_PINS='u_engine/u_solver/g_coef*/SE' REPAIR_STRIP_REACH=0.3 \
  REPAIR_MOVE_CELLS='u_engine/u_solver/u_store/g_row[2].g_column[3].g_word.u_gate/u_gate 1 u_engine/u_solver/u_store/_09832_ 1' \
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
