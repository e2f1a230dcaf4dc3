source flow/lib/session.tcl
source flow/bishamon/partitions.tcl

platform_read_liberty SS
read_db $build_dir/5_route.odb

# EXTRACTION
# The hold ECO reads these parasitics in a session of its own: extraction
# drops the detailed router's patches from the wires in memory, and the router
# then finds untouched nets broken.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_before.spef
puts "flow: wrote 5_3_eco_before.spef"
