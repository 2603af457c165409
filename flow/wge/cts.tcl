# clock nets are estimated at M6's own values, and the trunk's wide nets at the resistance that their
# rule's width gives
source [file join [file dirname [info script]] trunk_parasitics.tcl]
source [file join [file dirname [info script]] locked_cells.tcl]
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
set_propagated_clock [all_clocks]

# the tree builder left 25 leaf buffers of the gated address-generator trees 24 to 50 um from their
# sinks in run top-route-5, and 23 of their clock pins reached 119 ps of slew at TT against 60 ps.
# Each leaf buffer more than 15 um from the centroid of its sinks is moved there and legalized.
set block [ord::get_db_block]
set leaf_limit [expr {round(15 * [$block getDbUnitsPerMicron])}]
set moved_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match BUF* $master]} {
      set leaf 0
      break
    }
    if {[string match clkload* [$load getName]]} {
      continue
    }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || ![llength $xs]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] from_x from_y
  if {abs($x - $from_x) + abs($y - $from_y) > $leaf_limit} {
    $inst setLocation $x $y
    lappend moved_leaves [format "%s %.1f" [$inst getName] [expr {(abs($x - $from_x) + abs($y - $from_y)) / 1000.0}]]
  }
}
utl::info FLW 925 "leaf buffers moved to their sinks: [llength $moved_leaves] ([join [lrange $moved_leaves 0 4] {, }])"
detailed_placement

trunk_parasitics placement

set clock_target 595
set control_target 714
set sram_lead 60

# arrival of a rising clock edge at a pin, midway between early and late
proc arrival {pin {corner slow}} {
  sta::find_timing
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) * 0.5e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc mean_arrival {pins {corner slow}} {
  return [mean [lmap pin $pins {arrival $pin $corner}]]
}

proc location {pin} {
  return [lmap value [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] {ord::dbu_to_microns $value}]
}

proc output_net {cell} {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    return {}
  }
  return [get_nets -of_objects $pin]
}

# register and clock gate pins below a net, through the tree's buffers; the tree builder's dummy loads
# drop out
proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::clock_sink_pins $pin]} {
      lappend sinks $pin
    } elseif {[string match BUF* [get_property $cell ref_name]] && [llength [output_net $cell]]} {
      lappend sinks {*}[clock_sinks [output_net $cell]]
    }
  }
  return $sinks
}

# one clock cell in front of a load pin
proc insert_cell {pin cell location} {
  set name clk_delay_[incr ::clock_delay_cells]
  set net [get_nets -of_objects $pin]
  make_instance $name $cell
  place_inst -name $name -location $location -status PLACED
  set out [make_net $name]
  [sta::sta_to_db_net $out] setSigType CLOCK
  disconnect_pin $net $pin
  connect_pin $out $pin
  connect_pin $net [get_pins $name/A]
  connect_pin $out [get_pins $name/Y]
}
set ::clock_delay_cells 0

# delay cells in front of each branch pin until the branch's sinks arrive, on average, at its target;
# each branch is {pin sinks target location corner}. A delay cell fed by another one is slower than the
# first, so each round counts from the delay that the last round's cells added, and the second
# round fills only part of the gap; small buffers then go in one at a time, since the first of them
# mostly sharpens the slew of the chain.
proc add_delay {branches} {
  foreach {cell step coarse} {HB4xp67_ASAP7_75t_L 90.0 1 BUFx2_ASAP7_75t_L 20.0 0} {
    set steps [lrepeat [llength $branches] $step]
    for {set round 0} {$round < 6} {incr round} {
      set share [lindex {0.0 0.7 1.0 1.0 1.0 1.0} $round]
      set counts {}
      set befores {}
      foreach branch $branches step $steps {
        lassign $branch pin sinks target location corner
        set before [mean_arrival $sinks $corner]
        set gap [expr {$target - $before}]
        if {!$coarse} {
          set count [expr {$gap > $step / 2 ? 1 : 0}]
        } elseif {$round == 0} {
          set count [expr {$gap > $step ? 1 : 0}]
        } else {
          set count [expr {int($share * $gap / $step)}]
        }
        for {set i 0} {$i < $count} {incr i} {
          insert_cell $pin $cell $location
        }
        lappend counts $count
        lappend befores $before
      }
      if {[tcl::mathop::+ {*}$counts] == 0} {
        break
      }
      trunk_parasitics placement
      set steps [lmap branch $branches step $steps count $counts before $befores {
        lassign $branch pin sinks target location corner
        expr {$count > 0 ? max(1.0, ([mean_arrival $sinks $corner] - $before) / $count) : $step}
      }]
    }
  }
}

