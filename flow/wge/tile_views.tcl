# one corner per session, or the fast view takes the slow clock-to-output and hides hold at the top
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TILE_DATABASE)
set ::clock_tree_built [expr {![string match 3_* [file tail $::env(TILE_DATABASE)]]}]
set ::timing_views 1
read_sdc $::env(TILE_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} elseif {[string match 5_* [file tail $::env(TILE_DATABASE)]]} {
  # a globally routed tile, whose views let the top build its clock tree before the tile is routed
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

file mkdir $::env(TILE_VIEWS)
set model $::env(TILE_VIEWS)/wge_tile_$corner.lib
write_timing_model -library_name wge_tile_$corner $model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/wge_tile.lef
}

# a placed tile has no clock tree, and the model takes its unbuffered clock net (3 to 7 ns) for the
# clock tree arcs, which would shift every boundary check at the top; they are left out until the views
# come from the tile after clock tree synthesis
if {[string match 3_* [file tail $::env(TILE_DATABASE)]]} {
  set file [open $model]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set depth 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {$depth == 0 && [string trim $line] eq "timing() \{" && [string match *_clock_tree_path* [lindex $lines $i+2]]} {
      set depth 1
      continue
    }
    if {$depth > 0} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    lappend kept $line
  }
  set file [open $model w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
