# Hand-off views

source flow/common.tcl

# Read one corner
# Each timing view is written in a session with its own corner alone, since
# with several loaded a view takes another corner's clock-to-output times.
set corner $::env(HANDOFF_CORNER)
lassign [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner] stdcell io suffix
read_liberty $platform_dir/lib/$stdcell.lib
read_liberty $platform_dir/lib/$io.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$suffix.lib
}
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/final.spef

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Write the timing view of this corner
write_timing_model -library_name banburyn_$corner $handoff_dir/banburyn_$corner.lib
puts "handoff: wrote $handoff_dir/banburyn_$corner.lib"

# Write the corner-free views once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/banburyn.lef
  write_sdc -no_timestamp $handoff_dir/banburyn_func.sdc
  puts "handoff: wrote the LEF and the functional SDC"
}
