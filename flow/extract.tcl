# Parasitics of a routed database

source flow/common.tcl
set ::clock_tree_built 1
set name $::env(EXTRACT_STAGE)
open_stage $results_dir/$name.odb

# Extract and write the SPEF
# Extraction changes the router's wires in memory, so it runs in a session of
# its own and the database is not written again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$name.spef
puts "wrote $results_dir/$name.spef"
