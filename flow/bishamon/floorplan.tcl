# PARTITION SIZES
lassign [master_size bishamon_bank] bank_width bank_height
lassign [master_size bishamon_frontend] frontend_width frontend_height
if {abs($bank_height - $frontend_height) > 1e-3} {
  error "floorplan: the front end is $frontend_height um tall and the banks $bank_height um.\
    The request channels leave the front end level with the banks' RAM rows, so both must match."
}
set leg_height $bank_height

# LONG LEG
# West to east: front end, bank 0, bank 1, bank 2. Each channel is the widest
# that the partition grid allows within the limit.
set long_leg_banks {0 1 2}
set leg_y $south_channel
set frontend_x $die_margin_x
set west_edge [expr {$frontend_x + $frontend_width}]
foreach bank $long_leg_banks {
  set bank_x($bank) [snap_down [expr {$west_edge + $channel_limit}] $partition_grid_x]
  set bank_y($bank) $leg_y
  set west_edge [expr {$bank_x($bank) + $bank_width}]
}
set die_x1 [expr {$west_edge + $die_margin_x}]
set notch_y [snap_up [expr {$leg_y + $leg_height + $north_channel}] $row_height]

# SHORT LEG
# Bank 3 stands above bank 2. The short leg begins at the east edge of bank 1,
# so the channel west of bank 2 runs on north as the strip that bank 3 faces.
set short_x [expr {$bank_x(1) + $bank_width}]
set bank_x(3) $bank_x(2)
set bank_y(3) [snap_down [expr {$leg_y + $leg_height + $channel_limit}] $partition_grid_y]
set die_y1 [expr {$bank_y(3) + $bank_height + $output_band}]
if {$bank_y(3) < $notch_y} {
  error "floorplan: bank 3 at $bank_y(3) um reaches below the notch edge at $notch_y um"
}

# OUTLINE
# The die is the L itself. The core is the L drawn in by the margins, so that
# the rails along its edges stay inside the die.
set die [list 0 0 $die_x1 0 $die_x1 $die_y1 $short_x $die_y1 $short_x $notch_y 0 $notch_y]
set core [list $die_margin_x $die_margin_y \
  [expr {$die_x1 - $die_margin_x}] $die_margin_y \
  [expr {$die_x1 - $die_margin_x}] [expr {$die_y1 - $die_margin_y}] \
  [expr {$short_x + $die_margin_x}] [expr {$die_y1 - $die_margin_y}] \
  [expr {$short_x + $die_margin_x}] [expr {$notch_y - $die_margin_y}] \
  $die_margin_x [expr {$notch_y - $die_margin_y}]]
initialize_floorplan -site $platform_site -die_area $die -core_area $core

# TRACKS
# The front end's channel pins are on M6 at its own track phase, which the
# long leg's row of partitions shifts by half a pitch. The top's M6 tracks
# follow the front end.
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_grid [$block findTrackGrid $m6]
odb::dbTrackGrid_destroy $m6_grid
set m6_pitch_um [expr {[$m6 getPitch] / double([$block getDbUnitsPerMicron])}]
set m6_phase [expr {fmod($leg_y + 0.016, $m6_pitch_um)}]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $m6_phase -y_pitch $m6_pitch_um

# PARTITIONS
# Every partition stands in R0, so that all four banks share one layout and
# face their ports west.
proc place_partition {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: the netlist has no partition $name"
  }
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
  $inst setPlacementStatus FIRM
}

place_partition u_frontend $frontend_x $leg_y
for {set bank 0} {$bank < 4} {incr bank} {
  place_partition u_bank$bank $bank_x($bank) $bank_y($bank)
}

puts [format "floorplan: die %.3f x %.3f um, long leg %.3f x %.3f um (%.2f:1), notch at x %.3f y %.3f" \
  $die_x1 $die_y1 $die_x1 $notch_y [expr {$die_x1 / $notch_y}] $short_x $notch_y]
