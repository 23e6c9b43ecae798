# etdfe_top partitions

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set height [ord::dbu_to_microns [[[ord::get_db] findMaster etdfe_chain] getHeight]]

# u_chain1 is mirrored about the x axis, so that both partitions present their
# inner edge to the spine between them
place_macro -macro_name u_chain1 -location [list $core_x0 $core_y0] -orientation MX
# One M4 pitch down, so that snapping to the tracks keeps u_chain0 in the core
place_macro -macro_name u_chain0 -location [list $core_x0 [expr {$core_y1 - $height - 0.048}]] \
  -orientation R0

foreach name {u_chain0 u_chain1} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "partition %s at %.3f %.3f %s" $name [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [$inst getOrient]]
}
