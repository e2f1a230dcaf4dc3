# OUTLINE
# The RAM row spans the core from edge to edge. The logic sits below it and in
# the two pin channels, each shared by a pair of RAMs whose pins face it; the
# channels take whatever width the cells need at the target utilization and
# the height of the long leg. No bank cell sits beside an outer RAM, since a
# net from there to a channel would have to cross a RAM, where M1 to M4 are
# the RAM's and M6 is the top's.
lassign [master_size $ram_master] ram_width ram_height
set rams [macros_of $ram_master]
set blocked [expr {4 * ($ram_width + 2 * $macro_halo) * ($ram_height + $macro_halo)}]
set core_width [core_width_for [scan_cell_area] $target_utilization $core_height $blocked]
set ram_channel [snap_down [expr {($core_width - 4 * $ram_width - 2 * $macro_halo) / 2.0 - $site_width}] $site_width]
if {$ram_channel < $min_ram_channel} {
  set ram_channel $min_ram_channel
  set core_width [snap_up [expr {4 * $ram_width + 2 * $ram_channel + 2 * $macro_halo}] $site_width]
  puts "floorplan: the RAM row sets the width, utilization falls below target"
}
puts "floorplan: core width [format %.3f $core_width] um, pin channels [format %.3f $ram_channel] um"

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $platform_site \
  -die_area [list 0 0 [expr {$core_x1 + $die_margin_x}] [expr {$core_y1 + $die_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# RAM ROW
# Each pair faces its pins into its channel: the western RAM of a pair is
# mirrored so that its pins, on the west edge in R0, face east. The pairs stand
# back to back with one halo each between them, and the row is flush with the
# north, west and east core edges.
set ram_y [snap_down [expr {$core_y1 - $ram_height}] $macro_grid_y]
set x1 [expr {$core_x0 + [snap_up [expr {$ram_width + $ram_channel}] $site_width]}]
set x3 [expr {$core_x0 + [snap_down [expr {$core_width - $ram_width}] $site_width]}]
set x2 [expr {$core_x0 + [snap_down [expr {$x3 - $ram_channel - $ram_width - $core_x0}] $site_width]}]
foreach slot {0 1 2 3} x [list $core_x0 $x1 $x2 $x3] {
  place_macro_at [lindex $rams $slot] $x $ram_y [lindex $ram_orientations $slot]
}
if {$x2 - ($x1 + $ram_width) < 2 * $macro_halo - 1e-6} {
  error "floorplan: the pairs stand [expr {$x2 - $x1 - $ram_width}] um apart, less than two halos"
}

# The nets between the two channels cross the middle pair of RAMs on M6 in
# the lower part of the row. Above that, M6 is the band where the top crosses.
set row_bottom [expr {$ram_y - $macro_halo}]
set band_bottom [expr {$row_bottom + $bank_m6_height}]

# NEWEST-VERSION TREE
# Slots 0 and 1 are read in the west channel and slots 2 and 3 in the east
# one, so the tree compares across the middle RAM pair. Left to global
# placement, its logic sat in both channels and its worst paths crossed the
# pair three times (route-6: two hops of about 64 ps of wire each). The tree's
# whole cone, back to the registers that feed it, and the result queue's input
# register are held in a region under the middle pair, where the two channels
# meet, so that each path crosses once. Other cells may share the region.
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set tree_x0 [expr {round($x1 * $um)}]
set tree_x1 [expr {round(($x2 + $ram_width) * $um)}]
set tree_y1 [expr {round($row_bottom * $um)}]
set tree_y0 [expr {round(($row_bottom - $tree_region_height) * $um)}]
set tree_region [odb::dbRegion_create $block newest_tree]
$tree_region setRegionType INCLUSIVE
odb::dbBox_create $tree_region $tree_x0 $tree_y0 $tree_x1 $tree_y1
set tree_group [odb::dbGroup_create $tree_region newest_tree]

set frontier {}
foreach inst [$block getInsts] {
  if {[string match u_result_queue.tree_data* [$inst getName]]} {
    $tree_group addInst $inst
    lappend frontier $inst
  }
}
if {[llength $frontier] == 0} {
  error "floorplan: no u_result_queue.tree_data registers for the tree region"
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach input [$inst getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach output [$net getITerms] {
        set driver [$output getInst]
        if {![$output isOutputSignal] || [$driver getGroup] ne "NULL"} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
        $tree_group addInst $driver
        lappend next $driver
      }
    }
  }
  set frontier $next
}
puts [format "floorplan: %d cells of the newest-version tree held in %.3f to %.3f x %.3f to %.3f um" \
  [llength [$tree_group getInsts]] [expr {$tree_x0 / double($um)}] [expr {$tree_x1 / double($um)}] \
  [expr {$tree_y0 / double($um)}] [expr {$tree_y1 / double($um)}]]
