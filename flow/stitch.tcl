# Scan chain stitching

source flow/common.tcl
open_stage $results_dir/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Shift group of a clock pin
# The pin is traced back through buffers and clock gates to the mux that
# drives it in test mode: a group mux gives its own group, the image clock mux
# takes G3 and the video divider mux takes G0.
proc shift_group {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    if {[regexp {u_clock_ctrl/group\[([0-3])\]\.mux/mux$} $name -> group]} {
      return $group
    }
    if {[string match */u_clock_ctrl/img_mux/mux $name]} {
      return 3
    }
    if {[string match */u_clock_ctrl/vid_div_mux/mux $name]} {
      return 0
    }
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_buf_* - sg13g2_inv_* { set iterm [$inst findITerm A] }
      default { return "" }
    }
  }
  return ""
}

# Sort the scan flops into groups
# A synchronizer goes into the chain as one unit, its stages in their own
# order, so that a chain never ends on a first stage and never separates them.
array set units {0 {} 1 {} 2 {} 3 {}}
set synchronizers [dict create]
set untraced {}
set plain_left {}
set scan_total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $scan_masters} {
    if {[string match sg13g2_df* $master]} {
      lappend plain_left [plain_name $inst]
    }
    continue
  }
  incr scan_total
  set group [shift_group [$inst findITerm CLK]]
  if {$group eq ""} {
    lappend untraced [plain_name $inst]
    continue
  }
  if {[regexp {^(.*)/stage\[([0-9]+)\]\$_DFF_PN0_$} [plain_name $inst] -> parent index]} {
    dict lappend synchronizers $parent [list $index $inst $group]
    continue
  }
  lappend units($group) [list $inst]
}
if {[llength $untraced] > 0} {
  error "[llength $untraced] scan flops have no traceable group clock: [lrange $untraced 0 4]"
}
dict for {parent stages} $synchronizers {
  set stages [lsort -integer -index 0 $stages]
  set groups [lsort -unique [lmap stage $stages {lindex $stage 2}]]
  if {[llength $groups] != 1} {
    error "synchronizer $parent spans groups $groups"
  }
  lappend units($groups) [lmap stage $stages {lindex $stage 1}]
}
puts "scan flops $scan_total, synchronizers [dict size $synchronizers]"
foreach group {3 2 1 0} {
  set count 0
  foreach unit $units($group) {
    incr count [llength $unit]
  }
  set flops($group) $count
  puts [format "G%d: %5d flops (%.1f%%)" $group $count [expr {100.0 * $count / $scan_total}]]
}

# Check the plain flops
# Only the stagger trim code may stay out of the chains.
foreach name $plain_left {
  if {![string match *stagger_code* $name]} {
    error "plain flop $name is neither scanned nor a stagger code register"
  }
}
puts "plain flops kept out of the chains: [llength $plain_left]"

# Check the scan enable
# Every scan flop's and clock gate's SCE must reach the gate that qualifies
# scan_en with test_mode through buffers only, and the gate's inputs must reach
# the two pads the same way. The stagger gates alone have SCE tied low.
proc buffer_tree {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
    incr index
  }
  return $nets
}

set scan_gate [$block findInst u_core/u_scan_enable]
if {$scan_gate eq "NULL"} {
  error "no scan enable gate u_core/u_scan_enable"
}
foreach {pin pad} {A pad_scan_en B pad_test_mode} {
  set pad_tree [buffer_tree [[[$block findInst $pad] findITerm p2c] getNet]]
  if {[[$scan_gate findITerm $pin] getNet] ni $pad_tree} {
    error "u_core/u_scan_enable/$pin is not on the $pad tree"
  }
}
set enable_nets [buffer_tree [[$scan_gate findITerm X] getNet]]
set off_enable 0
set gates 0
set tied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    if {[[$inst findITerm SCE] getNet] ni $enable_nets} {
      incr off_enable
    }
  } elseif {[string match sg13g2_slgcp_* $master]} {
    set net [[$inst findITerm SCE] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$net in $enable_nets} {
      incr gates
    } elseif {[string match *stagger* [$inst getName]] && $driver ne "NULL" &&
              [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      incr tied
    } else {
      puts "clock gate [plain_name $inst] has SCE off the scan enable tree"
      incr off_enable
    }
  }
}
if {$off_enable > 0} {
  error "$off_enable scan flops or clock gates have SCE off the scan enable tree"
}
puts "every SCE pin is on the scan enable tree ([llength $enable_nets] nets, $gates clock gates, $tied stagger gates tied low)"

