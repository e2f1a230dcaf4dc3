source flow/lib/session.tcl

# One corner a session, because with several loaded every view takes the slow
# corner's clock-to-output and hides hold misses at the top. The view is taken
# from the final database with its extracted parasitics, since the tree's
# latency after routing differs from its estimate.
set corner $::env(CORNER)
if {[info exists partitions]} {
  source flow/$level/partitions.tcl
  platform_read_liberty $corner
  read_partition_timing $corner
  read_db $build_dir/6_final.odb
} else {
  read_stage 6_final $corner
}
set ::clock_tree_built 1
read_constraints func 0
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

set liberty $build_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $liberty

# CLOCK INSERTION
# write_timing_model takes the clock tree path to a partition's clock pin and
# leaves out the partition's own tree, so a view of the top would give about
# 380 ps at SS where its registers are clocked some 640 ps after clk. Where
# the level holds partitions, the view takes the earliest and latest register
# latency with the partitions' internal latency instead, without derates like
# the rest of the model.
if {[info exists partitions]} {
  unset_timing_derate
  with_output_to_variable report {report_clock_latency -include_internal_latency}
  set latency {}
  set edge ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
      dict set latency $edge [list $early $late]
    }
  }
  if {[dict size $latency] != 2} {
    error "views: report_clock_latency gave no rise and fall latency for $level"
  }
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set pattern {(timing_type : PATH;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  foreach {path index} {min_clock_tree_path 0 max_clock_tree_path 1} {
    set rise [format %.5f [lindex [dict get $latency rise] $index]]
    set fall [format %.5f [lindex [dict get $latency fall] $index]]
    if {![regsub [string map [list PATH $path] $pattern] $text "\\1$rise\\2$fall\\3" text]} {
      error "views: $liberty has no $path on its clock pin"
    }
  }
  set handle [open $liberty w]
  puts -nonewline $handle $text
  close $handle
  puts "views: clock insertion of $level rise [dict get $latency rise] ps, fall [dict get $latency fall] ps (min max)"
}

# ESTIMATE NOTE
# The RAM macros have a typical view alone, so every arc that passes through
# one is an estimate at SS and FF. The note goes into the library's comment
# and a block comment at the head of the file.
set note "Arcs through the RAM macros are estimates: the kit gives fakeram_256x128 and fakeregfile_64x64 a typical view only (0.70 V, 25 C), which every corner reads with a 10% derate."
set handle [open $liberty]
set text [read $handle]
close $handle
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  error "views: $liberty has no empty library comment to take the estimate note"
}
set handle [open $liberty w]
puts $handle "/* ${level} at $corner, written by flow/stages/views.tcl from 6_final.odb and 6_final.spef."
puts $handle "   $note */"
puts -nonewline $handle $text
close $handle

# ABSTRACT
# Every layer that the block uses is obstructed whole. Over a band that the
# top crosses, the obstruction on the band layer is cut back to the part below
# the band, which the block's own M6 obstruction marks, so the band is left to
# the top apart from the block's straps there. The abstract is written with
# the SS view. The top's abstract, an L, comes from flow/bishamon/abstract.tcl.
set lef $build_dir/$level.lef
if {$corner eq "SS" && ![info exists partitions]} {
  write_abstract_lef -bloat_occupied_layers $lef
}
if {$corner eq "SS" && [info exists band_layer]} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set band_bottom ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} {
      set band_bottom [expr {[$box yMin] / double($um)}]
    }
  }
  if {$band_bottom eq ""} {
    error "abstract: no $band_layer obstruction marks the band in $level"
  }
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set in_obstruction 0
  set layer ""
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstruction && $layer eq $band_layer
        && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
      set line "$indent$x0 $y0 $x1 [expr {min($y1, $band_bottom)}] ;"
    }
    lappend edited $line
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $edited \n]
  close $handle
}
puts "flow: wrote the $corner view of $level"