# sinks by group
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == wge_tile" *] -filter "name == clk"]
set core_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend core_pins $pin
  }
}
set control_pins [all_registers -clock ctrl_clk -clock_pins]
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_pins [lmap gate $gates {get_pins -of_objects $gate -filter "name == CLK"}]
set ::clock_sink_pins [dict create]
foreach pin [concat $core_pins $gate_pins] {
  dict set ::clock_sink_pins $pin 1
}
set region [get_cells clk_region*]
set center [get_cells clk_center]
set root [get_cells clk_root*]

# the tile's own latency at each corner, from the clock tree path arcs of its views: early, late and
# their middle
foreach corner {slow fast} {
  set file [open [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *wge_tile_$corner.lib]]
  set liberty [read $file]
  close $file
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"} $liberty -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"} $liberty -> late
  dict set tile_latency $corner [list $early [expr {($early + $late) / 2}] $late]
}

proc tile_arrival {pins latency corner} {
  return [expr {[mean_arrival $pins $corner] + [lindex [dict get $latency $corner] 1]}]
}

# the tree builder leaves the gated branches up to 100 ps behind the free registers, so each clock gate
# and each subtree of free registers is delayed to the latest branch
set branches {}
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "name == CLK"]
  lappend branches [list $pin [clock_sinks [output_net $gate]]]
}
set nets [list [output_net $region]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $gate_pins $pin] >= 0} {
      continue
    }
    if {[dict exists $::clock_sink_pins $pin]} {
      lappend branches [list $pin [list $pin]]
      continue
    }
    if {![string match BUF* [get_property $cell ref_name]] || ![llength [output_net $cell]]} {
      continue
    }
    set sinks [clock_sinks [output_net $cell]]
    set gated 0
    foreach sink $sinks {
      if {[lsearch -exact $gate_pins $sink] >= 0} {
        set gated 1
        break
      }
    }
    if {$gated} {
      lappend nets [output_net $cell]
    } else {
      lappend branches [list $pin $sinks]
    }
  }
}
set means [lmap branch $branches {mean_arrival [lindex $branch 1]}]
set latest [tcl::mathfunc::max {*}$means]
utl::info FLW 921 "top core tree: [llength $branches] branches, means from\
  [format %.0f [tcl::mathfunc::min {*}$means]] to [format %.0f $latest] ps"
add_delay [lmap branch $branches {list {*}$branch $latest [location [lindex $branch 0]] slow}]
set means [lmap branch $branches {mean_arrival [lindex $branch 1]}]
utl::info FLW 922 "top core tree balanced: means from [format %.0f [tcl::mathfunc::min {*}$means]] to\
  [format %.0f [tcl::mathfunc::max {*}$means]] ps"

# the top's core tree against the tiles; delay goes in front of the region tap or of the trunk's
# centre node, which serves the tiles alone
set tile_insertion [tile_arrival $tile_pins $tile_latency slow]
set core_insertion [mean_arrival $core_pins]
utl::info FLW 923 "before matching: tiles [format %.0f $tile_insertion] ps, top [format %.0f $core_insertion] ps"
if {$tile_insertion > $core_insertion} {
  set pin [get_pins -of_objects $region -filter "direction == input"]
  add_delay [list [list $pin $core_pins $tile_insertion [location $pin] slow]]
} else {
  set pin [get_pins -of_objects $center -filter "direction == input"]
  set target [expr {[mean_arrival $tile_pins] + $core_insertion - $tile_insertion}]
  add_delay [list [list $pin $tile_pins $target [location $pin] slow]]
}

