# RTL of the level, the files its top module reaches. The top reads the
# partition's files too, since slang resolves a black box's instances.

export VERILOG_FILES := $(shell python3 $(FLOW_DIR)/scripts/rtl_files.py $(PROJECT_DIR)/rtl $(DESIGN_NAME))
