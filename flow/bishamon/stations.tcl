# STATION PLAN
# Per bank, the area of the front-end station and of the bank station. A
# station starts in its area nearest the pins that it serves, or with
# ":band" at the height of the band over its bank's RAM row. Every front-end
# station stands west of u_bank0 level with the front end's pins for its
# bank, so that the hops into the front end's ports, whose inputs need about
# 270 ps inside it, are short, and every long hop runs from flop to flop.
# The bank stations place each far bank's long hop in its own crossing past
# u_bank0: bank 1's stands beside its ports, low in the channel west of
# u_bank1, so that its hop takes the south channel beside the output bus.
# Bank 2's stands west of u_bank2 at the band's height, level with the front
# end's pins for bank 2, so that its hop runs over both banks' RAM rows on
# M6 and its last hop drops to the ports. Bank 3's stands beside its ports in
# the strip west of u_bank3, and its hop takes the north channel and turns
# north west of u_bank2.
#
# With bank stations beside the ports of banks 1 and 2, bank 2's hop shared
# the south channel with the output bus and the band over u_bank1 carried 20
# nets; with those of banks 1 and 2 both at the band's height, the north
# channel over u_bank0 took 321 nets against its budget of 293 (top
# placement record).
set station_plan {
  0 {west_of_bank0 west_of_bank0}
  1 {west_of_bank0 west_of_bank1}
  2 {west_of_bank0 west_of_bank2:band}
  3 {west_of_bank0 west_of_bank3}
}

proc pins_of {inst pattern} {
  set inst [[ord::get_db_block] findInst $inst]
  set found {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] == 0} {
    error "stations: [$inst getName] has no pin $pattern"
  }
  return $found
}

proc bit_pins {inst bus first width} {
  set found {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend found {*}[pins_of $inst "$bus\\\[$bit\\\]"]
  }
  return $found
}

proc pins_center {iterms} {
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / $um}] [expr {$y / $count / $um}]]
}

# The flops that a set of nets reaches through combinational cells, and the
# cells on the way. Forward follows data pins to D, backward follows drivers.
proc next_flops {nets direction} {
  set flops {}
  set cells {}
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set frontier {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $seen $inst]} continue
        if {$direction eq "forward" && ![$iterm isInputSignal]} continue
        if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
        dict set seen $inst 1
        if {[$master isSequential]} {
          if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
          }
          continue
        }
        lappend cells $inst
        foreach pin [$inst getITerms] {
          set wanted [expr {$direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]}]
          if {$wanted && [$pin getNet] ne "NULL"} {
            lappend frontier [$pin getNet]
          }
        }
      }
    }
    set nets $frontier
  }
  return [list $flops $cells]
}

