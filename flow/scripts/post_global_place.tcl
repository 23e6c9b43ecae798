# Scan chains by location, then the port buffers that buffer_ports leaves out
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
# The stitch edits the database directly, under the placement parasitics
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
