source flow/lib/session.tcl

read_stage 5_2_route {SS FF}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/5_3_eco_before.spef
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_stage_timing 5_3_eco_before 10
report_hold_timing 5_3_eco_before

# NEED
# The ECO repairs only a routed block that misses: setup at SS, hold, or a
# slew or capacitance limit. A block that meets them all keeps its routes as
# they are, since the full re-route below moves the clock wires too: on the
# front end, which met every limit, it put two register clock pins 0.2 ps
# over the 60 ps clock slew limit at TT.
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set eco_needed [expr {$setup_wns < 0 || $hold_wns < 0 || $slew_misses > 0 || $cap_misses > 0}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, %s" \
  $setup_wns $hold_wns $slew_misses $cap_misses [expr {$eco_needed ? "repairing" : "nothing to repair"}]]

# REPAIR
# Every placed cell is locked, so that only new and resized cells move in
# legalization. The pins of each net are recorded before the repair, and a
# net whose pins changed or moved loses its wires and is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# The whole block is routed again after the repair, and a net's new route
# can be much longer than the one that was extracted: with the flow's slew
# margin of 10% the bank came back with 39 pins up to 0.496 ns against
# 0.32 ns at SS. The ECO repairs slew with a margin of 30%.
#
# repair_design does not read the extracted parasitics: without an estimate
# it falls back on the library's wire-load model (EST-0027), which goes by
# fanout, not length, so it does not see a long two-pin net that misses (on
# the top's routes it counted 774 slew misses where the extraction has 22).
# repair_timing times the routed block on the extracted parasitics. Three
# changes were tried on the rebuilt bank and left out (bank routing record):
# the global router leaves every net that has wires alone (0 um), so a
# global route on the routed block gives no estimate; with the wires removed
# first, slew was repaired on global routes, but hold there, with the clock
# wires estimated too, had 328 misses and ran out of buffers (RSZ-0060); and
# setup repaired first on the extracted routes, before any repair_design,
# crashed in the global router's callback on a cell swap (signal 11).
set eco_setup_margin 10
set eco_slew_margin 30
if {$eco_needed} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_$platform_primary_vt]
  unset_dont_use $delay_cells
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $delay_cells
}

# A resized cell may overlap its neighbours, so it is free to move.
# Buffer removal may have deleted some of the locked cells, so the block's
# own list is walked rather than the list taken before the repair.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [[$inst getMaster] getName] ne [dict get $masters $name]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_legal

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    incr changed
  }
}
puts "eco: $changed nets changed by the repair"

# ROUTE AGAIN
# Routing only the changed nets on top of the kept routes broke the
# connectivity of thousands of untouched nets and crashed the detailed
# router, so every signal and clock wire is removed and the whole block is
# routed again: global route with the settings of the global route stage,
# then a full detailed route on its guides.
if {$changed > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal $platform_min_layer-$max_routing_layer \
    -clock $platform_min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $platform_min_layer-$max_routing_layer 0.25
  pin_access
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $report_dir/5_3_eco.congestion.rpt
  detailed_route -output_drc $report_dir/5_3_eco.drc.rpt -verbose 1
} elseif {[file exists $report_dir/5_2_route.drc.rpt]} {
  file copy -force $report_dir/5_2_route.drc.rpt $report_dir/5_3_eco.drc.rpt
} else {
  file delete -force $report_dir/5_3_eco.drc.rpt
}

# The database is written before extraction, which drops the detailed
# router's patches (min-area and end-of-line fills): written after it, the
# bank's database lost them, and sign-off's routing check found thousands of
# markers where the router had left none.
# With nothing changed, the routed database is taken as it was read, since
# this session's copy went through the first extraction.
if {$changed > 0} {
  write_stage 5_3_eco
} else {
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  # The copy keeps the routed database's date, which would leave the stages
  # after the ECO looking newer than it, so make would not run them again.
  file mtime $build_dir/5_3_eco.odb [clock seconds]
}

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/5_3_eco.spef
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_stage_timing 5_3_eco 10
report_hold_timing 5_3_eco
