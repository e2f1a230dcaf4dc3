source flow/lib/session.tcl

# The re-route below converged to no marker at 4 threads on route-8's bank,
# and a detailed route repeats exactly only at a fixed count.
set_thread_count 4

read_stage 5_3_eco {SS FF}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTER MARKERS
# The nets named in the markers that the detailed router left are routed
# again with every other wire kept. This runs in a session of its own,
# because extraction drops the router's patches from the session's wires,
# and the router then finds untouched nets broken (checkConnectivity).
set markers $report_dir/5_3_eco.drc.rpt
set marker_nets {}
if {[file exists $markers]} {
  set handle [open $markers]
  foreach line [split [read $handle] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend marker_nets $name
        }
      }
    }
  }
  close $handle
}
set marker_nets [lsort -unique $marker_nets]
puts "eco: [llength $marker_nets] nets named in the router's markers"
if {[llength $marker_nets] == 0} {
  exit
}

# PIN EDGES
# Route-8's bank kept three markers on M4 at a RAM's pin edge: the router had
# dropped an M5 wire on the first track beside the RAM, and its via's M4
# landing came too close to the RAM's pins. M5 is kept off a strip along each
# macro's pin edge.
set pin_edge_keepout 0.15           ;# um
set keepout [expr {round($pin_edge_keepout * [$block getDbUnitsPerMicron])}]
set m5 [[[ord::get_db] getTech] findLayer M5]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins [$iterm getBBox]
    }
  }
  if {[llength $pins] == 0} continue
  set x0 [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
  set outline [$inst getBBox]
  if {$x0 - [$outline xMin] < [$outline xMax] - $x1} {
    lappend strips [odb::dbObstruction_create $block $m5 [expr {[$outline xMin] - $keepout}] $y0 \
      [$outline xMin] $y1]
  } else {
    lappend strips [odb::dbObstruction_create $block $m5 [$outline xMax] $y0 \
      [expr {[$outline xMax] + $keepout}] $y1]
  }
}
puts "eco: M5 kept off [llength $strips] macro pin edges"

# ROUTE AGAIN
# The global router routes only the nets that have no wires, so the named
# nets get guides clear of the strips. Wires that the strips now touch are
# moved by the detailed router.
foreach name $marker_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the router's marker names $name, which is not a net of [$block getName]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $platform_min_layer-$max_routing_layer \
  -clock $platform_min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $platform_min_layer-$max_routing_layer 0.25
global_route -verbose
detailed_route -output_drc $markers -verbose 1

# The strips only steer the router. Left in the database they would reach the
# GDS as blockage shapes.
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
write_stage 5_3_eco

# TIMING AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/5_3_eco.spef
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_stage_timing 5_3_eco 10
report_hold_timing 5_3_eco
