# The chain report is written in the same session, so it always describes the
# netlist written below.
source flow/scan/chains_report.tcl

# Taps, fill and decap have no Liberty view, so they stay out of the simulation.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

# A net that is named like a port but no longer holds it (the chains were
# stitched again and the port moved to the new last flop) would be written
# under the port's name and short the port to that net in the netlist. Such
# nets are renamed in this session only, and listed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set index 0
  while {[$block findNet "${name}_moved$index"] ne "NULL"} {
    incr index
  }
  $net rename "${name}_moved$index"
  puts "netlist: net $name is not on port $name, renamed ${name}_moved$index"
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
