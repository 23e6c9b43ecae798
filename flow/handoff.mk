# Hand-off views of the routed block: GDS, the netlists and SPEF of the top and
# the partition, abstract, Liberty a mode and corner, and the constraints of
# each mode
FLOW_HANDOFF := $(FLOW_BUILD)/../handoff
FLOW_HANDOFF_MODES := func shift
FLOW_HANDOFF_CORNERS := slow typical fast
FLOW_HANDOFF_CHECK := $(FLOW_DIR)/../scripts/check_handoff.py
FLOW_HANDOFF_TIMING := $(FLOW_DIR)/../scripts/handoff_timing.tcl

# Cells and macros that a hand-off netlist may instantiate besides its own
# modules
FLOW_KIT_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)

.PHONY: handoff handoff-timing handoff-cases
handoff: $(FLOW_TOP_BUILD)/repaired.odb $(FLOW_CHAIN_BUILD)/final.odb
	$(foreach mode,$(FLOW_HANDOFF_MODES),$(foreach corner,$(FLOW_HANDOFF_CORNERS), \
	  $(call flow_orfs,top,run FLOW_VARIANT=repair RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(mode)_$(corner) HANDOFF_MODE=$(mode) CORNERS=$(corner) \
	  VIEWS_ARCS_TCL=$(FLOW_DIR)/top/axi_arcs.tcl) &&)) true
	$(foreach mode,$(FLOW_HANDOFF_MODES),$(call flow_orfs,top,run FLOW_VARIANT=repair RUN_SCRIPT=$(FLOW_DIR)/scripts/write_mode_sdc.tcl \
	  RUN_LOG_NAME_STEM=sdc_$(mode) HANDOFF_MODE=$(mode) CORNERS=slow) &&) true
	rm -rf $(FLOW_HANDOFF)
	mkdir -p $(FLOW_HANDOFF)
	cp $(FLOW_TOP_REPAIR_RESULTS)/6_final.gds $(FLOW_HANDOFF)/etdfe_top.gds
	cp $(FLOW_TOP_REPAIR_RESULTS)/6_final.v $(FLOW_HANDOFF)/etdfe_top.v
	cp $(FLOW_TOP_REPAIR_RESULTS)/6_final.spef $(FLOW_HANDOFF)/etdfe_top.spef
	cp $(FLOW_CHAIN_RESULTS)/6_final.v $(FLOW_HANDOFF)/etdfe_chain.v
	cp $(FLOW_CHAIN_RESULTS)/6_final.spef $(FLOW_HANDOFF)/etdfe_chain.spef
	cp $(FLOW_TOP_REPAIR_RESULTS)/etdfe_top.lef $(FLOW_HANDOFF)/
	cp $(foreach mode,$(FLOW_HANDOFF_MODES),$(foreach corner,$(FLOW_HANDOFF_CORNERS), \
	  $(FLOW_TOP_REPAIR_RESULTS)/etdfe_top_$(mode)_$(corner).lib)) $(FLOW_HANDOFF)/
	cp $(foreach mode,$(FLOW_HANDOFF_MODES),$(FLOW_TOP_REPAIR_RESULTS)/etdfe_top_$(mode).sdc) $(FLOW_HANDOFF)/
	cp $(FLOW_DIR)/../doc/bus_plan.rst $(FLOW_DIR)/../doc/integration.rst $(FLOW_HANDOFF)/
	python3 $(FLOW_HANDOFF_CHECK) $(FLOW_HANDOFF) --lef $(FLOW_KIT_LEFS)

# The AXI ports' timing in the functional views, read as the chip level reads
# them, against the specification's budgets
handoff-timing:
	$(foreach corner,$(FLOW_HANDOFF_CORNERS),HANDOFF=$(FLOW_HANDOFF) CORNER=$(corner) \
	  WORK=$(FLOW_BUILD)/../handoff-timing sta -no_splash -exit $(FLOW_HANDOFF_TIMING) &&) true

# The hand-off check must fail on each bad input, and for the reason named.
# Each case is a copy of a hand-off (HANDOFF_CASES_BASE) with one file
# replaced.
# $(1) case, $(2) file of the case, $(3) hand-off file it replaces, $(4) text
# the log must hold
HANDOFF_CASES_BASE ?= $(FLOW_HANDOFF)
HANDOFF_CASES_WORK ?= build/handoff-cases
HANDOFF_CASES := $(FLOW_DIR)/../tests/cases

define handoff_must_fail
	@rm -rf $(HANDOFF_CASES_WORK)/$(1)
	@mkdir -p $(HANDOFF_CASES_WORK)
	cp -r $(HANDOFF_CASES_BASE) $(HANDOFF_CASES_WORK)/$(1)
	cp $(HANDOFF_CASES)/$(strip $(2)) $(HANDOFF_CASES_WORK)/$(1)/$(strip $(3))
	@if python3 $(FLOW_HANDOFF_CHECK) $(HANDOFF_CASES_WORK)/$(1) --lef $(FLOW_KIT_LEFS) \
	  >$(HANDOFF_CASES_WORK)/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi
	@grep -q -- '$(strip $(4))' $(HANDOFF_CASES_WORK)/$(1).log || { echo "$(1): failed, but not with '$(strip $(4))'"; exit 1; }
	@echo "$(1): fails on its bad input as it must"
endef

handoff-cases:
	$(call handoff_must_fail,handoff_undefined_module,handoff_undefined_module.v,\
	  etdfe_chain.v,etdfe_chain.v: module booth_recode is defined nowhere)
	$(call handoff_must_fail,handoff_axi_no_hold,handoff_axi_no_hold.lib,\
	  etdfe_top_func_fast.lib,etdfe_top_func_fast.lib: s_axi_wvalid has no hold arc)
	$(call handoff_must_fail,handoff_aclk_self,handoff_aclk_self.lib,\
	  etdfe_top_shift_slow.lib,etdfe_top_shift_slow.lib: rising_edge arc of s_axi_aclk is related to s_axi_aclk)
	@rm -rf $(HANDOFF_CASES_WORK)/handoff_timing_no_hold
	@mkdir -p $(HANDOFF_CASES_WORK)
	cp -r $(HANDOFF_CASES_BASE) $(HANDOFF_CASES_WORK)/handoff_timing_no_hold
	cp $(HANDOFF_CASES)/handoff_axi_no_hold.lib $(HANDOFF_CASES_WORK)/handoff_timing_no_hold/etdfe_top_func_fast.lib
	@if HANDOFF=$(HANDOFF_CASES_WORK)/handoff_timing_no_hold CORNER=fast WORK=$(HANDOFF_CASES_WORK)/handoff_timing_work \
	  sta -no_splash -exit $(FLOW_HANDOFF_TIMING) >$(HANDOFF_CASES_WORK)/handoff_timing_no_hold.log 2>&1; then \
	  echo "handoff_timing_no_hold: passed a bad input"; exit 1; fi
	@grep -q -- 'without a path: s_axi_wvalid (min)' $(HANDOFF_CASES_WORK)/handoff_timing_no_hold.log || \
	  { echo "handoff_timing_no_hold: failed, but not for the missing hold arc"; exit 1; }
	@echo "handoff_timing_no_hold: fails on its bad input as it must"
