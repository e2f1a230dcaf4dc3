proc fail {message} {
  puts "bus_plan: ERROR $message"
  exit 1
}

foreach name {DATABASE BUS_SEGMENTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(DATABASE)
set segments_file $::env(BUS_SEGMENTS)
if {![file exists $database]} {
  fail "no top-level database $database"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# STATION FINDER
# The pin helpers of the placement's station seeding are taken from its own
# script. Only its procs are evaluated, because the rest of it moves cells.
proc source_procs {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set command ""
  set count 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
      incr count
    }
    set command ""
  }
  return $count
}
source flow/lib/platform.tcl
source flow/bishamon/setup.tcl
if {[source_procs flow/bishamon/stations.tcl] == 0 || [info commands bit_pins] eq ""} {
  fail "flow/bishamon/stations.tcl gave no pin helpers"
}

platform_read_liberty SS
read_db $database
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# WIRES
# A routed net is measured along its wire, an unrouted one by the half
# perimeter of its pins.
proc wire_shape {net} {
  global um
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set box [$net getTermBBox]
    return [list [expr {([$box dx] + [$box dy]) / $um}] {} 0]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT {
        set previous {}
        dict set layers [[$decoder getLayer] getName] 1
      } \
      $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
          set point [lrange [$decoder getPoint] 0 1]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {$previous ne {}} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) \
            + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
        dict set layers [[$decoder getLayer] getName] 1
      } \
      $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
        dict set layers [[$decoder getLayer] getName] 1
      }
  }
  return [list [expr {$length / $um}] [dict keys $layers] 1]
}

# SEGMENT WALK
# From a net to the next flop D pins or partition pins, through any
# combinational cell, 32 cells deep at most. Scan inputs and clock-gate
# enables end nothing, so the scan links and their hold buffers are left out
# of the segment. At 8 cells deep, top-route-6's repair passes had put more
# repeaters than that on an output lane 3 segment, whose walk then found no
# end.
proc follow {net depth} {
  set ends {}
  set cells {}
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend ends [list pin $iterm]
    } elseif {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend ends [list flop $iterm]
      }
    } elseif {$depth < 32} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lassign [follow [$output getNet] [expr {$depth + 1}]] more_ends more_cells more_nets
        if {[llength $more_ends] == 0} continue
        lappend ends {*}$more_ends
        lappend cells $inst {*}$more_cells
        lappend nets {*}$more_nets
      }
    }
  }
  return [list $ends [lsort -unique $cells] [lsort -unique $nets]]
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "station [$flop getName] has no QN net"
  }
  return [$iterm getNet]
}

# One channel, bit by bit: a stage whose every bit reaches exactly one flop is
# a station, and the walk stops at the receiving partition's pins or at the
# first stage that fans out to several flops (the output queue).
proc walk_channel {bus channel pins receiver} {
  global segments
  set starts $pins
  set nets [lmap iterm $pins {
    if {[$iterm getNet] eq "NULL"} {
      fail "$bus $channel: [pin_name $iterm] is not connected"
    }
    $iterm getNet
  }]
  set stations 0
  set rows {}
  for {set stage 0} {$stage < 4} {incr stage} {
    set lengths {}
    set layers {}
    set routed 1
    set repeaters 0
    set most_repeaters 0
    set logic 0
    set ends {}
    set next {}
    set kinds {}
    set fans 0
    foreach net $nets {
      lassign [follow $net 0] bit_ends cells bit_nets
      if {[llength $bit_ends] == 0} {
        fail "$bus $channel: [$net getName] reaches no flop and no partition pin"
      }
      set length 0
      foreach bit_net $bit_nets {
        lassign [wire_shape $bit_net] net_length net_layers net_routed
        set length [expr {$length + $net_length}]
        lappend layers {*}$net_layers
        set routed [expr {$routed && $net_routed}]
      }
      lappend lengths $length
      set bit_repeaters 0
      foreach cell $cells {
        if {[is_repeater $cell]} {
          incr bit_repeaters
        } else {
          incr logic
        }
      }
      incr repeaters $bit_repeaters
      set most_repeaters [expr {max($most_repeaters, $bit_repeaters)}]
      foreach end $bit_ends {
        lassign $end kind iterm
        dict set kinds $kind 1
        lappend ends [pin_name $iterm]
      }
      if {[llength $bit_ends] == 1 && [lindex $bit_ends 0 0] eq "flop"} {
        lappend next [output_net [[lindex $bit_ends 0 1] getInst]]
      } else {
        incr fans
      }
    }
    set kinds [dict keys $kinds]
    if {$kinds eq "pin"} {
      set receivers [lsort -unique [lmap name $ends {lindex [split $name /] 0}]]
      if {$receivers ne [list $receiver]} {
        fail "$bus $channel: the last segment ends at $receivers, not at $receiver"
      }
      set target $receiver
      set done 1
    } elseif {$kinds eq "flop" && $fans == 0} {
      set target "station $stations"
      set done 0
    } elseif {$kinds eq "flop" && $receiver eq "output stage"} {
      set target $receiver
      set done 1
    } else {
      fail "$bus $channel: segment $stage ends at [join $kinds { and }], [llength $ends] pins for [llength $nets] bits"
    }
    set source [expr {$stage == 0 ? [lindex [split [pin_name [lindex $pins 0]] /] 0] : "station [expr {$stations - 1}]"}]
    set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
    lappend rows [list $bus $channel $stage $source $target [llength $nets] \
      [format %.1f [tcl::mathfunc::max {*}$lengths]] [format %.1f $mean] \
      [expr {$routed ? "routed" : "estimated"}] [join [lsort -unique $layers] ,] \
      $repeaters $most_repeaters $logic [join [lmap iterm $starts {pin_name $iterm}] " "] \
      [join [lsort -unique $ends] " "] [expr {$kinds eq "pin" ? "through" : "to"}]]
    if {$done} break
    incr stations
    set starts [lmap net $next {$net getFirstOutput}]
    set nets $next
  }
  if {!$done} {
    fail "$bus $channel: no receiver after $stations stations"
  }
  if {$stations == 0} {
    fail "$bus $channel: the bus has no station"
  }
  foreach row $rows {
    lappend segments [linsert $row 5 $stations]
  }
}

# BUSES
set segments {}
for {set bank 0} {$bank < 4} {incr bank} {
  walk_channel request "bank $bank" [concat [bit_pins u_frontend req_valid $bank 1] \
    [bit_pins u_frontend req_data [expr {114 * $bank}] 114]] u_bank$bank
  walk_channel return "bank $bank" [concat [pins_of u_bank$bank ret_valid] \
    [pins_of u_bank$bank ret_data*]] u_frontend
}
for {set lane 0} {$lane < 4} {incr lane} {
  walk_channel output "lane $lane" [concat [bit_pins u_frontend out_valid $lane 1] \
    [bit_pins u_frontend out_data [expr {42 * $lane}] 42]] "output stage"
}

set handle [open $segments_file w]
puts $handle [join {bus channel segment from to stations bits length_max_um length_mean_um wires layers
  repeaters repeaters_per_bit logic_cells start_pins end_pins end_kind} \t]
foreach row $segments {
  puts $handle [join $row \t]
}
close $handle
puts "bus_plan: [llength $segments] segments from [file tail $database] in $segments_file"
