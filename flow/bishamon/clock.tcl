# TREE
set clock_wire_length 80            ;# um between clock buffers at most
set clock_area_span 150             ;# um, longest side of an area tree
set clock_pin_buffer BUFx8_ASAP7_75t_L

# LEAF DRIVERS
set leaf_size 16                    ;# registers on one clock gate or leaf buffer
set leaf_span 30                    ;# um, half perimeter of a leaf group
set leaf_light 6                    ;# registers at most in a light group
set leaf_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}   ;# light, full
# The light gate is ICGx2, as in the bank: on an ICGx1 the output stage's
# light groups reached 60.9 ps of clock-pin slew at TT against 60 ps (8 pins
# of lane 0's queue behind g_entry[4]'s u_icg_1, four registers, top-route-5).
set leaf_gates {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}     ;# ICGx3 has the output stage of BUFx3

# TAP BALANCING
set tap_delay_cell BUFx2_ASAP7_75t_L
set tap_tolerance 10                ;# ps at SS
set tap_passes 3

# PARTITION BALANCE
set balance_delay_cell BUFx2_ASAP7_75t_L
set balance_step 20                 ;# ps at SS, a little over one delay buffer
set balance_tolerance 10            ;# ps at SS
set balance_limit 20                ;# passes at most

# Insertion delay of a partition at one corner, from its view: midway between
# the early and late clock tree paths, in ps.
proc view_insertion {master corner} {
  set handle [open [view_file $master _$corner.lib]]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "clock: the $corner view of $master is not in ps"
  }
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value($side)]} {
      error "clock: the $corner view of $master has no $side clock tree path"
    }
  }
  return [expr {($value(min) + $value(max)) / 2}]
}

# Clock arrival at a pin at one corner, midway between early and late, in ps.
# The timer's path tags name the corner after the tag index.
proc clock_pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> tag_corner] && $tag_corner eq $corner} {
        lappend times [expr {1e12 * [$path arrival]}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "clock: no clock arrives at $name at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Where each partition's registers are clocked: its pin's arrival plus the
# insertion delay of its view.
proc partition_arrivals {corner} {
  set arrivals {}
  foreach {name master} $::partitions {
    set pin [clock_pin_arrival $name/clk $corner]
    set insertion [view_insertion $master $corner]
    dict set arrivals $name [list $pin $insertion [expr {$pin + $insertion}]]
  }
  return $arrivals
}

# ROOT SPLIT
# The clock port drives two root buffers, one for the partitions' clock pins
# and one for every other sink, so that either branch can be delayed. The
# tree builder moves them to the middle of their sinks.
proc split_clock_root {port_net root_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $root_cell]
  set port [lindex [$port_net getBTerms] 0]
  set box [$port getBBox]
  set um [$block getDbUnitsPerMicron]
  set x [expr {[$box xCenter] + 2 * $um}]
  set y [$box yCenter]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach branch {partitions registers} {
    set buffer [odb::dbInst_create $block $master clkbuf_$branch]
    set net [odb::dbNet_create $block clknet_$branch]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set nets $branch $net
  }
  set moved 0
  foreach iterm $loads {
    set branch [expr {[[[$iterm getInst] getMaster] isBlock] ? "partitions" : "registers"}]
    $iterm disconnect
    $iterm connect [dict get $nets $branch]
    incr moved
  }
  puts "clock: $moved sinks split between clknet_partitions and clknet_registers"

  # Each partition pin (17 fF) gets a driver of its own beside it, so that
  # the delay buffers that balance it go in front of a strong cell.
  set pin_master [[ord::get_db] findMaster $::clock_pin_buffer]
  foreach iterm [clock_loads [dict get $nets partitions]] {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block $pin_master clkbuf_pin_[$inst getName]]
    set net [odb::dbNet_create $block clknet_pin_[$inst getName]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [dict get $nets partitions]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }
  return [list [[dict get $nets partitions] getName] [[dict get $nets registers] getName]]
}

# AREA ROOTS
# The leaf drivers are grouped by the channel or station area that they
# stand in, each group below a root buffer of its own at the group's centre.
# A tree over the whole L is slow and uneven at its far ends, while the area
# trees are short and can be brought level with one another afterwards.
proc split_register_areas {net root_cell} {
  global clock_area_span
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $root_cell]

  # The tree builder clones a root buffer whose sinks lie far apart, and then
  # leaves the net above it without a tree. Areas longer than the span, such
  # as the south channel, are cut into equal parts.
  set areas {}
  dict for {name area} [top_areas] {
    lassign $area x0 y0 x1 y1
    set parts [expr {int(ceil(max($x1 - $x0, $y1 - $y0) / $clock_area_span))}]
    if {$parts <= 1} {
      dict set areas $name $area
      continue
    }
    for {set part 0} {$part < $parts} {incr part} {
      if {$x1 - $x0 >= $y1 - $y0} {
        set step [expr {($x1 - $x0) / $parts}]
        dict set areas ${name}_$part [list [expr {$x0 + $part * $step}] $y0 [expr {$x0 + ($part + 1) * $step}] $y1]
      } else {
        set step [expr {($y1 - $y0) / $parts}]
        dict set areas ${name}_$part [list $x0 [expr {$y0 + $part * $step}] $x1 [expr {$y0 + ($part + 1) * $step}]]
      }
    }
  }
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2 / $um}] [expr {([$box yMin] + [$box yMax]) / 2 / $um}]]
    set best ""
    set best_distance 1e30
    dict for {name area} $areas {
      lassign [nearest_in $area $point] x y
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    dict lappend groups $best [list $iterm {*}$point]
  }
  set nets {}
  dict for {name members} $groups {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $count}]
    lassign [nearest_in [dict get $areas $name] [list $x $y]] x y
    set buffer [odb::dbInst_create $block $master clkbuf_area_$name]
    set area_net [odb::dbNet_create $block clknet_area_$name]
    $area_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $area_net
    $buffer setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
    $buffer setPlacementStatus PLACED
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $area_net
    }
    lappend nets [$area_net getName]
    puts "clock: area $name, $count leaf drivers"
  }
  return $nets
}

