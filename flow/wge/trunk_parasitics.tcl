# the estimators take every wire at its layer's minimum width, which puts the resistance of the trunk's
# wide nets too high by the ratio of the widths. The trunk nets are therefore estimated once with the
# resistance of M6 and M7 scaled by that ratio, their reduced models are kept, and every other net is
# estimated again at the layers' own values.
proc trunk_parasitics {source} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    utl::error FLW 930 "no clock_trunk rule in the database"
  }
  set layers [lmap name {M6 M7} {$tech findLayer $name}]
  set scene [sta::cmd_scene]
  set ratios [lmap layer $layers {expr {double([$layer getWidth]) / [[$rule getLayerRule $layer] getWidth]}}]
  if {[lsort -unique $ratios] eq "1.0"} {
    estimate_parasitics -$source
    return 0
  }

  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
      if {[llength $driver]} {
        lappend nets $driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
      }
    }
  }

  # estimate at the rule's width
  set saved {}
  foreach layer $layers ratio $ratios {
    set resistance [sta::resistance_sta_ui [est::layer_resistance $layer $scene]]
    set capacitance [sta::capacitance_sta_ui [est::layer_capacitance $layer $scene]]
    lappend saved [$layer getName] $resistance $capacitance
    set_layer_rc -layer [$layer getName] -resistance [expr {$ratio * $resistance * 1e-6}] \
      -capacitance [expr {$capacitance * 1e-6}]
  }
  set clock_r [expr {1e-6 * [sta::resistance_sta_ui [est::wire_clk_resistance $scene]]}]
  set clock_c [expr {1e-6 * [sta::capacitance_sta_ui [est::wire_clk_capacitance $scene]]}]
  set_wire_rc -clock -resistance [expr {[lindex $ratios 0] * $clock_r}] -capacitance $clock_c
  estimate_parasitics -$source
  sta::find_timing
  set models {}
  foreach {driver loads} $nets {
    set pi [lmap value [sta::find_pi_elmore $driver rise max] unit {capacitance resistance capacitance} {
      sta::${unit}_sta_ui $value
    }]
    set elmores [lmap load $loads {sta::time_sta_ui [sta::find_elmore $driver $load rise max]}]
    lappend models $driver $loads $pi $elmores
  }

  # every other net at the layers' own values
  foreach {name resistance capacitance} $saved {
    set_layer_rc -layer $name -resistance [expr {$resistance * 1e-6}] -capacitance [expr {$capacitance * 1e-6}]
  }
  set_wire_rc -clock -resistance $clock_r -capacitance $clock_c
  estimate_parasitics -$source
  foreach {driver loads pi elmores} $models {
    sta::set_pi_model $driver {*}$pi
    foreach load $loads elmore $elmores {
      sta::set_elmore $driver $load [expr {max($elmore, 1e-6)}]
    }
  }
  return [expr {[llength $models] / 4}]
}

# The global-route estimate gives the clock nets below the trunk more capacitance and, more so,
# more Elmore delay than sign-off's extraction of the routed nets: median ratios 1.29 and 1.48 on
# the routed top before its ECO, and 1.30 and 1.45 on the tile, with the layer values of
# runs/port-paths-2.rst. This scales the estimated reduced model of every clock net that the trunk
# rule does not cover by those factors (capacitance and Elmore delay divided by them); returns the
# number of nets scaled.
proc clock_net_scaling {c_factor elmore_factor} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  set count 0
  sta::find_timing
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ($rule ne "NULL" && [$net getNonDefaultRule] eq $rule)} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
    set pi [sta::find_pi_elmore $driver rise max]
    if {[llength $pi] != 3} {
      continue
    }
    lassign $pi c2 rpi c1
    set elmores [lmap load $loads {sta::find_elmore $driver $load rise max}]
    sta::set_pi_model $driver [sta::capacitance_sta_ui [expr {$c2 / $c_factor}]] [sta::resistance_sta_ui $rpi] \
      [sta::capacitance_sta_ui [expr {$c1 / $c_factor}]]
    foreach load $loads elmore $elmores {
      if {$elmore ne ""} {
        sta::set_elmore $driver $load [expr {max([sta::time_sta_ui $elmore] / $elmore_factor, 1e-6)}]
      }
    }
    incr count
  }
  return $count
}
