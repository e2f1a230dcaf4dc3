source flow/lib/session.tcl
source flow/bishamon/partitions.tcl
source flow/bishamon/areas.tcl
source flow/bishamon/crossings.tcl

read_top_stage 2_floorplan
read_constraints func
if {[partitions_timed]} {
  check_constraints
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $platform_min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_derating

# PORT BUFFERS
buffer_ports
global_connect

# GLOBAL PLACEMENT
source flow/bishamon/stations.tcl
global_placement -skip_initial_place -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
hold_stations PLACED

# SCAN CHAINS
source flow/scan/stitch_chains.tcl
global_connect

check_macros
check_supplies 0
estimate_parasitics -placement
report_stage_timing 3_1_place_gp
write_stage 3_1_place_gp

# ELECTRICAL REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
level_repeaters
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
level_repeaters
detailed_placement
optimize_mirroring
global_connect

check_macros
check_legal
check_supplies
estimate_parasitics -placement
report_stage_timing 3_place 20
report_area 3_place
write_stage 3_place

# CONGESTION
# A global route of the placed top gives the congestion estimate and the
# tracks that each bus crossing takes. It is not kept.
set guides $build_dir/3_place.guides
set_top_routing_layers
set bands [open_bands]
utl::teeStringBegin
global_route -congestion_iterations 10 -guide_file $guides \
  -congestion_report_file $report_dir/3_place.congestion.rpt -allow_congestion -verbose
set log [utl::teeStringEnd]
close_bands $bands
set summary [open $report_dir/3_place.congestion.rpt a]
puts $summary [join [regexp -all -inline -line {^(?:Layer|M\d|Total) .*$} $log] \n]
close $summary
report_crossings $guides 3_place
file delete $guides
