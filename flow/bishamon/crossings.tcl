# CROSSINGS
# Track use where the buses pass the partitions, from the guides of a global
# route. A crossing is a cut line through the
# centre of an area: x = cut for wires running east-west, y = cut for wires
# running north-south. Capacity is the layer's tracks in the span, less those
# under supply shapes, less the router's derating.

proc read_guides {path} {
  set guides {}
  set file [open $path]
  set net ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line in {( )} || $line eq ""} continue
    if {[llength $line] == 5} {
      dict lappend guides $net $line
    } else {
      set net $line
    }
  }
  close $file
  return $guides
}

# Supply shapes on a layer, from the top's grid and the partitions' pins, in
# database units.
proc supply_shapes {layer} {
  set block [ord::get_db_block]
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] origin_x origin_y
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend shapes [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
              [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
          }
        }
      }
    }
  }
  return $shapes
}

# Free tracks of a layer across a cut. Along is "x" for wires running
# east-west, which the cut x = at meets between low and high in y.
proc free_track_count {layer along at low high} {
  set block [ord::get_db_block]
  set tech_layer [[$block getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$along eq "x" ? [$grid getGridY] : [$grid getGridX]}]
  set half [expr {[$tech_layer getPitch] / 2}]
  set blocked {}
  foreach shape [supply_shapes $layer] {
    lassign $shape x0 y0 x1 y1
    if {$along eq "x" && $x0 <= $at && $at <= $x1} {
      lappend blocked [list [expr {$y0 - $half}] [expr {$y1 + $half}]]
    } elseif {$along eq "y" && $y0 <= $at && $at <= $y1} {
      lappend blocked [list [expr {$x0 - $half}] [expr {$x1 + $half}]]
    }
  }
  set total 0
  set free 0
  foreach track $tracks {
    if {$track < $low || $track > $high} continue
    incr total
    set open 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  return [list $total $free]
}

proc nets_across {guides layers along at low high} {
  set count 0
  dict for {net boxes} $guides {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 layer
      if {$layer ni $layers} continue
      if {$along eq "x" && $x0 <= $at && $at <= $x1 && $y0 < $high && $y1 > $low} {
        incr count
        break
      }
      if {$along eq "y" && $y0 <= $at && $at <= $y1 && $x0 < $high && $x1 > $low} {
        incr count
        break
      }
    }
  }
  return $count
}

# The span of a bank that its abstract leaves free on M6, in database units.
proc open_band {inst layer} {
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set low 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer} {
      set low [expr {max($low, [$box yMax])}]
    }
  }
  return [list [expr {$origin_y + $low}] [expr {$origin_y + [$master getHeight]}]]
}

# ROUTING LAYERS
# The top routes M2 to M7. The global router copies a partition's
# obstructions on the layer below its top layer onto the top layer, which
# would close M7 over the banks' logic, so it routes with M8 as a top layer
# of no capacity. Region adjustments are not used: on edges that the straps
# already close, the router's reduction wraps around to a capacity of
# 65,535 (GRT-0113).
proc set_top_routing_layers {} {
  global min_routing_layer max_routing_layer platform_min_clock_layer layer_derating
  set_routing_layers -signal $min_routing_layer-M8 -clock $platform_min_clock_layer-M8
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_derating
  set_global_routing_layer_adjustment M8 1.0
}

# OPEN BANDS
# The global router takes M6 for a layer of wide vias and halves it wherever
# a macro obstructs M5, so it counts half of the band over a bank's RAM row
# and sends the crossing into the channels. For a stage's global routes the banks
# therefore stand on a copy of their abstract whose M5 obstruction ends at
# the band, and a blockage of the top closes M5 over the band instead, which
# the router does not halve M6 under. The copy has the bank's name, ports and
# timing. The bank's own abstract is put back once the stage's global routes
# are done and before its database is written, so that the detailed router
# sees the partition as it is. It is swapped once each way: a swap between a
# global route and a repair on its parasitics stopped the repair on an
# inconsistent parasitics state (EST-0104).
proc open_bands {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set m5 [[$db getTech] findLayer M5]
  set lib [odb::dbLib_create $db routing_views [$db getTech]]
  set copies {}
  set blockages {}
  set swapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [open_band $inst M6] band_low band_high
    if {$band_low >= $band_high} continue
    if {![dict exists $copies $master]} {
      dict set copies $master [band_copy $lib $master $m5 [expr {$band_low - [lindex [$inst getLocation] 1]}]]
    }
    $inst swapMaster [dict get $copies $master]
    lappend swapped $inst $master
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $m5 [$box xMin] $band_low [$box xMax] $band_high]
  }
  return [list $lib $blockages $swapped]
}

