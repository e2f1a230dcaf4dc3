# PINS
# Every port is on the west edge below the RAM row, in the order of the bus
# fields from south to north, with the clock and reset between the request
# and the return groups.
set pins [concat \
  req_valid [bus_bits req_data 0 113] req_credit \
  clk rst_n \
  ret_credit ret_valid [bus_bits ret_data 0 49] \
  scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
place_pin_row $pins west $pin_layers [expr {$core_y0 + 0.54}] [expr {$row_bottom - 0.54}]
