# etdfe_chain macros, R0 view

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set channel $::env(SRAM_CHANNEL)

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_width {master_name} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master_name] getWidth]]
}

proc master_height {master_name} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master_name] getHeight]]
}

set tables [instances_of fakeram7_256x34]
set captures [instances_of fakeram_256x64]
set delays [instances_of fakeregfile_64x64]
if {[llength $tables] != 8 || [llength $captures] != 1 || [llength $delays] != 1} {
  error "expected 8 fakeram7_256x34, 1 fakeram_256x64 and 1 fakeregfile_64x64, found\
    [llength $tables], [llength $captures] and [llength $delays]"
}

# Capture buffer, turned MY so that its pins face the east channel, which it
# shares with the east ports' buffers
set table_width [master_width fakeram7_256x34]
set capture_width [master_width fakeram_256x64]
set x [expr {$core_x1 - $channel - $capture_width}]
place_macro -macro_name [lindex $captures 0] -location [list $x $core_y0] -orientation MY
set channels [list [list [expr {$core_x1 - $channel}] $core_x1]]

# Table pairs from the east. Set 0 and set 1 of one bank (g_table[bank] and
# g_table[4 + bank]) face one channel, since the engine writes both from one port.
set pairs {}
foreach name $tables {
  regexp {g_table\\?\[(\d+)\\?\]} $name -> index
  dict set by_index $index $name
}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend pairs [dict get $by_index $bank] [dict get $by_index [expr {$bank + 4}]]
}
foreach {east_name west_name} $pairs {
  set x [expr {$x - $table_width}]
  place_macro -macro_name $east_name -location [list $x $core_y0] -orientation R0
  lappend channels [list [expr {$x - $channel}] $x]
  set x [expr {$x - $channel - $table_width}]
  place_macro -macro_name $west_name -location [list $x $core_y0] -orientation MY
}

# I/Q delay memory, one M4 pitch down so that snapping to the tracks keeps it
# inside the core
set delay_height [master_height fakeregfile_64x64]
set delay_x [expr {$core_x0 + ($core_x1 - $core_x0) / 4}]
place_macro -macro_name [lindex $delays 0] \
  -location [list $delay_x [expr {$core_y1 - $delay_height - 0.048}]] -orientation R0

# Soft blockages keep global placement out of the pair channels, which it would
# fill with logic that chokes their mouths. Only the hold buffers of the SRAM
# pins land there.
set table_height [master_height fakeram7_256x34]
foreach span [lrange $channels 1 end] {
  lassign $span left right
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_y0] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$core_y0 + $table_height}]]]
  $blockage setSoft
}

foreach inst [concat $captures $tables $delays] {
  set placed [$block findInst $inst]
  lassign [$placed getLocation] lx ly
  puts [format "macro %-40s %-18s %9.3f %8.3f %s" $inst [[$placed getMaster] getName] \
    [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly] [$placed getOrient]]
}
