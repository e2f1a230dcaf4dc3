source flow/lib/session.tcl
source flow/bishamon/partitions.tcl

# ECO_FROM and ECO_TO name the ECO round's input and output stages.
foreach name {ECO_FROM ECO_TO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: $name is not set"
  }
}
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
platform_read_liberty SS
read_db $build_dir/$eco_from.odb

# EXTRACTION
# The hold ECO reads these parasitics in a session of its own: extraction
# drops the detailed router's patches from the wires in memory, and the router
# then finds untouched nets broken.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${eco_to}_before.spef
puts "flow: wrote ${eco_to}_before.spef from $eco_from.odb"
