# OpenROAD-flow-scripts stages of etdfe_chain and etdfe_top

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD := $(abspath $(FLOW_DIR)/../build/flow)
FLOW_HOME ?= /opt/orfs/flow

# Placement and repair results depend on the thread count, so it is fixed
# for each level. The top's detailed route takes most of a build, so it gets
# more threads.
FLOW_CORES_chain := 8
FLOW_CORES_top := 12

# The platform's list is replaced on the command line, where it wins. DFFHQx4
# has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis leaves SLVT to the repair steps, because mapping with all three
# flavours gave 44% SLVT cells, over the 32% allowed
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
  NUM_CORES=$(FLOW_CORES_$(1)) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(2)
flow_results = $(FLOW_BUILD)/$(1)/orfs/results/asap7/etdfe_$(1)/base
flow_dump = $(FLOW_BUILD)/$(1)/orfs/objects/asap7/etdfe_$(1)/base/vars.sh

# A stage runs again only when the content of its inputs changes. Its stamp is
# rewritten only then, and make compares the stamp's date.
# $(1) level, $(2) ORFS stage, $(3) --own or nothing, $(4) further inputs,
# $(5) settings of this stage alone
define flow_stamp
	@mkdir -p $(@D)
	@$(call flow_orfs,$(1),vars $(5)) >/dev/null
	@python3 $(FLOW_DIR)/scripts/stage_stamp.py --dump $(call flow_dump,$(1)) --stage $(2) $(3) \
	  --config $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/sources.mk --stamp $@ $(4)
endef

# Scripts that the placement hook sources, which no setting names
FLOW_PLACE_SCRIPTS := $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/scripts/port_buffers.tcl

.PHONY: flow-stamps-always
flow-stamps-always:

# etdfe_chain

FLOW_CHAIN_BUILD := $(FLOW_BUILD)/chain
FLOW_CHAIN_RESULTS := $(call flow_results,chain)
FLOW_CHAIN_VIEWS := $(FLOW_CHAIN_BUILD)/views

.PHONY: chain-synth chain-floorplan chain-place chain-views chain-check
chain-synth: $(FLOW_CHAIN_BUILD)/synth.v
chain-floorplan: $(FLOW_CHAIN_BUILD)/floorplan.odb
chain-place: $(FLOW_CHAIN_BUILD)/placed.odb
chain-views: $(FLOW_CHAIN_VIEWS)/etdfe_chain.lef

$(FLOW_CHAIN_BUILD)/synth.stamp: flow-stamps-always
	$(call flow_stamp,chain,synth,,,DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)')

$(FLOW_CHAIN_BUILD)/synth.v: $(FLOW_CHAIN_BUILD)/synth.stamp
	$(call flow_orfs,chain,do-yosys-canonicalize do-yosys DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)')
	cp $(FLOW_CHAIN_RESULTS)/1_2_yosys.v $@

$(FLOW_CHAIN_BUILD)/floorplan.stamp: $(FLOW_CHAIN_BUILD)/synth.v flow-stamps-always
	$(call flow_stamp,chain,floorplan,--own,$< $(FLOW_DIR)/scripts/pin_groups.tcl)

$(FLOW_CHAIN_BUILD)/floorplan.odb: $(FLOW_CHAIN_BUILD)/floorplan.stamp
	$(call flow_orfs,chain,do-1_synth do-floorplan)
	cp $(FLOW_CHAIN_RESULTS)/2_floorplan.odb $@

$(FLOW_CHAIN_BUILD)/placed.stamp: $(FLOW_CHAIN_BUILD)/floorplan.odb flow-stamps-always
	$(call flow_stamp,chain,place,--own,$< $(FLOW_PLACE_SCRIPTS))

$(FLOW_CHAIN_BUILD)/placed.odb: $(FLOW_CHAIN_BUILD)/placed.stamp
	$(call flow_orfs,chain,do-place)
	cp $(FLOW_CHAIN_RESULTS)/3_place.odb $@
	cp $(FLOW_CHAIN_RESULTS)/3_place.sdc $(FLOW_CHAIN_BUILD)/placed.sdc

# Abstract and timing views of the routed block for the top, one session a
# corner. With several corners loaded, the fast view would get the slow
# clock-to-output.
$(FLOW_CHAIN_BUILD)/views.stamp: $(FLOW_CHAIN_BUILD)/final.odb flow-stamps-always
	$(call flow_stamp,chain,generate_abstract,--own,$< $(FLOW_DIR)/scripts/write_views.tcl)

