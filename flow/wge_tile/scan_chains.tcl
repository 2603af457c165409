source $::env(FLOW_COMMON)/scan.tcl

# the flow skips this placement once the pins are placed, but the chains are ordered by location
global_placement -skip_io -density [place_density_with_lb_addon]

# eight segments, four eastbound and four westbound, each taking the flops nearest its pins' height
set block [ord::get_db_block]
set segments {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend segments [list "scan_in\[$chain\]" "scan_out\[$chain\]" east]
  lappend segments [list "scan_back_in\[$chain\]" "scan_back_out\[$chain\]" west]
}
set by_height {}
foreach segment $segments {
  set box [[lindex [[$block findBTerm [lindex $segment 0]] getBPins] 0] getBBox]
  lappend by_height [list [$box yMin] $segment]
}
set segments [lmap entry [lsort -integer -index 0 $by_height] {lindex $entry 1}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[$inst getLocation] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set share [expr {double([llength $flops]) / [llength $segments]}]

set index 0
foreach segment $segments {
  lassign $segment in_port out_port direction
  set first [expr {round($index * $share)}]
  set last [expr {round(($index + 1) * $share) - 1}]
  set order [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]

  # flops behind one clock gate stay together, since a scan path between two gated branches sees
  # their skew and takes a hold buffer; the groups follow the segment's direction by mean x
  set groups [dict create]
  foreach member [lrange $flops $first $last] {
    dict lappend groups [[[lindex $member 2] findITerm CLK] getNet] $member
  }
  set runs {}
  dict for {clock members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend runs [list [expr {$sum / [llength $members]}] [lsort -integer $order -index 0 $members]]
  }
  set members {}
  foreach run [lsort -integer $order -index 0 $runs] {
    lappend members {*}[lindex $run 1]
  }
  scan_stitch $in_port $out_port [lmap member $members {lindex $member 2}]
  incr index
}
utl::info FLW 9003 "[llength $flops] scan flops stitched into [llength $segments] segments"