# Length of every chain in every group
# Each group is spread over the chains as evenly as it divides, and the
# remainders rotate so that no chain takes two of them.
set extra 0
foreach group {3 2 1 0} {
  set base [expr {$flops($group) / $chain_count}]
  set left [expr {$flops($group) % $chain_count}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set share($group,$chain) $base
  }
  for {set step 0} {$step < $left} {incr step} {
    incr share($group,[expr {($extra + $step) % $chain_count}])
  }
  set extra [expr {($extra + $left) % $chain_count}]
}

# Order a slice by nearest neighbour from a start point
proc order_slice {slice start_x start_y} {
  set ordered {}
  set x $start_x
  set y $start_y
  while {[llength $slice] > 0} {
    set best 0
    set best_distance 1e18
    set position 0
    foreach entry $slice {
      lassign $entry unit unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $position
      }
      incr position
    }
    set entry [lindex $slice $best]
    set slice [lreplace $slice $best $best]
    lappend ordered [lindex $entry 0]
    lassign [center_of [lindex $entry 0 end]] x y
  }
  return $ordered
}

# Cut each group into slices from west to east
# Scan-in pads img_data[0..7] and scan-out pads vid_data[0..7] both run west
# to east, so chain k takes the k-th slice of every group.
foreach group {3 2 1 0} {
  set located {}
  foreach unit $units($group) {
    lassign [center_of [lindex $unit 0]] x y
    lappend located [list $unit $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set position 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slice($group,$chain) {}
    set taken 0
    while {$taken < $share($group,$chain) && $position < [llength $located]} {
      set entry [lindex $located $position]
      lappend slice($group,$chain) $entry
      incr taken [llength [lindex $entry 0]]
      incr position
    }
  }
  # Rest of a group whose synchronizers overshot a share
  while {$position < [llength $located]} {
    lappend slice($group,[expr {$chain_count - 1}]) [lindex $located $position]
    incr position
  }
}

# Stitch every chain
# G3 starts at the scan-in pad and each later segment starts next to the end
# of the one before. The G0 segment is ordered backwards from the scan-out mux,
# so the chain ends beside its pad.
set chain_file [open $reports_dir/scan_chains.txt w]
puts $chain_file "# chain order instance group"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [[[$block findInst pad_img_data_$chain] findITerm p2c] getNet]
  set port_mux [$block findInst "u_core/g_scan_out\\\[$chain\\\].u_scan_out/u_mux"]
  if {$port_mux eq "NULL"} {
    error "scan-out mux of chain $chain not found"
  }
  lassign [center_of [$block findInst pad_img_data_$chain]] x y
  set order {}
  foreach group {3 2 1} {
    set segment [order_slice $slice($group,$chain) $x $y]
    foreach unit $segment {
      foreach inst $unit {
        lappend order [list $inst $group]
      }
    }
    lassign [center_of [lindex $segment end end]] x y
  }
  lassign [center_of $port_mux] mux_x mux_y
  set reversed {}
  foreach entry $slice(0,$chain) {
    lassign $entry unit unit_x unit_y
    lappend reversed [list [lreverse $unit] $unit_x $unit_y]
  }
  set segment [lreverse [order_slice $reversed $mux_x $mux_y]]
  foreach unit $segment {
    foreach inst [lreverse $unit] {
      lappend order [list $inst 0]
    }
  }

  # Connect SCD of each flop to the Q of the one before
  set previous $scan_in
  set position 0
  foreach entry $order {
    lassign $entry inst group
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
    puts $chain_file "$chain $position [plain_name $inst] G$group"
    incr position
  }

  # Replace the chain-end tie by the last flop
  set tie_input [$port_mux findITerm A1]
  set tie_net [$tie_input getNet]
  set tie [[driver_of $tie_net] getInst]
  if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
    error "chain $chain: A1 of the scan-out mux is not driven by a tie cell"
  }
  $tie_input disconnect
  $tie_input connect $previous
  odb::dbInst_destroy $tie
  if {[llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  set last [plain_name [lindex $order end 0]]
  if {[regexp {/stage\[0\]\$_DFF} $last]} {
    error "chain $chain ends on a synchronizer first stage: $last"
  }
  lappend lengths [llength $order]
  puts "chain $chain: [llength $order] flops, ends on $last"
}
close $chain_file
puts "chain lengths $lengths, written to $reports_dir/scan_chains.txt"

# Buffer the new scan paths
# Chain links add a load to each Q net and a few long wires between slices.
# The resizer leaves nets under case analysis alone, so test_mode and scan_en
# are freed for this step, as in placement.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement -verbose
connect_supplies

save_stage 3_2_stitch
