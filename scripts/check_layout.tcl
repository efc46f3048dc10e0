# Run by openroad: make check-layout

set level $::env(LAYOUT_LEVEL)
if {$level ni {port_canceller straiten_nc}} {
  puts "no checks for level $level"
  exit 1
}
set failures 0
set loaded [expr {[file exists $::env(LAYOUT_ODB)] && ![catch {read_db $::env(LAYOUT_ODB)}]}]
if {$loaded} {
  set block [ord::get_db_block]
  set tech [$block getTech]
}

proc um {dbu} { return [format %.3f [ord::dbu_to_microns $dbu]] }

proc check {name limit script} {
  if {!$::loaded} {
    set result [list 0 "no database at $::env(LAYOUT_ODB)"]
  } elseif {[catch {uplevel 1 $script} result]} {
    set result [list 0 "could not run: $result"]
  }
  lassign $result passed figure
  if {!$passed} { incr ::failures }
  puts [format "%-12s %-66s %-22s %s" $name $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
}

# UTILIZATION
# Fill and decap cells share the LEF class CORE SPACER in this kit. Both are
# left out, and the partition places no decap.
if {$level eq "port_canceller"} {
  check utilization "limit 52 +- 2 %" {
    set cells 0.0
    set macros 0.0
    set macro_count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
      set area [expr {[$master getWidth] * double([$master getHeight])}]
      if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
        incr macro_count
      } else {
        set cells [expr {$cells + $area}]
      }
    }
    if {$macro_count != 4} { error "$macro_count macros, expected the four SRAMs" }
    if {$cells == 0.0} { error "no standard cells" }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy])}]
    set percent [expr {100.0 * ($cells + $macros) / $core_area}]
    set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    list [expr {abs($percent - 52.0) <= 2.0}] \
      [format "%.2f%% (cells %.0f + SRAMs %.0f of %.0f um2)" $percent [expr {$cells / $square}] \
        [expr {$macros / $square}] [expr {$core_area / $square}]]
  }
}

# CHANNELS
if {$level eq "straiten_nc"} {
  check channels "limit 40 um" {
    set partitions {}
    foreach name {u_port0 u_port1 u_port2 u_port3} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no instance $name" }
      lappend partitions $inst
    }
    set widths {}
    set passed 1
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
      set a [$west getBBox]
      set b [$east getBBox]
      set width [expr {[$b xMin] - [$a xMax]}]
      set beside [expr {min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
      if {$width <= 0 || $width > [ord::microns_to_dbu 40.0] || !$beside} { set passed 0 }
      lappend widths [um $width]
    }
    list $passed "[join $widths {, }] um, u_port0 to u_port3"
  }
}

# TOPMETAL2 SHAPES
proc add_box {layer box} {
  if {[$box getTechLayer] eq $layer} {
    lappend ::shapes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc add_via {layer via x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend ::shapes [odb::newSetFromRect [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
}

proc via_of {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getBlockVia] }
  return $via
}

proc collect_shapes {block layer} {
  set ::shapes {}

  # supply wires
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          add_via $layer [via_of $box] {*}[$box getViaXY]
        } else {
          add_box $layer $box
        }
      }
    }
  }

  # signal wires
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          add_via $layer $via {*}[$shape getViaXY]
        } else {
          add_box $layer $shape
        }
      }
    }
  }

  # pins and fill
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { add_box $layer $box }
    }
  }
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $layer} {
      set rect [$fill getRect]
      lappend ::shapes [odb::newSetFromRect [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }

  # instances, seen through their LEF views
  set views {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $views $master]} {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
      }
      dict set views $master [lmap box $boxes {
        if {[$box getTechLayer] ne $layer} continue
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
    }
    set transform [$inst getTransform]
    foreach box [dict get $views $master] {
      lassign $box x0 y0 x1 y1
      set low [odb::new_Point $x0 $y0]
      set high [odb::new_Point $x1 $y1]
      $transform apply $low
      $transform apply $high
      lappend ::shapes [odb::newSetFromRect [expr {min([$low getX], [$high getX])}] [expr {min([$low getY], [$high getY])}] \
        [expr {max([$low getX], [$high getX])}] [expr {max([$low getY], [$high getY])}]]
    }
  }
  return [odb::orSets $::shapes]
}

proc rectangles {set} {
  return [lmap rect [odb::getRectangles $set] { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }]
}

