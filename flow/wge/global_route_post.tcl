lock_released_cells

# port paths after global routing, on the same parasitics and constraints as the repairs, for
# comparison with sign-off
utl::info FLW 932 "trunk nets at their rule's width: [trunk_parasitics global_routing]"
source $::env(TIMING_SDC)
set report [open $::env(REPORTS_DIR)/5_1_grt_ports.rpt w]
foreach {group from to} [list inputs [all_inputs -no_clocks] {} outputs {} [all_outputs]] {
  foreach {side corner} {max slow min fast} {
    set arguments [list -path_delay $side -corner $corner -group_path_count 1]
    if {[llength $from]} {
      lappend arguments -from $from
    } else {
      lappend arguments -to $to
    }
    set paths [find_timing_paths {*}$arguments]
    foreach path $paths {
      puts $report [format "%-8s %-4s %-5s %8.1f  %s -> %s" $group $side $corner \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report
