# Closing repair on the extracted ECO

source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
set round $::env(ECO_CLOSE_ROUND)
file delete $reports_dir/eco_close_changed

# Read the lists of the checking sessions
# A pin listed in several modes or corners takes the largest delay needed.
# A dlygate4sd3 gave 0.23 ns at fast at a scan input on run 29's wires, the
# least seen, and 0.60 to 0.78 ns at slow.
set delay_per_cell {fast 0.23 slow 0.70}
set need [dict create]
set test_room [dict create]
set setup_misses {}
set electrical [dict create]
foreach mode {func shift capture} {
  foreach corner {slow typical fast} {
    set path $reports_dir/eco_check_${mode}_$corner.txt
    if {![file exists $path]} {
      error "ECO close: $path is missing, its checking session has not run"
    }
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
      if {$line eq ""} {
        continue
      }
      lassign $line check pin slack
      switch $check {
        hold {
          set delay [expr {$hold_margin - $slack}]
          if {![dict exists $need $pin] || [dict get $need $pin] < $delay} {
            dict set need $pin $delay
          }
        }
        setup {
          lappend setup_misses "$mode $pin $slack"
        }
        room {
          if {$mode ne "func"} {
            dict lappend test_room $pin $slack
          }
        }
        electrical {
          dict set electrical $pin 1
        }
        default {
          error "ECO close: unread line in $path: $line"
        }
      }
    }
    close $file
  }
}
puts "ECO close, round $round: [dict size $need] pins below the hold margin, [llength $setup_misses] setup endpoints below [format %.2f $close_setup_margin] ns, [dict size $electrical] pins over a slew or capacitance limit"
if {[dict size $need] == 0 && [llength $setup_misses] == 0 && [dict size $electrical] == 0} {
  puts "ECO close: nothing to repair, 5_3_eco left as it is"
  exit
}

# Open the ECO in func mode with its extracted parasitics
# The video clocks' hold is left to the one-corner lists, since with both
# corners loaded they take the slow latency at the fast corner too.
read_corners
read_db $results_dir/5_3_eco.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_propagated_clock [all_clocks]
proc read_extracted {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::results_dir/5_3_eco_$corner.spef
  }
}
read_extracted
set_false_path -hold -to [get_clocks {vid_div vid_clk}]
eco_note_layout
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# Size the drivers of func setup misses
# Test modes have at least 2 ns of setup at slow, so a test setup miss is left
# to the gate.
set func_setup 0
foreach miss $setup_misses {
  if {[lindex $miss 0] eq "func"} {
    incr func_setup
  } else {
    puts "ECO close: [lindex $miss 0] setup at [lindex $miss 1] ([lindex $miss 2] ns) is not repaired here"
  }
}
# repair_timing is not used here: with the extracted parasitics read, its first
# resize called into the global router, which has no routes in this session,
# and crashed (run 40). Each driver on the miss's path whose output slews over
# 0.5 ns at slow takes the next stronger size instead, in up to four passes.
set setup_resized 0
foreach miss $setup_misses {
  lassign $miss mode name
  if {$mode ne "func"} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    error "ECO close: listed setup endpoint $name is not in the database"
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
    if {$path eq "" || [get_property $path slack] >= $close_setup_margin} {
      break
    }
    set changed 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.5} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} {
        continue
      }
      set cell [[$inst getMaster] getName]
      set stronger [eco_stronger_cell $cell]
      if {$stronger eq ""} {
        continue
      }
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
      puts "ECO close: setup at $name, [$inst getName] $cell to $stronger"
      incr setup_resized
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  set path [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
  if {$path ne ""} {
    puts [format "ECO close: setup at %s now %.3f ns at slow" $name [get_property $path slack]]
  }
}
if {$setup_resized > 0} {
  eco_legalize
  estimate_parasitics -placement
  read_extracted
}

