source flow/lib/session.tcl
source flow/bishamon/areas.tcl
source flow/bishamon/bumps.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
if {![file exists $database]} {
  error "abstract: $database is missing"
}
if {![info exists ::env(ABSTRACT_LEF)]} {
  error "abstract: ABSTRACT_LEF is not set"
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set um [expr {double([$block getDbUnitsPerMicron])}]

proc microns {values} {
  return [join [lmap value $values {format %.3f [expr {$value / $::um}]}]]
}

proc rect_line {box} {
  return "        RECT [microns $box] ;"
}

# LAYERS
# Signals use the routing layers up to the top's highest, and the supply
# mesh the two above it, which carry nothing else.
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set highest [lsearch -exact $routing_layers $max_routing_layer]
set signal_layers [lrange $routing_layers 0 $highest]
set supply_layers [lrange $routing_layers [expr {$highest + 1}] [expr {$highest + 2}]]

# OUTLINE
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [$point getX] [$point getY]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}
if {[llength $outline] != 12} {
  error "abstract: the die outline has [expr {[llength $outline] / 2}] corners, an L has 6"
}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "abstract: the die does not start at the origin"
}
set polygon "        POLYGON [microns $outline] ;"

# SUPPLY PINS
# Each bump is one port of its net: the parts of the net's straps under the
# pad, on both supply layers. A strap counts where its whole width lies under
# the pad. The rest of the mesh is obstruction.
set half_pad [expr {$bump_pad / 2 * $um}]
set ports {}
set supply_obstructions {}
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
        lappend straps [list [[$box getTechLayer] getName] [expr {[$box getDY] > [$box getDX]}] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  set covered [lrepeat [llength $straps] {}]
  foreach site [bump_sites] {
    lassign $site site_net x y
    if {$site_net ne $net} continue
    set window [list [expr {round($x * $um - $half_pad)}] [expr {round($y * $um - $half_pad)}] \
      [expr {round($x * $um + $half_pad)}] [expr {round($y * $um + $half_pad)}]]
    set shapes {}
    set index 0
    foreach strap $straps {
      lassign $strap layer vertical box
      set along [expr {$vertical ? 1 : 0}]
      set across [expr {1 - $along}]
      set low [expr {max([lindex $box $along], [lindex $window $along])}]
      set high [expr {min([lindex $box $along+2], [lindex $window $along+2])}]
      if {$low < $high && [lindex $box $across] >= [lindex $window $across]
          && [lindex $box $across+2] <= [lindex $window $across+2]} {
        lset box $along $low
        lset box $along+2 $high
        lappend shapes [list $layer $box]
        lset covered $index [concat [lindex $covered $index] [list [list $low $high]]]
      }
      incr index
    }
    foreach layer $supply_layers {
      if {[lsearch -exact -index 0 $shapes $layer] < 0} {
        error "abstract: the $net bump at $x $y um has no $layer strap of its net under it"
      }
    }
    lappend ports [list $net $shapes]
  }
  foreach strap $straps spans $covered {
    lassign $strap layer vertical box
    set along [expr {$vertical ? 1 : 0}]
    set start [lindex $box $along]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $start} {
        set piece $box
        lset piece $along $start
        lset piece $along+2 $low
        dict lappend supply_obstructions $layer $piece
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < [lindex $box $along+2]} {
      set piece $box
      lset piece $along $start
      dict lappend supply_obstructions $layer $piece
    }
  }
}

# WRITE
set lines {}
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "UNITS" \
  "  DATABASE MICRONS [expr {int($um)}] ;" "END UNITS" "" "MACRO $level" "  CLASS BLOCK ;" \
  "  FOREIGN $level 0 0 ;" "  ORIGIN 0 0 ;" "  SIZE [microns [list [$die xMax]]] BY [microns [list [$die yMax]]] ;"

set signal_count 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} continue
  lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;" "    PORT"
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines "      LAYER [[$box getTechLayer] getName] ;" [rect_line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      incr count
    }
  }
  if {$count == 0} {
    error "abstract: pin $name has no shape"
  }
  lappend lines "    END" "  END $name"
  incr signal_count
}

foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "abstract: the design has no $net pin"
  }
  lappend lines "  PIN $net" "    DIRECTION INOUT ;" "    USE [$bterm getSigType] ;"
  foreach port [lsearch -all -inline -exact -index 0 $ports $net] {
    lappend lines "    PORT"
    foreach shape [lindex $port 1] {
      lappend lines "      LAYER [lindex $shape 0] ;" [rect_line [lindex $shape 1]]
    }
    lappend lines "    END"
  }
  lappend lines "  END $net"
}

# OBSTRUCTIONS
# Every signal layer is blocked over the whole L, since the partitions use
# M1 to M6 and the top M2 to M7 with straps on M7 everywhere. The supply
# layers are blocked where the mesh runs outside the bump pins.
lappend lines "  OBS" "    LAYER OVERLAP ;" $polygon
foreach layer $signal_layers {
  lappend lines "    LAYER $layer ;" $polygon
}
foreach layer $supply_layers {
  lappend lines "    LAYER $layer ;"
  foreach box [dict get $supply_obstructions $layer] {
    lappend lines [rect_line $box]
  }
}
lappend lines "  END" "END $level" "" "END LIBRARY"

set handle [open $::env(ABSTRACT_LEF) w]
puts $handle [join $lines \n]
close $handle
set bumps [lmap port $ports {lindex $port 0}]
puts "abstract: $::env(ABSTRACT_LEF) with $signal_count signal pins, [llength [lsearch -all $bumps VDD]] VDD and\
  [llength [lsearch -all $bumps VSS]] VSS bumps on [join $supply_layers { and }], obstructions on\
  [lindex $signal_layers 0] to [lindex $signal_layers end] and the mesh"
