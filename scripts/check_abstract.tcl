proc fail {message} {
  puts "ABSTRACT CHECK FAIL: $message"
  exit 1
}

foreach name {ABSTRACT_LEF FACTS_DIR CHECK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set lef $::env(ABSTRACT_LEF)
set facts $::env(FACTS_DIR)
set check_dir $::env(CHECK_DIR)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bishamon"}]
foreach path [list $lef $facts/die.tsv $facts/outline.tsv $facts/pins.tsv $facts/bumps.tsv flow/$level/setup.tcl] {
  if {![file exists $path]} {
    fail "no $path"
  }
}
file mkdir $check_dir

proc read_rows {path} {
  set handle [open $path]
  set header [split [gets $handle] \t]
  set rows {}
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      fail "$path: unparsed line '$line'"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle
  return $rows
}

if {[catch {
  source flow/lib/platform.tcl
  source flow/$level/setup.tcl

  # FACTS FROM THE DATABASE
  set die {}
  foreach row [read_rows $facts/die.tsv] {
    dict set die [dict get $row figure] [dict get $row value]
  }
  set edges [read_rows $facts/outline.tsv]
  set pins [read_rows $facts/pins.tsv]
  set bumps [read_rows $facts/bumps.tsv]
  set corners {}
  foreach edge $edges {
    lappend corners [list [dict get $edge x0] [dict get $edge y0]] [list [dict get $edge x1] [dict get $edge y1]]
  }
  set corners [lsort -unique $corners]

  # READING
  # The kit's technology LEF has its OVERLAP layer commented out, so the layer
  # is made here. Any warning while the abstract is read fails the check,
  # since the reader drops a whole section at an unknown layer.
  read_lef $platform_tech_lef
  set tech [[ord::get_db] getTech]
  if {[$tech findLayer OVERLAP] eq "NULL"} {
    odb::dbTechLayer_create $tech OVERLAP OVERLAP
  }
  read_lef [lindex $platform_cell_lefs 0]
  utl::teeStringBegin
  set failed [catch {read_lef $lef} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    fail "$lef: $message"
  }
  set warnings [regexp -all -line -inline {^.*(WARNING|ERROR).*$} $log]
  if {[llength $warnings] > 0} {
    fail "reading $lef: [lindex $warnings 0]"
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$lef has no macro $level"
  }
  set um [expr {double([$tech getDbUnitsPerMicron])}]
} message]} {
  fail $message
}

set errors {}
proc problem {message} {
  lappend ::errors $message
}

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $::um}]}]
}

# Inside the outline or on its boundary.
proc point_inside {x y} {
  set crossings 0
  foreach edge $::edges {
    set x0 [dict get $edge x0]
    set y0 [dict get $edge y0]
    set x1 [dict get $edge x1]
    set y1 [dict get $edge y1]
    if {$x >= $x0 - 0.0005 && $x <= $x1 + 0.0005 && $y >= $y0 - 0.0005 && $y <= $y1 + 0.0005} {
      return 1
    }
    if {$x0 == $x1 && $x0 > $x && $y >= $y0 && $y < $y1} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

proc box_inside {box} {
  lassign $box x0 y0 x1 y1
  foreach x [list $x0 $x1] {
    foreach y [list $y0 $y1] {
      if {![point_inside $x $y]} {
        return 0
      }
    }
  }
  foreach corner $::corners {
    lassign $corner x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc area {boxes} {
  set sum 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set sum [expr {$sum + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $sum
}

# OUTLINE
if {[$master getType] ne "BLOCK"} {
  problem "$level is of class [$master getType], not BLOCK"
}
set width [format %.3f [expr {[$master getWidth] / $um}]]
set height [format %.3f [expr {[$master getHeight] / $um}]]
if {$width != [dict get $die width_um] || $height != [dict get $die height_um]} {
  problem "SIZE $width by $height, the die is [dict get $die width_um] by [dict get $die height_um]"
}
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [microns $box]
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set highest [lsearch -exact $routing_layers $max_routing_layer]
set signal_layers [lrange $routing_layers 0 $highest]
set supply_layers [lrange $routing_layers [expr {$highest + 1}] [expr {$highest + 2}]]
foreach layer [concat OVERLAP $signal_layers] {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set covered [area $boxes]
  if {abs($covered - [dict get $die area_um2]) > 1.0} {
    problem [format "%s obstructions cover %.0f um2, the L %s um2" $layer $covered [dict get $die area_um2]]
  }
  foreach box $boxes {
    if {![box_inside $box]} {
      problem "$layer obstruction $box leaves the L"
      break
    }
  }
}

# SIGNAL PINS
set expected {}
foreach pin $pins {
  dict lappend expected [dict get $pin pin] [list [dict get $pin direction] [dict get $pin layer] \
    [lmap key {x0 y0 x1 y1} {format %.3f [dict get $pin $key]}]]
}
set found {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $expected $name]} {
    problem "pin $name is not in the database"
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [$mterm getIoType] [[$box getTechLayer] getName] [microns $box]]
      if {![box_inside [microns $box]]} {
        problem "pin $name at [microns $box] leaves the L"
      }
    }
  }
  if {[lsort $shapes] ne [lsort [dict get $expected $name]]} {
    problem "pin $name is [lsort $shapes] in the abstract, [lsort [dict get $expected $name]] in the database"
  }
  dict set found $name 1
}
foreach name [dict keys $expected] {
  if {![dict exists $found $name]} {
    problem "pin $name of the database is missing"
  }
}

# SUPPLY PINS
# One port a bump, with shapes on both supply layers under its pad, and no
# supply obstruction over a pin.
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    problem "no $net pin"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    problem "$net is USE [$mterm getSigType], not $use"
  }
  set sites {}
  foreach bump $bumps {
    if {[dict get $bump net] eq $net} {
      lappend sites [list [dict get $bump x] [dict get $bump y] [dict get $bump pad]]
    }
  }
  set ports [$mterm getMPins]
  if {[llength $ports] != [llength $sites]} {
    problem "$net has [llength $ports] ports for [llength $sites] bumps"
  }
  foreach port $ports {
    set layers {}
    set boxes {}
    foreach box [$port getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      lappend boxes [microns $box]
    }
    set home ""
    foreach site $sites {
      lassign $site x y pad
      set window [list [expr {$x - $pad / 2}] [expr {$y - $pad / 2}] [expr {$x + $pad / 2}] [expr {$y + $pad / 2}]]
      set under 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < [lindex $window 0] - 0.0005 || $y0 < [lindex $window 1] - 0.0005
            || $x1 > [lindex $window 2] + 0.0005 || $y1 > [lindex $window 3] + 0.0005} {
          set under 0
        }
      }
      if {$under} {
        set home $site
      }
    }
    if {$home eq ""} {
      problem "a $net port at [lindex $boxes 0] lies under no $net bump"
    }
    if {[lsort -unique $layers] ne [lsort $supply_layers]} {
      problem "a $net port at [lindex $boxes 0] has shapes on [lsort -unique $layers], not on [join $supply_layers { and }]"
    }
    foreach box $boxes layer $layers {
      if {![dict exists $obstructions $layer]} continue
      foreach blocked [dict get $obstructions $layer] {
        lassign $box x0 y0 x1 y1
        lassign $blocked bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
          problem "$net pin $box on $layer lies under the obstruction $blocked"
          break
        }
      }
    }
  }
}
foreach layer $supply_layers {
  if {![dict exists $obstructions $layer]} {
    problem "no $layer obstruction covers the mesh"
  }
}

