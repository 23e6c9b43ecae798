# Global routing capacity by layer

# East-west wires into the SRAM row cross the 15 um strip above it on M4
# and M6, where a few global cells stayed one track over after 50 extra
# iterations, and the incremental route after repair then stops. M4 to M7
# get the capacity of a 0.15 adjustment, and M2 and M3 keep the stock 0.25.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
