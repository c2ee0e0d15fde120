# Timing ECO on the routed database

source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
set session $::env(ECO_SESSION)
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]

# Delay of one delay cell
# A dlygate4sd3 takes 0.60 to 0.78 ns at slow on this design's wires, so slow
# setup is budgeted at the upper end.
set delay_per_cell {fast 0.27 slow 0.70}

# Find the pin in front of which a hold endpoint takes its delay
# An output's hold is checked at the port (vid_data against the forwarded
# vid_clk), and the pad's own input pin is the last cell pin on the path.
proc hold_pin {pin} {
  if {[sta::sta_to_db_pin $pin] ne "NULL"} {
    return $pin
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  foreach pad_iterm [[$bterm getNet] getITerms] {
    set pad_pin [get_pins -quiet [[$pad_iterm getInst] getName]/c2p]
    if {$pad_pin ne ""} {
      return $pad_pin
    }
  }
  return ""
}

# Video clocks' hold, at the fast corner alone
# With both corners loaded, the timer gives vid_div and vid_clk the slow
# latency up to their source at the fast corner too (a path is in "Run 17:
# timing ECO on run 12's routed database", Video clocks), so their hold is read
# here and repaired in the repair session from this list.
if {$session eq "video"} {
  define_corners fast
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach sram $srams {
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
  }
  read_db $results_dir/5_2_route.odb
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner fast $results_dir/5_2_route_fast.spef
  report_checks -path_delay min -to [get_clocks {vid_div vid_clk}] -group_path_count 5 -digits 3 \
    > $reports_dir/eco_video_hold.rpt

  set list [open $reports_dir/eco_video_hold.txt w]
  foreach path [find_timing_paths -path_delay min -to [get_clocks {vid_div vid_clk}] \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [hold_pin [get_property $path endpoint]]
    if {$pin eq ""} {
      puts "ECO: hold at [get_full_name [get_property $path endpoint]] left alone, no pad input found"
      continue
    }
    puts $list [format "%s %.4f" [get_full_name $pin] [get_property $path slack]]
  }
  close $list
  puts "ECO: video clock hold list in $reports_dir/eco_video_hold.txt"
  exit
}

# Read both corners with sign-off's parasitics
read_corners
read_db $results_dir/5_2_route.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_propagated_clock [all_clocks]

# Read the extracted nets and the estimates of the changed ones
# The timer keeps one SPEF for each corner, the last one read, so the global
# route estimates of the changed nets are added to the extracted SPEF, where
# they replace the nets' old wires. Sign-off times the slow corner with 1.12
# times the extracted capacitance and the fast corner with 0.88 times, by the
# SPEF's capacitance unit, and the corner copies here do the same.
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

proc merge_estimates {} {
  set out [open $::results_dir/eco_parasitics.spef w]
  set in [open $::results_dir/5_2_route.spef r]
  fcopy $in $out
  close $in
  puts $out ""

  # Copy the estimated nets, with resistance from kilohms to ohms
  set in [open $::results_dir/eco_estimate_slow.spef r]
  set section header
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set section net
    } elseif {$line eq "*RES"} {
      set section resistance
    } elseif {[string match {\**} $line]} {
      set section [expr {$section eq "header" ? "header" : "net"}]
    } elseif {$section eq "resistance" && [regexp {^(.*\s)(\S+)$} $line -> nodes value]} {
      set line $nodes[expr {$value * 1000.0}]
    }
    if {$section ne "header"} {
      puts $out $line
    }
  }
  close $in
  close $out
  foreach {corner scale} {slow 1.12 fast 0.88} {
    write_scaled_spef $::results_dir/eco_parasitics.spef $::results_dir/eco_parasitics_$corner.spef $scale
  }
}

proc read_parasitics {} {
  set name [expr {[file exists $::results_dir/eco_parasitics_slow.spef] ? "eco_parasitics" : "5_2_route"}]
  foreach corner {slow fast} {
    read_spef -corner $corner $::results_dir/${name}_$corner.spef
  }
}

# The repair commands estimate the nets they change from placement.
file delete {*}[glob -nocomplain $results_dir/eco_estimate_*.spef $results_dir/eco_parasitics*.spef]
estimate_parasitics -placement
read_parasitics

