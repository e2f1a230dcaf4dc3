# LEAF DRIVERS
# Every register hangs on a leaf driver of about the same load: a clock gate
# for a gated register and a buffer for a free one. The gate and the buffer
# have matching delay tables, so both kinds of leaf arrive together. The tree
# builder sees only the leaf drivers and the RAM clock pins.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_points {iterms} {
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Groups are cut across their longer side until each holds at most size
# points within a bounding box of at most span (half perimeter, DBU).
proc clock_groups {points size span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  set parts [expr {int(ceil($count / double($size)))}]
  if {$parts <= 1 && ($width + $height <= $span || $count == 1)} {
    return [list $points]
  }
  set parts [expr {max(2, $parts)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {max(1, round($count * double($parts / 2) / $parts))}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [clock_groups [lrange $sorted $cut end] $size $span]]
}

proc clock_place {inst points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clock_move {points net} {
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Clock gates are cloned, each clone taking the ENA and SE nets of its
# original. Free registers get a buffer for each group. A light group, of a few
# registers at most, gets the first and weaker cell of each pair, which keeps
# its arrival near that of a full group.
proc leaf_master {cells count light} {
  global light_groups
  if {$count <= $light} {
    incr light_groups
  }
  return [[ord::get_db] findMaster [lindex $cells [expr {$count <= $light ? 0 : 1}]]]
}

proc build_leaf_drivers {root_net size span light buffer_cells gate_cells} {
  global light_groups
  set light_groups 0
  set block [ord::get_db_block]
  set span [expr {round($span * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set clones 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set groups [clock_groups [clock_points [clock_loads $net]] $size $span]
    $gate swapMaster [leaf_master $gate_cells [llength [lindex $groups 0]] $light]
    clock_place $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set master [leaf_master $gate_cells [llength $group] $light]
      set clone [odb::dbInst_create $block $master "[$gate getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$net getName]_$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      clock_move $group $clone_net
      clock_place $clone $group
      incr clones
    }
  }

  set registers {}
  foreach iterm [clock_loads $root_net] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  set buffers 0
  foreach group [clock_groups [clock_points $registers] $size $span] {
    set master [leaf_master $buffer_cells [llength $group] $light]
    set buffer [odb::dbInst_create $block $master "clkbuf_group_$buffers"]
    set leaf_net [odb::dbNet_create $block "clknet_group_$buffers"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $leaf_net
    clock_move $group $leaf_net
    clock_place $buffer $group
    incr buffers
  }
  puts "clock: [llength $gates] gates with $clones clones, $buffers leaf buffers for\
    [llength $registers] free registers, $light_groups light groups"
}

# TAP BALANCING
# The tree builder leaves the nets that feed the leaf drivers (the taps)
# some tens of ps apart at SS. A tap is timed by the mean arrival at the
# registers below it, and an early tap gets a delay buffer in front of its
# driver, so that every tap arrives with the latest one.
proc leaf_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend drivers [list $inst CLK GCLK]
    } elseif {[string match clkbuf_group_* [$inst getName]]} {
      lappend drivers [list $inst A Y]
    }
  }
  return $drivers
}

proc balance_clock_taps {delay_cell tolerance} {
  set arrival [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  set taps [dict create]
  foreach driver [leaf_drivers] {
    lassign $driver inst input output
    foreach load [clock_loads [[$inst findITerm $output] getNet]] {
      if {[dict exists $arrival $load]} {
        dict lappend taps [[[$inst findITerm $input] getNet] getName] [dict get $arrival $load]
      }
    }
  }
  set means [dict map {net values} $taps {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set block [ord::get_db_block]
  set inserted 0
  dict for {name mean} $means {
    if {$latest - $mean <= $tolerance} continue
    set inst [[clock_driver [$block findNet $name]] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    insert_buffer -buffer_cell $delay_cell -net [[[$inst findITerm A] getNet] getName] \
      -load_pins [list "[$inst getName]/A"] -buffer_name clkbuf_delay -net_name clknet_delay
    incr inserted
  }
  return [list [dict size $means] $inserted [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]]
}

# LEAF BALANCING
# The leaf drivers under one tap differ in load and wire, so their registers
# can spread by some tens of ps under a balanced tap. A leaf driver whose
# registers arrive more than the tolerance ahead of the latest leaf on its
# tap gets a delay buffer in front of it.
proc balance_clock_leaves {delay_cell tolerance} {
  set arrival [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  set leaves [dict create]
  foreach driver [leaf_drivers] {
    lassign $driver inst input output
    set values {}
    foreach load [clock_loads [[$inst findITerm $output] getNet]] {
      if {[dict exists $arrival $load]} {
        lappend values [dict get $arrival $load]
      }
    }
    if {[llength $values]} {
      set tap [[[$inst findITerm $input] getNet] getName]
      dict lappend leaves $tap [list $inst $input [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  set inserted 0
  dict for {tap entries} $leaves {
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    foreach entry $entries {
      lassign $entry inst input mean
      if {$latest - $mean <= $tolerance} continue
      insert_buffer -buffer_cell $delay_cell -net $tap -load_pins [list "[$inst getName]/$input"] \
        -buffer_name clkbuf_leaf_delay -net_name clknet_leaf_delay
      incr inserted
    }
  }
  return $inserted
}

# REPORTS
# Latency at the register clock pins, late at SS and early at FF, with the RAM
# clock pins apart.
proc report_register_latency {stage} {
  global report_dir
  set registers {}
  set macros {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros [list [get_full_name $pin] $late $early]
    } else {
      lappend registers [list $late $early]
    }
  }
  set file [open $report_dir/$stage.latency.rpt w]
  foreach {label index} {"SS late" 0 "FF early" 1} {
    set values [lsort -real [lmap entry $registers {lindex $entry $index}]]
    set count [llength $values]
    set line [format "registers %-8s min %.1f p1 %.1f mean %.1f p99 %.1f max %.1f spread %.1f ps" $label \
      [lindex $values 0] [lindex $values [expr {$count / 100}]] \
      [expr {[tcl::mathop::+ {*}$values] / $count}] \
      [lindex $values [expr {$count - 1 - $count / 100}]] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
    puts $file $line
    puts "clock: $line"
  }
  foreach entry $macros {
    puts $file [format "macro %s SS late %.1f FF early %.1f ps" {*}$entry]
  }
  close $file
}

# Share of SLVT cells among the standard cells, taps and fill left out.
proc report_vt_share {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "area: %s SLVT %d of %d cells, %.1f%%" $stage $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
