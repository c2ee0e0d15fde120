# Test mode hold repair on the routed ECO

source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
set session $::env(ECO_SESSION)

# Delay of one delay cell
# A dlygate4sd3 put right at a scan input gave 0.23 ns at fast on run 29's
# wires, less than the 0.27 ns that the timing ECO counts, and one pass at
# 0.27 ns left 15 endpoints under the margin (run 32).
set delay_per_cell {fast 0.23 slow 0.70}
set liberty_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# Find the pin in front of which a hold endpoint takes its delay
# An output's hold is checked at the port, and the pad's own input pin is the
# last cell pin on the path.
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

# List one test mode's hold
# Shift and capture are timed on the routed database with the extracted
# parasitics. Each listed endpoint gets the delay it needs at that corner, and
# the slow corner's session also notes the pin's slow setup slack in this mode,
# which caps the delay of a pin that func mode leaves unconstrained.
if {$session in {shift capture}} {
  set mode $session
  set corners [expr {$mode eq "capture" ? {slow fast} : [list $::env(ECO_CORNER)]}]
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $liberty_files $corner] stdcell io suffix
    read_liberty -corner $corner $platform_dir/lib/$stdcell.lib
    read_liberty -corner $corner $platform_dir/lib/$io.lib
    foreach sram $srams {
      read_liberty -corner $corner $sram_dir/lib/${sram}_$suffix.lib
    }
  }
  read_db $results_dir/5_3_eco.odb

  # Hold the stagger code of the loaded corner
  # shift.sdc takes the code of the corner named by SIGNOFF_ROLE, so a shift
  # session loads one corner only and names it.
  set ::SIGNOFF_ROLE [lindex $corners 0]
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $results_dir/5_3_eco_$corner.spef
  }

  # Write each corner's list
  set pins {}
  foreach corner $corners {
    set name [expr {$mode eq "capture" ? "capture_$corner" : "shift_$corner"}]
    set list [open $reports_dir/eco_test_hold_$name.txt w]
    set count 0
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max [expr {$hold_margin - 1e-4}]] {
      set endpoint [get_property $path endpoint]
      set pin [hold_pin $endpoint]
      if {$pin eq ""} {
        error "ECO test hold: no pad input found for $mode hold at [get_full_name $endpoint]"
      }
      set slack [get_property $path slack]
      puts $list [format "%s %s %.4f %.4f" [get_full_name $pin] $corner $slack [expr {$hold_margin - $slack}]]
      lappend pins [get_full_name $pin]
      incr count
    }
    close $list
    puts [format "ECO test hold: %s %s, %d hold endpoints below %.2f ns, worst %.3f ns, in %s" \
      $mode $corner $count $hold_margin [sta::worst_slack -corner $corner -min] \
      $reports_dir/eco_test_hold_$name.txt]
  }

  # Note the slow setup slack of every pin listed in this mode
  # The fast shift session cannot time slow setup, so the slow one also reads
  # the fast list, and the recipe runs the fast session first.
  if {"slow" ni $corners} {
    exit
  }
  if {$mode eq "shift"} {
    set fast_list $reports_dir/eco_test_hold_shift_fast.txt
    if {![file exists $fast_list]} {
      error "ECO test hold: $fast_list is missing, the fast shift session runs first"
    }
    set file [open $fast_list]
    foreach line [split [string trim [read $file]] \n] {
      if {$line ne ""} {
        lappend pins [lindex $line 0]
      }
    }
    close $file
  }
  set setup [open $reports_dir/eco_test_setup_$mode.txt w]
  foreach name [lsort -unique $pins] {
    set slack [get_property [get_pins $name] slack_max]
    puts $setup "$name $slack"
  }
  close $setup
  puts "ECO test hold: $mode slow setup slack of [llength [lsort -unique $pins]] pins in $reports_dir/eco_test_setup_$mode.txt"
  exit
}

if {$session ne "repair"} {
  error "ECO test hold: unknown session $session"
}

