# The clock tree step moves each leaf buffer more than 15 um from its sinks to their centroid, but
# it counts a net with the tree builder's dummy load (clkload<N>, a BUFx4f) as no leaf. In run
# release-1.3-2 one such buffer stayed 67 um from its seven flops, whose clock pins reached 63.3 ps
# of slew at TT against 60 ps. Here, on the routed top, every leaf buffer that the rule misses this
# way is moved with its dummy loads to its sinks' centroid and legalised with every other cell
# locked, and the wires of its nets go, so that the round routes them again. This runs in the top's
# first hold round, so that the second reads the moved clocks on its own extraction. Run
# release-1.3-3 moved them in the second round and missed hold by 0.3 ps at FF on a path from a
# moved leaf's flop.
proc move_leaf_buffers {} {
  set block [ord::get_db_block]
  set limit [expr {round(15 * [$block getDbUnitsPerMicron])}]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
        continue
      }
      if {[string match BUF* [[$load getMaster] getName]]} {
        set leaf 0
        break
      }
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || ![llength $xs] || ![llength $dummies]} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] from_x from_y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$distance > $limit} {
      foreach cell [concat $inst $dummies] {
        $cell setLocation $x $y
        lappend moved $cell
      }
      utl::info FLW 941 [format "hold eco: leaf buffer %s moved %.1f um to its sinks" [$inst getName] \
        [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    }
  }
  if {![llength $moved]} {
    return
  }

  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      dict set statuses $inst PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  set nets {}
  foreach cell $moved {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  utl::info FLW 942 "hold eco: [llength $moved] clock cells moved, [dict size $nets] nets to route again"
}
