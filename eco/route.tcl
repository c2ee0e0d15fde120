# Functional ECO: repair and route the changed nets

source flow/common.tcl
source flow/eco_common.tcl
source eco/common.tcl
set ::clock_tree_built 1
set session $::env(ECO_SESSION)
set start_spef $::env(ECO_START_SPEF)
set input [dict get {slow 5_2_patch fast 5_2_split route 5_2_repair} $session]

# Read one corner
# A divided clock takes the slow corner's latency up to its divider at the
# fast corner too when both are loaded, so slow setup and fast hold are
# judged in sessions of their own.
if {$session eq "route"} {
  read_corners
} else {
  define_corners $session
  read_corner_libraries $session
}
read_db $results_dir/$input.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_note_layout
note_free_sites

# Endpoints of the changed logic
proc changed_endpoints {} {
  set pins {}
  foreach name [dict keys [changed_nets]] {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(sg13g2_s?df|RM_)} $cell]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Place the new and resized cells on free sites
proc place_new_cells {} {
  set placed [legalize_changed]
  write_removed_fillers $::results_dir/eco1_fillers.txt
  add_changed_nets $placed
  return [llength $placed]
}

if {$session eq "slow"} {
  # Split the loads that the ECO added to a net over the fanout limit
  # The copied clear term drives the 20 video registers' D-pin gates, and a
  # buffered reset net may have had no room for the reset pins that moved to
  # it. The added loads go in groups of up to seven behind a buffer each.
  set max_fanout 8
  set split_count 0
  set added [dict create]
  set file [open $results_dir/eco1_loads.txt]
  foreach line [split [string trim [read $file]] \n] {
    regexp {^(.*) (\S+)$} $line -> inst_name pin
    dict set added $inst_name/$pin 1
  }
  close $file
  dict for {name net} [changed_nets] {
    set loads {}
    set kept 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst_name [[$iterm getInst] getName]
      if {[string match *eco1_* $inst_name] || [dict exists $added $inst_name/[[$iterm getMTerm] getName]]} {
        lappend loads $iterm
      } else {
        incr kept
      }
    }
    if {$kept + [llength $loads] <= $max_fanout} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / 7.0))}]
    if {$kept + $groups > $max_fanout} {
      error "ECO: $name keeps $kept loads of the start and cannot take $groups more"
    }
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    set order [lsort -integer -index 0 $points]
    set size [expr {int(ceil([llength $order] / double($groups)))}]
    for {set first 0} {$first < [llength $order]} {incr first $size} {
      set group [lrange $order $first [expr {$first + $size - 1}]]
      set pins {}
      set sx 0
      set sy 0
      foreach point $group {
        lassign $point x y inst pin
        lappend pins [get_pins "[$inst getName]/$pin"]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      incr split_count
      set count [llength $group]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
        -location [list [expr {$sx / $count / double($dbu)}] [expr {$sy / $count / double($dbu)}]] \
        -buffer_name eco1_split_$split_count -net_name eco1_split_net_$split_count
    }
  }
  puts "ECO: $split_count buffers split the new nets"
  puts "ECO: [place_new_cells] new cells placed"

  # Repair the changed nets' slew and capacitance on predicted wires
  # Only drivers of changed nets are judged. A new cell takes a stronger size,
  # and an old driver keeps its own loads and drives the new ones through a
  # buffer beside it, so that no other net changes.
  set drive_count 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    unroute_changed
    global_route_changed
    predict_parasitics slow $start_spef
    set changed [changed_nets]
    set report $reports_dir/eco1_electrical_$pass.rpt
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
    set file [open $report]
    set drivers [dict create]
    foreach line [split [read $file] \n] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [sta::sta_to_db_pin $pin] eq "NULL"} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || ![dict exists $changed [$net getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [list $iterm $net]
        }
      }
    }
    close $file
    if {[dict size $drivers] == 0} {
      puts "ECO: pass $pass, no changed net over its slew or capacitance limit"
      break
    }
    set resized 0
    set buffered 0
    dict for {inst_name entry} $drivers {
      lassign $entry driver net
      set inst [$driver getInst]
      if {[string match *eco1_* $inst_name]} {
        set master [[$inst getMaster] getName]
        if {[regexp {^(sg13g2_\w+?)_([0-9]+)$} $master -> base size]} {
          foreach stronger {2 4 8 16} {
            if {$stronger > $size && [get_lib_cells -quiet */${base}_$stronger] ne ""} {
              replace_cell [get_cells $inst_name] [lindex [get_lib_cells */${base}_$stronger] 0]
              incr resized
              break
            }
          }
        }
        continue
      }
      set pins {}
      foreach iterm [$net getITerms] {
        set load_name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ([string match *eco1_* $load_name] ||
            [dict exists $added $load_name/[[$iterm getMTerm] getName]])} {
          lappend pins [get_pins "$load_name/[[$iterm getMTerm] getName]"]
        }
      }
      if {[llength $pins] == 0} {
        error "ECO: $inst_name drives [$net getName] over its limit with none of the new loads"
      }
      lassign [$driver getAvgXY] found x y
      incr drive_count
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco1_drive_$drive_count -net_name eco1_drive_net_$drive_count
      incr buffered
    }
    puts "ECO: pass $pass, [dict size $drivers] drivers over a limit, $resized resized, $buffered buffered"
    puts "ECO: [place_new_cells] new and resized cells placed"
  }

  # Predict setup on the changed logic
  unroute_changed
  global_route_changed
  predict_parasitics slow $start_spef
  set endpoints [changed_endpoints]
  puts "ECO: [llength $endpoints] endpoints of the changed logic"
  report_checks -path_delay max -through [get_nets [dict keys [changed_nets]]] -group_path_count 10 \
    -digits 3 > $reports_dir/eco1_predicted_setup.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports_dir/eco1_predicted_electrical.rpt
  set file [open $reports_dir/eco1_room.txt w]
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    puts $file [format "%s %.4f" [get_full_name $pin] $slack]
    if {$slack < $setup_margin} {
      puts [format "ECO: predicted setup %.3f ns at %s, below the %.2f ns margin" $slack [get_full_name $pin] $setup_margin]
    }
  }
  close $file
  puts [format "ECO: predicted slow setup WNS %.3f ns, %d slew and %d capacitance violations" \
    [sta::worst_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  save_stage 5_2_split
}

if {$session eq "fast"} {
  # Put delay in front of the changed endpoints below the hold margin
  # Each pin takes one delay cell for each 0.23 ns that it lacks, and no more
  # than its predicted slow setup room allows at 0.70 ns a cell.
  unroute_changed
  global_route_changed
  predict_parasitics fast $start_spef
  report_checks -path_delay min -through [get_nets [dict keys [changed_nets]]] -group_path_count 10 \
    -digits 3 > $reports_dir/eco1_predicted_hold.rpt
  set room [dict create]
  set file [open $reports_dir/eco1_room.txt]
  foreach line [split [string trim [read $file]] \n] {
    dict set room [lindex $line 0] [lindex $line 1]
  }
  close $file
  set delayed 0
  foreach pin [changed_endpoints] {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_margin} {
      continue
    }
    set cells [expr {int(ceil(($hold_margin - $slack) / 0.23))}]
    set allowed [expr {[dict exists $room $name] ? int(floor(([dict get $room $name] - $close_setup_margin) / 0.70)) : 0}]
    set cells [expr {min($cells, $allowed)}]
    puts [format "ECO: predicted hold %.3f ns at %s, %d delay cells" $slack $name $cells]
    if {$cells > 0} {
      eco_delay_pin $pin $cells eco1_hold
      incr delayed $cells
    }
  }
  puts "ECO: $delayed delay cells at the changed endpoints"
  puts "ECO: [place_new_cells] new cells placed"
  save_stage 5_2_repair
}

if {$session eq "route"} {
  route_nets [changed_nets] "ECO route"
  save_stage 5_3_eco
}
