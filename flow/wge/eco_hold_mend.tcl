# The top's last hold round on the routed database: eco_hold.tcl, with a buffer put ahead of each
# endpoint that the extraction reads below the target, just before the round's repair_timing.
#
# Once it starts, repair_timing times every net on its own estimate from the global routes, not only
# the nets that it changes, and stops when that estimate meets the target. In release 1.1's second
# round it found 4 endpoints below 8 ps on the extraction (4.8 to 7.7 ps), added one buffer and
# stopped; on its estimate the other three then read 9.5 to 10.5 ps, on the extraction read again
# 4.8 to 5.3 ps, and sign-off read the worst at 5.0 ps. Here each endpoint below the target on the
# extraction that the round has read, whose setup slack at the slow corner leaves
# ECO_HOLD_BUFFER_SETUP ps above ECO_SETUP_MARGIN, first gets one ECO_HOLD_BUFFER ahead of its pin;
# repair_timing then works on its estimate as before, and the round places and routes as before.
# On release 1.1's second-round input this gave +8.0 ps at FF on the routed extraction, where
# the round without it had left +5.0 ps (runs/release-1.2.rst).
#
# The buffers go in by odb: insert_buffer stopped the session with a floating-point exception in
# the detailed placer's legalisation, which this session has not set up, and detailed_placement
# places them afterwards. The endpoints are read as names first, since each find_timing_paths frees
# the path ends of the one before.
#   ECO_HOLD_DIR           the folder of eco_hold.tcl
#   ECO_HOLD_BUFFER        the cell
#   ECO_HOLD_BUFFER_SETUP  setup slack at the endpoint, ps above ECO_SETUP_MARGIN, that it needs
rename repair_timing stock_repair_timing
proc repair_timing {args} {
  set target $::env(ECO_HOLD_TARGET)
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $target -group_path_count 100000 \
    -endpoint_path_count 1]
  utl::info FLW 975 [format "hold eco mend: %d endpoints below %s ps on the extraction" [llength $ends] $target]
  # names and slacks first: the next find_timing_paths frees these path ends
  set found [lmap path_end $ends {list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]}]
  set pins {}
  foreach entry $found {
    lassign $entry name slack
    set setup_ends [find_timing_paths -path_delay max -corner slow -to [get_pins $name]]
    if {[llength $setup_ends]} {
      set setup [get_property [lindex $setup_ends 0] slack]
      if {$setup < $::env(ECO_SETUP_MARGIN) + $::env(ECO_HOLD_BUFFER_SETUP)} {
        utl::info FLW 976 [format "  %s: hold %.1f ps, setup %.1f ps leaves no room" $name $slack $setup]
        continue
      }
    }
    utl::info FLW 977 [format "  %s: hold %.1f ps, a buffer ahead of it" $name $slack]
    lappend pins $name
  }
  # the parasitics stay as read: estimating them here made repair_timing stop with EST-0104
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 978 "no master $::env(ECO_HOLD_BUFFER) for the hold mend"
  }
  set count 0
  foreach name $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    incr count
    set buffer [odb::dbInst_create $block $master hold_mend_$count]
    set inner [odb::dbNet_create $block hold_mend_net_$count]
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 979 "hold eco mend: $count buffers ahead of endpoints"
  stock_repair_timing {*}$args
}
source [file join $::env(ECO_HOLD_DIR) eco_hold.tcl]
