set block [ord::get_db_block]
# the ports' own buffers stay beside their pins through the legalisations that follow
source $::env(FLOW_COMMON)/port_buffers.tcl
lock_port_buffers
set dbu [$block getDbUnitsPerMicron]

# the trunk runs the length of the engine, and SLVT buffers take about 80 ps off it at the slow corner
set ::trunk_cell BUFx12f_ASAP7_75t_SL
set ::repeater_spacing 130

proc pin_x {pin} {
  return [ord::dbu_to_microns [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1]]
}

proc output_net {buffer} {
  return [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

# repeaters in front of a load pin at the given places along a lane of the strip, in the order the
# clock passes them
proc repeaters {pin places {y ""}} {
  if {$y eq ""} {
    set y $::trunk_y
  }
  foreach x $places {
    insert_buffer -load_pins $pin -buffer_cell $::trunk_cell -location [list $x $y] \
      -buffer_name clk_trunk -net_name clk_trunk
  }
}

# the SRAMs hang on the core tree once it is built, about 60 ps ahead of their registers; left on the
# clock net, the tree builder would balance them with the tile pins on its macro tree
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"] {
  disconnect_pin clk $pin
}

# the strip's rows, and the power straps that cross it
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= round($::env(STRIP_HEIGHT) * $dbu)} {
    lappend strip_rows [[$row getBBox] yMin]
  }
}
set ::strip_rows [lsort -integer -unique $strip_rows]
set ::row_height [expr {[lindex $::strip_rows 1] - [lindex $::strip_rows 0]}]

proc strap_boxes {layer} {
  set boxes {}
  foreach name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}
set ::m6_straps [strap_boxes M6]
set ::m7_straps [strap_boxes M7]

# Four trunks run side by side between the region tap and the turning point: the core clock out to
# the tiles and back to the region tap, and the control clock out and back. Each takes three tracks a
# layer at its double spacing, and the lanes keep them four or more rows (over 1 um, two gcells)
# apart. Global routing dropped the trunk rule (GRT-0273) on the core clock's first trunk net in
# run release-1.2-12 and in five experiments on its placement, each time at its first repeater, which
# legalisation had put one row above the strip's middle row: there the M6 straps (VSS and VDD, 2.83
# to 3.50 um) cross the M7 straps of x = 132.8 to 134.3 um, and the net asked more than the gcell
# could give on any layer (usage 200 against 15 to 21), with no cell within 1 um of the buffer in
# the last one. The core clock's way out therefore runs two rows below the middle row, clear of the
# M6 straps, and the trunk buffers are kept off the M7 straps (below).
proc lane_y {rows} {
  set y [lindex $::strip_rows [expr {[llength $::strip_rows] / 2 + $rows}]]
  foreach box $::m6_straps {
    if {[lindex $box 1] < $y + $::row_height && [lindex $box 3] > $y} {
      utl::error FLW 928 "trunk lane at [ord::dbu_to_microns $y] um lies under an M6 strap"
    }
  }
  return [ord::dbu_to_microns $y]
}
set ::trunk_y [lane_y -2]
set region_y [lane_y -6]
set control_y [lane_y 4]
set control_back_y [lane_y 7]

# tile clock pins from west to east; the top's own trees start just west of tile 0's
set tile_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == wge_tile" *] -filter "name == clk"] {
  lappend tile_pins [list [pin_x $pin] $pin]
}
set tile_pins [lmap entry [lsort -real -index 0 $tile_pins] {lindex $entry 1}]
set region_x [expr {[pin_x [lindex $tile_pins 0]] - 4}]

# The two clock roots stand just east of the west edge's port buffers. The edge carries some 130
# ports at 48 nm pitch in the strip's 5 um, and their buffers, locked beside the pins, fill its first
# 4.7 um. With the roots 2 um from their pins, among those buffers, global routing of run
# release-1.2-12 overflowed three gcells beside them (ctrl_clk alone asking 200 tracks against 17 to
# 20) and dropped the trunk rule on ctrl_clk and clk_root4304 (GRT-0273)
set west_field 0
foreach term [$block getBTerms] {
  if {[[$term getBBox] xMin] == 0} {
    set buffer [port_buffer_of $term]
    if {$buffer ne "NULL"} {
      set west_field [expr {max($west_field, [[$buffer getBBox] xMax])}]
    }
  }
}
set ::root_x [expr {[ord::dbu_to_microns $west_field] + 2}]
utl::info FLW 918 "clock roots at x = $::root_x um, 2 um east of the west edge's port buffers"

