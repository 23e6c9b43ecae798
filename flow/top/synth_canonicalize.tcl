# Partition instances without parameters

# yosys-slang gives a black-boxed instance the generate variables of the
# module's body as parameters (etdfe_chain gets m), which no netlist reader
# accepts. The partition takes no parameter, so every one is dropped.
set cells [tee -q -s result.string dump t:etdfe_chain]
foreach name [lsort -unique [regexp -all -inline {parameter \\(\S+)} $cells]] {
  if {[string match "parameter*" $name]} continue
  setparam -unset $name t:etdfe_chain
}