# Read the lists
# A pin listed in several modes or corners takes the largest delay needed.
set need [dict create]
set test_modes [dict create]
foreach name {shift_slow shift_fast capture_slow capture_fast} {
  set path $reports_dir/eco_test_hold_$name.txt
  if {![file exists $path]} {
    error "ECO test hold: $path is missing, its listing session has not run"
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line pin corner slack delay
    if {![dict exists $need $pin] || [dict get $need $pin] < $delay} {
      dict set need $pin $delay
    }
    dict lappend test_modes $pin [lindex [split $name _] 0]
  }
  close $file
}
set test_setup [dict create]
foreach mode {shift capture} {
  set path $reports_dir/eco_test_setup_$mode.txt
  if {![file exists $path]} {
    error "ECO test hold: $path is missing, the slow $mode session has not run"
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
      dict set test_setup $mode [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
}
puts "ECO test hold: [dict size $need] pins listed in shift and capture"
if {[dict size $need] == 0} {
  puts "ECO test hold: nothing to repair, 5_3_eco left as it is"
  exit
}

# Open the ECO in func mode with its extracted parasitics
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
puts [format "ECO test hold: func slow setup WNS %.3f before the repair" [sta::worst_slack -corner slow -max]]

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

# Decide the cells of each pin
# The cells are counted from the fast delay and capped by func slow setup, as
# in the timing ECO. A pin that func leaves unconstrained, such as a scan input
# that func does not time, is capped by its slow setup in the test modes that
# listed it instead.
set unconstrained 1e20
set func_unconstrained 0
set plan {}
dict for {name delay} $need {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "ECO test hold: listed pin $name is not in the database"
  }
  if {[get_property $pin is_register_clock] || [get_property $pin clocks] ne "" ||
      [[[sta::sta_to_db_pin $pin] getMTerm] getSigType] eq "CLOCK"} {
    error "ECO test hold: listed pin $name is a clock pin"
  }
  set cells [expr {int(ceil($delay / [dict get $delay_per_cell fast]))}]
  set slack [get_property $pin slack_max]
  set limits {}
  if {$slack < $unconstrained} {
    lappend limits "func $slack"
  } else {
    incr func_unconstrained
  }
  foreach mode [lsort -unique [dict get $test_modes $name]] {
    if {[dict exists $test_setup $mode $name]} {
      set mode_slack [dict get $test_setup $mode $name]
      if {$mode_slack < $unconstrained} {
        lappend limits "$mode $mode_slack"
      }
    } elseif {$slack >= $unconstrained} {
      error "ECO test hold: $name is unconstrained in func and has no slow setup slack in $mode"
    }
  }
  set room $cells
  foreach {limit limit_slack} [join $limits] {
    set room [expr {min($room, int(floor(($limit_slack - $setup_margin) / [dict get $delay_per_cell slow])))}]
  }
  set room [expr {max($room, 0)}]
  if {$room < $cells} {
    puts [format "ECO test hold: %s gets %d of %d delay cells, slow setup slack %s" $name $room $cells $limits]
  }
  lappend plan $pin $room
}

puts "ECO test hold: $func_unconstrained listed pins are unconstrained in func"

# Put the cells in front of each pin
set hold_cells 0
set pins 0
foreach {pin cells} $plan {
  if {$cells == 0} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set index 0} {$index < $cells} {incr index} {
    incr hold_cells
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
      -buffer_name eco_test_hold_$hold_cells -net_name eco_test_hold_net_$hold_cells
  }
  incr pins
}
puts "ECO test hold: $hold_cells delay cells in front of $pins pins"
if {$hold_cells == 0} {
  error "ECO test hold: [dict size $need] pins fail test mode hold and none can take a delay cell"
}

# Legalize the new cells only
place_block_diodes eco_test_pin_diode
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
report_block_diodes "diodes after test-mode hold repair"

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
puts "ECO test hold: [dict size $touched] nets to route again"

# Route the changed nets
# As in the electrical session, a global route that overflows is repeated with
# half the layer reserve and then none, since every other net keeps its wires.
set routed 0
foreach share {1.0 0.5 0.0} {
  foreach {layer adjustment} {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.05} {
    set_global_routing_layer_adjustment $layer [expr {$adjustment * $share}]
  }
  if {![catch {global_route -congestion_iterations 50 \
      -congestion_report_file $reports_dir/eco_test_hold_congestion.rpt -verbose} message]} {
    set routed 1
    break
  }
  puts "ECO test hold: global route with [expr {$share * 100}]% of the layer reserve left overflow ($message)"
}
if {!$routed} {
  error "ECO test hold: global route left overflow with no layer reserve"
}
connect_supplies
detailed_route -output_drc $reports_dir/eco_test_hold_drc.rpt -save_guide_updates -verbose 1
puts "ECO test hold: router violations [detailed_route_num_drvs]"
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  connect_supplies
  detailed_route -output_drc $reports_dir/eco_test_hold_drc.rpt -save_guide_updates -verbose 1
  puts "ECO test hold: antenna round $round, router violations [detailed_route_num_drvs]"
}
check_antennas -report_file $reports_dir/eco_test_hold_antenna.rpt
if {[detailed_route_num_drvs] > 0} {
  error "ECO test hold: the detailed router left [detailed_route_num_drvs] violations"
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
  error "ECO test hold: [llength $open_nets] nets have no wires, first [lrange $open_nets 0 4]"
}
puts "ECO test hold: every signal net has wires"

save_stage 5_3_eco
