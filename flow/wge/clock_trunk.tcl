set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_L
set repeater_spacing 110

proc pin_x {pin} {
  return [ord::dbu_to_microns [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1]]
}

proc output_net {buffer} {
  return [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

# the SRAMs hang on the core tree after it is built, about 60 ps ahead of their registers; left on
# the clock net, the tree builder would balance them with the tile pins on its macro tree
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"] {
  disconnect_pin clk $pin
}

# the trunk runs in the middle row of the south strip
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= round($::env(STRIP_HEIGHT) * $dbu)} {
    lappend strip_rows [[$row getBBox] yMin]
  }
}
set trunk_y [ord::dbu_to_microns [lindex [lsort -integer -unique $strip_rows] [expr {[llength [lsort -unique $strip_rows]] / 2}]]]

# root buffers next to the clock pins
set clock_x [ord::dbu_to_microns [[[$block findBTerm clk] getBBox] xMax]]
set root [insert_buffer -net clk -buffer_cell $trunk_cell -location [list [expr {$clock_x + 2}] $trunk_y] \
  -buffer_name clk_root -net_name clk_root]
set control_x [ord::dbu_to_microns [[[$block findBTerm ctrl_clk] getBBox] xMax]]
set control_root [insert_buffer -net ctrl_clk -buffer_cell $trunk_cell \
  -location [list [expr {$control_x + 2}] $trunk_y] -buffer_name ctrl_clk_root -net_name ctrl_clk_root]

# the top region's own tree gets a tap of its own, so that its delay can be matched to the tiles'
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == wge_tile" *] -filter "name == clk"]
set tile_pins [lsort -real -index 0 [lmap pin $tile_pins {list [pin_x $pin] $pin}]]
set tile_pins [lmap entry $tile_pins {lindex $entry 1}]
set region_loads {}
foreach pin [get_pins -of_objects [output_net $root] -filter "direction == input"] {
  if {[lsearch -exact $tile_pins $pin] < 0} {
    lappend region_loads $pin
  }
}
set region [insert_buffer -net [output_net $root] -load_pins $region_loads -buffer_cell $trunk_cell \
  -location [list [expr {$clock_x + 4}] $trunk_y] -buffer_name clk_region -net_name clk_region]

# a binary tree over the tile clock pins; each node sits midway between its two halves, so every tap
# sees the same buffers and the same wire, and long spans get evenly spaced repeaters
proc trunk_branch {net pins} {
  global trunk_cell trunk_y repeater_spacing
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set from_x [pin_x $driver]
  set x [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins end]]) / 2}]
  set steps [expr {max(1, int(ceil(abs($x - $from_x) / $repeater_spacing)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set step_x [expr {$from_x + ($x - $from_x) * $step / $steps}]
    set buffer [insert_buffer -net $net -load_pins $pins -buffer_cell $trunk_cell -location [list $step_x $trunk_y] \
      -buffer_name clk_trunk -net_name clk_trunk]
    set net [output_net $buffer]
  }
  if {[llength $pins] > 1} {
    set half [expr {[llength $pins] / 2}]
    trunk_branch $net [lrange $pins 0 [expr {$half - 1}]]
    trunk_branch $net [lrange $pins $half end]
  }
}
trunk_branch [output_net $root] $tile_pins
