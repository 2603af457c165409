# the trunk's rule draws M6 and M7 at twice the minimum width, and a piece of such a wire shorter than
# 641 nm between its vias has two ends of 64 nm, a width that the layer rules forbid (an even multiple
# of the minimum). Each such piece gets a patch of the same net that makes it three times the minimum
# width over its length, which keeps 48 nm of the rule's 64 nm spacing to the next wire.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set patched 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }

  # wire pieces of the net on M6 and M7, vias aside
  set pieces {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M6 M7}} {
        continue
      }
      lappend pieces [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }

  foreach piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    set layer_width [[$tech findLayer $layer] getWidth]
    if {$layer eq "M6"} {
      set across [expr {$y1 - $y0}]
      set along [expr {$x1 - $x0}]
    } else {
      set across [expr {$x1 - $x0}]
      set along [expr {$y1 - $y0}]
    }
    if {$across != 2 * $layer_width || $along >= [ord::microns_to_dbu 0.641]} {
      continue
    }

    # a piece that runs on into another piece of the net is part of a longer wire
    set joined 0
    foreach other $pieces {
      lassign $other other_layer ox0 oy0 ox1 oy1
      if {$other eq $piece || $other_layer ne $layer} {
        continue
      }
      if {$ox0 <= $x1 && $ox1 >= $x0 && $oy0 <= $y1 && $oy1 >= $y0} {
        set joined 1
        break
      }
    }
    if {$joined} {
      utl::info FLW 962 "[$net getName]: $layer piece [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]\
        runs on into another piece and is left as it is"
      continue
    }

    # the patch joins the net's own wire as a rectangle about the piece's centre, as the router's
    # patches do, so that the DEF and the GDS carry it
    set grow [expr {$layer_width / 2}]
    set center_x [expr {($x0 + $x1) / 2}]
    set center_y [expr {($y0 + $y1) / 2}]
    if {$layer eq "M6"} {
      set box [list [expr {$x0 - $center_x}] [expr {$y0 - $grow - $center_y}] [expr {$x1 - $center_x}] \
        [expr {$y1 + $grow - $center_y}]]
    } else {
      set box [list [expr {$x0 - $grow - $center_x}] [expr {$y0 - $center_y}] [expr {$x1 + $grow - $center_x}] \
        [expr {$y1 - $center_y}]]
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $center_x $center_y
    $encoder addRect {*}$box
    $encoder end
    utl::info FLW 960 "[$net getName]: $layer piece [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]\
      widened to three times the minimum"
    incr patched
  }
}
utl::info FLW 961 "trunk pieces widened: $patched"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
