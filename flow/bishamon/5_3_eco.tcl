source flow/lib/session.tcl
source flow/lib/final.tcl
source flow/bishamon/partitions.tcl
source flow/bishamon/clock.tcl

platform_read_liberty {SS FF}
read_partition_timing SS
read_partition_timing FF
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_3_eco_before.spef
}
set block [ord::get_db_block]
report_stage_timing 5_3_eco_before 10
report_hold_timing 5_3_eco_before

# NEED
# Hold at FF was +8.8 ps on the global routes of top-l4r and -24.9 ps on its
# extracted routes, into the banks at the far end of the short leg, whose
# clock pins arrive later after the detailed route. Only a routed top that
# misses hold is repaired.
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %s" $setup_wns $hold_wns \
  [expr {$hold_wns < 0 ? "repairing hold" : "nothing to repair"}]]
if {$hold_wns >= 0} {
  file copy -force $build_dir/5_route.odb $build_dir/5_3_eco.odb
  file mtime $build_dir/5_3_eco.odb [clock seconds]
  exit
}

# HOLD REPAIR
# Every placed cell is locked, so that only the new buffers move in
# legalization, and a net whose pins changed loses its wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [$inst getLocation] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set before [$net getName] [net_pins $net]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set eco_hold_margin 5              ;# ps
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_$platform_primary_vt]
unset_dont_use $delay_cells
unset_dont_touch [get_cells [hold_cells]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_legal

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets changed by the hold repair"

# ROUTE AGAIN
# The global router routes only the nets without wires, and the detailed
# router keeps every other wire.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $platform_min_clock_layer-$max_routing_layer
global_route -verbose
detailed_route -output_drc $report_dir/5_3_eco.drc.rpt -verbose 1
antennas_and_fill $report_dir/5_3_eco.drc.rpt
write_stage 5_3_eco
