foreach name {LEVEL DATABASE OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "own_checks_estimate: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
if {![file exists $database]} {
  puts "own_checks_estimate: no database $database"
  exit 1
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
source flow/lib/platform.tcl
file mkdir $out_dir

# LOAD
# The partitions' timing views are not read at the top. The estimate needs
# only the wires, and the flat session takes pin loads from the cells.
platform_read_liberty SS
read_db $database
read_sdc constraints/$level.func.sdc
platform_set_rc

# NETLIST AND PARASITICS
# Placement estimates stand in for extraction until the level is routed.
estimate_parasitics -placement -spef_file $out_dir/$level.spef
write_verilog -remove_cells [concat $platform_fill_cells $platform_tap_cell] $out_dir/$level.v
puts "own_checks_estimate: wrote $level.v and $level.spef from [file tail $database] (placement estimate)"
