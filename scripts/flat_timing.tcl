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

set timing_mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set parasitics [setting FLAT_PARASITICS spef]
if {$parasitics ni {spef none}} {
  error "FLAT_PARASITICS is $parasitics, not spef or none"
}
set top_netlist [need_file [setting TOP_NETLIST]]
set tile_netlist [need_file [setting TILE_NETLIST]]
if {$parasitics eq "spef"} {
  set top_spef [need_file [setting TOP_SPEF]]
  set tile_spef [need_file [setting TILE_SPEF]]
}
set sdc_file [need_file [setting FLAT_SDC constraints/wge_$timing_mode.sdc]]
suppress_msg 1212

# libraries of one corner
foreach library [setting FLAT_LIBS] {
  read_liberty [need_file $library]
}

# both levels' netlists, linked flat
read_verilog $tile_netlist
read_verilog $top_netlist
link_design wge
set tiles [get_cells -quiet -filter "ref_name == wge_tile" *]
if {![llength $tiles]} {
  error "wge links no wge_tile instance"
}
set tile_names [lmap tile $tiles {get_full_name $tile}]

# parasitics, the top's and one copy of the tile's for every instance
if {$parasitics eq "spef"} {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }

  # unconnected ports and the tree builder's dummy loads drive no net, so only drivers with loads count
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
      set loads [expr {$net eq "" ? 1 : [llength [get_pins -quiet -of_objects $net]]}]
    } else {
      set pin [get_pins -quiet $name]
      set loads 1
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1}]
      }
    }
    if {$loads <= 0} {
      continue
    }
    if {![regexp {^([^/]+)/} $name -> part] || $part ni $tile_names} {
      set part top
    }
    dict lappend missing $part $name
  }
  dict for {part names} $missing {
    puts "no parasitics: $part, [llength $names] drivers ([join [lrange $names 0 2] {, }])"
  }
  if {[dict size $missing]} {
    error "parasitics are missing on [join [dict keys $missing] {, }]"
  }
} else {
  puts "no parasitics read: wire delays are left out, so these figures are not for sign-off"
}

# constraints of the mode on the built trees
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# the clock tree report stops here and measures the same session
if {[info exists ::flat_load_only]} {
  return
}

# slack
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![string is double -strict $worst] || abs($worst) > 1e15} {
    error "no $check slack at $timing_mode $corner: nothing is constrained"
  }
  lappend figures [format %.1f $worst] \
    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] \
    [sta::endpoint_violation_count $side]
}
lassign $figures setup_worst setup_total setup_failing hold_worst hold_total hold_failing
set result [expr {$setup_worst < 0 || $hold_worst < 0 ? "FAIL" : "pass"}]

# worst paths
set out [setting FLAT_OUT build/sta]
file mkdir $out/flat
set path_count [setting FLAT_PATHS 5]
set paths $out/flat/$timing_mode-$corner.txt
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $paths
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $paths

# worst slack through each tile's pins, which neither level times alone
set boundary [open $paths a]
puts $boundary "\nworst slack of paths through each tile's pins (ps)\n"
puts $boundary [format "%-8s %10s %10s" tile setup hold]
foreach name $tile_names {
  set worst {}
  foreach side {max min} {
    set slack ""
    foreach path [find_timing_paths -through [get_pins $name/*] -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    lappend worst [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
  }
  puts $boundary [format "%-8s %10s %10s" $name {*}$worst]
}
close $boundary
set tile_pins [get_pins [lmap name $tile_names {format %s/* $name}]]
report_checks -path_delay max -through $tile_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  >> $paths
report_checks -path_delay min -through $tile_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  >> $paths

# one row of the summary, in place of an earlier one for this mode and corner
set summary $out/flat_timing.txt
set header [format "%-6s %-6s %10s %12s %8s %10s %12s %8s %-10s %s" mode corner "setup WNS" "setup TNS" failing \
  "hold WNS" "hold TNS" failing parasitics result]
set rows {}
if {[file exists $summary]} {
  set handle [open $summary]
  foreach line [lrange [split [string trimright [read $handle] \n] \n] 2 end] {
    if {[lrange $line 0 1] ne [list $timing_mode $corner]} {
      lappend rows $line
    }
  }
  close $handle
}
lappend rows [format "%-6s %-6s %10s %12s %8s %10s %12s %8s %-10s %s" $timing_mode $corner $setup_worst $setup_total \
  $setup_failing $hold_worst $hold_total $hold_failing $parasitics $result]
set handle [open $summary w]
puts $handle "flat timing of wge with wge_tile, slack in ps\n$header"
puts $handle [join [lsort -index 0 [lsort -decreasing -index 1 $rows]] \n]
close $handle
puts "$header\n[lindex $rows end]"

if {$result eq "FAIL" && [setting FLAT_CHECK 1]} {
  exit 1
}
