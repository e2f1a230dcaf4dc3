source flow/lib/session.tcl

# The partition's final database timed on its own, as its flow and sign-off
# time it, for the worst path from each input port and to each output port.
# The SPEF is read again after the constraints, because a load set after a
# SPEF is timed wrongly until it is read again.
foreach name {CORNER PORT_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_slack: $name is not set"
  }
}
set corner $::env(CORNER)
read_stage 6_final $corner
set spef $build_dir/6_final.spef
if {![file exists $spef]} {
  error "port_slack: $spef is missing"
}
read_spef $spef
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
read_spef $spef

# BUDGETS
# The delays outside each port, as the constraints set them.
set written $build_dir/$level.port_slack.sdc
write_sdc -no_timestamp -digits 1 $written
set budget {}
set handle [open $written]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_(input|output)_delay (\S+) .*-(min|max) .*\[get_ports \{([^\}]+)\}\]$} $line -> kind value side port]} {
    regsub {\[\d+\]$} $port {} bus
    dict set budget $bus $side [expr {[dict exists $budget $bus $side] ? [lsort -unique -real \
      [concat [dict get $budget $bus $side] $value]] : $value}]
  }
}
close $handle
file delete $written

# SLACK
# Paths are searched for, since a port's own slack property is wrong where
# its input delay names a reference pin: it gave -625 ps on front-end lane
# bits from which no path starts.
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name {} bus
  if {[sta::is_clock_src [sta::get_port_pin $port]] || [get_property $port direction] ni {input output}} continue
  dict lappend buses $bus $port
}
set rows {}
foreach bus [lsort -dictionary [dict keys $buses]] {
  set ports [dict get $buses $bus]
  set direction [get_property [lindex $ports 0] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach check {max min} {
    set paths [find_timing_paths $side $ports -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
  }
  set limits [lmap check {max min} {
    expr {[dict exists $budget $bus $check] ? [join [dict get $budget $bus $check] /] : "none"}
  }]
  lappend rows [join [list $bus $direction [llength $ports] {*}$limits {*}$slacks] \t]
}
set handle [open $::env(PORT_SLACK) w]
puts $handle [join {port direction bits budget_max_ps budget_min_ps setup_ps hold_ps} \t]
puts $handle [join $rows \n]
close $handle
puts "port_slack: [llength $rows] ports of $level at $corner"
