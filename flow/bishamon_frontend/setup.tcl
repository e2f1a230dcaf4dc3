# FLOORPLAN
set target_utilization 0.55
set core_height 120.96            ;# 448 rows, the height of the long leg
set die_margin_x 1.08
set die_margin_y 2.16
set ram_master fakeregfile_64x64
set ram_arrangement east_column
set ram_orientation R0            ;# pins face west, toward the logic
set ram_pitch 30.24               ;# lane 0 southmost
set macro_halo 2.16
set tap_distance 25

# PINS
set north_pin_layers {M5 M3}
set east_pin_layers M6
set south_pin_layers M5
set pin_sides {north {in_*} east {req_* ret_*} south {out_* clk rst_n scan_*}}

# POWER
set strap_pitch 5.4

# PLACEMENT
set place_density 0.62
set place_padding 1
set slew_margin 10
set cap_margin 10
set setup_margin 0

# ROUTING
set route_setup_margin 0            ;# ps at SS, repair on global routes
set route_slew_margin 10            ;# percent, repair on global routes
set max_routing_layer M6

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set hold_margin 10
