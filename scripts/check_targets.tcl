foreach name {LEVEL DATABASE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_targets: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set database $::env(DATABASE)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/$level/setup.tcl
source flow/lib/reports.tcl
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

# Partitions route on M1 to M6. The tolerance on the starting utilization
# absorbs the taps and the rounding of the outline to whole sites.
set partition_top_layer M6
set utilization_tolerance 0.02
set scan_chain_count 8

proc report_result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# A check that stops with an error has failed.
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    report_result $name 0 "could not run: $message"
  }
}

proc microns {value} {
  global um
  return [format %.3f [expr {$value / double($um)}]]
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Cells stand on rows only from detailed placement on, and the chains are
# stitched right after global placement.
set stage [file rootname [file tail $database]]
set legalized [expr {![string match 2_* $stage] && ![string match 3_1_* $stage]}]
set stitched [expr {![string match 2_* $stage]}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lmap name [lsort -dictionary [lmap inst $macros {$inst getName}]] {$block findInst $name}]

# UTILIZATION
run_check utilization {
  set floorplan [file join [file dirname $database] 2_floorplan.odb]
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan
  lassign [placement_area [[$floorplan_db getChip] getBlock]] cell_area row_area
  set utilization [expr {$cell_area / $row_area}]
  report_result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "starting utilization %.1f%%, target %.0f%% +- %.0f" \
      [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  lassign [placement_area $block] cell_area row_area
  puts [format "NOTE utilization of this database %.1f%%" [expr {100 * $cell_area / $row_area}]]
}

# HALOS
run_check halos {
  set halo [expr {round($macro_halo * $um)}]
  set intruders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $keepout]} {
        lappend intruders "row [$row getName] in the halo of [$macro getName]"
      }
    }
    if {!$legalized} continue
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
      if {[overlaps [$inst getBBox] $keepout]} {
        lappend intruders "[$inst getName] in the halo of [$macro getName]"
      }
    }
  }
  if {!$legalized} {
    puts "NOTE halos: cells are not legalized after global placement, only the rows are judged"
  }
  report_result halos [expr {[llength $intruders] == 0}] \
    "[llength $macros] macros with a $macro_halo um halo, [llength $intruders] intrusions [lrange $intruders 0 2]"
}

# M6 BAND
if {[info exists band_layer]} {
  run_check band {
    set layer [$tech findLayer $band_layer]
    set bottom [$die yMax]
    foreach macro $macros {
      set bottom [expr {min($bottom, [[$macro getBBox] yMin] - round($macro_halo * $um))}]
    }
    if {[info exists bank_m6_height]} {
      set bottom [expr {$bottom + round($bank_m6_height * $um)}]
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]
          && [$box yMin] <= $bottom && [$box yMax] >= [$die yMax]} {
        set covered 1
      }
    }
    report_result band $covered \
      "$band_layer blocked for signals from y [microns $bottom] um to the north edge, across the block"
  }
}

# PIN SIDES
run_check pin_sides {
  set wrong {}
  set checked 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [plain_name [$term getName]]
    set side ""
    foreach {edge patterns} $pin_sides {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $name]} {
          set side $edge
        }
      }
    }
    if {$side eq ""} {
      lappend wrong "$name has no side"
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        switch $side {
          west {set on [expr {[$box xMin] == [$die xMin]}]}
          east {set on [expr {[$box xMax] == [$die xMax]}]}
          south {set on [expr {[$box yMin] == [$die yMin]}]}
          north {set on [expr {[$box yMax] == [$die yMax]}]}
        }
        if {!$on} {
          lappend wrong "$name is not on the $side edge"
        }
      }
    }
    incr checked
  }
  report_result pin_sides [expr {[llength $wrong] == 0}] \
    "$checked ports, [llength $wrong] misplaced [lrange $wrong 0 2]"
}

# MACRO ORIENTATION AND ROW
run_check macro_row {
  set faults {}
  if {[llength $macros] != 4} {
    lappend faults "[llength $macros] macros, 4 expected"
  }
  if {[info exists ram_orientations]} {
    set wanted $ram_orientations
  } else {
    set wanted [lrepeat [llength $macros] $ram_orientation]
  }
  set previous ""
  foreach macro $macros orientation $wanted {
    if {$macro eq ""} break
    set box [$macro getBBox]
    if {[$macro getOrient] ne $orientation} {
      lappend faults "[$macro getName] is [$macro getOrient], not $orientation"
    }
    if {$ram_arrangement eq "north_row"} {
      if {[$core yMax] - [$box yMax] >= round($macro_halo * $um)} {
        lappend faults "[$macro getName] is not at the north edge"
      }
      if {$previous ne "" && ([$box yMin] != [$previous yMin] || [$box xMin] <= [$previous xMax])} {
        lappend faults "[$macro getName] is out of the row or out of order"
      }
    } else {
      if {[$core xMax] - [$box xMax] >= round($macro_halo * $um)} {
        lappend faults "[$macro getName] is not at the east edge"
      }
      if {$previous ne "" && ([$box xMin] != [$previous xMin] || [$box yMin] <= [$previous yMax])} {
        lappend faults "[$macro getName] is out of the column or out of order"
      }
    }
    set previous $box
  }
  report_result macro_row [expr {[llength $faults] == 0}] \
    "[llength $macros] macros in a $ram_arrangement, orientations $wanted [lrange $faults 0 2]"
}