proc report_timing_state {title} {
  puts [format "%s: slew %d, capacitance %d violations" $title \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach corner {slow fast} {
    puts [format "  %-4s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
report_timing_state "routed, extracted"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports_dir/eco_electrical_before.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports_dir/eco_setup_before.rpt

# Note where every cell stands and the pins of every net
# Removing a buffer joins two nets, and the net that is kept changes its pins
# without any of its cells moving.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set connected [dict create]
foreach net [$block getNets] {
  dict set connected [$net getName] [net_pins $net]
}

# Layer capacity, as in the route stage
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# Take out reset delay cells that removal does not need
# Hold repair after the tree put delay cells on the reset synchronizers'
# trees, on estimated parasitics, and at the slow corner they then cost more
# than the recovery check has (run 09: -0.282 ns). Each one whose output keeps
# more removal and hold slack than a delay cell gives at the fast corner is
# taken out, one at a time, upstream first. The video clocks are still
# constrained here, so their false misses keep the cells in front of them.
set reset_cells {}
foreach path [find_timing_paths -path_delay max -path_group asynchronous \
                -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst ne "" && [string match sg13g2_dlygate* [get_property $inst ref_name]] &&
        [get_full_name $inst] ni $reset_cells} {
      lappend reset_cells [get_full_name $inst]
    }
  }
}
set removed 0
foreach name $reset_cells {
  if {[get_property [get_pins $name/X] slack_min] >= 0.5 + $hold_margin} {
    remove_buffers $name
    incr removed
  }
}
puts "ECO: $removed of [llength $reset_cells] delay cells taken off the reset trees"

# Leave the video clocks out of hold in this session
# Their hold comes from the fast-corner list of the video session, as
# explained there.
set_false_path -hold -to [get_clocks {vid_div vid_clk}]

# Take hold delay cells off paths that slow setup needs
# Hold repair at global route put delay cells at the source of nets that feed
# several pins (the write data bus shared by three banks took six), where they
# delay every pin. A delay cell whose output has less slow setup slack than one
# cell's slow delay is taken out, and the pins behind it get the delay they
# need in front of themselves in the hold repair that follows.
proc take_off_delay_cells {} {
  set moved {}
  foreach inst [get_cells -hierarchical -filter "ref_name =~ sg13g2_dlygate*"] {
    set name [get_full_name $inst]
    if {![regexp {(^|/)(hold|eco_hold_)[0-9]+$} $name] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    if {[get_property [get_pins $name/X] slack_max] < [dict get $::delay_per_cell slow]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    remove_buffers {*}$moved
  }
  puts "ECO: [llength $moved] hold delay cells taken off setup-critical nets"
}

# Strengthen the drivers of slow wires
# The repair commands judge a net that they change by its placement estimate,
# which is shorter than its route, so on run 12 their sizing was undone by the
# next route. Here every driver whose wire is over its slew or capacitance
# limit on the routed or predicted parasitics, or that drives more than 0.8 ns
# of slew on a failing setup path, takes a stronger size: the next one, or four
# times for a buffer or an inverter. A weak cell with no stronger size, a delay
# cell among them, gets a buffer beside it that takes over its wire. Wires that
# a strong driver cannot drive are left to repair_design, which adds repeaters.
proc stronger_cell {cell} {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> base drive]} {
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

# Read each cell's capacitance limit at slow
set cap_limits [dict create]
set cap_fraction 0.9
set cap_report_limit 0.27
set file [open $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell_name]} {
    set cell $cell_name
  } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> limit] &&
            [info exists cell] && ![dict exists $cap_limits $cell]} {
    dict set cap_limits $cell $limit
  }
}
close $file
if {[dict size $cap_limits] < 50 || [dict get $cap_limits sg13g2_buf_1] != 0.3} {
  error "ECO: read [dict size $cap_limits] capacitance limits from the slow library"
}
puts "ECO: capacitance limits of [dict size $cap_limits] cells"

proc strengthen_drivers {} {
  set report $::reports_dir/eco_electrical_round.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      lappend pins [get_pins -quiet $name]
    }
  }
  close $file

  # Take drivers within 10% of their capacitance limit
  # Detailed routing added up to 8% to wires that the global route estimate
  # left under their limit (run 22: three buf_1 drivers of 300 fF loaded with
  # 308 to 323 fF). The design limit is lowered below every cell's own for this
  # report, and each driver is then judged against its cell's limit.
  set report $::reports_dir/eco_capacitance_margin.rpt
  set_max_capacitance $::cap_report_limit [current_design]
  report_check_types -max_capacitance -violators -digits 3 > $report
  set_max_capacitance 100 [current_design]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+-\S+ \(VIOLATED\)} $line -> name load]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[dict exists $::cap_limits $cell] &&
          $load > $::cap_fraction * [dict get $::cap_limits $cell]} {
        lappend pins $pin
      }
    }
  }
  close $file

  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > 0.8} {
        lappend pins $pin
      }
    }
  }

  set drivers [dict create]
  foreach pin $pins {
    if {$pin eq "" || [sta::sta_to_db_pin $pin] eq "NULL"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [sta::sta_to_db_pin $driver] eq "NULL"} {
      continue
    }
    dict set drivers [get_full_name $driver] $net
  }

  # Buffer the weak cells that have no stronger size, then resize the others
  set resize {}
  set buffered 0
  dict for {name net} $drivers {
    set driver [get_pins $name]
    set inst [get_cells -of_objects $driver]
    set db_inst [sta::sta_to_db_inst $inst]
    set cell [get_property $inst ref_name]
    if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] getType] ne "CORE"} {
      continue
    }
    set stronger [expr {[string match sg13g2_dlygate* $cell] ? "" : [stronger_cell $cell]}]
    if {$stronger ne ""} {
      lappend resize $inst $stronger
    } elseif {[regexp {_[12]$} $cell]} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      incr ::strong_buffers
      insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name eco_drive_$::strong_buffers -net_name eco_drive_net_$::strong_buffers
      incr buffered
    }
  }
  foreach {inst stronger} $resize {
    replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
  }
  puts "ECO: [dict size $drivers] drivers of slow wires, [expr {[llength $resize] / 2}] resized, $buffered buffered"

  # Read the parasitics again
  # replace_cell leaves the estimator with nets to update, which stops the
  # next repair command (EST-0104). The nets of a resized cell keep their
  # routed or predicted parasitics, since its pins are the same.
  estimate_parasitics -placement
  read_parasitics
}
set strong_buffers 0

