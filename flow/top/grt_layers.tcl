# Global routing capacity by layer

# The top's logic sits in the spine and the east column, where the stock
# quarter off every layer left M2 and M3 about half used and M6 and M7 a
# tenth (run layout-3). Less of M2 and M3 for the global router moves long
# wires up and leaves room for pin access below.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
