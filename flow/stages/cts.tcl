source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/lib/scan_ports.tcl
source flow/$level/clock.tcl

read_stage 3_place {SS FF}
read_constraints func
estimate_parasitics -placement

# LEAF DRIVERS
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
build_leaf_drivers $clock_net $leaf_size $leaf_span $leaf_light $leaf_buffers $leaf_gates
detailed_placement

# Each clone of a clock gate is one more load on the enable net and on
# scan_en, so both are buffered again with scan_en free, as in placement.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# CLOCK TREE
# The tree is built on the clock port's net alone, whose sinks are the leaf
# drivers and the RAM clock pins. Without insertion delay the builder puts
# the RAMs and clock gates in one tree with the leaf buffers, instead of
# clocking them on a separate tree far ahead of the registers.
clock_tree_synthesis -clk_nets [$clock_net getName] -no_insertion_delay \
  -root_buf $clock_root_buffer -buf_list $clock_buffers
repair_clock_nets
detailed_placement

# TAP BALANCING
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_register_latency 4_1_tree
for {set pass 1} {$pass <= $tap_passes} {incr pass} {
  lassign [balance_clock_taps $tap_delay_cell $tap_tolerance] taps inserted spread
  puts [format "clock: pass %d, %d taps %.1f ps apart, %d delay buffers" $pass $taps $spread $inserted]
  detailed_placement
  estimate_parasitics -placement
}

# Leaves are balanced under their taps once the taps are, since a delay
# buffer in front of a leaf would otherwise count as a tap of its own.
for {set pass 1} {$pass <= $leaf_passes} {incr pass} {
  set inserted [balance_clock_leaves $tap_delay_cell $tap_tolerance]
  puts [format "clock: leaf pass %d, %d delay buffers" $pass $inserted]
  detailed_placement
  estimate_parasitics -placement
}
global_connect

# SCAN CHAINS
source flow/scan/restitch_chains.tcl
keep_scan_out_buffers 1

# PROPAGATED CLOCK
# The port budgets count from the mean clock arrival, which the SDC takes from
# the built tree once clock_tree_built is set, so the SDC is read again.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_register_latency 4_2_balanced

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold is repaired with scan_en free, so that the shift paths from QN to SI are
# covered along with the functional ones. Both corners are loaded for it. The
# repair may take the kit's delay cells, which the platform bars along with
# the other xp sizes. At FF one HB4xp67 gives the delay of three BUFx2, and
# most of the delay goes on input ports whose budgets allow the outside to
# change 20 ps before the mean clock edge.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_$platform_primary_vt]
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# A hold buffer on a net that also feeds a setup path (an input port that
# reaches both a port register and logic) delays both, so setup is repaired
# once more, keeping every buffer, and hold is checked again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells
detailed_placement
global_connect

set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "timing: $hold_cells hold cells"

check_legal
check_supplies
estimate_parasitics -placement
report_stage_timing 4_cts 20
report_hold_timing 4_cts
report_clock_tree 4_cts
report_register_latency 4_cts
report_area 4_cts
report_vt_share 4_cts
write_stage 4_cts
