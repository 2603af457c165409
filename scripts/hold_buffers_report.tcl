proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

set out [setting HOLD_OUT build/sta/hold_buffers]
set margin [setting HOLD_MARGIN]
set database [setting TOP_ODB]

# one table of the buffers per mode
proc read_table {path} {
  set handle [open [need_file $path]]
  set columns [split [gets $handle] \t]
  set rows {}
  set number 1
  while {[gets $handle line] >= 0} {
    incr number
    set values [split $line \t]
    if {[llength $values] != [llength $columns]} {
      error "$path:$number has [llength $values] fields, not [llength $columns]"
    }
    set row {}
    foreach column $columns value $values {
      dict set row $column $value
    }
    foreach column {delay slack exit_slack area} {
      set value [dict get $row $column]
      if {$value ne "none" && ![string is double -strict $value]} {
        error "$path:$number: $column is $value"
      }
    }
    dict set rows [dict get $row buffer] $row
  }
  close $handle
  if {![dict size $rows]} {
    error "$path lists no hold buffer"
  }
  return $rows
}
set flow [read_table $out/flow.tsv]
set func [read_table $out/func.tsv]
set shift [read_table $out/shift.tsv]
foreach {name table} [list func $func shift $shift] {
  if {[lsort [dict keys $table]] ne [lsort [dict keys $flow]]} {
    error "$name.tsv and flow.tsv list different buffers"
  }
}

# the database's cells and the buffers of each repair, from the flow's pass
set handle [open [need_file $out/database.txt]]
set counts [string trim [read $handle]]
close $handle
if {![dict exists $counts stages]} {
  error "$out/database.txt gives no stages"
}
set stages [dict get $counts stages]
foreach key [concat cells cell_area [lmap stage $stages {list found_$stage logged_$stage}]] {
  if {![dict exists $counts $key]} {
    error "$out/database.txt gives no $key"
  }
}

# sign-off's slack is the lesser of its two modes; none means no sign-off check through the pin
proc lesser {a b} {
  if {$a eq "none"} {
    return $b
  }
  if {$b eq "none"} {
    return $a
  }
  return [expr {min($a, $b)}]
}

proc load_pins {row} {
  set loads [dict get $row loads]
  if {$loads eq "-"} {
    return {}
  }
  return [lmap load [split $loads ,] {split $load :}]
}

# a buffer's class from the loads at or after it in its chain and from the worst path through it in the
# flow's mode
proc classify {row downstream} {
  if {[dict get $row path_start] eq "-"} {
    return unexplained
  }
  set start [dict get $row path_start]
  set end [dict get $row path_end]
  set kinds [list [dict get $row start_kind] [dict get $row end_kind]]
  foreach load $downstream {
    lappend kinds [lindex $load 1]
  }
  set scan [expr {[regexp {^(scan_in|scan_en|test_mode)} $start] || [regexp {(/SI|^scan_out\[[0-9]+\])$} $end]}]
  foreach load $downstream {
    if {[regexp {(/SI|^scan_out\[[0-9]+\])$} [lindex $load 0]]} {
      set scan 1
    }
  }
  if {$scan} {
    return scan
  }
  set launch [dict get $row launch]
  set capture [dict get $row capture]
  if {$launch ne "-" && $capture ne "-" && $launch ne $capture} {
    return crossing
  }
  if {[string match opret_* $start]} {
    return opret
  }
  if {[lsearch -glob $kinds fakeram*] >= 0} {
    return sram
  }
  if {"wge_tile" in $kinds} {
    return tile
  }
  return other
}

# what lets sign-off see more slack than the flow's mode
proc constraint_cause {row signoff} {
  if {$signoff eq "none"} {
    return unchecked
  }
  if {[dict get $row launch] eq "ctrl_clk" && [dict get $row capture] eq "clk"} {
    return crossing_uncertainty
  }
  if {[string match opret_* [dict get $row path_start]]} {
    return opret_delay
  }
  return mode
}

set classes {scan crossing opret sram tile other}
set causes {needed margin crossing_uncertainty opret_delay unchecked mode estimate}
set totals {}
foreach class $classes {
  dict set totals $class [dict create buffers 0 area 0.0 chains {}]
  foreach stage $stages {
    dict set totals $class $stage 0
    dict set totals $class needed_$stage 0
  }
  foreach cause $causes {
    dict set totals $class $cause 0.0
  }
}