proc band_copy {lib master m5 band_low} {
  set copy [odb::dbMaster_create $lib [$master getName]]
  $copy setType [$master getType]
  $copy setWidth [$master getWidth]
  $copy setHeight [$master getHeight]
  foreach mterm [$master getMTerms] {
    set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
    $term staSetPort [$mterm staPort]
    foreach mpin [$mterm getMPins] {
      set pin [odb::dbMPin_create $term]
      foreach box [$mpin getGeometry] {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set top [$box yMax]
    if {[$box getTechLayer] eq $m5} {
      set top [expr {min($top, $band_low)}]
    }
    odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $top
  }
  $copy setFrozen
  $copy staSetCell [$master staCell]
  return $copy
}

proc close_bands {opened} {
  lassign $opened lib blockages swapped
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach {inst master} $swapped {
    $inst swapMaster $master
  }
  foreach master [$lib getMasters] {
    odb::dbMaster_destroy $master
  }
  odb::dbLib_destroy $lib
}

# Total overflow in the router's final congestion report.
proc route_overflow {log} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$} $log]
  if {[llength $totals] == 0} {
    error "crossings: the router's log has no congestion total"
  }
  return [lindex $totals end]
}

# No guide may lie above the top routing layer, which the detailed router
# would not follow.
proc check_guide_layers {guides top_layer} {
  set tech [[ord::get_db] getTech]
  set top [[$tech findLayer $top_layer] getRoutingLevel]
  set above 0
  dict for {net boxes} [read_guides $guides] {
    foreach box $boxes {
      if {[[$tech findLayer [lindex $box 4]] getRoutingLevel] > $top} {
        incr above
      }
    }
  }
  if {$above > 0} {
    error "crossings: $above guides lie above $top_layer"
  }
  puts "crossings: every guide lies on $top_layer or below"
}

# REPORT
# Nets across each crossing against its budget, from the guides of a global
# route, written to reports/STAGE.crossings.rpt.
proc report_crossings {guides stage} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set guide_nets [read_guides $guides]
  set south [dict get [top_areas] south]
  set south_low [expr {round([lindex $south 1] * $um)}]
  set south_high [expr {round([lindex $south 3] * $um)}]
  set notch_y [expr {round([notch_corner y] * $um)}]

  # Past the long leg's first two banks, east-west over the RAM row's band
  # and in the channels over and under the bank.
  set crossings {}
  foreach bank {0 1} {
    set box [[$block findInst u_bank$bank] getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [open_band [$block findInst u_bank$bank] M6] band_low band_high
    lappend crossings \
      "over u_bank$bank RAM row" M6 x $middle_x $band_low $band_high \
      "north channel over u_bank$bank" {M2 M4 M6} x $middle_x [$box yMax] $notch_y \
      "south channel under u_bank$bank" {M2 M4 M6} x $middle_x $south_low $south_high
  }

  # North over the east banks on M7, up the channel west of u_bank2, and
  # into the short leg through the strip west of u_bank3.
  foreach bank {2 3} {
    set box [[$block findInst u_bank$bank] getBBox]
    lappend crossings "over u_bank$bank" M7 y [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]
  }
  set bank1 [[$block findInst u_bank1] getBBox]
  set bank2 [[$block findInst u_bank2] getBBox]
  set bank3 [[$block findInst u_bank3] getBBox]
  lappend crossings \
    "channel west of u_bank2" {M3 M5 M7} y [expr {([$bank2 yMin] + [$bank2 yMax]) / 2}] [$bank1 xMax] [$bank2 xMin] \
    "strip west of u_bank3" {M3 M5 M7} y [expr {([$bank2 yMax] + [$bank3 yMin]) / 2}] [$bank1 xMax] [$bank2 xMin]

  set report [open $::report_dir/$stage.crossings.rpt w]
  set header [format "%-30s %-9s %7s %7s %8s %7s %6s %7s" crossing layers tracks free derated budget nets "use %"]
  puts $report $header
  puts $header
  foreach {name layers along at low high} $crossings {
    set total 0
    set free 0
    foreach layer $layers {
      lassign [free_track_count $layer $along $at $low $high] layer_total layer_free
      incr total $layer_total
      incr free $layer_free
    }
    set derated [expr {int($free * (1 - $::layer_derating))}]
    set budget [expr {int(0.7 * $derated)}]
    set nets [nets_across $guide_nets $layers $along $at $low $high]
    set line [format "%-30s %-9s %7d %7d %8d %7d %6d %6.1f%%" $name [join $layers /] $total $free $derated \
      $budget $nets [expr {100.0 * $nets / max($derated, 1)}]]
    puts $report $line
    puts $line
    if {$nets > $budget} {
      puts "crossings: $name takes $nets tracks, over its budget of $budget"
    }
  }
  close $report
}
