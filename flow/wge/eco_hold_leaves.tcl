# The top's first hold round: eco_hold.tcl, with the leaf clock buffers that the clock tree step left
# far from their sinks moved to them just before the round's repair_timing (leaf_buffers.tcl).
#   ECO_HOLD_DIR  the folder of eco_hold.tcl
source [file join $::env(ECO_HOLD_DIR) leaf_buffers.tcl]
rename repair_timing stock_repair_timing
proc repair_timing {args} {
  move_leaf_buffers
  stock_repair_timing {*}$args
}
source [file join $::env(ECO_HOLD_DIR) eco_hold.tcl]
