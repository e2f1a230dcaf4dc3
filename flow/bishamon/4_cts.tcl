source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/bishamon/partitions.tcl
source flow/bishamon/areas.tcl
source flow/bishamon/clock.tcl
source flow/bishamon/budgets.tcl
source flow/lib/hold_branches.tcl

# Setup is repaired at SS and hold at FF, so both corners are loaded, each
# partition with its own view of that corner.
platform_read_liberty {SS FF}
read_partition_timing SS
read_partition_timing FF
read_db $build_dir/3_place.odb
read_constraints func
estimate_parasitics -placement

# LEAF DRIVERS
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
build_leaf_drivers $clock_net $leaf_size $leaf_span $leaf_light $leaf_buffers $leaf_gates
detailed_placement

# Each clone of a clock gate is one more load on its enable net and on
# scan_en, so both are buffered again with scan_en free.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
level_repeaters
detailed_placement

# CLOCK TREE
# The partitions' clock pins and the leaf drivers get root buffers of their
# own at the clock port, and the leaf drivers are grouped below a root buffer
# for each area. Every root net gets a tree without insertion delay, and the
# branches are brought level afterwards with delay buffers.
lassign [split_clock_root $clock_net $clock_root_buffer] partition_net register_net
set area_nets [split_register_areas [[ord::get_db_block] findNet $register_net] $clock_root_buffer]
clock_tree_synthesis -clk_nets [concat $partition_net $register_net $area_nets] -no_insertion_delay \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement

# AREA AND TAP BALANCING
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_register_latency 4_1_tree
set area_buffers [balance_areas]
for {set pass 1} {$pass <= $tap_passes} {incr pass} {
  lassign [balance_clock_taps $tap_delay_cell $tap_tolerance] taps inserted spread
  puts [format "clock: pass %d, %d taps %.1f ps apart, %d delay buffers" $pass $taps $spread $inserted]
  detailed_placement
  estimate_parasitics -placement
}

# PARTITION BALANCE
set ::clock_tree_built 1
set balance_buffers [expr {$area_buffers + [balance_partition_clocks SS]}]
detailed_placement
global_connect

# PROPAGATED CLOCK
# The port budgets count from the mean arrival at the top's registers, which
# the SDC takes from the built tree, so the SDC is read again, once the
# parasitics of the finished tree are estimated: the SDC picks its reference
# register from the timing that it sees when it is read (see 5_3_eco.tcl),
# and each corner's budgets count from that corner's register
# (flow/bishamon/budgets.tcl). The budgets of the first reading, made before
# the tree, name no register and are removed first, since the second reading
# adds each min budget to the max one.
estimate_parasitics -placement
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_top_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_register_latency 4_2_balanced
report_partition_clocks 4_2_balanced
report_stage_timing 4_2_balanced

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold is repaired with scan_en free, as in the partitions, so that the shift
# paths from QN to SI are covered with the functional ones. The kit's delay
# cells are allowed for it.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_$platform_primary_vt]
unset_dont_use $delay_cells
# The short paths from the top's input ports are delayed at their branches
# first (flow/lib/hold_branches.tcl), so that the resizer's repair does not
# put the delay on a port's stem.
delay_hold_branches [hold_branch_ports] $hold_margin
# The partition output guard (flow/bishamon/budgets.tcl) holds every path
# into the 849 registers that partition outputs reach, their scan inputs
# too: with it the first repair found 2,132 endpoints against 1,253 and
# stopped at its cap of 10% of the cells (RSZ-0060, 1,900 cells), so its cap
# is 20%.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
level_repeaters
detailed_placement

# A hold buffer on a net that also feeds a setup path delays both, and a
# setup repair that resizes it undoes the hold repair, so the hold cells are
# kept as they are before setup is repaired again. Hold is then checked once
# more, with the hold cells free again, since the hold repair stops on a net
# whose loads it may not touch (RSZ-3009). Supplies are connected before the
# cells are held, which global_connect does not do for a cell held so.
global_connect
set_dont_touch [get_cells [hold_cells]]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_dont_touch [get_cells [hold_cells]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells
level_repeaters
detailed_placement
global_connect
set_dont_touch [get_cells [hold_cells]]
puts "timing: [llength [hold_cells]] hold cells, $balance_buffers area and partition delay buffers"

check_macros
check_legal
check_supplies
estimate_parasitics -placement
report_stage_timing 4_cts 20
report_hold_timing 4_cts
report_corner_slack 4_cts
report_clock_tree 4_cts
report_register_latency 4_cts
report_partition_clocks 4_cts
report_area 4_cts
write_stage 4_cts
