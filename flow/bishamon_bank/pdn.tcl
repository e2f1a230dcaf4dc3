source flow/lib/pdn.tcl

# ROW UNDER THE RAMS
# The bank's RAM row stands on a row of cells whose top edge, a VSS rail, runs
# along the RAMs' halo. With the core grid kept off the full halo, that rail had
# no via to M5 and was fed along its M1 and M2 from the ends: sign-off read
# 1.018% of VSS drop at a buffer in the middle of it (bank route-6). With the
# grid kept 0.864 um closer, as at the top's partitions, the straps reach it.
# The grid's halo is the only use that partition_grid makes of its third
# argument; the placement halo stays the macro halo.
partition_grid $strap_pitch $ram_master [expr {$macro_halo - 0.864}]

# BAND
# The top crosses the long-leg banks on M6 over the RAM row, so no bank signal
# may use M6 there and the bank's own M6 straps are thinned to every third
# pair. pdngen leaves out every strap that falls on an obstruction, so the band
# is blocked on M6 around the straps to keep while the grid is built, and the
# whole band is blocked for signals afterwards.
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[[ord::get_db] getTech] findLayer M6]
set pair_height [expr {2 * 0.288 + 0.096}]
set keep_every [expr {round($band_strap_pitch / $strap_pitch)}]
set windows {}
set low $band_bottom
set pair 0
for {set y [expr {$core_y0 + 0.513 - 0.144}]} {$y < $core_y1} {set y [expr {$y + $strap_pitch}]} {
  if {$y < $band_bottom} continue
  if {$pair % $keep_every == 0} {
    lappend windows [odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($low * $um)}] \
      [$die xMax] [expr {round(($y - 1.0) * $um)}]]
    set low [expr {$y + $pair_height + 1.0}]
  }
  incr pair
}
lappend windows [odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($low * $um)}] \
  [$die xMax] [$die yMax]]

pdngen

foreach window $windows {
  odb::dbObstruction_destroy $window
}
odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($band_bottom * $um)}] \
  [$die xMax] [$die yMax]