# core clock root, and the tap of the top's core tree, which takes every sink but the tiles
set root [insert_buffer -net clk -buffer_cell $::trunk_cell -location [list $::root_x $::trunk_y] \
  -buffer_name clk_root -net_name clk_root]
set region_loads {}
foreach pin [get_pins -of_objects [output_net $root] -filter "direction == input"] {
  if {[lsearch -exact $tile_pins $pin] < 0} {
    lappend region_loads $pin
  }
}
set region [insert_buffer -load_pins $region_loads -buffer_cell $::trunk_cell -location [list $region_x $region_y] \
  -buffer_name clk_region -net_name clk_region]

# the last buffer ahead of each tile stands in the channel west of the tile's clock pin, which lies
# at the tile's south-west corner. Below the pin itself the tile leaves no vertical track, and global
# routing of run top-route-4 overflowed there
set ::leaf_offset 2.0

# a binary tree over the tile clock pins; each node sits midway between its two halves, so every tap
# sees the same buffers and the same wire, and long spans get evenly spaced repeaters
proc trunk_branch {net pins} {
  set from_x [pin_x [get_pins -of_objects $net -filter "direction == output"]]
  set x [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins end]]) / 2}]
  set steps [expr {max(1, int(ceil(abs($x - $from_x) / $::repeater_spacing)))}]
  if {[llength $pins] == 1} {
    set x [expr {$x - $::leaf_offset}]
  }
  for {set step 1} {$step <= $steps} {incr step} {
    set step_x [expr {$from_x + ($x - $from_x) * $step / $steps}]
    set buffer [insert_buffer -load_pins $pins -buffer_cell $::trunk_cell -location [list $step_x $::trunk_y] \
      -buffer_name clk_trunk -net_name clk_trunk]
  }
  if {[llength $pins] > 1} {
    set half [expr {[llength $pins] / 2}]
    trunk_branch [output_net $buffer] [lrange $pins 0 [expr {$half - 1}]]
    trunk_branch [output_net $buffer] [lrange $pins $half end]
  }
  return $buffer
}
set center [trunk_branch [output_net $root] $tile_pins]
[sta::sta_to_db_inst $center] rename clk_center
set center_pin [get_pins -of_objects $center -filter "direction == input"]
set center_x [pin_x $center_pin]

# the region tap is a ninth branch of the trunk, taken where the trunk's last repeater ahead of the
# centre node drives and run back west with the same repeaters: its clock then crosses about as much
# wire as the tiles', whose delay stays put at the fast corner while the cells' shrinks, so the two
# keep pace at every corner. Going on to the centre node first cost the top's registers some 100 ps
# of routed delay and so a delay chain in front of the tiles
set region_pin [get_pins -of_objects $region -filter "direction == input"]
set feed [get_nets -of_objects $center_pin]
set feed_x [pin_x [get_pins -of_objects $feed -filter "direction == output"]]
disconnect_pin [output_net $root] $region_pin
connect_pin $feed $region_pin
set steps [expr {int(ceil(($feed_x - $region_x) / $::repeater_spacing))}]
set places {}
for {set step 1} {$step < $steps} {incr step} {
  lappend places [expr {$feed_x - ($feed_x - $region_x) * $step / $steps}]
}
if {[llength $places]} {
  repeaters $region_pin $places $region_y
}

# the control clock runs the same way, out to the same turning point and back to a tap of its own
# beside the region tap; the crossings between the two clocks then see the same wire on both sides and
# keep their relation at every corner. It runs on lanes of its own (above), and its buffers stand
# 3 um east of the core clock's, so that no two clocks' buffers share a column of gcells: at the same
# places legalisation had stacked each pair on adjacent rows
set ::control_offset 3.0
set control [insert_buffer -net ctrl_clk -buffer_cell $::trunk_cell \
  -location [list [expr {$region_x + $::control_offset}] $control_back_y] -buffer_name ctrl_clk_tap -net_name ctrl_clk_tap]
