source flow/lib/session.tcl

# One corner a session, because with several loaded every view takes the slow
# corner's clock-to-output and hides hold misses at the top. The view is taken
# from the final database with its extracted parasitics, since the tree's
# latency after routing differs from its estimate.
set corner $::env(CORNER)
read_stage 6_final $corner
set ::clock_tree_built 1
read_constraints func 0
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib

# ABSTRACT
# Every layer that the block uses is obstructed whole. Over a band that the
# top crosses, the obstruction on the band layer is cut back to the part below
# the band, which the block's own M6 obstruction marks, so the band is left to
# the top apart from the block's straps there. The abstract is written with
# the SS view.
set lef $build_dir/$level.lef
if {$corner eq "SS"} {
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
