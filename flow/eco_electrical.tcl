# Electrical repair on the extracted routes

source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1

# Open the routed ECO with its extracted parasitics
# The repair rounds judge slew and capacitance on global routes, and detailed
# routing then puts a few pins over their limits (run 26: an SRAM output at
# 81 fF against 64 fF and a flop at 303 fF against 300 fF). Those are repaired
# here on the extracted wires, and only their nets are routed again.
read_corners
read_db $results_dir/5_3_eco.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/5_3_eco_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# List the pins over their limits
# Output pads are left out, since their board load lies above their Liberty
# limit by design and the sign-off configuration lists them.
set report $reports_dir/eco_electrical_routed.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
set pins {}
set file [open $report]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [sta::sta_to_db_pin $pin] eq "NULL"} {
      continue
    }
    set type [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType]
    if {![string match PAD* $type]} {
      lappend pins $pin
    }
  }
}
close $file
puts "ECO electrical: [llength $pins] pins over their limits on extracted wires"
if {[llength $pins] == 0} {
  exit
}

# Note where every cell stands and the pins of every net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set connected [dict create]
foreach net [$block getNets] {
  dict set connected [$net getName] [net_pins $net]
}

# Find a place two rows off a bank's edge
proc beside_bank {inst x y} {
  set box [$inst getBBox]
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - 2 * $::row_height}]
  } else {
    set y [expr {[$box yMax] + 2 * $::row_height}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Find the next stronger size
proc stronger_cell {cell} {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> base drive] || [string match sg13g2_dlygate* $cell]} {
    return ""
  }
  set step [expr {[regexp {^sg13g2_(buf|inv)$} $base] ? 4 : 2}]
  foreach size {2 4 8 16} {
    if {$size >= $drive * $step && [get_lib_cells -quiet */${base}_$size] ne ""} {
      return ${base}_$size
    }
  }
  foreach size {2 4 8 16} {
    if {$size > $drive && [get_lib_cells -quiet */${base}_$size] ne ""} {
      return ${base}_$size
    }
  }
  return ""
}

# Buffer the bank pins and collect the cell drivers
# A bank input gets a buf_4 of its own beside it, and a bank output a buf_4
# beside it that takes over the long wire. A cell's wire is given to a stronger
# size of its driver, or to a buf_8 beside a driver with no stronger size.
set drivers [dict create]
set bank_buffers 0
foreach pin $pins {
  set db_pin [sta::sta_to_db_pin $pin]
  set inst [$db_pin getInst]
  set net [$db_pin getNet]
  lassign [$db_pin getAvgXY] found x y
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr bank_buffers
    set location [beside_bank $inst $x $y]
    if {[$db_pin getIoType] eq "INPUT"} {
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name eco_routed_$bank_buffers -net_name eco_routed_net_$bank_buffers
    } else {
      insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name eco_routed_$bank_buffers -net_name eco_routed_net_$bank_buffers
    }
    puts "ECO electrical: buf_4 beside [get_full_name $pin]"
    continue
  }
  set driver [expr {[$db_pin getIoType] eq "OUTPUT" ? $db_pin : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE" ||
      [[$driver getInst] isDoNotTouch]} {
    puts "ECO electrical: [get_full_name $pin] left, its driver is not a cell that may change"
    continue
  }
  dict set drivers [[$driver getInst] getName] $driver
}

set resized 0
set driver_buffers 0
dict for {name driver} $drivers {
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  set stronger [stronger_cell $cell]
  if {$stronger ne ""} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
    incr resized
    puts "ECO electrical: $name $cell to $stronger"
  } else {
    lassign [$driver getAvgXY] found x y
    incr driver_buffers
    insert_buffer -net [get_nets [[$driver getNet] getName]] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_routed_drive_$driver_buffers -net_name eco_routed_drive_net_$driver_buffers
    puts "ECO electrical: buf_8 after $name"
  }
}
puts "ECO electrical: $bank_buffers bank pins buffered, $resized drivers resized, $driver_buffers buffered"

# Legalize the new and resized cells only
place_block_diodes eco_electrical_pin_diode
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
      [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_block_diodes "diodes after electrical repair"

# Keep func hold at its margin
# A stronger driver or a buffer beside a bank speeds up every path through the
# net, and on a clean rebuild of run 33's commit that took a bank's data input
# from the hold repair's margin to -0.091 ns at slow. Each func endpoint below
# the margin after the change gets delay cells in front of its own pin, as many
# as the fast corner needs and slow setup allows. The video clocks' hold is
# left to the closing session's one-corner lists.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/5_3_eco_$corner.spef
}
set_false_path -hold -to [get_clocks {vid_div vid_clk}]
set below {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max [expr {$hold_margin - 1e-4}]] {
  set pin [eco_hold_pin [get_property $path endpoint]]
  if {$pin ne ""} {
    lappend below [get_full_name $pin] [get_property $path slack]
  }
}
set guarded 0
foreach {name slack} $below {
  set pin [get_pins $name]
  set cells [expr {int(ceil(($hold_margin - $slack) / 0.23))}]
  set room [expr {max(int(floor(([get_property $pin slack_max] - $setup_margin) / 0.70)), 0)}]
  if {min($cells, $room) > 0} {
    eco_delay_pin $pin [expr {min($cells, $room)}] eco_electrical_hold
    incr guarded
  }
  puts [format "ECO electrical: hold %.3f ns at %s, %d of %d delay cells" $slack $name \
    [expr {min($cells, $room)}] $cells]
}
if {$guarded > 0} {
  place_block_diodes eco_electrical_pin_diode
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
        [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  report_block_diodes "diodes after electrical hold delay"
}

# Remove the wires of the changed nets
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO electrical: [dict size $touched] nets to route again"

# Route the changed nets
# As in the repair rounds, a global route that overflows is repeated with half
# the layer reserve and then none, since every other net keeps its wires.
set routed 0
foreach share {1.0 0.5 0.0} {
  foreach {layer adjustment} {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.05} {
    set_global_routing_layer_adjustment $layer [expr {$adjustment * $share}]
  }
  if {![catch {global_route -congestion_iterations 50 \
      -congestion_report_file $reports_dir/eco_electrical_congestion.rpt -verbose} message]} {
    set routed 1
    break
  }
  puts "ECO electrical: global route with [expr {$share * 100}]% of the layer reserve left overflow ($message)"
}
if {!$routed} {
  error "ECO electrical: global route left overflow with no layer reserve"
}
connect_supplies
detailed_route -output_drc $reports_dir/eco_electrical_drc.rpt -save_guide_updates -verbose 1
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  connect_supplies
  detailed_route -output_drc $reports_dir/eco_electrical_drc.rpt -save_guide_updates -verbose 1
}
check_antennas -report_file $reports_dir/eco_electrical_antenna.rpt
if {[detailed_route_num_drvs] > 0} {
  error "ECO electrical: the detailed router left [detailed_route_num_drvs] violations"
}

# Stop on any signal net left without wires
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "ECO electrical: [llength $open_nets] nets have no wires, first [lrange $open_nets 0 4]"
}

save_stage 5_3_eco