# Repair the pins over their slew or capacitance limits
# Routes of the later sessions can put a pin that the electrical session left
# just under its limit over it (run 39: an SRAM output at 66 fF against 64 fF
# at slow). A bank pin gets a buf_4 beside it and a cell's driver the next
# stronger size, as in the electrical session, and hold is read again below.
set bank_buffers 0
set resized 0
dict for {name flag} $electrical {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "ECO close: listed pin $name is not in the database"
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set inst [$db_pin getInst]
  lassign [$db_pin getAvgXY] found x y
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr bank_buffers
    set location [eco_beside_bank $inst $x $y]
    if {[$db_pin getIoType] eq "INPUT"} {
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name eco_close_routed_${round}_$bank_buffers -net_name eco_close_routed_net_${round}_$bank_buffers
    } else {
      insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name eco_close_routed_${round}_$bank_buffers -net_name eco_close_routed_net_${round}_$bank_buffers
    }
    puts "ECO close: buf_4 beside $name"
    continue
  }
  set driver [expr {[$db_pin getIoType] eq "OUTPUT" ? $db_pin : [[$db_pin getNet] getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE" || [[$driver getInst] isDoNotTouch]} {
    error "ECO close: $name is over its limit and its driver is not a cell that may change"
  }
  set cell [[[$driver getInst] getMaster] getName]
  set stronger [eco_stronger_cell $cell]
  if {$stronger eq ""} {
    error "ECO close: $name is over its limit and its driver $cell has no stronger size"
  }
  replace_cell [get_cells [[$driver getInst] getName]] [lindex [get_lib_cells */$stronger] 0]
  incr resized
  puts "ECO close: [[$driver getInst] getName] $cell to $stronger"
}
if {[dict size $electrical] > 0} {
  puts "ECO close: $bank_buffers bank pins buffered, $resized drivers resized"
  eco_legalize
  estimate_parasitics -placement
  read_extracted
}

# Decide the cells of each pin
# The cells are counted from the fast delay and capped by slow setup in func
# and in each test mode that times the pin with less than 2.5 ns.
proc delay_cells {name delay} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "ECO close: listed pin $name is not in the database"
  }
  if {[get_property $pin is_register_clock] || [[[sta::sta_to_db_pin $pin] getMTerm] getSigType] eq "CLOCK"} {
    error "ECO close: listed pin $name is a clock pin"
  }
  set cells [expr {int(ceil($delay / [dict get $::delay_per_cell fast]))}]
  set slacks [get_property $pin slack_max]
  if {[dict exists $::test_room $name]} {
    lappend slacks {*}[dict get $::test_room $name]
  }
  set room $cells
  foreach slack $slacks {
    if {$slack < 1e20} {
      set room [expr {min($room, int(floor(($slack - $::setup_margin) / [dict get $::delay_per_cell slow])))}]
    }
  }
  set room [expr {max($room, 0)}]
  if {$room < $cells} {
    puts [format "ECO close: %s gets %d of %d delay cells, slow setup slack %s" $name $room $cells $slacks]
  }
  return [list $pin $room]
}

set plan {}
dict for {name delay} $need {
  lappend plan {*}[delay_cells $name $delay]
}
set pins 0
set start_count $eco_delay_count
foreach {pin cells} $plan {
  if {$cells > 0} {
    eco_delay_pin $pin $cells eco_close_hold
    incr pins
  }
}
puts "ECO close: [expr {$eco_delay_count - $start_count}] delay cells in front of $pins pins"

# Keep every func endpoint at its hold margin
# Sizing for setup, or a delay cell on a shared net, can speed up another
# path, so func hold is read again on the changed cells and each endpoint
# below the margin gets delay at its own pin.
eco_legalize
estimate_parasitics -placement
read_extracted
foreach pass {1 2} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max [expr {$hold_margin - 1e-4}]] {
    set pin [eco_hold_pin [get_property $path endpoint]]
    if {$pin ne "" && ![dict exists $need [get_full_name $pin]]} {
      lappend failing [get_full_name $pin] [expr {$hold_margin - [get_property $path slack]}]
    }
  }
  set added 0
  foreach {name delay} $failing {
    lassign [delay_cells $name $delay] pin cells
    if {$cells > 0} {
      eco_delay_pin $pin $cells eco_close_hold
      incr added $cells
    }
    dict set need $name $delay
  }
  puts "ECO close: hold read again, [expr {[llength $failing] / 2}] more pins below the margin, $added delay cells"
  if {$added == 0} {
    break
  }
  eco_legalize
  estimate_parasitics -placement
  read_extracted
}
foreach corner {slow fast} {
  puts [format "ECO close: predicted func %s setup WNS %.3f, hold WNS %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# Route the changed nets and save
eco_route_changed "ECO close"
save_stage 5_3_eco
close [open $reports_dir/eco_close_changed w]