# Drive far macro pins from beside the pin
# A write-data net shared by two banks, or a tie cell that the placer put on
# the far side of its bank, reached some SRAM inputs round the bank with 0.7 to
# 0.9 ns of slew against their 0.595 ns limit at slow (run 18). A stronger
# driver does not help a wire that long, and repair_design judges the net by
# its placement estimate. Each such pin gets a buf_4 of its own two rows off
# the macro's edge, and a tie cell that drives such a pin is moved there.
# The pins are judged on global-route parasitics, and detailed routing later
# added up to 33 ps to pins that were under their 0.595 ns limit at slow (run
# 22: seven SRAM pins over by 0.2 to 33 ps). So a pin is taken when its slew
# is over macro_pin_slew, 0.5 ns, which leaves 95 ps for detailed routing: the
# design's slew limit is lowered to it for this report only and then put back
# above every library limit, so that the libraries' limits apply again.
set macro_pin_slew 0.5
proc drive_macro_pins {} {
  set report $::reports_dir/eco_macro_pins.rpt
  set_max_transition $::macro_pin_slew [current_design]
  report_check_types -max_slew -violators -digits 3 > $report
  set_max_transition 100 [current_design]
  set file [open $report]
  set names {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set buffered 0
  set tied 0
  set moved_ties {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getIoType] ne "INPUT"} {
      continue
    }
    set inst [$db_pin getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    lassign [$db_pin getAvgXY] found x y
    set box [$inst getBBox]
    if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
      set y [expr {[$box yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$box yMax] + 2 * $row_height}]
    }
    set net [$db_pin getNet]
    set driver [$net getFirstOutput]
    set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {$driver_master in {sg13g2_tiehi sg13g2_tielo}} {
      set tie [$driver getInst]
      if {[lsearch -exact $moved_ties [$tie getName]] < 0} {
        lappend moved_ties [$tie getName]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr tied
      }
    } else {
      incr ::pin_buffers
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name eco_pin_$::pin_buffers -net_name eco_pin_net_$::pin_buffers
      incr buffered
    }
  }
  puts "ECO: macro pins over $::macro_pin_slew ns of slew: $buffered buffered, $tied tie cells moved beside them"
  estimate_parasitics -placement
  read_parasitics
  return [expr {$buffered + $tied}]
}
set pin_buffers 0

# Add hold delay in front of one pin
# As many delay cells as the pin's hold slack needs at the fast corner, and no
# more than its slow setup slack allows.
set hold_cells 0
proc add_hold_delay {pin slack} {
  set need [expr {int(ceil(($::hold_margin - $slack) / [dict get $::delay_per_cell fast]))}]
  set room [expr {int(floor(([get_property $pin slack_max] - $::setup_margin) / [dict get $::delay_per_cell slow]))}]
  set cells [expr {min($need, max($room, 0))}]
  if {$cells < $need} {
    puts [format "ECO: %s gets %d of %d delay cells, slow setup slack %.3f" \
      [get_full_name $pin] $cells $need [get_property $pin slack_max]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  for {set index 0} {$index < $cells} {incr index} {
    incr ::hold_cells
    insert_buffer -buffer_cell $::delay_cell -load_pins $pin -location $location \
      -buffer_name eco_hold_$::hold_cells -net_name eco_hold_net_$::hold_cells
  }
  return $cells
}

# Repair hold at every failing pin
# The paths are read before the first insertion, which leaves them invalid.
proc repair_hold {} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $::hold_margin] {
    lappend failing [get_property $path endpoint] [get_property $path slack]
  }
  set pins 0
  set cells 0
  foreach {endpoint slack} $failing {
    set pin [hold_pin $endpoint]
    if {$pin eq ""} {
      puts "ECO: hold at [get_full_name $endpoint] left alone, no pad input found"
      continue
    }
    incr cells [add_hold_delay $pin $slack]
    incr pins
  }
  puts "ECO: $cells delay cells in front of $pins pins"
}

