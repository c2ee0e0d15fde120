# Parasitics of a routed database

source flow/common.tcl
set ::clock_tree_built 1
set name $::env(EXTRACT_STAGE)

# Write a copy of a SPEF with its capacitance scaled
# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times, by the SPEF's capacitance unit, so the
# corner copies change only that header line.
proc write_scaled_spef {input output scale} {
  set in [open $input r]
  set out [open $output w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit suffix]} {
      puts $out "*C_UNIT [expr {$unit * $scale}] $suffix"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
}

# Extract and write the SPEFs
# Extraction changes the router's wires in memory, so it runs in a session of
# its own and the database is not written again.
open_stage $results_dir/$name.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$name.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  write_scaled_spef $results_dir/$name.spef $results_dir/${name}_$corner.spef $scale
}
puts "wrote $results_dir/$name.spef, with the slow and fast copies"
