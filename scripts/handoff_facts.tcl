source flow/lib/session.tcl
source flow/bishamon/areas.tcl
source flow/bishamon/bumps.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
if {![file exists $database]} {
  error "facts: $database is missing"
}
if {![info exists ::env(FACTS_DIR)]} {
  error "facts: FACTS_DIR is not set"
}
set out_dir $::env(FACTS_DIR)
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

proc write_rows {name header rows} {
  set handle [open $::out_dir/$name w]
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

# OUTLINE
# Each edge is named by the side that it faces, and an edge that lies inside
# the bounding box, on the notch, is called a notch edge. An edge starts at
# its west or south end.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point getX] [$point getY]]
}
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set area 0
foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  set area [expr {$area + [lindex $a 0] * [lindex $b 1] - [lindex $b 0] * [lindex $a 1]}]
}
set counterclockwise [expr {$area > 0}]
set die [$block getDieArea]
set edges {}
foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lassign $a ax ay
  lassign $b bx by
  if {$ax == $bx} {
    set facing [expr {($by > $ay) == $counterclockwise ? "east" : "west"}]
    set outer [expr {$ax == [$die xMin] || $ax == [$die xMax]}]
    set edge [list [expr {$outer ? $facing : "notch $facing"}] $ax [expr {min($ay, $by)}] $ax [expr {max($ay, $by)}]]
  } elseif {$ay == $by} {
    set facing [expr {($bx > $ax) == $counterclockwise ? "south" : "north"}]
    set outer [expr {$ay == [$die yMin] || $ay == [$die yMax]}]
    set edge [list [expr {$outer ? $facing : "notch $facing"}] [expr {min($ax, $bx)}] $ay [expr {max($ax, $bx)}] $ay]
  } else {
    error "facts: the outline has an edge that is not horizontal or vertical"
  }
  if {[lsearch -exact -index 0 $edges [lindex $edge 0]] >= 0} {
    error "facts: two edges of the outline face [lindex $edge 0]"
  }
  lappend edges $edge
}
write_rows outline.tsv {edge x0 y0 x1 y1 length} [lmap edge $edges {
  lassign $edge name x0 y0 x1 y1
  list $name {*}[lmap value [list $x0 $y0 $x1 $y1 [expr {$x1 - $x0 + $y1 - $y0}]] {format %.3f [expr {$value / $um}]}]
}]
write_rows die.tsv {figure value} [list \
  [list width_um [format %.3f [expr {[$die xMax] / $um}]]] \
  [list height_um [format %.3f [expr {[$die yMax] / $um}]]] \
  [list area_um2 [format %.0f [expr {abs($area) / 2 / $um / $um}]]] \
  [list notch_x_um [format %.3f [notch_corner x die]]] \
  [list notch_y_um [format %.3f [notch_corner y die]]]]

# SIGNAL PINS
# A pin lies on the edge whose line its box touches within the edge's span.
# Its offset is that of the box's centre from the edge's start, and its
# width is the box's size along the edge.
proc pin_edge {box} {
  lassign $box x0 y0 x1 y1
  foreach edge $::edges {
    lassign $edge name ex0 ey0 ex1 ey1
    if {$ey0 == $ey1 && ($y0 == $ey0 || $y1 == $ey0) && $x0 >= $ex0 && $x1 <= $ex1} {
      return [list $name [expr {($x0 + $x1) / 2.0 - $ex0}] [expr {$x1 - $x0}]]
    }
    if {$ex0 == $ex1 && ($x0 == $ex0 || $x1 == $ex0) && $y0 >= $ey0 && $y1 <= $ey1} {
      return [list $name [expr {($y0 + $y1) / 2.0 - $ey0}] [expr {$y1 - $y0}]]
    }
  }
  return {}
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set box_corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set place [pin_edge $box_corners]
      if {[llength $place] == 0} {
        error "facts: pin [$bterm getName] at [lmap value $box_corners {expr {$value / $um}}] lies on no edge of the outline"
      }
      lassign $place edge offset width
      lappend rows [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
        $edge [format %.3f [expr {$offset / $um}]] [format %.3f [expr {$width / $um}]] \
        {*}[lmap value $box_corners {format %.3f [expr {$value / $um}]}]]
      incr shapes
    }
  }
  if {$shapes == 0} {
    error "facts: pin [$bterm getName] has no shape"
  }
}
write_rows pins.tsv {pin direction use layer edge offset width x0 y0 x1 y1} \
  [lsort -dictionary -index 0 $rows]

# BUMPS
write_rows bumps.tsv {net x y pad} [lmap site [bump_sites] {
  lassign $site net x y
  list $net [format %.3f $x] [format %.3f $y] [format %.3f $bump_pad]
}]

# PARTITIONS
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend rows [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $um}]}]]
}
write_rows partitions.tsv {instance master orientation x0 y0 x1 y1} [lsort -index 0 $rows]
puts "facts: [llength $edges] edges, [llength [$block getBTerms]] pins, [llength [bump_sites]] bumps from $database"
