# Scan shift simulation of the final netlists

SCAN_SHIFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_SHIFT_BUILD := $(SCAN_SHIFT_ROOT)/build/scanshift
SCAN_SHIFT_CHAIN_NETLIST ?= $(SCAN_SHIFT_ROOT)/build/flow/chain/final.v
SCAN_SHIFT_TOP_NETLIST ?= $(SCAN_SHIFT_ROOT)/build/flow/top/repaired.v
scan_shift = python3 $(SCAN_SHIFT_ROOT)/scripts/scan_shift.py

.PHONY: scan-shift-chain scan-shift-top scan-shift-bad

scan-shift-chain:
	$(scan_shift) --level chain --netlist $(SCAN_SHIFT_CHAIN_NETLIST) --out $(SCAN_SHIFT_BUILD)/chain

scan-shift-top:
	$(scan_shift) --level top --netlist $(SCAN_SHIFT_TOP_NETLIST) --partition $(SCAN_SHIFT_CHAIN_NETLIST) \
	  --out $(SCAN_SHIFT_BUILD)/top

# The partition with the SI nets of two flops swapped, and with SE of one flop
# tied low, must both fail
scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT_BUILD)/bad
	python3 $(SCAN_SHIFT_ROOT)/tests/cases/scan_shift_fault.py $(SCAN_SHIFT_CHAIN_NETLIST) \
	  $(SCAN_SHIFT_BUILD)/bad/swapped.v --swap
	! $(scan_shift) --level chain --netlist $(SCAN_SHIFT_BUILD)/bad/swapped.v \
	  --out $(SCAN_SHIFT_BUILD)/bad/swapped > $(SCAN_SHIFT_BUILD)/bad/swapped.log
	grep -E 'FAIL ends at scan_out' $(SCAN_SHIFT_BUILD)/bad/swapped.log
	python3 $(SCAN_SHIFT_ROOT)/tests/cases/scan_shift_fault.py $(SCAN_SHIFT_CHAIN_NETLIST) \
	  $(SCAN_SHIFT_BUILD)/bad/se_low.v --tie-se
	! $(scan_shift) --level chain --netlist $(SCAN_SHIFT_BUILD)/bad/se_low.v \
	  --out $(SCAN_SHIFT_BUILD)/bad/se_low > $(SCAN_SHIFT_BUILD)/bad/se_low.log
	grep -E 'FAIL [0-9]+ of [0-9]+ samples' $(SCAN_SHIFT_BUILD)/bad/se_low.log