proc add {class key value} {
  dict set ::totals $class $key [expr {[dict get $::totals $class $key] + $value}]
}

# buffers that a chain can lose against one slack at each tap, taken from the load end while the slack
# at every tap after a buffer still covers the delay of the buffers taken out before that tap
proc removable {names delays exits} {
  set used [lrepeat [llength $names] 0.0]
  set removed {}
  for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
    set delay [lindex $delays $index]
    set fits 1
    for {set tap $index} {$tap < [llength $names]} {incr tap} {
      set exit [lindex $exits $tap]
      if {$exit ne "none" && [lindex $used $tap] + $delay > $exit} {
        set fits 0
      }
    }
    if {$fits} {
      dict set removed [lindex $names $index] 1
      for {set tap $index} {$tap < [llength $names]} {incr tap} {
        lset used $tap [expr {[lindex $used $tap] + $delay}]
      }
    }
  }
  return $removed
}

# chains in order
set chains {}
dict for {name row} $flow {
  dict set chains [dict get $row chain] [dict get $row position] $name
}

set unexplained {}
set examples {}
set slacks {}
dict for {chain positions} $chains {
  set names [lmap position [lsort -integer [dict keys $positions]] {dict get $positions $position}]
  set delays [lmap name $names {dict get $flow $name delay}]

  # what the chain can lose under sign-off's constraints, and the mean delay of those buffers
  set exits [lmap name $names {lesser [dict get $func $name exit_slack] [dict get $shift $name exit_slack]}]
  set removed [removable $names $delays $exits]
  if {[dict size $removed]} {
    set spare [expr {[tcl::mathop::+ {*}[lmap name [dict keys $removed] {dict get $flow $name delay}]] / [dict size $removed]}]
  }

  set downstream {}
  for {set index [expr {[llength $names] - 1}]} {$index >= 0} {incr index -1} {
    set name [lindex $names $index]
    set row [dict get $flow $name]
    lappend downstream {*}[load_pins $row]
    set class [classify $row $downstream]
    if {$class eq "unexplained"} {
      lappend unexplained $name
      continue
    }
    set stage [dict get $row stage]
    add $class buffers 1
    add $class area [dict get $row area]
    add $class $stage 1
    dict set totals $class chains $chain 1
    set signoff [lesser [dict get $func $name slack] [dict get $shift $name slack]]
    if {$signoff ne "none"} {
      dict lappend slacks $class [list $signoff [dict get $row slack]]
    }
    if {![dict exists $examples $class] || [llength $names] > [lindex [dict get $examples $class] 1]} {
      dict set examples $class [list $chain [llength $names] [dict get $row path_start] [dict get $row path_end]]
    }

    if {![dict exists $removed $name]} {
      add $class needed 1
      add $class needed_$stage 1
      continue
    }

    # the margins account for as many of the chain's spare buffers as their sum covers at the spare
    # buffers' mean delay, shared in proportion to their size; the rest are the repair's estimate
    set cause [constraint_cause $row $signoff]
    if {$cause eq "unchecked"} {
      add $class unchecked 1
      continue
    }
    set gain [expr {max(0.0, $signoff - [dict get $row slack])}]
    if {$margin + $gain <= 0} {
      add $class estimate 1
      continue
    }
    set share [expr {min(1.0, ($margin + $gain) / ($spare * [dict size $removed]))}]
    add $class margin [expr {$share * $margin / ($margin + $gain)}]
    add $class $cause [expr {$share * $gain / ($margin + $gain)}]
    add $class estimate [expr {1.0 - $share}]
  }
}

if {[llength $unexplained]} {
  error "[llength $unexplained] hold buffers lie on no path of the flow's mode ([join [lrange $unexplained 0 2] {, }])"
}

