# the routing layers at the values fitted to the extraction, for the repairs of this stage
# (flow/common/wire_rc_calibrated.tcl, runs/port-paths-2.rst)
source $::env(ROUTE_LAYER_PARASITICS_FILE)

# the word paths cross the SRAMs on M6 and need no vertical track over them, so M5 and M7 there are
# kept nearly full to stop other nets turning over an SRAM on their way east
foreach inst [get_cells -filter "ref_name == fakeram_256x128" *] {
  set box [[[ord::get_db_block] findInst [get_full_name $inst]] getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  set_global_routing_region_adjustment $area -layer M5 -adjustment 0.9
  set_global_routing_region_adjustment $area -layer M7 -adjustment 0.9
}

# the stock step estimates from the global routes just ahead of each repair. Both repairs then take
# the trunk at its rule's width and read the flow's constraints again, since port budgets count from
# the mean clock arrival and need the parasitics in place
source [file join [file dirname [info script]] trunk_parasitics.tcl]
source [file join [file dirname [info script]] locked_cells.tcl]
set ::clock_tree_built 1

# slews are repaired to 80 % of their limit. On the routed top of run top-route-5 the long wires into
# five port buffers beside their pins reached up to 365 ps at SS against Liberty's 320 ps, after the
# repair here had met the limit on its estimate
set ::env(SLEW_MARGIN) 20
foreach helper {repair_design_helper repair_timing_helper} {
  rename $helper stock_$helper
  proc $helper {args} [format {
    lock_released_cells
    utl::info FLW 931 "trunk nets at their rule's width: [trunk_parasitics global_routing]"
    source $::env(TIMING_SDC)
    note_locked_cells
    stock_%s {*}$args
    release_resized_cells
  } $helper]
}
