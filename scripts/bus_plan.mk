# Bus plan against the routed databases of both levels

BUS_PLAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUS_PLAN_BUILD := $(BUS_PLAN_ROOT)/build/busplan
BUS_PLAN_RUN ?= routed
# Extra arguments, such as --db chain=PATH --allow-unrouted for a trial on placed copies
BUS_PLAN_ARGS ?=
bus_plan = openroad -python -no_splash -exit $(BUS_PLAN_ROOT)/scripts/bus_plan.py $(BUS_PLAN_ARGS)

.PHONY: bus-plan bus-plan-doc bus-plan-bad

bus-plan:
	@mkdir -p $(BUS_PLAN_BUILD)
	$(bus_plan) --json $(BUS_PLAN_BUILD)/$(BUS_PLAN_RUN).json

bus-plan-doc:
	@mkdir -p $(BUS_PLAN_BUILD)
	$(bus_plan) --json $(BUS_PLAN_BUILD)/$(BUS_PLAN_RUN).json --run $(BUS_PLAN_RUN) \
	  --doc $(BUS_PLAN_ROOT)/doc/bus_plan.rst

# The plan with one wrong station count must fail on that count
bus-plan-bad:
	@mkdir -p $(BUS_PLAN_BUILD)
	! $(bus_plan) --plan $(BUS_PLAN_ROOT)/tests/cases/bus_plan_wrong_stations.toml \
	  > $(BUS_PLAN_BUILD)/wrong_stations.log 2>&1
	grep '^FAIL  chain.iq_to_delay_memory: stations 7, plan 6$$' $(BUS_PLAN_BUILD)/wrong_stations.log