# Legalize the new and resized cells only
proc legalize {} {
  place_block_diodes eco_pin_diode
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::placed $name] &&
        [dict get $::placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  report_block_diodes "diodes after ECO repair"
}

# Remove the wires of every net whose pins were added, moved or resized
proc touched_nets {} {
  set touched [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::connected $name] || [dict get $::connected $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::placed $name] &&
        [dict get $::placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
  return [dict size $touched]
}

# Route the changed nets and time them
set congested_rounds 0
# global_route routes only the nets without wires, so each round routes every
# net that the ECO has changed so far and keeps the others' routed wires. The
# estimate from those routes is what the detailed router will follow.
proc predict {title} {
  set start [clock seconds]
  set count [touched_nets]
  # Give the changed nets more of each layer if they overflow
  # On run 20's routed database the first round's route of 994 changed nets
  # ended with 2 overflowing edges (GRT-0116), Metal3 and Metal5, among wires
  # that it may not move. The reserve kept on each layer is meant for the
  # detailed router's own detours, and every other net is already routed, so
  # the route is repeated with half the reserve and then with none. Congestion
  # is never allowed, since the detailed router refuses congested guides
  # (DRT-0352) after the antenna repair's reroute.
  set routed 0
  foreach share {1.0 0.5 0.0} {
    foreach {layer adjustment} {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.05} {
      set_global_routing_layer_adjustment $layer [expr {$adjustment * $share}]
    }
    if {![catch {global_route -congestion_iterations 50 \
        -congestion_report_file $::reports_dir/eco_congestion.rpt -verbose} message]} {
      set routed 1
      break
    }
    puts "ECO: global route with [expr {$share * 100}]% of the layer reserve left overflow ($message)"
    incr ::congested_rounds
  }
  foreach {layer adjustment} {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {!$routed} {
    error "ECO global route left overflow with no layer reserve"
  }
  estimate_parasitics -global_routing -spef_file $::results_dir/eco_estimate.spef
  merge_estimates
  estimate_parasitics -placement
  read_parasitics
  report_timing_state "$title, $count nets routed globally ([expr {[clock seconds] - $start}] s)"
}

# Repair slew, capacitance, hold and setup, in rounds
# Each round is timed on the global routes of every changed net before the
# next, and the drivers are strengthened on that timing. The repair commands
# run after them: repair_design in every round for the wires that need
# repeaters, and repair_timing, sizing first, in the first round only, since
# its later sizing was undone by the route. Buffer removal is skipped, since it
# would also take out the delay cells.
set video [open $reports_dir/eco_video_hold.txt]
set video_pins 0
foreach {name slack} [read $video] {
  add_hold_delay [get_pins $name] $slack
  incr video_pins
}
close $video
puts "ECO: $video_pins video clock hold pins"

for {set round 1} {$round <= $rounds} {incr round} {
  set start [clock seconds]
  strengthen_drivers
  set macro_pins_driven [drive_macro_pins]
  take_off_delay_cells
  repair_hold
  repair_design -slew_margin 20 -cap_margin 20
  if {$round == 1} {
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap"
    if {[sta::worst_slack -corner slow -max] < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    }
  }
  legalize
  puts "ECO: round $round repaired in [expr {[clock seconds] - $start}] s"
  predict "round $round, before detailed routing"
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap} -digits 3 \
    > $reports_dir/eco_round${round}_setup.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3 \
    > $reports_dir/eco_round${round}_hold.rpt
  if {[sta::worst_slack -corner slow -max] >= 0 && [sta::worst_slack -corner fast -min] >= 0 &&
      $macro_pins_driven == 0} {
    break
  }
}
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap} > $reports_dir/eco_setup_predicted.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports_dir/eco_hold_predicted.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports_dir/eco_electrical_predicted.rpt
connect_supplies

# Route the changed nets
detailed_route -output_drc $reports_dir/eco_drc.rpt -save_guide_updates -verbose 1
puts "router violations: [detailed_route_num_drvs]"
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  connect_supplies
  detailed_route -output_drc $reports_dir/eco_drc.rpt -save_guide_updates -verbose 1
  puts "antenna round $round: router violations [detailed_route_num_drvs]"
}
check_antennas -report_file $reports_dir/eco_antenna.rpt
if {[detailed_route_num_drvs] > 0} {
  error "ECO: the detailed router left [detailed_route_num_drvs] violations ($congested_rounds global routes repeated with less reserve)"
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
  error "ECO: [llength $open_nets] nets have no wires, first [lrange $open_nets 0 4]"
}
puts "ECO: every signal net has wires"

save_stage 5_3_eco
