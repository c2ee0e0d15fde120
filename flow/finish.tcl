# Fill and final views

source flow/common.tcl
set ::clock_tree_built 1
open_stage $results_dir/5_3_eco.odb
set_propagated_clock [all_clocks]

# Fill the rows
# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows take
# plain fill cells only. The wider ones come first: they carry Activ and
# GatPoly of their own (a third of their area), which the density rules need.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# Write the database, DEF and netlist
# Extraction drops the router's patches, so these come first.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

# Report the routed design
report_design_area
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $reports_dir/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports_dir/final_hold.rpt
report_clock_latency -clock core_clk -digits 3
check_antennas -report_file $reports_dir/final_antenna.rpt
source flow/diodes.tcl
report_block_diodes "diodes at finish"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
