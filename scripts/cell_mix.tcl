proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set level [setting CELL_MIX_LEVEL]
if {$level ni {wge wge_tile}} {
  error "CELL_MIX_LEVEL is $level, not wge or wge_tile"
}
set database [setting CELL_MIX_ODB]
if {![file readable $database]} {
  error "missing database $database"
}
set utilization_target [setting UTILIZATION_TARGET [dict get {wge 52 wge_tile 57} $level]]
set utilization_tolerance [setting UTILIZATION_TOLERANCE 3]
set slvt_limit [setting SLVT_LIMIT 28]
set hold_limit [setting HOLD_BUFFER_LIMIT 8]

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# area that the utilization counts over
if {$level eq "wge"} {
  set region_east [expr {round([setting REGION_WIDTH] * $dbu)}]
  set area [expr {double($region_east - [$core xMin]) * [$core dy] / $dbu / $dbu}]
} else {
  set region_east [$core xMax]
  set area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# instances by kind; fill and decap are spacers, and taps count toward utilization only
set used 0.0
set outside 0
set outside_area 0.0
set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set hold_masters {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set type [$master getType]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {$type ne "CORE_WELLTAP" && [string match CORE* $type]} {
    incr cells
    set cell_area [expr {$cell_area + $size}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    # the resizer names every buffer of its hold repair hold<N> and the top's hold mend names its own
    # hold_mend_<N>, and nothing else is named so; under a kept module the name carries the module's
    # path (u_opret/hold4298)
    if {[regexp {(^|/)hold(_mend_)?[0-9]+$} [$instance getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $size}]
      dict incr hold_masters $name
    }
  }
  set box [$instance getBBox]
  if {([$box xMin] + [$box xMax]) / 2 >= $region_east} {
    if {$type ne "BLOCK"} {
      incr outside
      set outside_area [expr {$outside_area + $size}]
    }
    continue
  }
  set used [expr {$used + $size}]
}
if {!$cells} {
  error "$database holds no standard cell"
}

set utilization [expr {100.0 * $used / $area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set rows [list \
  [list utilization [format "%.1f %%" $utilization] "$utilization_target +- $utilization_tolerance %" \
    [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]] \
  [list "SLVT share of cells" [format "%.1f %%" $slvt_share] "at most $slvt_limit %" \
    [expr {$slvt_share <= $slvt_limit}]] \
  [list "hold buffer share of cell area" [format "%.2f %%" $hold_share] "under $hold_limit %" \
    [expr {$hold_share < $hold_limit}]]]

set lines [list "$level, $database" ""]
lappend lines [format "%-32s %10s %-16s %s" figure measured target result]
set missed 0
foreach row $rows {
  lassign $row figure value target met
  lappend lines [format "%-32s %10s %-16s %s" $figure $value $target [expr {$met ? "pass" : "MISSED"}]]
  incr missed [expr {!$met}]
}
lappend lines "" \
  [format "utilization: %.1f um2 of cells, taps and macros over %.1f um2 of %s" $used $area \
    [expr {$level eq "wge" ? "region (west of [setting REGION_WIDTH] um, full core height)" : "core"}]] \
  [format "cells: %d standard cells (no taps, fill or decap), %.1f um2, %d of them SLVT" $cells $cell_area $slvt] \
  [format "hold buffers: %d instances named hold<N> or hold_mend_<N>, %.2f um2" $hold_buffers $hold_area]
dict for {master count} $hold_masters {
  lappend lines "  $master $count"
}
if {$level eq "wge"} {
  lappend lines [format "outside the region: %d cells, %.1f um2 (south strip and east margin)" $outside $outside_area]
}

set out [setting CELL_MIX_OUT build/sta]
file mkdir $out
set handle [open $out/cell_mix_$level.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$missed && [setting CELL_MIX_CHECK 1]} {
  exit 1
}
