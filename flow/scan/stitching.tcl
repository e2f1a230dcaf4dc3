# NETLIST WALKS
# Errors carry the name of the script that is being sourced (stitch_chains or
# restitch_chains), as they did when each script had its own copy.
proc scan_error {message} {
  error "[file rootname [file tail [info script]]]: $message"
}

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  scan_error "[$inst getName] has no signal [expr {$output ? "output" : "input"}]"
}

proc scan_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STRIPES
# Ends are {chain net x y landing}, ranked by the height of their start, and
# entries are {inst x y ...}, ranked by height. Each chain gets a stripe of
# equal count, swept in an even number of bands away from its start and back,
# so that it ends near where it starts. The band of an entry is taken from its
# value at y_index, and order puts the entries of one band in sequence for a
# sweep direction. Returns each chain's flops in shift order.
proc scan_stitch {ends entries y_index band_height order} {
  set chain_count [llength $ends]
  set total [llength $entries]
  set first 0
  set sequences {}
  for {set rank 0} {$rank < $chain_count} {incr rank} {
    lassign [lindex $ends $rank] chain net start_x start_y landing
    set last [expr {($rank + 1) * $total / $chain_count}]
    set stripe [lrange $entries $first [expr {$last - 1}]]
    set first $last

    set ys [lmap entry $stripe {lindex $entry $y_index}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
    set band_count [expr {2 * max(1, round($height / (2.0 * $band_height)))}]
    set bands [lrepeat $band_count {}]
    foreach entry $stripe {
      set band [expr {min($band_count - 1, ([lindex $entry $y_index] - $bottom) * $band_count / $height)}]
      lset bands $band [concat [lindex $bands $band] [list $entry]]
    }
    set xs [lsort -integer [lmap entry $stripe {lindex $entry 1}]]
    set outward [expr {2 * $start_x > [lindex $xs 0] + [lindex $xs end] ? "-decreasing" : "-increasing"}]
    set inward [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]

    set sequence {}
    for {set band 0} {$band < $band_count} {incr band} {
      lappend sequence {*}[{*}$order [expr {$band % 2 ? $inward : $outward}] [lindex $bands $band]]
    }
    foreach entry $sequence {
      set flop [lindex $entry 0]
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $landing disconnect
    $landing connect $net
    dict set sequences $chain $sequence
  }
  return $sequences
}
