# Global and detailed routing

source flow/common.tcl
set ::clock_tree_built 1
open_stage $results_dir/4_cts.odb
set_propagated_clock [all_clocks]


# Worst setup slack among core_clk paths at the slow corner
proc core_setup_slack {} {
  set path [lindex [find_timing_paths -path_group core_clk -path_delay max -corner slow] 0]
  return [get_property $path slack]
}

proc report_timing_state {title} {
  puts "$title"
  foreach corner {slow fast} {
    puts [format "  %-4s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Layer capacity
# Crowding Metal2 slows detailed routing most on this kit, so it keeps half of
# its tracks free. The banks block Metal1 to Metal4, and everything that
# crosses them runs on Metal5, which keeps all of its tracks: with 0.65, 0.5
# and 0.15 on Metal4 and Metal5, overflow stayed in the bank channel beside the
# clock corridor after 50 iterations. The crossbar's horizontal routes turn
# out of the corridors into the channel between the bank rows on Metal3 and
# Metal5, and with 0.3 and 0.05 there one placement left 175 overflows at the
# mouths of that channel beside banks 2 and 6 after 50 iterations (run 40).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0

# Diodes beside the pins of the hardened blocks
# Placed before global routing, so that the repair at global route counts them
# as loads (see flow/diodes.tcl). A second round gives a diode to the pins that
# legalization took their shared diode away from.
source flow/diodes.tcl
foreach round {1 2 3} {
  set added [place_block_diodes pin_diode]
  detailed_placement
  if {$added == 0} {
    break
  }
}
connect_supplies
report_block_diodes "diodes before global route"

# Global route
# The stage stops here if any overflow is left, keeping the database for a look.
pin_access
if {[catch {global_route -congestion_iterations 50 \
    -congestion_report_file $reports_dir/congestion.rpt -verbose} message]} {
  save_stage 5_1_grt_failed
  error "global route left overflow: $message"
}

estimate_parasitics -global_routing
report_timing_state "after global route"

# Measure the routed tree
# Skew, insertion delay and register clock-pin slew of core_clk at slow, from
# the globally routed wires. Detailed routing and extraction add to each, so
# the tree must meet budgets below the specification's limits here.
proc clock_spread {title} {
  set arrivals {}
  set worst_slew 0.0
  set worst_pin ""
  set latest -1.0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    lappend arrivals $arrival
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s: core_clk %d registers, arrival %.3f to %.3f ns, skew %.3f ns, clock-pin slew up to %.3f ns (%s)" \
    $title [llength $arrivals] $early $late [expr {$late - $early}] $worst_slew $worst_pin]
  if {[llength [info procs trace_clock_path]]} {
    trace_clock_path $latest_pin
  }
  return [list [expr {$late - $early}] $late]
}
clock_spread "tree at global route"

# Balance the routed tree
# A chain buffer at slow adds about 0.14 ns (run 13).
source flow/clock_branches.tcl
set ::routed_delay_count 0

# Legalize once, so that the placer is set up before buffers are inserted
# (insert_buffer crashed in the placer's macro check without it)
detailed_placement
# One round only: the nets that it changes are routed again among the signal
# wires, and a second round chased the detours of that route (run 18).
global_route -start_incremental
balance_routed_branches [measure_branches] 0.14 0.07
detailed_placement
if {[catch {global_route -end_incremental} message]} {
  save_stage 5_1_grt_failed
  error "global route after clock balancing left overflow: $message"
}
estimate_parasitics -global_routing
report_branches "routed tree" [measure_branches]
lassign [clock_spread "tree after routed balancing"] routed_skew routed_insertion
report_timing_state "after routed balancing"
report_check_types -max_fanout -violators > $reports_dir/grt_fanout_diodes.rpt

# Repair at global route
# Slew and capacitance are repaired on every run, since a few hundred long nets
# (bank addresses, crossbar responses, SRAM data inputs) were over their limits
# with global-route parasitics and worse once extracted. Setup is repaired by
# sizing and cloning, as in placement.
puts [format "core_clk setup slack at global route: %.3f" [core_setup_slack]]
puts "repair at global route: design, [clock format [clock seconds] -format %T]"
# The margins cover the sign-off's 1.12 times the extracted capacitance at
# slow. A wire-length limit is left to the slew and capacitance limits: at
# 500 um (below the resizer's own 1,471 um for a buffer at slow) it buffered
# so many nets that the incremental router stopped with GRT-0232.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
puts "repair at global route: setup, [clock format [clock seconds] -format %T]"
if {[core_setup_slack] < 0.0} {
  repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,clone"
}
puts "repair at global route: hold, [clock format [clock seconds] -format %T]"

# Repair hold at global route
# With both corners loaded, vid_div and vid_clk take the slow latency up to the
# divider at the fast corner too, which shows hold misses that a one-corner
# analysis does not have. Their endpoints are left out here and repaired in the
# one-corner sessions of the ECO stage. The SRAM data inputs need about 1 ns.
set_false_path -hold -to [get_clocks {vid_div vid_clk}]

# Delay the SRAM inputs at their own pins
# The resizer puts hold delay at the driver of the worst endpoint's net. On the
# write-data bus that several banks share, that slowed every bank's setup path,
# and after rerouting run 12 missed setup by 3.49 ns through six such cells.
# Each SRAM input that misses hold here gets a delay cell of its own beside
# the pin, as long as its setup slack at slow covers the cell with room to
# spare. Up to three rounds, since one cell may not be enough.
proc delay_sram_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
  set inputs [get_pins -of_objects $macros -filter "direction == input"]
  set total 0
  foreach round {1 2 3} {
    set count 0

    # Read every pin before changing any, so that timing is updated once a round
    set needy {}
    foreach pin $inputs {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {[string is double -strict $hold] && $hold < 0.1 && $setup >= 2.0} {
        lappend needy $pin
      }
    }
    foreach pin $needy {
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set macro_box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set below [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2.0 / $dbu}]
      set y [expr {$below ? [$macro_box yMin] / double($dbu) - 4.0 : [$macro_box yMax] / double($dbu) + 4.0}]
      incr total
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [list $x $y] \
        -buffer_name sram_hold_$total -net_name sram_hold_net_$total
      incr count
    }
    puts "SRAM input hold, round $round: $count delay cells at the pins"
    if {$count == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -global_routing
  }
}
delay_sram_inputs
repair_timing -hold -hold_margin 0.1 -max_utilization 75 -max_buffer_percent 20
# The delay cells at the SRAM pins start new nets: their pins' diodes follow
place_block_diodes pin_diode
detailed_placement
check_placement -verbose
report_block_diodes "diodes at global route"

# Route the changed nets
# Only the nets that the repair touched are routed again, so that the other
# crossbar nets keep the routes that the repair was judged on. Where the new
# cells land in a full region the incremental router ends with overflow
# (GRT-0116 in the clean build after the ring change), and only then is every
# net routed again.
if {[catch {global_route -end_incremental} message]} {
  puts "incremental route after repair left overflow, routing every net again: $message"
  if {[catch {global_route -congestion_iterations 50 \
      -congestion_report_file $reports_dir/congestion_repair.rpt -verbose} message]} {
    save_stage 5_1_grt_failed
    error "global route after repair left overflow: $message"
  }
}
connect_supplies
estimate_parasitics -global_routing
report_timing_state "after repair at global route"
set repaired_setup_slack [core_setup_slack]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports_dir/grt_electrical.rpt

# Repair antennas
# The ratio margin leaves room for the longer wires of detailed routing.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
report_timing_state "after antenna repair"
report_design_area
write_guides $results_dir/route.guide
save_stage 5_1_grt

# Stop here to judge a change at global route
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  exit
}

# Gate the detailed route
# It takes over an hour, so it starts only with core_clk setup nearly met.
# The worst paths are crossbar nets that cross the bank rows through the
# column corridors, and each full global route detours a different set of
# them, so a repair here is undone by the next route (on run 11's database a
# second repair and route took -0.586 ns to -1.250 ns). The ECO repairs the
# routed wires instead. Run 12 left this stage at -0.586 ns, and the ECO took
# its routed database to -0.102 ns at sign-off, all of it a late SRAM clock
# (run 17). Hence the floor of -0.6 ns.
# The gate reads the slack of the repair, before the antenna repair. The
# antenna repair's jumpers and diodes route some 200 nets again, and on run
# 29's placement with the zone-cut tree one crossbar response net came out
# detoured, leaving a nand3_1 on 0.3 pF and -2.4 ns on two endpoints (run 31).
# The ECO repairs such a driver on its routed wire, as it took run 29's
# extracted -2.552 ns to +0.235 ns, and a second repair here stopped on the
# antenna repair's parasitics (EST-0104).
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -0.6}]
puts [format "core_clk setup slack at slow: %.3f ns after the repair, %.3f ns after the antenna repair" \
  $repaired_setup_slack [core_setup_slack]]
if {$repaired_setup_slack < $setup_floor} {
  error "core_clk setup slack $repaired_setup_slack ns is below $setup_floor ns: detailed route not started"
}

# Detailed route
detailed_route -output_drc $reports_dir/route_drc.rpt -save_guide_updates -verbose 1
puts "router violations: [detailed_route_num_drvs]"

# Repair antennas on the routed wires
# The margin at global route leaves some nets over the ratio once detailed
# routing has set their real layers. Each round adds diodes and routes the
# touched nets again, which costs about ten minutes.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  connect_supplies
  detailed_route -output_drc $reports_dir/route_drc.rpt -save_guide_updates -verbose 1
  puts "antenna round $round: router violations [detailed_route_num_drvs]"
}
check_antennas -report_file $reports_dir/antenna.rpt

save_stage 5_2_route
