# FLOORPLAN
set target_utilization 0.52
set core_height 120.96            ;# 448 rows, the height of the long leg
set die_margin_x 1.08
set die_margin_y 2.16
set ram_master fakeram_256x128
set ram_arrangement north_row
set ram_orientations {MY R0 MY R0}  ;# slot 0 to 3, west to east, edge to edge
set min_ram_channel 19.98         ;# pin channel inside each pair, at least
set macro_halo 2.16
set tree_region_height 8.64      ;# um under the RAM halo, for the newest-version tree
set tap_distance 25

# PINS
set pin_layers M4
set pin_sides {west *}

# POWER
set strap_pitch 5.4
set band_strap_pitch 16.2         ;# M6 in the top's band
set bank_m6_height 38.88          ;# bank M6 over the lower RAM row, under the band

# PLACEMENT
set place_density 0.60
set place_padding 1
set slew_margin 10
set cap_margin 10
set setup_margin 0

# ROUTING
# Endpoint slack moved by 11.6 ps (sd) from the global to the detailed route
# of route-6, with a tail to -54 ps, so setup is repaired on the global routes
# with that margin.
set route_setup_margin 30           ;# ps at SS, repair on global routes
# Long nets between the pin channels came out of the detailed route with 14%
# to 24% more capacitance than their global routes at the 90th percentile.
set route_slew_margin 30            ;# percent, repair on global routes
set max_routing_layer M6
set band_layer M6

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set hold_margin 10