# each SRAM pair gets a buffer between its clock pins at the top of the pair channel. It hangs, behind
# delay cells, on the net of the top's tree whose driver lies nearest and still arrives early enough;
# the lead must come from cells, since a long wire keeps its delay at the fast corner while the
# registers' tree speeds up.
set core_insertion [mean_arrival $core_pins]
set sram_target [expr {$core_insertion - $sram_lead}]
set tree_nets {}
set nets [list [output_net $region]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend tree_nets $net
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]] && [llength [output_net $cell]]} {
      lappend nets [output_net $cell]
    }
  }
}
set pairs [dict create]
foreach sram $srams {
  regexp {u_sram(\d+)} [get_full_name $sram] -> index
  dict lappend pairs [expr {$index / 2}] [get_pins -of_objects $sram -filter "name == clk"]
}
set branches {}
dict for {pair pins} $pairs {
  lassign [location [lindex $pins 0]] x0 y
  lassign [location [lindex $pins 1]] x1
  set x [expr {($x0 + $x1) / 2}]
  set nearest {}
  foreach net $tree_nets {
    lassign [location [get_pins -of_objects $net -filter "direction == output"]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set early [expr {[arrival [get_pins -of_objects $net -filter "direction == output"]] < $sram_target - 40}]
    if {$early && (![llength $nearest] || $distance < [lindex $nearest 1])} {
      set nearest [list $net $distance]
    }
  }
  make_instance clk_sram_$pair BUFx6f_ASAP7_75t_L
  place_inst -name clk_sram_$pair -location [list $x $y] -status PLACED
  set out [make_net clk_sram_$pair]
  [sta::sta_to_db_net $out] setSigType CLOCK
  connect_pin [lindex $nearest 0] [get_pins clk_sram_$pair/A]
  connect_pin $out [get_pins clk_sram_$pair/Y]
  foreach pin $pins {
    connect_pin $out $pin
  }
  utl::info FLW 924 "SRAM pair $pair: tapped [format %.0f [lindex $nearest 1]] um away"
  lappend branches [list [get_pins clk_sram_$pair/A] $pins $sram_target [list $x $y] slow]
}
trunk_parasitics placement
add_delay $branches

# root delay up to the insertion targets
set tile_insertion [tile_arrival $tile_pins $tile_latency slow]
set core_insertion [mean_arrival $core_pins]
set insertion [expr {($tile_insertion * [llength $tile_pins] + $core_insertion) / ([llength $tile_pins] + 1)}]
if {$insertion < $clock_target} {
  set pin [get_pins -of_objects $root -filter "direction == input"]
  add_delay [list [list $pin $core_pins [expr {$core_insertion + $clock_target - $insertion}] [location $pin] slow]]
}
set pin [get_pins -of_objects [get_cells ctrl_clk_tap*] -filter "direction == input"]
add_delay [list [list $pin $control_pins $control_target [location $pin] slow]]

# insertion and skew at both corners; a tile's flops span its view's early and late latency
proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
set sram_pins [get_pins -of_objects $srams -filter "name == clk"]
puts [format "%-6s %-9s %-6s %6s %7s %7s %7s" corner clock sinks count min mean max]
foreach corner {slow fast} {
  set rows [list [list clk tiles [llength $tile_pins] {*}[lmap value [spread [lmap pin $tile_pins {arrival $pin $corner}]] \
    latency [dict get $tile_latency $corner] {expr {$value + $latency}}]]]
  foreach {clock group pins} [list clk top $core_pins clk sram $sram_pins ctrl_clk top $control_pins] {
    lappend rows [list $clock $group [llength $pins] {*}[spread [lmap pin $pins {arrival $pin $corner}]]]
  }
  foreach row $rows {
    puts [format "%-6s %-9s %-6s %6d %7.1f %7.1f %7.1f" $corner {*}$row]
  }
  set skew [expr {max([lindex $rows 0 5], [lindex $rows 1 5]) - min([lindex $rows 0 3], [lindex $rows 1 3])}]
  puts [format "%-6s clk skew over the tiles' and the top's registers: %.1f ps" $corner $skew]
}
puts "clock cells added after the tree: [llength [get_cells clk_delay*]] delay, [llength [get_cells clk_sram*]] SRAM"

# timing repair on the built tree; port budgets count from the mean clock arrival, so the constraints
# are read once the parasitics are in. Hold keeps 6 ps here and the top's full margin only after
# global routing: a trial of this step at 10 ps on the placed top of run top-route-4 added 7,238 hold
# buffers, where that run had added 4,837 at 6 ps
trunk_parasitics placement
set ::clock_tree_built 1
source $::env(TIMING_SDC)
puts "tile clock pins before repair: [format %.1f [mean_arrival $tile_pins]] ps"
note_locked_cells
repair_timing_helper -hold_margin 6
puts "tile clock pins after repair: [format %.1f [mean_arrival $tile_pins]] ps"
release_resized_cells
detailed_placement
lock_released_cells
check_placement -verbose

