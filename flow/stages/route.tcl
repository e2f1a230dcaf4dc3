source flow/lib/session.tcl
source flow/lib/clock.tcl

read_stage 5_1_grt {SS FF}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $platform_min_layer-$max_routing_layer \
  -clock $platform_min_clock_layer-$max_routing_layer
estimate_parasitics -global_routing

# A detailed route takes most of an hour, so it is not started on a design
# whose setup is far from met at global route.
set route_setup_floor 20
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$wns < -$route_setup_floor} {
  error [format "flow: setup WNS %.1f ps at global route, below -%.1f ps, so no detailed route" $wns $route_setup_floor]
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_2_route.drc.rpt -verbose 1

write_stage 5_2_route