# DELAY BUFFERS
# Delay buffers go in front of the given input pin, beside it. A gap takes
# as many buffers as whole steps fit in it, and at least one.
proc delay_input {pin {count 1}} {
  global balance_delay_cell
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  lassign [split $pin /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $um}] [expr {([$box yMin] + [$box yMax]) / 2 / $um}]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $balance_delay_cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
      -location $location -buffer_name clkbuf_balance -net_name clknet_balance
  }
}

proc delay_steps {gap} {
  return [expr {max(1, int($gap / $::balance_step))}]
}

# Mean late arrival at SS of the registers below each area root, in ps.
proc area_arrivals {} {
  set arrival [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  set block [ord::get_db_block]
  set means {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_area_* [$inst getName]]} continue
    set values {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [clock_loads $net] {
        if {[dict exists $arrival $load]} {
          lappend values [dict get $arrival $load]
          continue
        }
        set output [clock_driver_output [$load getInst]]
        if {$output ne ""} {
          lappend nets [$output getNet]
        }
      }
    }
    if {[llength $values] > 0} {
      dict set means [$inst getName] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

proc clock_driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# AREA BALANCE
# An area whose registers are clocked earlier than the latest area's by more
# than the tolerance gets delay buffers in front of its root, pass by pass.
# The target stays that of the first pass, so that an overshoot of one delay
# step does not start another round.
proc balance_areas {} {
  global balance_tolerance balance_limit
  set inserted 0
  for {set pass 1} {$pass <= $balance_limit} {incr pass} {
    set means [area_arrivals]
    if {$pass == 1} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
      dict for {name mean} $means {
        puts [format "clock: %s at %.1f ps" $name $mean]
      }
    }
    puts [format "clock: area pass %d, %d areas %.1f to %.1f ps" $pass [dict size $means] \
      [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
    set early [dict filter $means script {name mean} {expr {$latest - $mean > $balance_tolerance}}]
    if {[dict size $early] == 0} {
      return $inserted
    }
    dict for {name mean} $early {
      delay_input $name/A [delay_steps [expr {$latest - $mean}]]
      incr inserted [delay_steps [expr {$latest - $mean}]]
    }
    estimate_parasitics -placement
  }
  error "clock: the areas are still apart after $balance_limit passes"
}

# PARTITION BALANCE
# Each partition's registers are clocked at its pin's arrival plus its view's
# insertion delay. The partitions and the top's registers are brought to the
# latest of them at SS, with delay buffers in front of the driver of each
# partition pin that is early, and in front of the registers' root buffer.
proc balance_partition_clocks {corner} {
  global balance_tolerance balance_limit
  set inserted 0
  for {set pass 1} {$pass <= $balance_limit} {incr pass} {
    set arrivals [dict map {name values} [partition_arrivals $corner] {lindex $values 2}]
    set registers [mean_clock_arrival clk $corner]
    if {$pass == 1} {
      set target [tcl::mathfunc::max $registers {*}[dict values $arrivals]]
      dict for {name arrival} $arrivals {
        puts [format "clock: %s registers at %.1f ps" $name $arrival]
      }
    }
    puts [format "clock: partition pass %d at %s, registers %.1f ps, partitions %.1f to %.1f ps" $pass $corner \
      $registers [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
    if {$target - [tcl::mathfunc::min $registers {*}[dict values $arrivals]] <= $balance_tolerance} {
      return $inserted
    }
    dict set arrivals clkbuf_registers $registers
    dict for {name arrival} $arrivals {
      if {$target - $arrival <= $balance_tolerance} continue
      set pins [expr {$name eq "clkbuf_registers" ? [lmap root [register_roots] {string cat $root /A}] \
        : [list clkbuf_pin_$name/A]}]
      foreach pin $pins {
        delay_input $pin [delay_steps [expr {$target - $arrival}]]
        incr inserted [delay_steps [expr {$target - $arrival}]]
      }
    }
    estimate_parasitics -placement
  }
  error "clock: the partitions and the registers are still apart after $balance_limit passes"
}

# The registers' root buffer and its clones. On a long L the tree builder
# clones the root to reach area roots far apart and drives each clone from
# the port, so a delay in front of the root alone leaves the clones' areas
# early: on the first tree of the four-in-a-row outline it put the western
# areas 270 ps ahead of the eastern ones (top placement record).
proc register_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clone_\d+_)?clkbuf_registers$} [$inst getName]]} {
      lappend roots [$inst getName]
    }
  }
  return $roots
}

