proc fail {message} {
  puts "own_checks: ERROR $message"
  exit 1
}

foreach name {LEVEL DATABASE OWN_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set database $::env(DATABASE)
set figures_file $::env(OWN_FIGURES)
if {![file exists $database]} {
  fail "no database $database"
}
file delete $figures_file
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

if {[catch {
  source flow/lib/platform.tcl
  source flow/lib/reports.tcl
  source flow/lib/clock.tcl
  platform_read_liberty SS
  read_db $database
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set figures [list level $level database $database stage [file rootname [file tail $database]]]

  # UTILIZATION
  lassign [placement_area] cell_area row_area
  lappend figures cell_area_um2 [format %.1f $cell_area] row_area_um2 [format %.1f $row_area] \
    utilization_pct [format %.2f [expr {100 * $cell_area / $row_area}]]

  # SLVT SHARE
  # The count is the flow's own report. The area is summed over the same cells.
  utl::teeStringBegin
  report_vt_share $level
  set line [utl::teeStringEnd]
  if {![regexp {SLVT (\d+) of (\d+) cells} $line -> slvt_cells cells]} {
    error "report_vt_share gave no SLVT count: $line"
  }
  set slvt_area 0.0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set size [expr {[$master getWidth] * double([$master getHeight]) / $um / $um}]
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
      set slvt_area [expr {$slvt_area + $size}]
    }
  }
  lappend figures cells $cells slvt_cells $slvt_cells std_area_um2 [format %.1f $area] \
    slvt_area_um2 [format %.1f $slvt_area]

  # LONG LEG
  # The top's die is an L whose long leg runs along the south edge, the
  # whole width of the die and as tall as the inside corner.
  if {$level eq "bishamon"} {
    set points [[$block getDieAreaPolygon] getPoints]
    set widths {}
    set heights {}
    for {set i 0} {$i < [$points size]} {incr i} {
      lappend widths [[$points get $i] getX]
      lappend heights [[$points get $i] getY]
    }
    set widths [lsort -integer -unique $widths]
    set heights [lsort -integer -unique $heights]
    if {[llength $widths] != 3 || [llength $heights] != 3} {
      error "the top's die is not an L ([llength $widths] x and [llength $heights] y positions)"
    }
    set die [$block getDieArea]
    lappend figures long_leg_um [format %.3f,%.3f [expr {[$die dx] / $um}] \
      [expr {([lindex $heights 1] - [lindex $heights 0]) / $um}]]
  }

  # CHANNELS
  # Plain channels are the gaps between two partitions that face each other
  # with no partition between them.
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_* [$inst getName]]
        && ![string match fake* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict set partitions [$inst getName] [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
        [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
    }
  }
  set channels {}
  dict for {first a} $partitions {
    dict for {second b} $partitions {
      if {$first eq $second} continue
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      foreach axis {x y} {
        if {$axis eq "x"} {
          set gap [expr {$bx0 - $ax1}]
          set overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
        } else {
          set gap [expr {$by0 - $ay1}]
          set overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        }
        if {$gap < 0 || $overlap <= 0} continue
        set between 0
        dict for {other c} $partitions {
          if {$other in [list $first $second]} continue
          lassign $c cx0 cy0 cx1 cy1
          if {$axis eq "x" && $cx0 >= $ax1 && $cx1 <= $bx0 && $cy1 > max($ay0, $by0) && $cy0 < min($ay1, $by1)} {
            set between 1
          }
          if {$axis eq "y" && $cy0 >= $ay1 && $cy1 <= $by0 && $cx1 > max($ax0, $bx0) && $cx0 < min($ax1, $bx1)} {
            set between 1
          }
        }
        if {!$between} {
          lappend channels "$first|$second" [format %.3f $gap]
        }
      }
    }
  }
  lappend figures channels $channels
  dict for {name box} $partitions {
    lappend figures partition_$name [join [lmap value $box {format %.3f $value}] ,]
  }

  set handle [open $figures_file w]
  foreach {key value} $figures {
    puts $handle "$key\t$value"
  }
  close $handle
  puts "own_checks: $level [file tail $database], [llength [dict keys $partitions]] partitions, figures in $figures_file"
} message]} {
  fail $message
}
