foreach name {PARTITION VIEW_STAGE VIEW_CORNER TOP_VIEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set partition $::env(PARTITION)
set corner $::env(VIEW_CORNER)
set view_dir $::env(TOP_VIEW_DIR)
set build_root [expr {[info exists ::env(BUILD)] && $::env(BUILD) ne "" ? $::env(BUILD) : "build"}]
if {[info exists ::env(PARTITION_BUILD)] && $::env(PARTITION_BUILD) ne ""} {
  set build_root $::env(PARTITION_BUILD)
}
set stage $::env(VIEW_STAGE)
set database $build_root/$partition/$stage.odb
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
if {$thread_count < 1 || $thread_count > 8} {
  error "views: THREADS must be 1 to 8, not $thread_count"
}
set_thread_count $thread_count
file mkdir $view_dir

source flow/lib/platform.tcl
platform_read_liberty $corner
read_db $database
set block [ord::get_db_block]

# The parts of low to high that no band covers.
proc open_spans {low high bands} {
  set spans {}
  foreach band [lsort -real -index 0 $bands] {
    lassign $band band_low band_high
    if {$band_low > $low} {
      lappend spans [list $low [expr {min($band_low, $high)}]]
    }
    set low [expr {max($low, $band_high)}]
  }
  if {$low < $high} {
    lappend spans [list $low $high]
  }
  return $spans
}

# ABSTRACT
# Every layer that the partition uses is blocked whole, except the banks' M6
# over the RAM row, which the partition keeps free of its own signals for the
# top's crossing. That band is the partition's own M6 obstruction.
if {$corner eq "SS"} {
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [expr {[$box yMin] / $um}] [expr {[$box yMax] / $um}]]
    }
  }
  set raw $view_dir/$partition.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  set in [open $raw]
  set lines [split [read $in] \n]
  close $in
  set out [open $view_dir/$partition.lef w]
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obstructions
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section eq "obstructions"} {
      regexp {LAYER\s+(\S+)} $line -> layer
      if {$layer eq "M6" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        foreach span [open_spans $y0 $y1 $bands] {
          puts $out [format "%sRECT %s %s %s %s ;" $indent $x0 [lindex $span 0] $x1 [lindex $span 1]]
        }
        continue
      }
    }
    puts $out $line
  }
  close $out
  file delete $raw
  puts "views: $partition.lef with [llength $bands] M6 crossing band(s) left open"
}

# TIMING VIEW
# One corner per session, so that each view carries its own corner's delays.
# The SDC is read without its driving cells, which write_timing_model would
# otherwise add to every arc from an input.
set sdc [open constraints/$partition.func.sdc]
set text [read $sdc]
close $sdc
set filtered $view_dir/$partition.$corner.sdc
set out [open $filtered w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $out $line
  }
}
close $out

# A database with a clock tree is timed with propagated clocks, so that the
# view's arcs and its clock tree path carry the partition's insertion delay.
# The final database is timed on its own extraction.
set tree_built [expr {![string match {[23]_*} $stage]}]
if {$tree_built} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) func
read_sdc $filtered
file delete $filtered
platform_set_rc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "6_final"} {
  set spef $build_root/$partition/6_final.spef
  if {![file exists $spef]} {
    error "views: $spef is missing, the final view needs the partition's extraction"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${partition}_$corner -cell_name $partition $view_dir/${partition}_$corner.lib
puts "views: ${partition}_$corner.lib from $database"
