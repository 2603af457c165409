# prints the top's bump sites as sign-off power sources: one site on every M9 strap, in a VDD row
# about a quarter of the die height up and a VSS row about three quarters up, each row on the middle
# of the same rail's M8 strap nearest to it, so that a bump's current enters M8 where it lands
# rather than along thin M9
read_db $::env(TOP_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

foreach net {VDD VSS} fraction {0.25 0.75} {
  set sites {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend sites [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set want [expr {$height * $fraction}]
  set y ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$y eq "" || abs($middle - $want) < abs($y - $want)} {
          set y $middle
        }
      }
    }
  }
  if {$y eq ""} {
    error "$net has no M8 strap"
  }
  set y [format %.3f $y]
  set points [lmap x [lsort -real $sites] {format {["M9", %.3f, %s]} $x $y}]
  puts "sources.$net = \[[join $points {, }]\]"
}
