source flow/lib/session.tcl
source flow/lib/final.tcl
source flow/bishamon/partitions.tcl
source flow/bishamon/clock.tcl
source flow/bishamon/budgets.tcl

# ROUNDS
# The ECO runs twice: the first round on the detailed route (ECO_FROM
# 5_route, ECO_TO 5_3_eco_1), the second on the first round's result (5_3_eco_1
# to 5_3_eco). A net that the first round routes again can come back slower:
# in trial top-l4r3-rep a hop that the first round had read at 258 ps of slew
# at SS came back from its new route at 341 ps, as sign-off then read it too.
# The second round sees the first round's routes on their own extraction and
# copies its input where nothing misses.
foreach name {ECO_FROM ECO_TO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
platform_read_liberty {SS FF}
read_partition_timing SS
read_partition_timing FF
read_db $build_dir/$eco_from.odb
set ::clock_tree_built 1
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks from the timing that it sees when it is read. Read
# before the parasitics, it picked that register from unloaded wires, and
# the hold repair of top-l4r then timed the lane inputs and res_ready 15 to
# 40 ps apart from sign-off, which reads the parasitics first: it put hold
# buffers on their stems that sign-off found not needed and that cost setup
# (top placement record). So the parasitics come first here too, and each
# corner's budgets count from that corner's register (flow/bishamon/budgets.tcl).
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${eco_to}_before.spef
}
read_top_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_stage_timing ${eco_to}_before 10
report_hold_timing ${eco_to}_before

# SLEW MISSES
# The global-route stage repairs slew on estimates that some long hops
# outgrow in the detailed route. In top-l4r sign-off read 10 pins over the
# 0.32 ns limit at SS (up to 0.364 ns), each the one load of a 140 to 284 um
# net across a bank or along a channel: seven driven by a BUFx2, BUFx3 or
# INVx2 with 135 to 177 um of it on M6 or M4, three by a BUFx6f or BUFx12
# with 50 to 140 um on M4 or 87 um on M2. No repeater can stand over the
# bank, and the resizer's repair_design reads no extracted parasitics
# (EST-0027), so the driver of each pin that misses a limit 12.5% below the
# specification's here, on the extracted routes at SS, is replaced by a
# stronger buffer or inverter of its threshold voltage (BUFx12f, or BUFx24
# for a BUFx12 or stronger; INVx8, or INVx13), and its nets are routed
# again. A net driven by another cell is listed, not resized.
#
# A stronger driver alone did not do it in top-l4r2: at a limit 5% below,
# 75 pins became 3 in sign-off, two of them behind BUFx24 drivers (0.335 and
# 0.326 ns), and one net came back from the new route with 137.7 um of M2
# (0.392 ns). What is left is wire resistance: M2 and M3 have 46 and 36 ohm
# per um, M4 and M5 about 20, M6 and M7 about 12. So every net of a listed
# pin is routed again with M4 as its lowest layer (below). The margin is
# wider than before since sign-off's extraction read these pins up to 10%
# slower than the flow's.
set slew_limit_ps 280.0
proc slew_misses {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators -corner SS}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
set slew_pins [slew_misses $slew_limit_ps]
puts "eco: [llength $slew_pins] pins over $slew_limit_ps ps of slew at SS: [lrange $slew_pins 0 19]"

# NEED
# Hold at FF was +8.8 ps on the global routes of top-l4r and -24.9 ps on its
# extracted routes, into the banks at the far end of the short leg, whose
# clock pins arrive later after the detailed route. Only a routed top that
# misses hold or slew is repaired.
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew pins, %s" $setup_wns $hold_wns [llength $slew_pins] \
  [expr {$hold_wns < 0 || [llength $slew_pins] ? "repairing" : "nothing to repair"}]]
if {$hold_wns >= 0 && ![llength $slew_pins]} {
  file copy -force $build_dir/$eco_from.odb $build_dir/$eco_to.odb
  file mtime $build_dir/$eco_to.odb [clock seconds]
  exit
}

# HOLD REPAIR
# Every placed cell is locked, so that only the new buffers move in
# legalization, and a net whose pins changed loses its wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [$inst getLocation] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set before [$net getName] [net_pins $net]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set eco_hold_margin 5              ;# ps
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_$platform_primary_vt]
unset_dont_use $delay_cells
unset_dont_touch [get_cells [hold_cells]]
unset_case_analysis [get_ports scan_en]
if {$hold_wns < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
}
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells

# SLEW REPAIR
# A stronger driver does not help a hop whose wire is the delay. In
# top-l4r3 sign-off read 0.381 and 0.362 ns at SS on two repeater hops that
# cross a whole bank at its RAM row (153 um from driver to load, routed 222
# and 213 um through the north channel on M4 and M5) behind BUFx12f drivers,
# and with their lowest layer at M6 two pins still read up to 0.3545 ns
# (top placement record). So a slew pin more than repeater_distance from its
# driver gets a repeater halfway: where that point lies over a partition,
# the repeater goes just outside the partition's nearest edge, in the
# channel that the hop's route takes round it, and legalization finds its
# site there. Both halves are routed again on M4 to M7 (below).
set repeater_distance 120.0   ;# um, driver to load
set repeater_clearance 3.0    ;# um outside the partition's edge
set um [expr {double([$block getDbUnitsPerMicron])}]
set partition_boxes {}
dict for {inst master} $::partitions {
  set box [[$block findInst $inst] getBBox]
  lappend partition_boxes [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
    [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}
proc pin_location {pin} {
  global um
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "eco: [get_full_name $pin] is no instance pin"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]]
}
proc outside_partitions {x y} {
  global partition_boxes repeater_clearance
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list \
        [list [expr {$x - $x0}] [expr {$x0 - $repeater_clearance}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $repeater_clearance}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $repeater_clearance}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + $repeater_clearance}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}
