# Resistance of M8 and M9, which the platform leaves out, as the extraction
# rules give it. Without it the drop analysis of the final report stops.
set tech [[ord::get_db] getTech]
[$tech findLayer M8] setResistance 0.0084
[$tech findLayer M9] setResistance 0.0089

# The clock trunk and balance scripts name each new net after its buffer. A
# net and an instance may share a name in the database but not in a Verilog
# module, where simulators reject the netlist, so such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[llength [$net getBTerms]] || [$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL"} {
    error "final_rc: cannot rename net $name, $new_name exists"
  }
  $net rename $new_name
  incr renamed
}
puts "Final: $renamed nets renamed apart from instances of the same name"