# whole buffers for each row, rounded so that the row still adds up
proc whole_numbers {values total} {
  set floors [lmap value $values {expr {int(floor($value + 1e-9))}}]
  set left [expr {$total - [tcl::mathop::+ {*}$floors]}]
  set order [lsort -real -decreasing -indices [lmap value $values floor $floors {expr {$value - $floor}}]]
  foreach index [lrange $order 0 [expr {$left - 1}]] {
    lset floors $index [expr {[lindex $floors $index] + 1}]
  }
  return $floors
}

set titles {scan "scan shift" crossing "clock crossing" opret "operand return" sram "SRAM pins" tile "tile pins" other other}
set lines [list "hold buffers of $database, FF, sign-off parasitics" ""]
set count [tcl::mathop::+ {*}[lmap class $classes {dict get $totals $class buffers}]]
set hold_area [tcl::mathop::+ {*}[lmap class $classes {dict get $totals $class area}]]
if {$count != [dict size $flow]} {
  error "[dict size $flow] hold buffers, but the classes hold $count"
}
lappend lines [format "%d buffers in %d chains, %.2f um2, %.2f %% of the area of %d standard cells (%.1f um2)" \
  $count [dict size $chains] $hold_area [expr {100.0 * $hold_area / [dict get $counts cell_area]}] \
  [dict get $counts cells] [dict get $counts cell_area]]
foreach stage $stages {
  set found [tcl::mathop::+ {*}[lmap class $classes {dict get $totals $class $stage}]]
  if {$found != [dict get $counts logged_$stage]} {
    error "$found buffers of stage $stage classified, [dict get $counts logged_$stage] in its log"
  }
  set needed [tcl::mathop::+ {*}[lmap class $classes {dict get $totals $class needed_$stage}]]
  lappend lines [format "added by stage %s: %d, as its log reports; sign-off needs %d of them" $stage $found $needed]
}

# one column for each stage, then the causes
set row_format "%-15s %6s %8s %6s[string repeat { %7s} [expr {[llength $stages] + [llength $causes]}]]"
lappend lines "" [format $row_format class chains buffers um2 {*}$stages needed margin crossing opret flowonly mode estimate]
set row_format "%-15s %6d %8d %6.1f[string repeat { %7d} [expr {[llength $stages] + [llength $causes]}]]"
set sums [lrepeat [expr {3 + [llength $stages] + [llength $causes]}] 0]
foreach class $classes {
  set row [dict get $totals $class]
  set shares [whole_numbers [lmap cause $causes {dict get $row $cause}] [dict get $row buffers]]
  set figures [list [dict size [dict get $row chains]] [dict get $row buffers] [dict get $row area] \
    {*}[lmap stage $stages {dict get $row $stage}] {*}$shares]
  lappend lines [format $row_format [dict get $titles $class] {*}$figures]
  set sums [lmap sum $sums figure $figures {expr {$sum + $figure}}]
}
lappend lines [format $row_format total {*}$sums]
lappend lines "" \
  "needed: sign-off fails hold without them; margin: the repairs' hold margin ($margin ps);" \
  "crossing: the flow's hold uncertainty from ctrl_clk to clk; opret: the flow's minimum delay on the" \
  "operand return inputs; flowonly: no sign-off check on their paths; mode: other gains of sign-off's" \
  "modes over the flow's; estimate: the rest, which the repairs' estimates of wires and clock tree left"

proc median {values} {
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

lappend lines "" "slack through the buffers at FF, median (ps)" [format "%-15s %9s %9s %9s" class sign-off flow gain]
foreach class $classes {
  if {![dict exists $slacks $class]} {
    continue
  }
  set pairs [dict get $slacks $class]
  lappend lines [format "%-15s %9.1f %9.1f %9.1f" [dict get $titles $class] [median [lmap pair $pairs {lindex $pair 0}]] \
    [median [lmap pair $pairs {lindex $pair 1}]] [median [lmap pair $pairs {expr {[lindex $pair 0] - [lindex $pair 1]}}]]]
}

lappend lines "" "longest chain of each class (flow's mode, worst path):"
foreach class $classes {
  if {[dict exists $examples $class]} {
    lassign [dict get $examples $class] chain length start end
    lappend lines [format "  %-15s %s, %d buffers: %s to %s" [dict get $titles $class] $chain $length $start $end]
  }
}

file mkdir [file dirname $out]
set handle [open [file dirname $out]/hold_buffers.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
