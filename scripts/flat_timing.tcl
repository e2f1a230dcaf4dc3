proc fail {message} {
  puts "flat_timing: ERROR $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc must_exist {path what} {
  if {![file exists $path]} {
    fail "no $what at $path"
  }
  return $path
}

set corner [setting FLAT_CORNER]
set source [setting FLAT_SOURCE]
set view [setting FLAT_VIEW flat]
set mode [setting FLAT_MODE func]
set clock_slew [setting FLAT_CLOCK_SLEW 0]
set build [setting BUILD build]
set out_dir [setting FLAT_OUT $build/own_checks/flat_timing]/${view}_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner
if {$corner ni {SS TT FF}} {
  fail "FLAT_CORNER is $corner, not SS, TT or FF"
}
if {$mode ni {func shift}} {
  fail "FLAT_MODE is $mode, not func or shift"
}
if {$view ni {flat block}} {
  fail "FLAT_VIEW is $view, not flat or block"
}

# INPUTS
# Every level gives a netlist and a SPEF. A sign-off run writes one SPEF a
# corner. The flow writes one for both, because ASAP7 has a single set of
# extraction rules.
set levels {bishamon bishamon_bank bishamon_frontend}
switch $source {
  signoff {
    set signoff_dir [setting FLAT_SIGNOFF_DIR $build/signoff]
    foreach level $levels {
      set netlist($level) $signoff_dir/$level/layout/final.v
      set spef($level) $signoff_dir/$level/parasitics/$corner.spef
    }
    set propagated 1
  }
  flow {
    foreach level $levels variable {FLAT_TOP_DIR FLAT_BANK_DIR FLAT_FRONTEND_DIR} {
      set folder [setting $variable $build/$level]
      set netlist($level) $folder/6_final.v
      set spef($level) $folder/6_final.spef
    }
    set propagated 1
  }
  placed {
    set placed_dir [setting FLAT_PLACED_DIR $build/own_checks/placed]
    foreach level $levels {
      set netlist($level) $placed_dir/$level.v
      set spef($level) $placed_dir/$level.spef
    }
    set propagated 0
  }
  default {
    fail "FLAT_SOURCE is $source, not signoff, flow or placed"
  }
}

set partitions {
  u_frontend bishamon_frontend
  u_bank0    bishamon_bank
  u_bank1    bishamon_bank
  u_bank2    bishamon_bank
  u_bank3    bishamon_bank
}
set inputs [list $netlist(bishamon) $spef(bishamon)]
if {$view eq "flat"} {
  foreach level {bishamon_bank bishamon_frontend} {
    lappend inputs $netlist($level) $spef($level)
  }
} else {
  # The views are the partition flow's (build/LEVEL/LEVEL_CORNER.lib), or
  # those that the top flow wrote in one folder (FLAT_VIEWS_DIR).
  foreach master {bishamon_bank bishamon_frontend} {
    if {[info exists ::env(FLAT_VIEWS_DIR)] && $::env(FLAT_VIEWS_DIR) ne ""} {
      set liberty($master) $::env(FLAT_VIEWS_DIR)/${master}_$corner.lib
    } else {
      set liberty($master) $build/$master/${master}_$corner.lib
    }
    lappend inputs $liberty($master)
  }
}
foreach path $inputs {
  must_exist $path "input file"
}
file mkdir $out_dir
file delete $out_dir/summary.tsv

