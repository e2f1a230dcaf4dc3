set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set notch_x [notch_corner x die]
set notch_y [notch_corner y die]

proc pin_size {layer edge} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set width [expr {[$tech_layer getWidth] / $um}]
  set length [expr {max(4 * [$tech_layer getPitch] / $um, [$tech_layer getArea] / $width)}]
  return [expr {$edge in {north south} ? [list $width $length] : [list $length $width]}]
}

# A notch edge lies inside the die's bounding box, where place_pin centres a
# pin on the given point. The point is moved inward by half the pin's length
# to keep the pin inside the die.
proc notch_location {layer edge along at} {
  set length [expr {max([lindex [pin_size $layer $edge] 0], [lindex [pin_size $layer $edge] 1])}]
  switch $edge {
    north {return [list $along [expr {$at - $length / 2}]]}
    west {return [list [expr {$at + $length / 2}] $along]}
  }
  error "pins: no notch edge faces $edge"
}

# Pins on a notch edge, evenly over the free tracks from start to end, at
# least two tracks apart. The edge is horizontal at height at, or vertical.
proc place_notch_pins {pins layer edge at start end} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set usable {}
  foreach track [free_tracks $tech_layer $edge] {
    if {$track < $start * $um || $track > $end * $um} continue
    if {[llength $usable] == 0 || $track - [lindex $usable end] >= 2 * [$tech_layer getPitch]} {
      lappend usable $track
    }
  }
  if {[llength $pins] > [llength $usable]} {
    error "pins: [llength $pins] pins need more than [llength $usable] free $layer tracks"
  }
  set step [expr {[llength $usable] / double([llength $pins])}]
  set position 0
  foreach pin $pins {
    set along [expr {[lindex $usable [expr {int($step * ($position + 0.5))}]] / double($um)}]
    place_pin -pin_name [port_name $pin] -layer $layer -location [notch_location $layer $edge $along $at] \
      -pin_size [pin_size $layer $edge] -placed_status
    incr position
  }
}

# LANE INPUTS
# Each lane pin stands on the notch edge straight above the front end's pin
# of the same name, on the same layer, so that the lanes drop through the
# north channel without a jog. The order is therefore the front end's: lane-major,
# lane 0 westmost.
set frontend [$block findInst u_frontend]
foreach iterm [$frontend getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![regexp {^in_(valid|data|ready)\[\d+\]$} $name]} continue
  set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$geometry getTechLayer] getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
  place_pin -pin_name [port_name $name] -layer $layer -location [notch_location $layer north $x $notch_y] \
    -pin_size [pin_size $layer north] -placed_status
  set lane_pin_x($name) $x
}

# The reset pin takes a free M7 track between lane 1 and lane 2, beside the
# in_ready gates and the reset register.
set middle [expr {($lane_pin_x(in_ready\[1\]) + $lane_pin_x(in_valid\[2\])) / 2}]
place_notch_pins rst_n M7 north $notch_y [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# RESULTS
# Lane-major from west to east along the short leg's north edge, over the
# output stage.
set pins {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend pins "res_valid\[$lane\]" {*}[bus_bits res_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] \
    "res_ready\[$lane\]"
}
set die_x1 [expr {[[$block getDieArea] xMax] / double($um)}]
place_pin_row $pins north $result_pin_layers [expr {$notch_x + 2.0}] [expr {$die_x1 - 2.0}]

# CLOCK AND SCAN
# The clock enters on the long leg's notch edge over the channel between
# bank 0 and bank 1, the middle of the L's sinks, with scan_en beside it. At
# the inside corner, 530 um from the front end's clock pin, the top's
# registers needed about 170 ps of delay buffers to meet the front end at SS,
# and at FF the partitions' registers then came 25 to 45 ps after them, which
# left hold on the lane inputs missed (top placement record). Chains enter at
# the west end beside the front end's scan pins and leave on the short leg's
# notch edge beside bank 3, where the top's own flops end each chain.
lassign [partition_box u_bank0] bank0_x0 bank0_y0 bank0_x1 bank0_y1
lassign [partition_box u_bank1] bank1_x0 bank1_y0 bank1_x1 bank1_y1
set middle [expr {($bank0_x1 + $bank1_x0) / 2}]
place_notch_pins {clk scan_en} $clock_pin_layer north $notch_y [expr {$middle - 1.0}] [expr {$middle + 1.0}]
lassign [partition_box u_frontend] fe_x0 fe_y0 fe_x1 fe_y1
place_pin_row [bus_bits scan_in 0 7] west $side_pin_layer 2.0 [expr {$fe_y0 - 1.0}]
lassign [partition_box u_bank3] bank_x0 bank_y0 bank_x1 bank_y1
place_notch_pins [bus_bits scan_out 0 7] $side_pin_layer west $notch_x $bank_y0 [expr {$bank_y0 + 10.0}]