proc flop_nets {flops direction} {
  set nets {}
  foreach flop $flops {
    set pin [expr {$direction eq "forward" ? "QN" : "D"}]
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Both stations of one path, from the pins at its sending end. The nets are
# kept in the order of the pins: sorted as database handles, whose text is an
# address, they came out in another order in each run, and so did the packed
# stations and the whole placement after them (top placement record).
proc path_stations {pins direction} {
  set nets [dict values [dict create {*}[concat {*}[lmap iterm $pins {
    list [[$iterm getNet] getName] [$iterm getNet]}]]]]
  set first [next_flops $nets $direction]
  set second [next_flops [flop_nets [lindex $first 0] $direction] $direction]
  if {[llength [lindex $first 0]] == 0 || [llength [lindex $second 0]] == 0} {
    error "stations: no two stations behind [[lindex $pins 0] getName]"
  }
  return [list [concat {*}$first] [concat {*}$second]]
}

proc movable {inst} {
  set master [$inst getMaster]
  return [expr {![$inst isFixed] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

proc seed {insts point} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $point x y
  foreach inst $insts {
    if {![movable $inst]} continue
    set jitter_x [expr {(rand() - 0.5) * 2.0}]
    set jitter_y [expr {(rand() - 0.5) * 2.0}]
    $inst setLocation [expr {round(($x + $jitter_x) * $um)}] [expr {round(($y + $jitter_y) * $um)}]
    $inst setPlacementStatus PLACED
    dict set ::seeded $inst 1
  }
}

# The centre nearest the anchor, along the area's long side, at which a block
# of the given size overlaps no block packed before in the same area.
proc free_center {area inner anchor width height} {
  lassign [dict get $::areas $area] x0 y0 x1 y1
  set along_y [expr {$y1 - $y0 > $x1 - $x0}]
  set used [expr {[dict exists $::packed $area] ? [dict get $::packed $area] : {}}]
  lassign [nearest_in $inner $anchor] start_x start_y
  for {set step 0} {$step < 2000} {incr step} {
    set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * 2 * $::row_height}]
    if {$along_y} {
      set candidate [nearest_in $inner [list $start_x [expr {$start_y + $shift}]]]
    } else {
      set candidate [nearest_in $inner [list [expr {$start_x + $shift}] $start_y]]
    }
    lassign $candidate cx cy
    set box [list [expr {$cx - $width / 2}] [expr {$cy - $height / 2}] \
      [expr {$cx + $width / 2}] [expr {$cy + $height / 2}]]
    set clear 1
    foreach other $used {
      lassign $other ox0 oy0 ox1 oy1
      if {[lindex $box 0] < $ox1 && $ox0 < [lindex $box 2]
          && [lindex $box 1] < $oy1 && $oy0 < [lindex $box 3]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict lappend ::packed $area $box
      return $candidate
    }
  }
  error "stations: no room left in $area for a block of $width x $height um"
}

# A station is packed as a block around its anchor, inside its area, one
# cell to every other row so that legalization moves cells little. Its cells
# stay fixed through global placement.
proc seed_in {insts area anchor} {
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set cells {}
  set cell_area 0.0
  foreach inst $insts {
    if {![movable $inst] || [dict exists $::pinned $inst]} continue
    lappend cells $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $um / $um}]
  }
  if {[llength $cells] == 0} return
  set area [lindex [split $area :] 0]
  lassign [dict get $::areas $area] x0 y0 x1 y1
  set margin 1.5
  if {$y1 - $y0 >= $x1 - $x0} {
    set width [expr {min($x1 - $x0 - 2 * $margin, max(4.0, sqrt(2 * $cell_area)))}]
    set height [expr {2 * $cell_area / $width + $::row_height}]
  } else {
    set height [expr {min($y1 - $y0 - 2 * $margin, max(4.0, sqrt(2 * $cell_area)))}]
    set width [expr {2 * $cell_area / ($height - $::row_height)}]
  }
  set inner [list [expr {$x0 + $margin + $width / 2}] [expr {$y0 + $margin + $height / 2}] \
    [expr {$x1 - $margin - $width / 2}] [expr {$y1 - $margin - $height / 2}]]
  lassign [free_center $area $inner $anchor $width $height] center_x center_y
  set left [expr {$center_x - $width / 2}]
  set x $left
  set y [expr {$center_y - $height / 2}]
  foreach inst $cells {
    set cell_width [expr {[[$inst getMaster] getWidth] / $um}]
    if {$x + $cell_width > $left + $width} {
      set x $left
      set y [expr {$y + 2 * $::row_height}]
    }
    $inst setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
    $inst setPlacementStatus PLACED
    dict set ::seeded $inst 1
    dict set ::pinned $inst 1
    set x [expr {$x + $cell_width}]
  }
}

# The point that a station starts nearest: the pins that it serves, or with
# ":band" the middle of its area at the height of its bank's band.
proc station_anchor {area own_pins bank} {
  lassign [split $area :] name anchor_at
  lassign [dict get $::areas $name] x0 y0 x1 y1
  switch -- $anchor_at {
    "" { return [pins_center $own_pins] }
    band {
      set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
      lassign [open_band [[ord::get_db_block] findInst u_bank$bank] M6] low high
      return [list [expr {($x0 + $x1) / 2}] [expr {($low + $high) / 2 / $um}]]
    }
    default { error "stations: unknown anchor $anchor_at in $area" }
  }
}

proc nearest_area_point {point} {
  set best ""
  set best_distance 1e30
  dict for {name box} $::areas {
    set candidate [nearest_in $box $point]
    set distance [expr {hypot([lindex $candidate 0] - [lindex $point 0], \
      [lindex $candidate 1] - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# SEEDING
# Every cell of the top gets a start. Left to itself the placer starts every
# cell at the core's centre, which on the L lies in the notch, and diverges
# from there (GPL-0305).
expr {srand(1)}
set areas [top_areas]
set seeded {}
set pinned {}
set packed {}
set row_height 0.27
set block [ord::get_db_block]

foreach {bank plan} $station_plan {
  lassign $plan near_frontend near_bank
  set paths [list \
    request frontend [concat [bit_pins u_frontend req_valid $bank 1] \
      [bit_pins u_frontend req_data [expr {114 * $bank}] 114]] \
      [concat [pins_of u_bank$bank req_valid] [pins_of u_bank$bank req_data*]] \
    return bank [concat [bit_pins u_frontend ret_valid $bank 1] \
      [bit_pins u_frontend ret_data [expr {50 * $bank}] 50]] \
      [concat [pins_of u_bank$bank ret_valid] [pins_of u_bank$bank ret_data*]] \
    request_credit bank [bit_pins u_frontend req_credit $bank 1] [pins_of u_bank$bank req_credit] \
    return_credit frontend [bit_pins u_frontend ret_credit $bank 1] [pins_of u_bank$bank ret_credit]]
  foreach {kind sender frontend_pins bank_pins} $paths {
    if {$sender eq "frontend"} {
      lassign [path_stations $frontend_pins forward] frontend_side bank_side
    } else {
      lassign [path_stations $bank_pins forward] bank_side frontend_side
    }
    seed_in $frontend_side $near_frontend [station_anchor $near_frontend $frontend_pins $bank]
    seed_in $bank_side $near_bank [station_anchor $near_bank $bank_pins $bank]
  }

  # The reset stations lead from the pin register to the bank, and both start
  # at the end of their channel nearest the bank.
  set reset_pin [pins_of u_bank$bank rst_n]
  lassign [path_stations $reset_pin backward] bank_side frontend_side
  seed_in $frontend_side $near_frontend [station_anchor $near_frontend $reset_pin $bank]
  seed_in $bank_side $near_bank [station_anchor $near_bank $reset_pin $bank]
}

# Output lanes: the first station in the south channel, a third of the way
# from the front end's output pins to the output stage, the second at the
# inside corner.
set stage [area_center [dict get $areas output]]
lassign [pins_center [pins_of u_frontend out_data*]] pins_x pins_y
set third [expr {(abs([lindex $stage 0] - $pins_x) + abs([lindex $stage 1] - $pins_y)) / 3}]
set first_anchor [list [expr {$pins_x + $third}] $pins_y]
for {set lane 0} {$lane < 4} {incr lane} {
  set pins [concat [bit_pins u_frontend out_valid $lane 1] \
    [bit_pins u_frontend out_data [expr {42 * $lane}] 42]]
  lassign [path_stations $pins forward] first second
  seed_in $first south $first_anchor
  seed_in $second corner $stage
  lassign [path_stations [bit_pins u_frontend out_credit $lane 1] backward] last before
  seed_in $before corner $stage
  seed_in $last south $first_anchor
}

set frontend_reset [path_stations [pins_of u_frontend rst_n] backward]
seed_in [concat {*}$frontend_reset] south [pins_center [pins_of u_frontend rst_n]]

# OUTPUT STAGE
# Every other flop and clock gate of the top belongs to the output stage or to
# the top's reset registers, which drive it.
lassign [dict get $areas output] x0 y0 x1 y1
foreach inst [$block getInsts] {
  if {![movable $inst] || [dict exists $seeded $inst] || ![[$inst getMaster] isSequential]} continue
  seed [list $inst] [list [expr {$x0 + rand() * ($x1 - $x0)}] [expr {$y0 + rand() * ($y1 - $y0)}]]
}

# TOP RESET REGISTER
# The top's reset register resets the stations west of u_bank0 and the output
# stage at the far end of the short leg. Left to the placer it sat at the inside
# corner, and its paths to the stations west of u_bank0, about 480 um long,
# missed setup by 22.6 ps at global route (top placement record). It is held
# at the centre of the box around its loads, so that its farthest loads on
# either side are equally far.
set reset_register ""
foreach inst [$block getInsts] {
  if {[string match top_reset_n* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set reset_register $inst
  }
}
if {$reset_register eq ""} {
  error "stations: no top_reset_n register"
}
set reset_loads [lindex [next_flops [flop_nets [list $reset_register] forward] forward] 0]
set um [expr {double([$block getDbUnitsPerMicron])}]
set xs [lmap flop $reset_loads {expr {[lindex [$flop getLocation] 0] / $um}}]
set ys [lmap flop $reset_loads {expr {[lindex [$flop getLocation] 1] / $um}}]
set reset_point [nearest_area_point [list \
  [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]]
seed [list $reset_register] $reset_point
dict set pinned $reset_register 1
puts [format "stations: top_reset_n held at %.1f, %.1f um, the middle of its %d loads" \
  {*}$reset_point [llength $reset_loads]]

# OTHER CELLS
# Each remaining cell starts at the mean of what it connects to and is seeded,
# pulled into the nearest channel. Three passes reach cells two steps away.
set um [expr {double([$block getDbUnitsPerMicron])}]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    if {![movable $inst] || [dict exists $seeded $inst]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[$neighbour isFixed] || [dict exists $seeded $neighbour]} {
          set box [$other getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
        }
      }
      foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
      }
    }
    if {[llength $xs] == 0} continue
    set mean [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    seed [list $inst] [nearest_area_point $mean]
  }
}
set corner [area_center [dict get $areas corner]]
set left 0
foreach inst [$block getInsts] {
  if {![movable $inst] || [dict exists $seeded $inst]} continue
  seed [list $inst] $corner
  incr left
}
puts "stations: [dict size $seeded] cells seeded, $left of them at the inside corner"

# PINNED STATIONS
# A free station is pulled into the nearest channel or split between two.
# Region constraints would hold it, but on this die each region counts the
# notch as fixed area and the placer diverges (GPL-0304). The stations are
# therefore held where they were packed until legalization.
proc hold_stations {status} {
  foreach inst [dict keys $::pinned] {
    $inst setPlacementStatus $status
  }
}
hold_stations FIRM
puts "stations: [dict size $pinned] station cells packed in their channels"
