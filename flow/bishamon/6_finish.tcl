source flow/lib/session.tcl
source flow/lib/clock.tcl
source flow/bishamon/partitions.tcl
source flow/bishamon/clock.tcl

platform_read_liberty {SS FF}
read_partition_timing SS
read_partition_timing FF
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# detailed router's patches.
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $platform_fill_cells $platform_tap_cell] $build_dir/6_final.v

# PARASITICS
# One SPEF serves both corners, and it is read for each, because a single
# read annotates only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage_timing 6_final 20
report_hold_timing 6_final
report_corner_slack 6_final
report_register_latency 6_final
report_partition_clocks 6_final
report_area 6_final

# GDS
# KLayout resolves the LEF files of its technology file from the DEF's
# folder, so a copy of the platform's asap7.lyt names every LEF by its full
# path, the partitions' abstracts included.
set lyt_in [open $platform_dir/KLayout/asap7.lyt]
set lyt [read $lyt_in]
close $lyt_in
set lefs [concat [list $platform_tech_lef] $platform_cell_lefs $platform_macro_lefs \
  [lmap master [partition_masters] {view_file $master .lef}]]
set lef_lines [join [lmap lef $lefs {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] "\n   "]
if {![regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_lines lyt]} {
  error "flow: no <lef-files> entry in the platform's asap7.lyt"
}
set lyt_out [open $build_dir/6_final.lyt w]
puts -nonewline $lyt_out $lyt
close $lyt_out

# The partitions' own GDS are merged when PARTITION_GDS names them, one for
# each partition. Otherwise their cells stay empty, like the RAMs, which have
# no layout in the kit.
set gds_files [lmap vt $platform_vts {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set partition_gds [expr {[info exists ::env(PARTITION_GDS)] ? $::env(PARTITION_GDS) : ""}]
set empty $platform_macros
if {[llength $partition_gds] == 0} {
  lappend empty {*}[partition_masters]
  puts "flow: the partitions' cells stay empty in 6_final.gds"
} elseif {[llength $partition_gds] != [llength [partition_masters]]} {
  error "flow: PARTITION_GDS names [llength $partition_gds] files for [llength [partition_masters]] partitions"
} else {
  foreach file $partition_gds {
    if {![file exists $file]} {
      error "flow: $file is missing"
    }
  }
  lappend gds_files {*}$partition_gds
  puts "flow: merging [join $partition_gds {, }] into 6_final.gds"
}
set stream_log $report_dir/6_final.gds.log
set ::env(GDS_ALLOW_EMPTY) "^([join $empty |])\$"
set failed [catch {
  exec klayout -zz -rd design_name=$level -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $gds_files] -rd seal_file= -rd layer_map= \
    -rd tech_file=$build_dir/6_final.lyt -rd out_file=$build_dir/6_final.gds \
    -r [file dirname [file dirname $platform_dir]]/util/def2stream.py >& $stream_log
} message]
set handle [open $stream_log]
set stream [read $handle]
close $handle
if {$failed} {
  error "flow: KLayout did not write the GDS, see $stream_log"
}
# The DEF's 1000 units per um, a multiple of the reader's grid, give the one
# warning expected. Any other, such as a LEF macro or via that was not found,
# stops the stage.
set expected {DEF UNITS does not match reader DBU}
set warnings {}
foreach line [regexp -all -line -inline {^.*(?:[Ww]arning|ERROR).*$} $stream] {
  if {![regexp $expected $line] && ![string match {\[WARNING\] LEF Cell '*' ignored. Matches GDS_ALLOW_EMPTY.} $line]} {
    lappend warnings $line
  }
}
if {[llength $warnings] > 0} {
  error "flow: KLayout gave [llength $warnings] warnings while streaming the GDS, first: [lindex $warnings 0]"
}
set empty_cells [regexp -all -line {^\[WARNING\] LEF Cell '.*' ignored} $stream]
puts "flow: wrote 6_final.gds, $empty_cells cells left empty"
