# supply straps that reach the die edge block the tracks under them
proc free_tracks {layer_name low high step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] == "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] != $layer} {
          continue
        }
        if {$vertical} {
          lappend blocked [list [$box xMin] [$box xMax]]
        } else {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set free {}
  set last -1000000000
  foreach track $tracks {
    if {$track < $low * $dbu || $track > $high * $dbu || $track - $last < $step * [$layer getPitch]} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track + $clearance > [lindex $span 0] && $track - $clearance < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [list [ord::dbu_to_microns $track] $layer_name]
      set last $track
    }
  }
  return $free
}

proc place_edge_pins {ports slots side} {
  set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  if {[llength $ports] > [llength $slots]} {
    utl::error FLW 901 "[llength $ports] pins for [llength $slots] slots on the $side edge"
  }
  set stride [expr {double([llength $slots]) / [llength $ports]}]
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int($index * $stride)}]] position layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    switch $side {
      west {set location [list 0 $position]; set size [list 0.2 $width]}
      north {set location [list $position $die_top]; set size [list $width 0.2]}
      south {set location [list $position 0]; set size [list $width 0.2]}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

set sram_east 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    set sram_east [expr {max($sram_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set region_east $::env(REGION_WIDTH)

# clocks, resets, control and scan at the south end of the west edge
set west_ports [port_names {clk rst_n scan_en test_mode scan_in* scan_out* ctrl_clk ctrl_rst_n ctrl_irq axil_*}]
set strip_top [expr {$::env(STRIP_HEIGHT) - 0.3}]
set west_slots [lsort -real -index 0 [concat [free_tracks M4 0.3 $strip_top 1] [free_tracks M6 0.3 $strip_top 2]]]
place_edge_pins $west_ports $west_slots west

# operand requests and returns packed against the east end of the region, returns nearest the feed
# register; the pins may reach over the east SRAM pair, whose top lies well below the north edge
set operand_ports [port_names {opreq_valid opreq_credit opreq_mask* opreq_addr* opret_valid opret_data*}]
set operand_slots [free_tracks M5 2 [expr {$region_east - 2}] 3]
place_edge_pins $operand_ports [lrange $operand_slots end-[expr {[llength $operand_ports] - 1}] end] north

# results on the south edge below outbuf
set result_ports [port_names {res_valid res_ready res_last res_data*}]
set result_slots [free_tracks M5 [expr {$sram_east + 2}] [expr {$region_east - 2}] 3]
place_edge_pins $result_ports [lrange $result_slots 0 [expr {[llength $result_ports] - 1}]] south
