# setup repair on the routed top, after the threshold ECO and before the hold rounds: an endpoint
# that the threshold swaps cannot bring above the setup margin (release 1.1's first build:
# axil_rvalid at -12.0 ps at SS, a NOR2x2 in u_ctrl driving a 175 ps slew down the wire to the
# port's buffer, every cell of the path already at its fastest flavour) needs a buffer or a larger
# cell. This round repairs setup against ECO_SETUP_MARGIN on the routed wires; the new and resized
# cells are placed with every other cell locked, and only their nets are routed again. A net whose
# loads are over their slew limit at either corner gets the same buffer beside its driver, or, with
# many loads, one buffer for each group of them.
#   ECO_SPEF           the routed database's extraction, one file read for both corners
#   ECO_SDC            the constraints of the functional mode
#   ECO_SETUP_MARGIN   setup margin to restore at the slow corner, ps
#   ECO_SETUP_BUFFER   the buffer put on the longest wire of each path below it, and on each net
#                      over its slew limit
# The hold rounds that follow restore the hold margin.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
# the wire values, which the repair needs for the new nets and for a buffer's longest wire
source $::env(ROUTE_LAYER_PARASITICS_FILE)

# parasitics ahead of the constraints: the port budgets take their reference register from the mean
# clock arrival
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
utl::info FLW 980 "setup eco parasitics: $::env(ECO_SPEF)"
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set margin $::env(ECO_SETUP_MARGIN)
set block [ord::get_db_block]

proc setup_summary {label} {
  set setup [sta::worst_slack -corner slow -max]
  set hold [sta::worst_slack -corner fast -min]
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $::margin -group_path_count 100000 \
    -endpoint_path_count 1]
  utl::info FLW 981 [format "setup eco %s: setup %.1f ps at slow, hold %.1f ps at fast, %d endpoints below %s ps" \
    $label $setup $hold [llength $ends] $::margin]
  foreach path_end [lrange $ends 0 19] {
    utl::info FLW 982 [format "  %8.1f  %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  return [llength $ends]
}

# nets whose loads are over their slew limit at either corner, one driver pin each (sign-off read
# release 1.2's tile bank select over the limit at 28 pins at SS and 35 at FF). In release 1.2's
# first build, two nets in gen_agen[1].u_agen reached 373 ps at 45 loads against 320 ps once routed:
# the repair after global routing had met the limit on its estimate, and the threshold ECO found
# their drivers at the fastest flavour already.
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  return $drivers
}

set slow_slews [dict size [slew_drivers]]
utl::info FLW 988 "setup eco before: $slow_slews nets over their slew limit"
if {[setup_summary before] == 0 && $slow_slews == 0} {
  utl::info FLW 983 "setup eco: nothing to repair"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  # the flow runs this script at the top level, where return is an error
  exit
}

# every instance keeps its place and its cell unless the repair changes it
set kept {}
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# the repair's own buffering builds its trees from global routes, which the routed database does not
# keep for every net (RSZ-0074 on u_ctrl/_0987_), so the round works on the paths directly: on each
# endpoint below the margin, the longest wire of its worst path gets a strong buffer beside its
# driver, which then drives the buffer alone
set buffer_cell [lindex [get_lib_cells -quiet $::env(ECO_SETUP_BUFFER)] 0]
if {$buffer_cell eq ""} {
  utl::error FLW 986 "no cell $::env(ECO_SETUP_BUFFER)"
}
set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 100000 \
  -endpoint_path_count 1]
set buffered {}
foreach path_end $ends {
  set worst_delay 0
  set worst {}
  set previous {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $pin direction] eq "input" \
        && [get_property [lindex $previous 0] direction] eq "output"} {
      set delay [expr {[get_property $point arrival] - [lindex $previous 1]}]
      if {$delay > $worst_delay} {
        set worst_delay $delay
        set worst [list [lindex $previous 0] $pin]
      }
    }
    set previous [list $pin [get_property $point arrival]]
  }
  if {![llength $worst]} {
    continue
  }
  lassign $worst driver load
  set net [get_nets -of_objects $driver]
  set net_name [get_full_name $net]
  if {[dict exists $buffered $net_name]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set box [$inst getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $loads -location $location \
    -buffer_name eco_setup_[dict size $buffered]
  dict set buffered $net_name 1
  utl::info FLW 987 [format "setup eco: %s, wire %.1f ps from %s to %s, buffer beside the driver" \
    [get_full_name [get_property $path_end endpoint]] $worst_delay [get_full_name $driver] [get_full_name $load]]
}
# each net over its slew limit gets the same strong buffer beside its driver, which drives all the
# net's loads. A net of more loads than slew_group has its loads split into groups by place instead,
# halving the longer side of their box each time, and each group gets the buffer at its centre: in
# release 1.2's tile, u_feed's bank select (81 loads over 21 x 18 um) routed at 338 ps at its far
# loads behind an INVx8 and again behind a BUFx12f beside it, the wire's own resistance being the
# cause, which a stronger driver does not change.
set slew_group 12
proc load_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set placed {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend placed [list $pin $x $y]
  }
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index $index $placed] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [load_groups [lrange $sorted $half end] $size]]
}
set slews 0
dict for {driver_name driver} [slew_drivers] {
  set net [get_nets -of_objects $driver]
  set net_name [get_full_name $net]
  if {[dict exists $buffered $net_name]} {
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= $slew_group} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location $location \
      -buffer_name eco_slew_$slews
    incr slews
    utl::info FLW 989 "setup eco: $net_name from $driver_name over its slew limit, [llength $loads] loads, buffer beside the driver"
  } else {
    set groups [load_groups $loads $slew_group]
    foreach group $groups {
      set x 0
      set y 0
      foreach pin $group {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        incr x $px
        incr y $py
      }
      set location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] \
        [ord::dbu_to_microns [expr {$y / [llength $group]}]]]
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $group -location $location \
        -buffer_name eco_slew_$slews
      incr slews
    }
    utl::info FLW 992 "setup eco: $net_name from $driver_name over its slew limit, [llength $loads] loads, [llength $groups] buffers at the centres of their groups"
  }
  dict set buffered $net_name 1
}
utl::info FLW 988 "setup eco: [dict size [slew_drivers]] nets over their slew limit on the estimate after the buffers"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kept $name] || [lindex [dict get $kept $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
utl::info FLW 984 "setup eco: [llength $changed] cells added or resized"

# place the changed cells alone
set changed_names [lmap inst $changed {$inst getName}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed_names [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name] && [lindex [dict get $kept $name] 0] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# the wires of every net on a changed cell go, and global routing takes them again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# As in the hold rounds (eco_hold.tcl), the router can stop with DRT-1231 (a pin without an access
# point) on a net that the stage did not touch: release 1.2's tile setup stage stopped so on the SE
# pin of u_drain/g_bank[1].g_row[2].row_q[27]. make then runs the stage again in a new session with
# those pins in reroute_pins.txt, and their nets' wires go as well.
set reroute_file $::env(RESULTS_DIR)/reroute_pins.txt
if {[file exists $reroute_file]} {
  set file [open $reroute_file]
  foreach pin [split [string trim [read $file]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 990 "reroute_pins.txt names $pin, which is not a connected pin of the block"
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
    utl::info FLW 991 "setup eco: $pin had no access point in the last session; net [$net getName] routed again"
  }
  close $file
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 985 "setup eco: [dict size $nets] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