proc set_of {rectangles} {
  return [odb::orSets [lmap rect $rectangles { odb::newSetFromRect {*}$rect }]]
}

# Runs where a line wider than the width faces other metal across a gap
# narrower than the spacing, measured across x: {gap length x y} for each,
# with x y at the start of the gap.
proc facing_runs {rectangles width spacing} {
  set metal [set_of $rectangles]
  set half [expr {$width / 2}]
  set wide [odb::bloatSet [odb::shrinkSet $metal $half] $half]
  set reach [expr {($spacing + 1) / 2 - 1}]
  set closed [odb::shrinkSet [odb::bloatSet $metal $reach 0] $reach 0]
  set gaps [rectangles [odb::subtractSet $closed $metal]]
  set edges [rectangles [odb::andSet [odb::subtractSet $closed $metal] [odb::bloatSet $wide 1 0]]]

  # slivers of one edge, joined along y
  set runs {}
  set current {}
  foreach edge [lsort -integer -index 0 [lsort -integer -index 1 $edges]] {
    lassign $edge x0 y0 x1 y1
    if {[llength $current] && [lindex $current 0] == $x0 && [lindex $current 3] >= $y0} {
      lset current 3 [expr {max([lindex $current 3], $y1)}]
    } else {
      if {[llength $current]} { lappend runs $current }
      set current $edge
    }
  }
  if {[llength $current]} { lappend runs $current }

  set found {}
  foreach run $runs {
    lassign $run x0 y0 x1 y1
    set gap $spacing
    set start $x0
    foreach rect $gaps {
      lassign $rect gx0 gy0 gx1 gy1
      if {$gx0 <= $x0 && $gx1 >= $x1 && $gy0 < $y1 && $gy1 > $y0 && $gx1 - $gx0 < $gap} {
        set gap [expr {$gx1 - $gx0}]
        set start $gx0
      }
    }
    lappend found [list $gap [expr {$y1 - $y0}] $start $y0]
  }
  return $found
}

# The kit's TM2.bR: lines wider than 5 um keep 5 um to other TopMetal2 where
# they run side by side for over 50 um.
if {$level eq "straiten_nc"} {
  check tm2-spacing "limit 5 um (TM2.bR)" {
    set layer [$tech findLayer TopMetal2]
    set metal [collect_shapes $block $layer]
    set shape_count [llength $::shapes]
    if {$shape_count == 0} { error "no TopMetal2 shapes" }
    set width [ord::microns_to_dbu 5.0]
    set spacing [ord::microns_to_dbu 5.0]
    set run_limit [ord::microns_to_dbu 50.0]

    # both directions, the second with x and y swapped
    set across_x [rectangles $metal]

    # widest line, from the largest shrink that leaves metal, on doubled
    # coordinates so that an odd width comes out exact
    set doubled [set_of [lmap rect $across_x { lmap value $rect { expr {2 * $value} } }]]
    set low 0
    set high $width
    while {[llength [odb::getRectangles [odb::shrinkSet $doubled $high]]]} { set high [expr {2 * $high}] }
    while {$high - $low > 1} {
      set middle [expr {($low + $high) / 2}]
      if {[llength [odb::getRectangles [odb::shrinkSet $doubled $middle]]]} { set low $middle } else { set high $middle }
    }
    set widest $high
    set across_y [lmap rect $across_x { lassign $rect x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }]
    set violations {}
    foreach {direction rects} [list x $across_x y $across_y] {
      foreach run [facing_runs $rects $width $spacing] {
        lassign $run gap length a b
        if {$length <= $run_limit} continue
        set place [expr {$direction eq "x" ? "([um $a], [um $b])" : "([um $b], [um $a])"}]
        lappend violations [list $gap $length $place]
      }
    }
    set figure "$shape_count shapes, widest line [um $widest] um"
    if {[llength $violations]} {
      lassign [lindex [lsort -integer -index 0 $violations] 0] gap length place
      set count [llength $violations]
      append figure ", $count [expr {$count == 1 ? "edge" : "edges"}] under 5 um, closest [um $gap] um over [um $length] um at $place"
    } elseif {$widest > $width} {
      append figure ", no gap under 5 um beside a wide line"
    } else {
      append figure ", none wider than 5 um"
    }
    list [expr {![llength $violations]}] $figure
  }
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
