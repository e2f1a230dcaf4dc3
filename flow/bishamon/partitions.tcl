# Each partition is read as its abstract and, per corner, its timing view:
# those of the partition flow, or those in TOP_VIEW_DIR. With
# TOP_PARTITION_TIMING=none the partitions are black boxes to timing.

proc partition_masters {} {
  return [lsort -unique [dict values $::partitions]]
}

proc view_file {master suffix} {
  if {[info exists ::env(TOP_VIEW_DIR)] && $::env(TOP_VIEW_DIR) ne ""} {
    set path $::env(TOP_VIEW_DIR)/$master$suffix
  } else {
    set path $::build_root/$master/$master$suffix
  }
  if {![file exists $path]} {
    error "partitions: $path is missing, run make views-bishamon"
  }
  return $path
}

proc partitions_timed {} {
  return [expr {!([info exists ::env(TOP_PARTITION_TIMING)] && $::env(TOP_PARTITION_TIMING) eq "none")}]
}

proc read_partition_timing {corner} {
  if {![partitions_timed]} {
    puts "partitions: no timing views, paths into and out of the partitions are not timed"
    return
  }
  foreach master [partition_masters] {
    read_liberty -corner $corner [view_file $master _$corner.lib]
  }
}

proc read_top_netlist {} {
  global build_dir level
  platform_read_lef
  foreach master [partition_masters] {
    read_lef [view_file $master .lef]
  }
  platform_read_liberty SS
  read_partition_timing SS
  read_verilog $build_dir/synth.v
  link_design $level
}

proc read_top_stage {name} {
  global build_dir
  set path $build_dir/$name.odb
  if {![file exists $path]} {
    error "flow: $path is missing, run the stage before"
  }
  platform_read_liberty SS
  read_partition_timing SS
  read_db $path
}
