source flow/lib/session.tcl
source flow/lib/clock.tcl

read_stage 4_cts {SS FF}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# The platform's adjustment of 0.25 leaves room for the detailed router. The
# band's M6 blockage and the straps are in the database already.
set_routing_layers -signal $platform_min_layer-$max_routing_layer \
  -clock $platform_min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $platform_min_layer-$max_routing_layer 0.25

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow that is left
# after its own iterations. The routes so far are then written to
# 5_1_grt_failed.odb, beside the congestion report.
pin_access
if {[catch {global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $report_dir/5_1_grt.congestion.rpt} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  error "flow: global route left overflow, see $report_dir/5_1_grt.congestion.rpt ($message)"
}
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before_repair 10

# REPAIR ON GLOBAL ROUTES
# Slew and setup are repaired on the routed lengths, and hold with scan_en
# free as after the tree. Cells that move are routed again incrementally.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_$platform_primary_vt]
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_repair.congestion.rpt
global_connect

check_legal
estimate_parasitics -global_routing
report_stage_timing 5_1_grt 20
report_hold_timing 5_1_grt
report_area 5_1_grt
report_vt_share 5_1_grt
write_stage 5_1_grt
