# The repairs may give a locked cell (a port buffer beside its pin, a trunk buffer) a larger cell, and
# one that then overlaps a locked neighbour stops the legalisation (DPL-0033: two port buffers of the
# top after the clock tree step's repair). Each locked cell's master is noted before a repair, and
# afterwards every locked cell whose master changed is left to the legalisation and locked again
# where it lands.
proc note_locked_cells {} {
  set ::locked_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      dict set ::locked_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
}

proc release_resized_cells {} {
  set block [ord::get_db_block]
  set ::released_cells {}
  dict for {name master} $::locked_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
      lappend ::released_cells $name
    }
  }
  utl::info FLW 940 "locked cells resized by the repair, legalised again: [llength $::released_cells]"
}

proc lock_released_cells {} {
  if {![info exists ::released_cells]} {
    return
  }
  set block [ord::get_db_block]
  foreach name $::released_cells {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  set ::released_cells {}
}