$(FLOW_CHAIN_VIEWS)/etdfe_chain.lef: $(FLOW_CHAIN_BUILD)/views.stamp
	$(foreach corner,slow typical fast,$(call flow_orfs,chain,run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner)) &&) true
	mkdir -p $(FLOW_CHAIN_VIEWS)
	cp $(foreach corner,slow typical fast,$(FLOW_CHAIN_RESULTS)/etdfe_chain_$(corner).lib) $(FLOW_CHAIN_VIEWS)/
	cp $(FLOW_CHAIN_RESULTS)/etdfe_chain.lef $@
	cp $(FLOW_CHAIN_BUILD)/final.gds $(FLOW_CHAIN_VIEWS)/etdfe_chain.gds

chain-check: $(FLOW_CHAIN_BUILD)/placed.odb
	openroad -python -no_splash -exit $(FLOW_DIR)/../scripts/check_floorplan.py chain $<

# etdfe_top

FLOW_TOP_BUILD := $(FLOW_BUILD)/top
FLOW_TOP_RESULTS := $(call flow_results,top)

.PHONY: top-synth top-floorplan top-place top-check
top-synth: $(FLOW_TOP_BUILD)/synth.v
top-floorplan: $(FLOW_TOP_BUILD)/floorplan.odb
top-place: $(FLOW_TOP_BUILD)/placed.odb

$(FLOW_TOP_BUILD)/synth.stamp: flow-stamps-always
	$(call flow_stamp,top,synth,,,DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)')

$(FLOW_TOP_BUILD)/synth.v: $(FLOW_TOP_BUILD)/synth.stamp
	$(call flow_orfs,top,do-yosys-canonicalize do-yosys DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)')
	cp $(FLOW_TOP_RESULTS)/1_2_yosys.v $@

$(FLOW_TOP_BUILD)/floorplan.stamp: $(FLOW_TOP_BUILD)/synth.v $(FLOW_CHAIN_VIEWS)/etdfe_chain.lef flow-stamps-always
	$(call flow_stamp,top,floorplan,--own,$< $(FLOW_DIR)/scripts/pin_groups.tcl)

$(FLOW_TOP_BUILD)/floorplan.odb: $(FLOW_TOP_BUILD)/floorplan.stamp
	$(call flow_orfs,top,do-1_synth do-floorplan)
	cp $(FLOW_TOP_RESULTS)/2_floorplan.odb $@

$(FLOW_TOP_BUILD)/placed.stamp: $(FLOW_TOP_BUILD)/floorplan.odb flow-stamps-always
	$(call flow_stamp,top,place,--own,$< $(FLOW_PLACE_SCRIPTS))

$(FLOW_TOP_BUILD)/placed.odb: $(FLOW_TOP_BUILD)/placed.stamp
	$(call flow_orfs,top,do-place)
	cp $(FLOW_TOP_RESULTS)/3_place.odb $@
	cp $(FLOW_TOP_RESULTS)/3_place.sdc $(FLOW_TOP_BUILD)/placed.sdc

# Supply feed points for sign-off, from the grid of the floorplan
.PHONY: top-power-sources
top-power-sources: $(FLOW_TOP_BUILD)/floorplan.odb
	openroad -python -no_splash -exit $(FLOW_DIR)/top/bump_sources.py $< 2>/dev/null \
	  | sed -n '/^# Generated/,$$p' > $(FLOW_DIR)/../signoff/etdfe_top.power.toml

top-check: $(FLOW_TOP_BUILD)/placed.odb $(FLOW_CHAIN_BUILD)/placed.odb
	openroad -python -no_splash -exit $(FLOW_DIR)/../scripts/check_floorplan.py top $^

# Repair settings that only the repair stage reads. They stay out of the
# level's config.mk, because every setting there reruns the level from its
# floorplan. The top routes every net again after its repair rounds, since
# its incremental route stopped on DRT-1231 in every try (layout-9 and
# layout-10), and then swaps buffers to SLVT on paths short of setup.
FLOW_ECO_top := ECO_ROUTE=whole ECO_SWAP_MODE=func ECO_SWAP_METHOD=repair ECO_SWAP_SETUP_MARGIN=5 ECO_SWAP_HOLD_MARGIN=10

# The top's clock tree is changed on the routed database ahead of the
# repair rounds (flow/top/clock_eco.tcl). The cap is the stage's own arrival
# at SS, which sign-off's 5% OCV and extraction put about 7% later, so
# 312 ps here stands for about 334 ps against the 350 ps limit.
FLOW_ECO_top += ECO_CLOCK_TCL=$(FLOW_DIR)/top/clock_eco.tcl CLOCK_ECO_CAP=312 CLOCK_ECO_FLOOR=30 \
  CLOCK_ECO_REACH=50 CLOCK_ECO_WIRE_DELAY=0.2 ECO_CLOCK_WIRE_LAYER=M5
FLOW_ECO_FILES_top := $(FLOW_DIR)/top/clock_eco.tcl