# PLACEMENT IN AN EMPTY DIE
# The unit is placed in a die with a margin on every side, and a stand-in for
# the partitioner fills the notch less a gap. OpenROAD's macro placer and
# placement check go by bounding boxes, so the stand-in is placed directly
# and held clear of the unit's OVERLAP shapes here.
set margin 20.0
set gap 2.0
set notch_x [dict get $die notch_x_um]
set notch_y [dict get $die notch_y_um]
set standin_width [expr {$notch_x - $gap}]
set standin_height [expr {$height - $notch_y - $gap}]
set handle [open $check_dir/standin.lef w]
puts $handle "VERSION 5.8 ;\nUNITS\n  DATABASE MICRONS [expr {int($um)}] ;\nEND UNITS\nMACRO partitioner_standin\n\
  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $standin_width BY $standin_height ;\nEND partitioner_standin\nEND LIBRARY"
close $handle
set handle [open $check_dir/chip.v w]
puts $handle "module chip ();\n  $level u_unit ();\n  partitioner_standin u_partitioner ();\nendmodule"
close $handle
if {[catch {
  read_lef $check_dir/standin.lef
  read_verilog $check_dir/chip.v
  link_design chip
  initialize_floorplan -site $platform_site \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list [expr {$margin / 2}] [expr {$margin / 2}] [expr {$width + 1.5 * $margin}] [expr {$height + 1.5 * $margin}]]
  place_macro -macro_name u_unit -location [list $margin $margin] -orientation R0 -exact
  set chip [ord::get_db_block]
  set standin [$chip findInst u_partitioner]
  $standin setOrient R0
  $standin setLocation [expr {round($margin * $um)}] [expr {round(($margin + $notch_y + $gap) * $um)}]
  $standin setPlacementStatus FIRM
  write_def $check_dir/placed.def
} message]} {
  fail "placing the abstract: $message"
}
set unit [$chip findInst u_unit]
if {[$unit getPlacementStatus] ni {FIRM LOCKED}} {
  problem "u_unit is [$unit getPlacementStatus] after place_macro"
}
lassign [$unit getLocation] unit_x unit_y
set standin_box [$standin getBBox]
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ne "OVERLAP" || [$unit getOrient] ne "R0"} continue
  set x0 [expr {[$box xMin] + $unit_x}]
  set y0 [expr {[$box yMin] + $unit_y}]
  set x1 [expr {[$box xMax] + $unit_x}]
  set y1 [expr {[$box yMax] + $unit_y}]
  if {$x0 < [$standin_box xMax] && [$standin_box xMin] < $x1 && $y0 < [$standin_box yMax] && [$standin_box yMin] < $y1} {
    problem "the partitioner in the notch overlaps the unit's OVERLAP shape [microns $box]"
  }
}
set unit_box [$unit getBBox]
if {[$standin_box xMin] < [$unit_box xMin] || [$standin_box xMax] > [$unit_box xMax]
    || [$standin_box yMin] < [$unit_box yMin] || [$standin_box yMax] > [$unit_box yMax]} {
  problem "the partitioner stand-in does not fit inside the unit's bounding box"
}

# VERDICT
if {[llength $errors] > 0} {
  foreach message [lrange $errors 0 9] {
    puts "  $message"
  }
  fail "[lindex $errors 0] ([llength $errors] in all)"
}
puts [format "ABSTRACT CHECK PASS: %s, %s x %s um, %d signal pins and %d bumps as in the database, placed in a %.0f x %.0f um die with a %.1f x %.1f um partitioner in the notch" \
  $lef $width $height [dict size $expected] [llength $bumps] [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] \
  $standin_width $standin_height]
exit 0
