# prints the top's bump sites as sign-off power sources: one site on every M9 strap, VDD a quarter
# of the die height up and VSS three quarters up, so that the two rails' bumps form rows 57.7 um apart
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
  set y [format %.3f [expr {$height * $fraction}]]
  set points [lmap x [lsort -real $sites] {format {["M9", %.3f, %s]} $x $y}]
  puts "sources.$net = \[[join $points {, }]\]"
}
