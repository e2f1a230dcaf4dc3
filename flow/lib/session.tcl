if {![file exists flow/lib/platform.tcl]} {
  error "flow: run from the project root"
}
if {![info exists ::env(LEVEL)] || $::env(LEVEL) eq ""} {
  error "flow: LEVEL is not set"
}

set flow_root [pwd]
set level $::env(LEVEL)
# The build folder is make's BUILD, relative to the project root unless it is
# absolute.
set build_root [file join $flow_root [expr {[info exists ::env(BUILD)] && $::env(BUILD) ne "" ? $::env(BUILD) : "build"}]]
set build_dir $build_root/$level
set report_dir $build_dir/reports
file mkdir $report_dir

set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
if {$thread_count < 1 || $thread_count > 8} {
  error "flow: THREADS must be 1 to 8, not $thread_count"
}
set_thread_count $thread_count

source $flow_root/flow/lib/platform.tcl
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/lib/reports.tcl
source $flow_root/flow/$level/setup.tcl

set stage_start [clock seconds]

# LOADING
proc read_netlist {} {
  global build_dir level
  platform_read_lef
  platform_read_liberty SS
  read_verilog $build_dir/synth.v
  link_design $level
}

proc read_stage {name {corners SS}} {
  global build_dir
  set path $build_dir/$name.odb
  if {![file exists $path]} {
    error "flow: $path is missing, run the stage before"
  }
  platform_read_liberty $corners
  read_db $path
}

proc write_stage {name} {
  global build_dir stage_start
  write_db $build_dir/$name.odb
  set minutes [expr {([clock seconds] - $stage_start) / 60.0}]
  puts [format "flow: wrote %s.odb after %.1f min on %d threads" $name $minutes [thread_count]]
}

# CONSTRAINTS
# The SDC reader only warns about a pattern that matches nothing. Every such
# warning is turned into an error, so that a renamed port or register cannot
# silently drop a constraint.
proc read_constraints {mode {clock_drive 1}} {
  global flow_root level build_dir
  set path $flow_root/constraints/$level.$mode.sdc
  if {![file exists $path]} {
    error "flow: $path is missing"
  }

  # Timing views are written with no driving cell on the clock port, because
  # write_timing_model would count that cell into every arc of the view.
  if {!$clock_drive} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text] == 0} {
      error "flow: $path sets no driving cell on all_inputs, so the clock port's drive cannot be left out"
    }
    set path $build_dir/$level.$mode.view.sdc
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "flow: $path: $message"
  }
  set unmatched [regexp -all -line -inline {^.*WARNING STA-\d+.*(not found|no valid objects|matches no).*$} $log]
  if {[llength $unmatched] > 0} {
    error "flow: $path names [llength $unmatched] object(s) that match nothing"
  }
  platform_set_rc
  platform_set_dont_use
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
