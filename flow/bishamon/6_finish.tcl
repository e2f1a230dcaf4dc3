source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/lib/final.tcl
source flow/bishamon/partitions.tcl
source flow/bishamon/clock.tcl

platform_read_liberty {SS FF}
read_partition_timing SS
read_partition_timing FF
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# FINAL DATABASE, NETLIST AND PARASITICS
write_final_files
report_stage_timing 6_final 20
report_hold_timing 6_final
report_corner_slack 6_final
report_register_latency 6_final
report_partition_clocks 6_final
report_area 6_final

# GDS
# The partitions' own GDS are merged when PARTITION_GDS names them, one for
# each partition. Otherwise their cells stay empty, like the RAMs, which have
# no layout in the kit. The DEF's 1000 units per um, a multiple of the
# reader's grid, give the one warning expected.
set partition_gds [expr {[info exists ::env(PARTITION_GDS)] ? $::env(PARTITION_GDS) : ""}]
set empty $platform_macros
if {[llength $partition_gds] == 0} {
  lappend empty {*}[partition_masters]
  puts "flow: the partitions' cells stay empty in 6_final.gds"
} elseif {[llength $partition_gds] != [llength [partition_masters]]} {
  error "flow: PARTITION_GDS names [llength $partition_gds] files for [llength [partition_masters]] partitions"
} else {
  puts "flow: merging [join $partition_gds {, }] into 6_final.gds"
}
stream_gds [lmap master [partition_masters] {view_file $master .lef}] $partition_gds $empty \
  {DEF UNITS does not match reader DBU}