if {[catch {
  set start [clock seconds]
  proc suppress_message {tool id} {
    suppress_msg $id
  }
  source flow/lib/platform.tcl

  # LIBRARIES AND NETLISTS
  platform_read_liberty $corner
  if {$view eq "block"} {
    foreach master {bishamon_bank bishamon_frontend} {
      read_liberty $liberty($master)
    }
  } else {
    read_verilog $netlist(bishamon_bank)
    read_verilog $netlist(bishamon_frontend)
  }
  read_verilog $netlist(bishamon)
  link_design bishamon

  # PARASITICS
  # The top's SPEF must be read first. Read after the partitions', it
  # replaces their half of every boundary net, and a net driven inside a
  # partition then loses the whole top-level wire.
  proc read_parasitics {} {
    global view partitions spef
    set files [list {} $spef(bishamon)]
    if {$view eq "flat"} {
      foreach {inst master} $partitions {
        lappend files $inst $spef($master)
      }
    }
    foreach {path file} $files {
      set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
      sta::set_path_divider $divider
      if {$path eq ""} {
        read_spef $file
      } else {
        read_spef -path $path $file
      }
      sta::set_path_divider /
    }
  }
  read_parasitics

  # CONSTRAINTS
  # The top's SDC sets no derate on the RAMs, whose only view is typical.
  # Their 10% comes from the partitions' functional constraints, which hold
  # it for every mode.
  set ::clock_tree_built $propagated
  source [must_exist constraints/bishamon.$mode.sdc constraints]
  set ram_derates 0
  if {$view eq "flat"} {
    foreach level {bishamon_bank bishamon_frontend} {
      set handle [open [must_exist constraints/$level.func.sdc constraints]]
      foreach line [split [read $handle] \n] {
        if {[regexp {^set_timing_derate .*\[get_lib_cells [^]]+\]\s*$} $line]} {
          eval $line
          incr ram_derates
        }
      }
      close $handle
    }
    if {$ram_derates != 8} {
      error "found $ram_derates RAM derates in the partitions' constraints, expected 8"
    }
  }
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # A load set after the SPEF is timed wrongly until the SPEF is read again.
  # Read twice with no timing update between, OpenSTA adds the two networks
  # up, so the timing is brought up to date first and the wire load of a few
  # nets is compared before and after.
  proc wire_loads {nets} {
    set loads {}
    foreach net $nets {
      with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
      if {![regexp {Wire capacitance: (\S+)} $text -> load]} {
        error "report_net gave no wire capacitance for [get_full_name $net]"
      }
      lappend loads $load
    }
    return $loads
  }
  set sample {}
  set flops [lrange [get_cells -filter "ref_name =~ SDFH*" *] 0 2]
  if {$view eq "flat"} {
    lappend flops {*}[lrange [get_cells -filter "ref_name =~ SDFH*" u_bank3/*] 0 2]
  }
  foreach cell $flops {
    lappend sample [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == QN"]]
  }
  set before [wire_loads $sample]
  sta::worst_slack_cmd max
  read_parasitics
  set after [wire_loads $sample]
  if {$before ne $after} {
    error "the second SPEF read changed wire loads from $before to $after"
  }
  set mean [mean_clock_arrival clk]

  # ANNOTATION
  # Every driver with a load must be annotated. Before the tree the clock
  # nets are ideal, and the placement estimate leaves them out.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no driver counts"
  }
  set missing {}
  set section ""
  foreach line [split $annotation \n] {
    if {[string match "Found *partially*" $line]} {
      set section partial
    } elseif {[string match "Found *" $line]} {
      set section none
    } elseif {$section eq "none" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set port [get_ports -quiet $name]
      if {$pin eq "" && $port ne ""} {
        set pin [sta::get_port_pin $port]
      } elseif {$pin eq ""} {
        error "report_parasitic_annotation names $name, which is no pin or port"
      }
      set net [expr {$port ne "" ? [get_nets -quiet $name] : [$pin net]}]
      if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
      if {!$propagated && [sta::is_clock $pin]} continue
      lappend missing $name
    }
  }

  # SLACK
  set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
  set hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
  set setup_violations [sta::endpoint_violation_count max]
  set hold_violations [sta::endpoint_violation_count min]

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt

  set worst [open $out_dir/worst.tsv w]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      puts $worst [format "%s\t%.1f\t%s\t%s" [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  close $worst

  # TOP-LEVEL PINS
  # Slack at the data and output pins of the top's own flops, for the bus
  # plan, and the worst of them against the block view.
  set top_setup 1e30
  set top_hold 1e30
  set pins [open $out_dir/pins.tsv w]
  foreach cell [get_cells *] {
    if {![regexp {^(SDFH|DFFH)} [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction != internal"] {
      set name [get_property $pin lib_pin_name]
      if {$name ni {D QN}} continue
      set setup_slack [get_property $pin slack_max]
      set hold_slack [get_property $pin slack_min]
      puts $pins [format "%s\t%s\t%s" [string map {\\ {}} [get_full_name $pin]] $setup_slack $hold_slack]
      if {$name eq "D" && $setup_slack ne "INF"} {
        set top_setup [expr {min($top_setup, $setup_slack)}]
        set top_hold [expr {min($top_hold, $hold_slack)}]
      }
    }
  }
  foreach port [all_outputs] {
    set setup_slack [get_property $port slack_max]
    if {$setup_slack ne "INF"} {
      set top_setup [expr {min($top_setup, $setup_slack)}]
      set top_hold [expr {min($top_hold, [get_property $port slack_min])}]
    }
  }
  close $pins

  # BUS SEGMENTS
  # Worst path through each segment that the bus plan found in the top's
  # database, from its start pins to its end pins.
  set segments_file [setting FLAT_SEGMENTS none]
  set segment_count 0
  file delete $out_dir/segments.tsv
  if {$segments_file ne "none" && $view eq "flat"} {
    must_exist $segments_file "bus segment list"
    set lookup [dict create]
    foreach pin [get_pins -of_objects [get_cells *]] {
      dict set lookup [string map {\\ {}} [get_full_name $pin]] $pin
    }
    set handle [open $segments_file]
    set header [split [gets $handle] \t]
    set result [open $out_dir/segments.tsv w]
    puts $result [join {bus channel segment setup_ps hold_ps} \t]
    while {[gets $handle line] >= 0} {
      set row [dict create {*}[concat {*}[lmap key $header value [split $line \t] {list $key $value}]]]
      foreach side {start end} {
        set objects($side) {}
        foreach name [dict get $row ${side}_pins] {
          if {![dict exists $lookup $name]} {
            error "bus segment pin $name is not in the flat netlist"
          }
          lappend objects($side) [dict get $lookup $name]
        }
      }
      set slacks {}
      foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -through $objects(start) \
          -[dict get $row end_kind] $objects(end) -group_path_count 1 -endpoint_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
      }
      puts $result [join [concat [lmap key {bus channel segment} {dict get $row $key}] $slacks] \t]
      incr segment_count
    }
    close $handle
    close $result
  }

  # PARTITION PORTS
  # Worst slack through each port of each partition, for the port budgets:
  # that of the port net's leaf loads inside the partition for an input, and
  # outside it for an output, where another partition's input port is
  # followed inside. Every path to those loads passes the port, and a pin's
  # slack needs no search of its own. Clock ports are left out, and loads
  # held constant by case analysis are untimed.
  proc inside_loads {pin} {
    get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]] -filter "direction == input && is_hierarchical == 0"
  }
  proc outside_loads {pin} {
    set loads {}
    foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property $other is_hierarchical]} {
        lappend loads {*}[inside_loads $other]
      } else {
        lappend loads $other
      }
    }
    return $loads
  }
  set port_count 0
  file delete $out_dir/ports.tsv
  if {$view eq "flat"} {
    set result [open $out_dir/ports.tsv w]
    puts $result [join {instance port direction setup_ps hold_ps} \t]
    foreach {inst master} $partitions {
      set buses {}
      foreach pin [get_pins -of_objects [get_cells $inst]] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set loads [expr {$direction eq "input" ? [inside_loads $pin] : [outside_loads $pin]}]
        if {[llength $loads] && [sta::is_clock [lindex $loads 0]]} continue
        regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $inst/] end] {} bus
        dict set directions $bus $direction
        dict lappend buses $bus {*}$loads
      }
      foreach bus [lsort -dictionary [dict keys $buses]] {
        set slacks {}
        foreach property {slack_max slack_min} {
          set values {}
          foreach load [dict get $buses $bus] {
            set value [get_property $load $property]
            if {$value ne "INF" && abs($value) < 1e20 && [sta::pin_sim_logic_value $load] ni {0 1}} {
              lappend values $value
            }
          }
          lappend slacks [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "untimed"}]
        }
        puts $result [join [concat $inst $bus [dict get $directions $bus] $slacks] \t]
        incr port_count
      }
    }
    close $result
  }

  # CLOCK SLEW
  # Every leaf pin of the clock network: buffers, gates, muxes and clock pins.
  set clock_pins 0
  set clock_slew_max 0.0
  file delete $out_dir/clock_slew.tsv
  if {$clock_slew} {
    set slews {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
      set value [get_property $pin slew_max]
      lappend slews [list $value [string map {\\ {}} [get_full_name $pin]]]
      incr clock_pins
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set clock_slew_max [lindex $slews 0 0]
    set handle [open $out_dir/clock_slew.tsv w]
    foreach entry [lrange $slews 0 49] {
      puts $handle [format "%.1f\t%s" {*}$entry]
    }
    close $handle
  }

  # SUMMARY
  set summary [open $out_dir/summary.tsv w]
  foreach {key value} [list \
      source $source view $view corner $corner \
      clocks [expr {$propagated ? "propagated" : "ideal"}] \
      cells [llength [get_cells -hierarchical *]] \
      ram_derates $ram_derates mean_arrival_ps [format %.1f $mean] \
      unannotated_drivers $unannotated partially_unannotated_drivers $partial \
      missing_parasitics [llength $missing] \
      setup_wns_ps [format %.1f $setup_wns] setup_tns_ps [format %.1f $setup_tns] \
      setup_violations $setup_violations \
      hold_wns_ps [format %.1f $hold_wns] hold_tns_ps [format %.1f $hold_tns] \
      hold_violations $hold_violations \
      top_setup_ps [format %.1f $top_setup] top_hold_ps [format %.1f $top_hold] \
      bus_segments $segment_count partition_ports $port_count mode $mode \
      clock_pins $clock_pins clock_slew_max_ps [format %.1f $clock_slew_max] \
      minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]] {
    puts $summary "$key\t$value"
  }
  close $summary
  if {[llength $missing] > 0} {
    puts "flat_timing: drivers without parasitics: [lrange $missing 0 9]"
  }
  puts [format "flat_timing: %s %s %s at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $view $source $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
} message]} {
  fail $message
}
exit 0
