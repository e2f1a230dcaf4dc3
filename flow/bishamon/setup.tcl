# PARTITIONS
set partitions {
  u_frontend bishamon_frontend
  u_bank0    bishamon_bank
  u_bank1    bishamon_bank
  u_bank2    bishamon_bank
  u_bank3    bishamon_bank
}

# FLOORPLAN
# Partition origins step by 0.432 um in x (sites, M3 and M5 tracks) and
# 2.16 um in y (rows and M4 tracks), so that partition pins land on top tracks.
set partition_grid_x 0.432
set partition_grid_y 2.16
set channel_limit 12.0            ;# plain channel between partitions
set south_channel 12.96           ;# die edge to the long leg's partitions
set north_channel 10.8            ;# long-leg partitions to the notch edge
set output_band 25.92             ;# bank 3 to the north edge
set die_margin_x 0.864
set die_margin_y 1.08
set partition_halo 1.08
set tap_distance 25

# PINS
set result_pin_layers {M5 M3}
set side_pin_layer M4
set clock_pin_layer M5

# POWER
set rail_pitch 0.54
set m5_pitch 5.4
set m6_pitch 5.4
set m7_width 0.288
set m7_pitch 5.4
# M8 and M9 are 1.96 um wide, just under the deck's 2.0 um maximum, with
# 1.165 um between the nets against its 1.0 um for wide metal. At 1.6 um the
# M8 and M9 mesh held about 6 of the 16.2 mV of VDD drop that sign-off read
# at u_bank0 in top-route-5 (the drop fell by 3.1 mV with their resistance
# halved, top IR record).
set mesh_width 1.96               ;# M8 and M9
set mesh_pitch 6.25               ;# eight pairs to a bump pitch
set bump_pitch 50.0
set bump_pad 16.0

# PLACEMENT
set place_density 0.55
set place_padding 1
set slew_margin 10
set cap_margin 10
set setup_margin 0

# CLOCK
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set hold_margin 10

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set layer_derating 0.25