set resized {}
set repeaters {}
# Repeaters of an earlier round keep their names.
set repeater_base 0
foreach inst [$block getInsts] {
  if {[string match slew_repeater_* [$inst getName]]} {
    incr repeater_base
  }
}
set repeater_nets {}
foreach name $slew_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "eco: $name is driven by no single cell pin, not changed"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> kind drive vt]} {
    puts "eco: $name is driven by $master, not changed"
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lassign [pin_location $driver] x0 y0
    lassign [pin_location $pin] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance > $repeater_distance} {
      lassign [outside_partitions [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] x y
      set index [expr {$repeater_base + [llength $repeaters]}]
      # The repeater is made in the database and waits for the one
      # legalization below: insert_buffer ran a legalization of some 700
      # cells on each call in a trial.
      set iterm [sta::sta_to_db_pin $pin]
      set old_net [$iterm getNet]
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
      if {$master eq "NULL"} {
        error "eco: no BUFx12f_ASAP7_75t_$vt for the repeater of $name"
      }
      set inst [odb::dbInst_create $block $master slew_repeater_$index]
      set new_net [odb::dbNet_create $block slew_repeater_net_$index]
      if {$inst eq "NULL" || $new_net eq "NULL"} {
        error "eco: the repeater for $name was not made"
      }
      $iterm disconnect
      $iterm connect $new_net
      [$inst findITerm A] connect $old_net
      [$inst findITerm Y] connect $new_net
      $inst setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
      $inst setPlacementStatus PLACED
      lappend repeaters $inst
      foreach iterm [$inst getITerms] {
        set repeater_net [$iterm getNet]
        if {$repeater_net ne "NULL" && [$repeater_net getSigType] eq "SIGNAL"} {
          lappend repeater_nets $repeater_net
        }
      }
      puts [format "eco: %s is %.1f um from its driver %s, repeater %s at %.1f %.1f" \
        $name $distance [get_full_name $cell] [$inst getName] $x $y]
      continue
    }
  }
  if {$kind eq "BUF"} {
    set target [expr {$drive < 12 ? "BUFx12f" : "BUFx24"}]_ASAP7_75t_$vt
  } else {
    set target [expr {$drive < 8 ? "INVx8" : "INVx13"}]_ASAP7_75t_$vt
  }
  if {$master eq $target || [dict exists $resized [get_full_name $cell]]} continue
  set inst [$block findInst [get_full_name $cell]]
  $inst setPlacementStatus PLACED
  replace_cell $cell [lindex [get_lib_cells $target] 0]
  dict set resized [get_full_name $cell] [list $master $target]
  puts "eco: [get_full_name $cell] $master -> $target for $name"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_legal

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
# Every net of a listed pin is routed again, resized driver or not.
set raised {}
foreach name $slew_pins {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $raised} {
    lappend raised $net
    if {$net ni $changed} {
      lappend changed $net
    }
  }
}
# Both halves of a hop with a new repeater are raised too.
foreach net $repeater_nets {
  if {$net ni $raised} {
    lappend raised $net
  }
  if {$net ni $changed} {
    lappend changed $net
  }
}
# A resized driver keeps its name and pins, so its nets are named here.
foreach name [dict keys $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $changed} {
      lappend changed $net
    }
  }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets changed by the hold and slew repair, [dict size $resized] drivers resized, [llength $repeaters] repeaters, [llength $raised] nets of slew pins raised"

# ROUTE AGAIN
# The global router routes only the nets without wires, and the detailed
# router keeps every other wire. It gives a layer range of its own only to
# clock nets that reach no register clock pin (set_routing_layers -clock),
# so the nets of the slew pins are typed CLOCK for this one global route,
# which then keeps them on M4 to M7 apart from their pin access, and typed
# SIGNAL again before the detailed route follows their guides.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $platform_min_clock_layer-$max_routing_layer
foreach net $raised {
  $net setSigType CLOCK
}
set failed [catch {global_route -verbose} message]
foreach net $raised {
  $net setSigType SIGNAL
}
if {$failed} {
  error "eco: global route: $message"
}
set low_length 0
set raised_length 0
set m4 [[[ord::get_db] getTech] findLayer $platform_min_clock_layer]
foreach net $raised {
  set lengths [grt::route_layer_lengths $net]
  set index 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set length [lindex $lengths $index]
      set raised_length [expr {$raised_length + $length}]
      if {[$layer getRoutingLevel] < [$m4 getRoutingLevel]} {
        set low_length [expr {$low_length + $length}]
      }
    }
    incr index
  }
}
set um [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "eco: the %d raised nets have %.1f um of global route, %.1f um of it below %s (pin access)" \
  [llength $raised] [expr {double($raised_length) / $um}] [expr {double($low_length) / $um}] $platform_min_clock_layer]
detailed_route -output_drc $report_dir/$eco_to.drc.rpt -verbose 1
antennas_and_fill $report_dir/$eco_to.drc.rpt
write_stage $eco_to
