source flow/lib/session.tcl
source flow/$level/partitions.tcl

# One mode a session, because the budgets' input delays name a reference pin
# and cannot be replaced. The constraints are read as sign-off reads them, on
# the final database with its parasitics at every corner, and written out
# resolved: the reference register is named, and nothing is sourced.
foreach name {MODE SDC_FILE} {
  if {![info exists ::env($name)]} {
    error "handoff_sdc: $name is not set"
  }
}
set corners {SS TT FF}
platform_read_liberty $corners
foreach corner $corners {
  read_partition_timing $corner
}
read_db $build_dir/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(MODE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(SDC_FILE)

# A note at the head of the file says where the reference pin comes from.
set handle [open $::env(SDC_FILE)]
set text [read $handle]
close $handle
set handle [open $::env(SDC_FILE) w]
puts $handle "# $level in the $::env(MODE) mode: constraints/$level.$::env(MODE).sdc as read on 6_final.odb with its"
puts $handle "# parasitics at [join $corners {, }]. Port budgets count from the clock pin named by -reference_pin,"
puts $handle "# that of the register nearest the mean clock arrival at every corner."
puts -nonewline $handle $text
close $handle
puts "handoff_sdc: $::env(SDC_FILE)"
