# Closing repair on the extracted ECO, among the fill cells

source eco/common.tcl

# Replace the steps that place and route
# The closing session of the main flow legalizes with the detailed placer and
# repairs antennas with diodes that it legalizes too, and both find no room
# among the fill cells. Once that session has read its shared steps, the two
# are replaced by the fill-aware ones.
proc replace_steps {command code result operation} {
  if {[lindex $command 1] ne "flow/eco_common.tcl"} {
    return
  }
  proc eco_legalize {} {
    legalize_changed
    write_removed_fillers $::results_dir/eco1_fillers.txt
    check_placement -verbose
  }
  proc eco_route_changed {title} {
    route_nets [eco_changed_nets] $title
  }
}
trace add execution source leave replace_steps
source flow/eco_close.tcl
