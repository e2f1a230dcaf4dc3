source flow/lib/session.tcl
source flow/lib/scan_ports.tcl

read_stage 2_floorplan
read_constraints func
check_constraints
check_macros
check_supplies

# PORT BUFFERS
buffer_ports
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# SCAN CHAINS
source flow/scan/stitch_chains.tcl
isolate_scan_outputs
keep_scan_out_buffers 1
global_connect

check_macros
check_supplies 0
check_constraints

estimate_parasitics -placement
report_stage_timing 3_1_place_gp
report_area 3_1_place_gp
write_stage 3_1_place_gp
