# AREAS
# Channels and station areas, found from where the partitions stand. Each is
# a box {x0 y0 x1 y1} in microns between partition edges and the core edge.

proc partition_box {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "areas: the design has no partition $name"
  }
  set box [$inst getBBox]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
    [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}

proc top_areas {} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / $um}]
  set core_y0 [expr {[$core yMin] / $um}]
  set core_x1 [expr {[$core xMax] / $um}]
  set core_y1 [expr {[$core yMax] / $um}]
  lassign [partition_box u_frontend] fe_x0 fe_y0 fe_x1 fe_y1
  foreach bank {0 1 2 3} {
    lassign [partition_box u_bank$bank] x0($bank) y0($bank) x1($bank) y1($bank)
  }
  set short_x0 [notch_corner x]
  dict set areas lanes [list $fe_x0 $fe_y1 $fe_x1 [notch_corner y]]
  dict set areas south [list $core_x0 $core_y0 $core_x1 $fe_y0]
  dict set areas west_of_bank0 [list $fe_x1 $y0(0) $x0(0) $y1(0)]
  dict set areas over_bank0 [list $x0(0) $y1(0) $x1(0) [notch_corner y]]
  dict set areas west_of_bank1 [list $x1(0) $y0(1) $x0(1) $y1(1)]
  dict set areas over_bank1 [list $x0(1) $y1(1) $x1(1) [notch_corner y]]
  dict set areas west_of_bank2 [list $x1(1) $y0(2) $x0(2) $y1(2)]
  dict set areas corner [list $short_x0 $y1(2) $core_x1 $y0(3)]
  dict set areas west_of_bank3 [list $short_x0 $y0(3) $x0(3) $y1(3)]
  dict set areas output [list $short_x0 $y1(3) $core_x1 $core_y1]
  return $areas
}

# The inside corner of the L, on the die or on the core, in microns. The
# core's outline is drawn in from the die's by the margins at its low corner.
proc notch_corner {axis {which core}} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set points [[$block getDieAreaPolygon] getPoints]
  set values {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend values [expr {$axis eq "x" ? [$point getX] : [$point getY]}]
  }
  set values [lsort -integer -unique $values]
  if {[llength $values] != 3} {
    error "areas: the die outline is not an L"
  }
  set notch [expr {[lindex $values 1] / $um}]
  if {$which eq "die"} {
    return $notch
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {$axis eq "x"} {
    return [expr {$notch + ([$core xMin] - [$die xMin]) / $um}]
  }
  return [expr {$notch - ([$core yMin] - [$die yMin]) / $um}]
}

proc area_center {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# The point of the box nearest to the given point.
proc nearest_in {box point} {
  lassign $box x0 y0 x1 y1
  lassign $point x y
  return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

# REPEATERS OVER PARTITIONS
# The resizer puts a repeater where its wire needs one, often over a
# partition, and legalization then takes it to the nearest row. For a long
# hop past a long-leg bank that is the north channel, and the hop follows its
# repeaters out of the band (top placement record). A repeater over a
# partition is therefore moved along its wires to the partition's nearer
# edge, sideways for wires that run east-west and lengthwise for those that
# run north-south, before it is legalized.
proc level_repeaters {} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set gap [expr {round(1.5 * $um)}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    foreach box $partitions {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      lassign [wire_span $inst] span_x span_y
      if {$span_x >= $span_y} {
        set candidates [list [expr {[$box xMin] - $gap - [[$inst getMaster] getWidth]}] $y [expr {[$box xMax] + $gap}] $y]
      } else {
        set candidates [list $x [expr {[$box yMin] - $gap - [[$inst getMaster] getHeight]}] $x [expr {[$box yMax] + $gap}]]
      }
      set best ""
      foreach {cx cy} $candidates {
        if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      if {$best ne ""} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
      }
      break
    }
  }
  puts "areas: $moved repeaters moved off the partitions along their wires"
}

# Extent of the pins that an instance's signal nets reach, in database units.
proc wire_span {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set box [$other getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {0 0}
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