# REPORT
# Arrival at every partition clock pin and the insertion delay behind it, at
# SS and FF, against the mean of the top's registers.
proc report_partition_clocks {stage} {
  global report_dir
  set file [open $report_dir/$stage.partitions.rpt w]
  puts $file [format "%-11s %-7s %8s %10s %10s %10s %8s" partition corner pin insertion registers top gap]
  foreach corner {SS FF} {
    set top [mean_clock_arrival clk $corner]
    set gaps {}
    dict for {name values} [partition_arrivals $corner] {
      lassign $values pin insertion inside
      lappend gaps [expr {$inside - $top}]
      puts $file [format "%-11s %-7s %8.1f %10.1f %10.1f %10.1f %8.1f" $name $corner $pin $insertion $inside $top \
        [lindex $gaps end]]
    }
    set line [format "clock: %s top registers %.1f ps, partitions' registers %.1f to %.1f ps from them" $corner $top \
      [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
    puts $file $line
    puts $line
  }
  close $file
}

# HOLD CELLS
proc hold_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# SLACK BY CORNER
proc report_corner_slack {stage} {
  global report_dir
  set file [open $report_dir/$stage.corners.rpt w]
  foreach corner {SS FF} {
    foreach {check side} {setup -max hold -min} {
      set line [format "timing: %s %s at %s, WNS %.1f ps, TNS %.1f ps" $stage $check $corner \
        [sta::worst_slack -corner $corner $side] [sta::total_negative_slack -corner $corner $side]]
      puts $file $line
      puts $line
    }
  }
  close $file
}