set control_pin [get_pins -of_objects $control -filter "direction == input"]
set places {}
set steps [expr {int(ceil(($feed_x - $::root_x) / $::repeater_spacing))}]
for {set step 0} {$step <= $steps} {incr step} {
  lappend places [expr {$::root_x + ($feed_x - $::root_x) * $step / $steps + $::control_offset}]
}
repeaters $control_pin $places $control_y
set places {}
set steps [expr {int(ceil(($feed_x - $region_x) / $::repeater_spacing))}]
for {set step 1} {$step < $steps} {incr step} {
  lappend places [expr {$feed_x - ($feed_x - $region_x) * $step / $steps + $::control_offset}]
}
repeaters $control_pin $places $control_back_y

# the tree builder leaves alone any net that a buffer from timing repair drives, so the two tap
# buffers are marked as netlist cells
foreach buffer [list $region $control] {
  [sta::sta_to_db_inst $buffer] setSourceType NETLIST
}

# the stock step builds trees below the two taps and the clock gates only; without the list it would
# buffer the trunk again
set tree_nets [list [output_net $region] [output_net $control]]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend tree_nets [output_net $gate]
}
set tree_names [join [lmap net $tree_nets {[sta::sta_to_db_net $net] getName}]]

# the trunk's long nets at double spacing from M4 up, at the minimum width. The layers' width table
# allows 32 nm and then 160 nm on M6 and M7, and the short jogs that the router draws between vias on a
# wider rule break it. The short nets from the last buffer into each tile keep the default rule, as do
# the two port nets: they run 7 um from their pins to the roots across the port buffers' field,
# whose stubs take every M4 track there
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets {}
foreach cell [get_cells {clk_root* clk_trunk* clk_center ctrl_clk_tap* clk_region*}] {
  foreach pin [get_pins -of_objects $cell] {
    lappend trunk_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
foreach net [lsort -unique $trunk_nets] {
  if {$net in $tree_names || [llength [[sta::sta_to_db_net [get_nets $net]] getBTerms]]} {
    continue
  }
  set tile_load 0
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {[lsearch -exact $tile_pins $pin] >= 0} {
      set tile_load 1
    }
  }
  if {$tile_load} {
    continue
  }
  assign_ndr -ndr clock_trunk -net $net
}

# Each trunk buffer stands clear of the M7 straps, by 0.1 um, so that the trunk can reach its pins
# on M5 and M7 as well; it is moved east past a strap that it would overlap, then legalised and
# locked, so that no later legalisation moves it back
proc lock_trunk_buffers {names} {
  set block [ord::get_db_block]
  set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set buffers [lmap name $names {$block findInst $name}]
  foreach inst $buffers {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    for {set moved 1} {$moved} {} {
      set moved 0
      foreach box $::m7_straps {
        lassign $box sx0 sy0 sx1 sy1
        if {$sy0 < $y + $::row_height && $sy1 > $y && $sx0 < $x + $width + $margin && $sx1 > $x - $margin} {
          set x [expr {$sx1 + $margin}]
          set moved 1
        }
      }
    }
    $inst setLocation $x $y
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  set under {}
  foreach inst $buffers {
    $inst setPlacementStatus LOCKED
    set cell [$inst getBBox]
    foreach box [concat $::m6_straps $::m7_straps] {
      lassign $box sx0 sy0 sx1 sy1
      if {$sx0 < [$cell xMax] && $sx1 > [$cell xMin] && $sy0 < [$cell yMax] && $sy1 > [$cell yMin]} {
        lappend under [$inst getName]
        break
      }
    }
  }
  utl::info FLW 926 "trunk buffers locked: [llength $buffers], under an M6 or M7 strap: [llength $under] $under"
}
lock_trunk_buffers [lmap cell [get_cells {clk_root* clk_trunk* clk_center ctrl_clk_tap* clk_region*}] {get_full_name $cell}]

# the tree builder's own rule stays off. Its double spacing on the sixteen word-clock roots of the
# output buffer, which share an area of about 35 by 20 um, overflowed global routing there in run
# top-route-4, and the router then dropped it; those roots are under 25 um long
set ::env(CTS_ARGS) [list -clk_nets $tree_names -sink_clustering_enable -apply_ndr none]
utl::info FLW 920 "clock trunk: [llength [get_cells clk_trunk*]] buffers to [llength $tile_pins] tiles and\
  the two taps, [llength $tree_nets] nets left to the tree builder"
