# Flat timing, clock insertion and utilization, measured from sign-off's outputs and the final databases

MEASURE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
OPENROAD ?= openroad

MEASURE_TOP ?= build/signoff/etdfe_top
MEASURE_CHAIN ?= build/signoff/etdfe_chain
MEASURE_TOP_ODB ?= build/flow/top/repaired.odb
MEASURE_CHAIN_ODB ?= build/flow/chain/final.odb
MEASURE_THREADS ?= 4
MEASURE_CASES := $(MEASURE_DIR)/../tests/cases

.PHONY: measure flat-timing clock-insertion utilization measure-cases

measure: flat-timing clock-insertion utilization

flat-timing:
	$(PYTHON) $(MEASURE_DIR)/flat_timing.py --top $(MEASURE_TOP) --chain $(MEASURE_CHAIN) \
	  --threads $(MEASURE_THREADS) --work build/measure/flat_timing

clock-insertion:
	$(PYTHON) $(MEASURE_DIR)/clock_insertion.py --top $(MEASURE_TOP) --chain $(MEASURE_CHAIN) \
	  --threads $(MEASURE_THREADS) --work build/measure/clock_insertion

utilization:
	$(OPENROAD) -python -no_splash -exit $(MEASURE_DIR)/utilization.py --top $(MEASURE_TOP_ODB) --chain $(MEASURE_CHAIN_ODB)

# Each measurement must fail on its bad input, and for the reason named
# $(1) name, $(2) command, $(3) text the log must hold
define measure_must_fail
	@mkdir -p build/measure/cases
	@if $(2) >build/measure/cases/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi
	@grep -q -- '$(3)' build/measure/cases/$(1).log || { echo "$(1): failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): fails on its bad input as it must"
endef

# The top's SPEF with the net into the divider's clock buffer renamed, so that it matches no net
build/measure/cases/measure_renamed_%.spef: $(MEASURE_TOP)/parasitics/%.spef
	@mkdir -p $(@D)
	sed 's|^\(\*[0-9]* u_divider/divided\)$$|\1_renamed|' $< >$@.tmp
	grep -q 'u_divider/divided_renamed$$' $@.tmp
	mv $@.tmp $@

measure-cases: build/measure/cases/measure_renamed_SS.spef build/measure/cases/measure_renamed_FF.spef
	$(call measure_must_fail,flat-timing,$(PYTHON) $(MEASURE_DIR)/flat_timing.py --top $(MEASURE_TOP) \
	  --chain $(MEASURE_CHAIN) --top-spef $(MEASURE_CASES)/measure_truncated.spef --modes func --threads $(MEASURE_THREADS) \
	  --work build/measure/cases/flat_timing,measure_truncated.spef line)
	$(call measure_must_fail,flat-timing-renamed,$(PYTHON) $(MEASURE_DIR)/flat_timing.py --top $(MEASURE_TOP) \
	  --chain $(MEASURE_CHAIN) --top-spef build/measure/cases/measure_renamed_CORNER.spef --modes func \
	  --threads $(MEASURE_THREADS) --work build/measure/cases/flat_timing_renamed,net u_divider/divided_renamed not found)
	$(call measure_must_fail,clock-insertion,$(PYTHON) $(MEASURE_DIR)/clock_insertion.py --top $(MEASURE_TOP) \
	  --chain $(MEASURE_CHAIN) --chain-netlist $(MEASURE_CASES)/measure_chain_ports_only.v --threads $(MEASURE_THREADS) \
	  --work build/measure/cases/clock_insertion,not a linked etdfe_chain)
	$(call measure_must_fail,utilization,$(OPENROAD) -python -no_splash -exit $(MEASURE_DIR)/utilization.py \
	  --top $(MEASURE_TOP_ODB) --chain $(MEASURE_CASES)/measure_slvt_heavy_chain.def,chain SLVT share)