# The nets that the clock changes touch keep placement estimates until the
# route after the last round, so the fast round sees their clocks only
# roughly. In layout-12 three paths behind moved branches came out 19 ps
# short of what that round expected, and the margin there grows from 10 to
# 15 ps. The clock nets are now estimated on M5 (ECO_CLOCK_WIRE_LAYER), which
# should leave a smaller error.
FLOW_ECO_top += HOLD_SLACK_MARGIN=15

# Clock tree, routing, repair, fill and GDS, the same at both levels.
# $(1) level, $(2) the database that the final stage reads: eco, or route to
# leave the repair out
define flow_back_end
$(FLOW_BUILD)/$(1)/cts.stamp: $(FLOW_BUILD)/$(1)/placed.odb flow-stamps-always
	$$(call flow_stamp,$(1),cts,--own,$$<)

$(FLOW_BUILD)/$(1)/cts.odb: $(FLOW_BUILD)/$(1)/cts.stamp
	$$(call flow_orfs,$(1),do-cts)
	cp $$(call flow_results,$(1))/4_cts.odb $$@

$(FLOW_BUILD)/$(1)/grt.stamp: $(FLOW_BUILD)/$(1)/cts.odb flow-stamps-always
	$$(call flow_stamp,$(1),grt,--own,$$<)

$(FLOW_BUILD)/$(1)/grt.odb: $(FLOW_BUILD)/$(1)/grt.stamp
	$$(call flow_orfs,$(1),do-grt)
	cp $$(call flow_results,$(1))/5_1_grt.odb $$@

$(FLOW_BUILD)/$(1)/route.stamp: $(FLOW_BUILD)/$(1)/grt.odb flow-stamps-always
	$$(call flow_stamp,$(1),route,--own,$$<)

$(FLOW_BUILD)/$(1)/route.odb: $(FLOW_BUILD)/$(1)/route.stamp
	$$(call flow_orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $$(call flow_results,$(1))/5_route.odb $$@

# Repair after routing, with extracted parasitics, on a copy of the routed
# database. It writes 5_route.odb and 5_route.sdc again for the final stage.
$(FLOW_BUILD)/$(1)/eco.stamp: $(FLOW_BUILD)/$(1)/route.odb flow-stamps-always
	$$(call flow_stamp,$(1),route,--own,$$< $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/flow.mk $(FLOW_ECO_FILES_$(1)))

$(FLOW_BUILD)/$(1)/eco.odb: $(FLOW_BUILD)/$(1)/eco.stamp
	$$(call flow_orfs,$(1),run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(FLOW_BUILD)/$(1)/route.odb $(FLOW_ECO_$(1)))
	cp $$(call flow_results,$(1))/5_route.odb $$@

$(FLOW_BUILD)/$(1)/final.stamp: $(FLOW_BUILD)/$(1)/$(2).odb flow-stamps-always
	$$(call flow_stamp,$(1),final,--own,$$<)

$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/final.stamp
	$$(call flow_orfs,$(1),do-finish do-gds)
	cp $$(call flow_results,$(1))/6_final.odb $$@
	cp $$(call flow_results,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/final.gds
	cp $$(call flow_results,$(1))/6_final.v $(FLOW_BUILD)/$(1)/final.v

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final
$(1)-cts: $(FLOW_BUILD)/$(1)/cts.odb
$(1)-grt: $(FLOW_BUILD)/$(1)/grt.odb
$(1)-route: $(FLOW_BUILD)/$(1)/route.odb
$(1)-eco: $(FLOW_BUILD)/$(1)/eco.odb
$(1)-final: $(FLOW_BUILD)/$(1)/final.odb
endef

$(eval $(call flow_back_end,chain,eco))
$(eval $(call flow_back_end,top,eco))

# Setup at SS on the placed databases
.PHONY: chain-timing top-timing
chain-timing: $(FLOW_CHAIN_BUILD)/placed.odb
	$(call flow_orfs,chain,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_slow CORNERS=slow)

top-timing: $(FLOW_TOP_BUILD)/placed.odb
	$(call flow_orfs,top,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_slow CORNERS=slow)

# Picture of the die for the README: the top's placement with the
# partition's own picture in each copy
.PHONY: die-picture
die-picture: $(FLOW_TOP_BUILD)/final.odb $(FLOW_CHAIN_BUILD)/final.odb
	openroad -python -no_splash -exit $(FLOW_DIR)/../scripts/die_picture.py $< \
	  $(FLOW_TOP_BUILD)/orfs/reports/asap7/etdfe_top/base/final_placement.webp.png \
	  $(FLOW_CHAIN_BUILD)/orfs/reports/asap7/etdfe_chain/base/final_placement.webp.png \
	  $(FLOW_DIR)/../doc/images/etdfe_top_final.png