# ROUTING LAYERS
run_check layers {
  set limit [[$tech findLayer $partition_top_layer] getRoutingLevel]
  set faults {}
  if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $limit} {
    lappend faults "the flow routes up to $max_routing_layer"
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend faults "pin [plain_name [$term getName]] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set wires 0
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend faults "[$net getName] strap on [[$box getTechLayer] getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wires
      # Opcodes 0 to 3 (path, junction, short, virtual wire) set the layer.
      set decoder [odb::new_dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 3 && [[$decoder getLayer] getRoutingLevel] > $limit} {
          lappend faults "[$net getName] routed on [[$decoder getLayer] getName]"
          break
        }
      }
      odb::delete_dbWireDecoder $decoder
    }
  }
  report_result layers [expr {[llength $faults] == 0}] \
    "pins, straps and $wires routed nets at most $partition_top_layer, [llength $faults] faults [lrange $faults 0 2]"
}

# SCAN FLOPS
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

run_check scan_flops {
  set plain {}
  set flops 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    incr flops
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  report_result scan_flops [expr {$flops > 0 && [llength $plain] == 0}] \
    "$flops flops, [llength $plain] without scan [lrange $plain 0 2]"
}

# SCAN CHAINS
# A chain runs from scan_in[c] over SI and QN of each flop to scan_out[c].
# Buffers and inverters between two links are followed.
proc signal_terms {inst direction} {
  set found {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend found $term
    }
  }
  return $found
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock]
    && [llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1}]
}

# The next link from a net: a flop's SI pin or the chain's output port, found
# through the repeaters that placement and hold repair put between them.
proc next_link {net chain depth} {
  set found {}
  foreach term [$net getBTerms] {
    if {[plain_name [$term getName]] eq "scan_out\[$chain\]"} {
      lappend found [list port $term]
    }
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    if {[is_flop $inst] && [[$term getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth < 16 && [is_repeater $inst]} {
      set out [[lindex [signal_terms $inst OUTPUT] 0] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[next_link $out $chain [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

if {!$stitched} {
  puts "NOTE scan_chains: chains are stitched after global placement, none to judge here"
} else {
  run_check scan_chains {
    set lengths {}
    set faults {}
    set on_chain [dict create]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
      set start [$block findBTerm "scan_in\[$chain\]"]
      if {$start eq "NULL"} {
        set start [$block findBTerm "scan_in\\\[$chain\\\]"]
      }
      if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] is missing or open"
        lappend lengths 0
        continue
      }
      set net [$start getNet]
      set length 0
      while {1} {
        set links [next_link $net $chain 0]
        if {[llength $links] != 1} {
          lappend faults "chain $chain breaks after $length flops ([llength $links] next links)"
          break
        }
        lassign [lindex $links 0] kind object
        if {$kind eq "port"} break
        if {[dict exists $on_chain [$object getName]]} {
          lappend faults "chain $chain loops at [$object getName]"
          break
        }
        dict set on_chain [$object getName] $chain
        incr length
        set outputs [signal_terms $object OUTPUT]
        set net [[lindex $outputs 0] getNet]
        if {$net eq "NULL"} {
          lappend faults "chain $chain ends open at [$object getName]"
          break
        }
      }
      lappend lengths $length
    }
    set flops 0
    foreach inst [$block getInsts] {
      if {[is_flop $inst]} {
        incr flops
      }
    }
    if {[dict size $on_chain] != $flops} {
      lappend faults "[expr {$flops - [dict size $on_chain]}] of $flops flops are on no chain"
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
      lappend faults "lengths differ by $spread"
    }
    report_result scan_chains [expr {[llength $faults] == 0}] \
      "$scan_chain_count chains of $lengths flops [lrange $faults 0 2]"
  }

  run_check scan_enable {
    set loose 0
    set enable [$block findBTerm scan_en]
    foreach inst [$block getInsts] {
      if {![is_flop $inst]} continue
      set net [[$inst findITerm SE] getNet]
      for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
          set net NULL
          break
        }
        set net [[lindex [signal_terms [$driver getInst] INPUT] 0] getNet]
      }
      if {$net eq "NULL" || [lsearch -exact [$net getBTerms] $enable] < 0} {
        incr loose
      }
    }
    report_result scan_enable [expr {$loose == 0}] "$loose scan flops with SE not driven by scan_en"
  }
}

puts "check_targets $level [file tail $database]: $passed passed, $failed failed"
exit [expr {$failed > 0}]
