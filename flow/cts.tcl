# Clock tree

source flow/common.tcl

# Repair hold at one corner
# With both corners in one session, a divided clock takes the slow corner's
# latency up to its divider at the fast one too, and hold repair then chases
# misses on vid_div that do not exist. Each corner is therefore repaired in a
# session of its own, fast first, after the tree step below.
if {[info exists ::env(HOLD_CORNER)]} {
  set corner $::env(HOLD_CORNER)
  lassign [dict get {
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C 4_1_tree 4_2_hold_fast}
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C 4_2_hold_fast 4_cts}
  } $corner] stdcell io suffix input output
  read_liberty $platform_dir/lib/$stdcell.lib
  read_liberty $platform_dir/lib/$io.lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$suffix.lib
  }
  read_db $results_dir/$input.odb
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts [format "%s before hold repair: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]

  # Repeat the repair, since one call can stop short of the margin (RSZ-0064)
  for {set round 0} {$round < 3 && [sta::worst_slack -min] < 0.1} {incr round} {
    repair_timing -hold -hold_margin 0.1 -max_utilization 75 -max_buffer_percent 20
  }
  detailed_placement
  check_placement -verbose
  connect_supplies

  estimate_parasitics -placement
  puts [format "%s after hold repair: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports_dir/cts_hold_$corner.rpt
  report_checks -path_delay max -group_path_count 10 -digits 3 -fields {fanout} \
    > $reports_dir/cts_setup_$corner.rpt
  save_stage $output
  exit
}

open_stage $results_dir/3_2_stitch.odb


set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# Shift group of every scan flop, from the stitching stage
set chain_groups [dict create]
set chain_file [open $reports_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  if {[string index $line 0] ne "#"} {
    dict set chain_groups [lindex $line 2] [lindex $line 3]
  }
}
close $chain_file

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set clock_ctrl {u_core/u_clock_ctrl}
set root_mux [find_inst $clock_ctrl/root_mux/mux]

# Find the corridor under the core_clk pad
# The root mux stands at the head of the bank corridor nearest the pad, and
# the trunk runs down that corridor to the group muxes at its mouth.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend banks [$inst getBBox]
  }
}
lassign [center_of [find_inst pad_core_clk]] pad_x pad_y
set columns [lsort -integer -unique [lmap box $banks {$box xMin}]]
set corridor_x 0
set best_distance 1e18
foreach left $columns right [lrange $columns 1 end] {
  if {$right eq ""} {
    break
  }
  set left_edge 0
  foreach box $banks {
    if {[$box xMin] == $left} {
      set left_edge [$box xMax]
    }
  }
  set middle [expr {($left_edge + $right) / 2}]
  if {abs($middle - $pad_x) < $best_distance} {
    set best_distance [expr {abs($middle - $pad_x)}]
    set corridor_x $middle
  }
}
set lowest_bank [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set root_y [expr {[$core yMax] - 3 * $row_height}]
set hub_y [expr {$lowest_bank - round(20.0 * $dbu)}]
puts [format "corridor at x %.1f um, root mux at y %.1f um, group muxes at y %.1f um" \
  [expr {$corridor_x / double($dbu)}] [expr {$root_y / double($dbu)}] [expr {$hub_y / double($dbu)}]]

# Place the root mux at the corridor head
move_to $root_mux $corridor_x $root_y

# Move the group muxes and the stagger line to the corridor mouth
# The delay segments move with the muxes by one offset, so that every tap
# keeps its wire length and the shift spacing is unchanged.
lassign [center_of [find_inst "$clock_ctrl/group\\\[0\\\].mux/mux"]] old_x old_y
set shift_x [expr {$corridor_x - $old_x}]
set shift_y [expr {$hub_y - $old_y}]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match $clock_ctrl/group*.mux/mux $name] ||
      [string match $clock_ctrl/stagger/segment* $name] ||
      [string match $clock_ctrl/stagger/test_gate/* $name]} {
    lassign [center_of $inst] x y
    move_to $inst [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    incr moved
  }
}
puts "moved $moved group mux and stagger cells"

# Upsize the clock muxes
# The RTL instantiates the smallest mux, which takes half a nanosecond to
# drive a tree root at the slow corner.
set strong_mux [[ord::get_db] findMaster sg13g2_mux2_2]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {/u_clock_ctrl/(root_mux|group\[[0-3]\]\.mux|img_mux|vid_div_mux)/mux$} $name]} {
    $inst swapMaster $strong_mux
    puts "upsized $name"
  }
}

# Put the video registers beside their pads
# Each video_out register and the vid_clk forwarding flop take the x of the
# pad that they drive, two rows above the core edge. The divider sits beside
# the forwarding flop, and the vid_div mux at the middle of the registers.
set register_y [expr {[$core yMin] + 2 * $row_height}]
set video_x {}
set forward [find_inst "$clock_ctrl/vid_clk_out\$_DFF_PN0_"]
foreach inst [concat [list $forward] [$block getInsts]] {
  set name [string map {\\ ""} [$inst getName]]
  if {$inst ne $forward && ![string match u_core/u_video_out/*\$_DFF* $name]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set pad NULL
  foreach step {0 1 2 3} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_IOPad* $master]} {
        set pad $load
      } elseif {[regexp {^sg13g2_(buf|mux2)_} $master]} {
        set next [[$load findITerm X] getNet]
      }
    }
    if {$pad ne "NULL" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  if {$pad eq "NULL"} {
    puts "no pad found for $name"
    continue
  }
  lassign [center_of $pad] x y
  move_to $inst $x $register_y
  if {$inst ne $forward} {
    lappend video_x $x
  }
}
lassign [center_of $forward] forward_x forward_y
move_to [find_inst "$clock_ctrl/divider\$_DFF_PN0_"] [expr {$forward_x - round(10.0 * $dbu)}] $register_y
move_to [find_inst $clock_ctrl/vid_div_buffer] [expr {$forward_x - round(10.0 * $dbu)}] [expr {$register_y + $row_height}]
move_to [find_inst $clock_ctrl/vid_clk_inverter] $forward_x [expr {$register_y + $row_height}]
set video_middle [expr {([tcl::mathfunc::min {*}$video_x] + [tcl::mathfunc::max {*}$video_x]) / 2}]
move_to [find_inst $clock_ctrl/vid_div_mux/mux] $video_middle [expr {$register_y + $row_height}]
puts "placed [llength $video_x] video registers at their pads"

detailed_placement

# Hold the clock muxes and the stagger line in place
# The tree builder moves the driver of every tree to the middle of its sinks,
# which would take the root mux away from the pad and the group muxes away
# from the stagger taps.
set held_cells 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {/u_clock_ctrl/(root_mux|group\[[0-3]\]\.mux|vid_div_mux)/mux$} $name] ||
      [string match $clock_ctrl/stagger/segment* $name] ||
      [string match $clock_ctrl/stagger/test_gate/* $name]} {
    $inst setPlacementStatus FIRM
    incr held_cells
  }
}
puts "held $held_cells clock cells in place"

# Take the SRAM clock pins off the tree
# The tree builder gives macros their own tree, which lands far from the
# registers' latency. The pins are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $inst $pin [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "disconnected [llength $sram_clocks] SRAM clock pins"

# Bank rows and the corridors between the bank columns
# Registers strung through a corridor beside the banks joined the regions of
# the channel above or the logic below, with no 100 um stretch to cut at, and
# those regions' trees ran through the corridor up to 0.45 ns late at global
# route (run 29). A group is therefore cut by zone before anything else: below
# the banks, each corridor over the span of the bank rows, the channel between
# the rows, and above the banks. Rows less than 100 um apart count as one span.
proc merge_spans {spans gap} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low - [lindex $merged end 1] <= $gap} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

set bank_row_spans {}
set bank_column_spans {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend bank_row_spans [list [$box yMin] [$box yMax]]
    lappend bank_column_spans [list [$box xMin] [$box xMax]]
  }
}
set bank_rows [merge_spans $bank_row_spans [expr {100 * $dbu}]]
set bank_columns [merge_spans $bank_column_spans 0]
puts "bank rows [llength $bank_rows], bank columns [llength $bank_columns]"

proc register_zone {x y} {
  set band 0
  foreach span $::bank_rows {
    lassign $span low high
    if {$y < $low} {
      return "band $band"
    }
    incr band
    if {$y <= $high} {
      set corridor 0
      foreach column $::bank_columns {
        if {$x < [lindex $column 0]} {
          break
        }
        incr corridor
      }
      return "band $band corridor $corridor"
    }
    incr band
  }
  return "band $band"
}

# Split each group into compact regions
# One H-tree over a wide region wanders between its clusters. Cut by columns
# of equal count, G1 left two regions 2.7 mm wide whose trees took 1.4 to 1.8 ns
# below the branch buffer, against 0.5 to 0.7 ns for regions under 600 um.
# A region is first cut at any stretch over 100 um without registers, on
# either axis, so that no region tree crosses a bank row (190 um). Trees that
# did took up to 0.36 ns per net at global route. A region is then halved at
# its median along its longer side until that side is at most 600 um. Both
# parts of a cut keep at least 32 registers, four leaf clusters, though a zone
# can hold fewer. Every region gets a branch buffer of its own at the middle of
# its registers. G0 is split too, since its one register tree took 2.2 ns
# below its root.
proc split_group {group} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set longest_side [expr {round(600.0 * $dbu)}]
  set empty_stretch [expr {round(100.0 * $dbu)}]
  set least_registers 32
  set mux [find_inst "u_core/u_clock_ctrl/group\\\[$group\\\].mux/mux"]
  set group_net [[$mux findITerm X] getNet]
  set sinks {}
  foreach iterm [$group_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      lassign [center_of [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y]
    }
  }

  # Cut the regions by zone, at empty stretches, then halve them along their longer side
  set zones [dict create]
  foreach sink $sinks {
    dict lappend zones [register_zone [lindex $sink 1] [lindex $sink 2]] $sink
  }
  set pending [dict values $zones]
  set regions {}
  while {[llength $pending] > 0} {
    set members [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set widest $empty_stretch
    set cut 0
    foreach axis {1 2} {
      set sorted [lsort -integer -index $axis $members]
      for {set index $least_registers} {$index <= [llength $sorted] - $least_registers} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
          set widest $gap
          set cut $index
          set cut_members $sorted
        }
      }
    }
    if {$cut > 0} {
      lappend pending [lrange $cut_members 0 [expr {$cut - 1}]] [lrange $cut_members $cut end]
      continue
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $longest_side || [llength $members] < 2 * $least_registers} {
      lappend regions $members
      continue
    }
    set members [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $members] / 2}]
    lappend pending [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]
  }

  # Give each region its branch buffer
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set region 0
  foreach members $regions {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set branch [odb::dbInst_create $block $master clkbranch_g${group}_$region]
    set branch_net [odb::dbNet_create $block clkbranch_net_g${group}_$region]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $group_net
    [$branch findITerm X] connect $branch_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch_net
    }
    set middle_x [expr {$sum_x / [llength $members]}]
    set middle_y [expr {$sum_y / [llength $members]}]
    move_to $branch $middle_x $middle_y
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    puts [format "G%d region %d: %d registers over %.0f by %.0f um, branch buffer at %.0f %.0f um" \
      $group $region [llength $members] \
      [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
      [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}] \
      [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
    incr region
  }
}

foreach group {3 2 1 0} {
  split_group $group
}
connect_supplies

# Find the large clock gates and test muxes of each group
# A gate over more than 32 registers has two or more tree levels below it on
# top of its own delay. Clocked at a leaf of its group's tree like a register,
# the estimator's two gates came out as the latest branches of the tree and
# set the balance target. The image and video muxes take G3 and G0 in test
# modes, and their trees can only be delayed to the core mean, never sped up.
# These pins get trunk legs of their own (below).
set trunk_loads [dict create]
foreach group {0 1 2 3} {
  set mux [find_inst "$clock_ctrl/group\\\[$group\\\].mux/mux"]
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_mux2* $master]} {
      dict lappend trunk_loads $group $iterm
      puts "G$group test mux [string map {\\ ""} [$inst getName]]"
      continue
    }
    if {![string match sg13g2_slgcp* $master]} {
      continue
    }
    set registers 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 32} {
      dict lappend trunk_loads $group $iterm
      puts "G$group gate [string map {\\ ""} [$inst getName]] clocks $registers registers"
    }
  }
}

# Take the stagger line off the tree
# Its delay cells and nets are held against the resizer, and the tree builder
# would buffer them. The gate that feeds the line is taken off the root net and
# put back beside the group muxes once the tree stands.
set stagger_gate [find_inst $clock_ctrl/stagger/test_gate/gate]
[$stagger_gate findITerm CLK] disconnect

# Build the tree
# The kit's Liberty limits fanout to 8, clock nets included, so clusters hold
# at most 8 sinks. Non-default rules are left off, since repair after the
# tree fails on them (ODB-0445).
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -no_obstruction_aware \
  -repair_clock_nets

# Split clock buffers over the fanout limit
# The top levels of a tree can take more than 8 loads. Each such buffer gets
# twins on the same input, and its loads are shared out by position.
set split_count 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
puts "checking fanout of [llength $clock_nets] clock nets"
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center_of [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set buffer [$driver getInst]
  set feed [[$buffer findITerm A] getNet]
  set loads [lsort -integer -index 1 $loads]
  set parts [expr {([llength $loads] + 7) / 8}]
  for {set part 1} {$part < $parts} {incr part} {
    incr split_count
    set twin [odb::dbInst_create $block [$buffer getMaster] "clkbuf_split_$split_count"]
    set twin_net [odb::dbNet_create $block "clknet_split_$split_count"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $feed
    [$twin findITerm X] connect $twin_net
    set members [lrange $loads [expr {$part * [llength $loads] / $parts}] \
      [expr {($part + 1) * [llength $loads] / $parts - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $twin_net
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    move_to $twin [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  }
}
puts "split $split_count clock buffers over the fanout limit"

# Split wide register leaves
# The tree builder left some leaf nets of the small gated trees spread over
# registers beside distant macros (an MBIST leaf spanned 679 um, 0.86 ns of
# slew at slow after global routing). A leaf whose registers span more than
# 250 um is halved along its longer side until no part spans more than that,
# and each part but the first gets a twin of the leaf buffer on the same
# input, placed among its registers.
set wide_count 0
set wide_limit [expr {250 * $dbu}]

# Feed a far or crowded twin one level up
# An MBIST part of one register lay 576 um from its feed's driver, and that
# wire took 0.38 ns at slow (run 18), so the register came last in the tree by
# 0.23 ns. Twins on full feeds gave two region roots 10 and 11 loads against
# the fanout limit of 8. A twin more than 250 um from the feed's driver, or on a
# feed that already has 8 loads, hangs on the driver's own input net instead,
# if that net has a load to spare and, for a far twin, its driver is nearer.
proc twin_feed {feed x y} {
  global wide_limit
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL"} {
    return $feed
  }
  lassign [center_of [$driver getInst]] driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  set full [expr {[llength [$feed getITerms]] > 8}]
  if {$distance <= $wide_limit && !$full} {
    return $feed
  }
  set input [[$driver getInst] findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set upper [$input getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver ne "NULL" && [llength [$upper getITerms]] <= 8} {
      lassign [center_of [$upper_driver getInst]] upper_x upper_y
      if {$full || abs($upper_x - $x) + abs($upper_y - $y) < $distance} {
        incr ::twin_feeds_raised
        return $upper
      }
    }
  }
  if {$full} {
    puts "warning: clock net [$feed getName] goes over 8 loads"
  }
  return $feed
}
set twin_feeds_raised 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center_of [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
      if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
  }
  if {$registers == 0 || [llength $loads] < 2} {
    continue
  }
  set pending [list $loads]
  set parts {}
  while {[llength $pending] > 0} {
    set members [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $wide_limit || [llength $members] < 2} {
      lappend parts $members
      continue
    }
    set members [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $members] / 2}]
    lappend pending [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]
  }
  if {[llength $parts] < 2} {
    continue
  }
  set buffer [$driver getInst]
  set feed [[$buffer findITerm A] getNet]
  set first 1
  foreach members $parts {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set middle_x [expr {$sum_x / [llength $members]}]
    set middle_y [expr {$sum_y / [llength $members]}]
    if {$first} {
      move_to $buffer $middle_x $middle_y
      set first 0
      continue
    }
    incr wide_count
    set twin [odb::dbInst_create $block [$buffer getMaster] "clkbuf_wide_$wide_count"]
    set twin_net [odb::dbNet_create $block "clknet_wide_$wide_count"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [twin_feed $feed $middle_x $middle_y]
    [$twin findITerm X] connect $twin_net
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $twin_net
    }
    move_to $twin $middle_x $middle_y
  }
}
puts "split wide leaves with $wide_count twin buffers, $twin_feeds_raised fed one level up"

# Move registers off branch nets
# The tree builder hung a register on a net that drives leaf buffers, one
# buffer ahead of its neighbours and 0.12 ns before the rest of the core at
# slow (run 18). Each such register moves to the nearest leaf on that net
# with a load to spare.
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]}]
}
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend registers $iterm
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        lappend leaves $inst
      }
    }
  }
  if {[llength $registers] == 0 || [llength $leaves] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [center_of [$iterm getInst]] x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm X] getNet]
      if {[llength [$leaf_net getITerms]] > 8} {
        continue
      }
      lassign [center_of $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf_net
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved_registers
    }
  }
}
puts "moved $moved_registers registers from branch nets to leaves"

# Build the group trunks
# The tree builder reached the far regions of a group through branch points
# away from the way, with 1 to 1.9 mm wires, up to 0.5 ns late at slow, and
# every other branch was then delayed to match. Each branch buffer, large gate
# and test mux is therefore fed by a leg of its own: from the group mux through
# a fan buffer to a leg driver beside the mux, then a buf_16 every 500 um on
# the line to the load. The tree builder's group tree keeps the other sinks,
# and its buffers left without loads are removed with their dummy loads.
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set busy 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
          set busy 1
          break
        }
      }
      if {!$busy} {
        lappend idle $inst
      }
    }
    if {[llength $idle] == 0} {
      return $removed
    }
    foreach inst $idle {
      set net [[$inst findITerm X] getNet]
      set dummies {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend dummies [$iterm getInst]
        }
      }
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

proc build_trunk {group loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set mux [find_inst "u_core/u_clock_ctrl/group\\\[$group\\\].mux/mux"]
  lassign [center_of $mux] mux_x mux_y

  # Take the legs' loads off the group tree, in order of direction
  set legs {}
  foreach inst [$block getInsts] {
    if {[string match clkbranch_g${group}_* [$inst getName]]} {
      lappend legs [$inst findITerm A]
    }
  }
  lappend legs {*}$loads
  set legs [lmap iterm $legs {
    lassign [center_of [$iterm getInst]] x y
    list $iterm $x $y [expr {atan2($y - $mux_y, $x - $mux_x)}]
  }]
  set legs [lsort -real -index 3 $legs]
  foreach leg $legs {
    [lindex $leg 0] disconnect
  }

  # Fans beside the mux
  set fans [expr {([llength $legs] + 7) / 8}]
  set index 0
  set repeaters 0
  for {set fan 0} {$fan < $fans} {incr fan} {
    set first [expr {$fan * [llength $legs] / $fans}]
    set last [expr {($fan + 1) * [llength $legs] / $fans - 1}]
    set fan_legs [lrange $legs $first $last]

    # Move the fan toward its legs
    # With every leg driver at the mux, 51 clock nets left one spot below the
    # bank array, among the crossbar wires, and the global router detoured
    # legs of 400 um over 1 mm or more. Each fan stands up to 150 um out from
    # the mux, in the mean direction of its legs, so that the legs leave
    # from several points.
    set sum_x 0.0
    set sum_y 0.0
    set shortest 1e18
    foreach leg $fan_legs {
      lassign $leg iterm to_x to_y
      set sum_x [expr {$sum_x + $to_x - $mux_x}]
      set sum_y [expr {$sum_y + $to_y - $mux_y}]
      set shortest [expr {min($shortest, abs($to_x - $mux_x) + abs($to_y - $mux_y))}]
    }
    set length [expr {max(hypot($sum_x, $sum_y), 1.0)}]
    set reach [expr {min(150.0 * $dbu, 0.5 * $shortest)}]
    set fan_x [expr {round($mux_x + $reach * $sum_x / $length)}]
    set fan_y [expr {round($mux_y + $reach * $sum_y / $length)}]
    set fan_inst [odb::dbInst_create $block $master clktrunk_g${group}_fan$fan]
    set fan_net [odb::dbNet_create $block clktrunk_net_g${group}_fan$fan]
    $fan_net setSigType CLOCK
    [$fan_inst findITerm A] connect [[$mux findITerm X] getNet]
    [$fan_inst findITerm X] connect $fan_net
    move_to $fan_inst $fan_x $fan_y

    # Lay each leg from its driver beside the fan to its load
    foreach leg $fan_legs {
      lassign $leg iterm to_x to_y
      set count [expr {int((abs($to_x - $fan_x) + abs($to_y - $fan_y)) / (500.0 * $dbu))}]
      set net $fan_net
      for {set step 0} {$step <= $count} {incr step} {
        set fraction [expr {double($step) / ($count + 1)}]
        set buffer [odb::dbInst_create $block $master clktrunk_g${group}_leg${index}_$step]
        set next [odb::dbNet_create $block clktrunk_net_g${group}_leg${index}_$step]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        move_to $buffer [expr {round($fan_x + $fraction * ($to_x - $fan_x))}] \
          [expr {round($fan_y + $fraction * ($to_y - $fan_y))}]
        set net $next
      }
      $iterm connect $net
      incr repeaters $count
      incr index
    }
  }
  puts "G$group trunk: $index legs on $fans fans, $repeaters repeaters"
}

foreach group {0 1 2 3} {
  build_trunk $group [expr {[dict exists $trunk_loads $group] ? [dict get $trunk_loads $group] : {}}]
}
puts "removed [remove_idle_buffers] tree buffers left without loads"
connect_supplies
detailed_placement

# Put the tree roots beside their muxes
# The tree builder places each tree's first buffer at the middle of its sinks,
# so the root mux would drive the whole corridor (0.3 pF and 1 ns of slew at
# global route) and a group mux the way to its group. The first buffers are
# moved beside the muxes, which are held in place, and drive those wires
# themselves. Buffering them again (repair_clock_nets at 400 um) also split
# wires inside the branches and spread G3 regions by up to 0.9 ns.
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {/u_clock_ctrl/(root_mux|group\[[0-3]\]\.mux)/mux$} $name]} {
    continue
  }
  lassign [center_of $inst] mux_x mux_y
  set step 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      incr step
      move_to $load $mux_x [expr {$mux_y - $step * $row_height}]
    }
  }
}
detailed_placement

# Repeat the long legs of the group roots
# A moved group root drives each of its loads over the whole way, up to 1.3 mm
# for G0, which gave 0.64 ns of slew at slow and 0.34 ns in the next buffer.
# Slew grows with the square of the length, so each leg longer than 500 um gets
# a buf_16 every 500 um on the line to its load. Only these legs are repeated,
# since repeating every clock net spread the G3 regions (see above).
set repeat_count 0
foreach group {0 1 2 3} {
  set mux [find_inst "$clock_ctrl/group\\\[$group\\\].mux/mux"]
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    set root [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$root getMaster] getName]]} {
      continue
    }
    lassign [center_of $root] from_x from_y
    set legs {}
    foreach load [[[$root findITerm X] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend legs [list [$load getInst] [$load getMTerm]]
      }
    }
    foreach leg $legs {
      lassign $leg load_inst load_mterm
      lassign [center_of $load_inst] to_x to_y
      set count [expr {int((abs($to_x - $from_x) + abs($to_y - $from_y)) / (500.0 * $dbu))}]
      set load_pins [get_pins -of_objects [get_cells [$load_inst getName]] -filter "lib_pin_name == [$load_mterm getName]"]
      for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($count + 1)}]
        incr repeat_count
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load_pins \
          -location [list [expr {($from_x + $fraction * ($to_x - $from_x)) / double($dbu)}] \
            [expr {($from_y + $fraction * ($to_y - $from_y)) / double($dbu)}]] \
          -buffer_name clkrepeat_$repeat_count -net_name clkrepeat_net_$repeat_count
        set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load_pins] \
          -filter "direction == output"]]
        set load_pins [get_pins -of_objects $repeater -filter "lib_pin_name == A"]
      }
    }
  }
}
puts "inserted $repeat_count repeaters on the group root legs"
detailed_placement

# Hang the SRAM clock pins on the register tree
# Each macro gets a leaf buffer of its own, a twin of the leaf that clocks the
# nearest register of the same clock, fed from that leaf's input. The macro is
# then clocked with its output registers, and no leaf goes over 8 loads.
# The macros are taken in the order of their names. Sorted as database
# handles, whose text is a memory address, they came in another order in each
# process, so the twins took other names and detailed routing parted between
# two runs of one commit (run 37).
set twin_count 0
set sram_insts [dict create]
foreach entry $sram_clocks {
  dict set sram_insts [[lindex $entry 0] getName] [lindex $entry 0]
}
foreach sram_name [lsort [dict keys $sram_insts]] {
  set inst [dict get $sram_insts $sram_name]
  set pins [lsearch -all -inline -index 0 $sram_clocks $inst]
  regexp {clk_g\\?\[([0-3])\\?\]} [[lindex $pins 0 2] getName] -> sram_group
  lassign [center_of $inst] macro_x macro_y
  set clock_pin [$inst findITerm [lindex $pins 0 1]]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Nearest register on a leaf of this clock
  set best NULL
  set best_distance 1e18
  foreach candidate [$block getInsts] {
    set name [string map {\\ ""} [$candidate getName]]
    if {![string match sg13g2_sdf* [[$candidate getMaster] getName]] ||
        [dict get $::chain_groups $name] ne "G$sram_group"} {
      continue
    }
    lassign [center_of $candidate] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set leaf [[[$candidate findITerm CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[[$leaf getInst] getMaster] getName]]} {
      continue
    }
    set clocks [get_property [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"] clocks]
    if {"core_clk" ni [lmap clock $clocks {get_name $clock}]} {
      continue
    }
    set best $candidate
    set best_distance $distance
  }
  set leaf [[[[$best findITerm CLK] getNet] getFirstOutput] getInst]
  set feed [[$leaf findITerm A] getNet]

  incr twin_count
  set twin [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_$twin_count"]
  set twin_net [odb::dbNet_create $block "clknet_sram_$twin_count"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [twin_feed $feed $pin_x $pin_y]
  [$twin findITerm X] connect $twin_net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 1]] connect $twin_net
  }
  move_to $twin $pin_x [expr {$pin_y > $macro_y ? $pin_y + 2 * $row_height : $pin_y - 2 * $row_height}]
  puts "[string map {\\ ""} [$inst getName]]: clocked beside [string map {\\ ""} [$best getName]]"
}

# Feed the stagger line from the group muxes' own input
[$stagger_gate findITerm CLK] connect \
  [[[find_inst "$clock_ctrl/group\\\[0\\\].mux/mux"] findITerm A0] getNet]

connect_supplies
detailed_placement


source flow/clock_branches.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [measure_branches]
report_branches "built tree" $means

# Count clock nets over the fanout limit
set crowded 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 9} {
    incr crowded
    puts "warning: clock net [$net getName] has [expr {[llength [$net getITerms]] - 1}] loads"
  }
}
puts "clock nets over 8 loads: $crowded"

# Balance the branches
# Every branch is brought up to the latest branch's mean by buffers in front
# of its root. Buffers, unlike delay cells, track the tree over the corners.
# The first round takes a low estimate of a buffer's delay. The second aims
# at the latest branch as it then stands, and leaves branches within 0.08 ns
# of it alone. A buffer added in the second round lands inside a chain, so it
# is counted at the mean delay of a chain buffer driving another. The mean
# shift of a branch's first buffers is no measure of that: the first buffer
# also unloads the branch's driver, and behind a clock gate it added only
# 0.05 ns, which sent the second round 0.4 ns past the target. Neither round
# takes a branch's latest register past the latest register of the tree, so
# that a wide branch cannot raise the insertion delay.
set delay_count 0
foreach round {1 2} {
  set target [tcl::mathfunc::max {*}[lmap {root entry} $means {lindex $entry 0}]]
  set latest [tcl::mathfunc::max {*}[lmap {root entry} $means {lindex $entry 2}]]
  set step 0.16
  if {$round == 2} {
    set chain_delays {}
    foreach inst [$block getInsts] {
      if {![string match clkdelay_* [$inst getName]]} {
        continue
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match clkdelay_* [[$driver getInst] getName]]} {
        lappend chain_delays [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] -
          [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      }
    }
    set step [expr {[llength $chain_delays] ? [tcl::mathop::+ {*}$chain_delays] / [llength $chain_delays] : 0.13}]
    puts [format "chain buffer delay %.3f ns over %d buffers" $step [llength $chain_delays]]
  }
  dict for {root entry} $means {
    set missing [expr {$target - [lindex $entry 0]}]
    if {$round == 2 && $missing < 0.08} {
      continue
    }
    if {$round == 1} {
      set count [expr {int(floor($missing / $step))}]
    } else {
      set count [expr {int(round($missing / $step))}]
    }
    set count [expr {min($count, int(floor(($latest - [lindex $entry 2]) / $step)))}]
    set root_inst [$block findInst $root]
    lassign [$root_inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      incr delay_count
      insert_buffer -buffer_cell sg13g2_buf_4 \
        -load_pins [get_pins -of_objects [get_cells [$root_inst getName]] -filter "lib_pin_name == A"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkdelay_$delay_count -net_name clkdelay_net_$delay_count
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set means [measure_branches]
  report_branches "balancing round $round" $means
}
puts "inserted $delay_count delay buffers"

# Balance the test-mode branches
# In test modes the image clock tree hangs from G3 and the video divider tree
# from G0, through the second input of their muxes. Each tree's own delay is
# read in func mode from its mux input to its registers, and buffers in front
# of the mux's test input bring the tree to the mean of the core registers.
set weighted 0.0
set registers 0
dict for {root entry} $means {
  set weighted [expr {$weighted + [lindex $entry 0] * [lindex $entry 3]}]
  incr registers [lindex $entry 3]
}
set core_mean [expr {$weighted / $registers}]
foreach {mux clock} {img_mux img_clk vid_div_mux vid_div} {
  set input [get_pins $clock_ctrl/$mux/mux/A0]
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set tree_delay [expr {$sum / $count - [get_property $input arrival_max_rise]}]
  set test_arrival [expr {[get_property [get_pins $clock_ctrl/$mux/mux/A1] arrival_max_rise] + $tree_delay}]
  set count [expr {int(round(($core_mean - $test_arrival) / 0.12))}]
  puts [format "%s: test-mode mean %.3f ns against %.3f ns, %d buffers" $mux $test_arrival $core_mean [expr {max($count, 0)}]]
  lassign [[find_inst $clock_ctrl/$mux/mux] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr delay_count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $clock_ctrl/$mux/mux/A1] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkdelay_$delay_count -net_name clkdelay_net_$delay_count
  }
}
detailed_placement

# Time with the built tree
# The SDC counts port budgets from the registers' mean clock arrival once
# the tree is built, so it is read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_timing_state {title} {
  puts "$title"
  foreach corner {slow fast} {
    puts [format "  %-4s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
report_timing_state "after the tree"

# Repair setup at both corners
# Setup repair sizes and clones only, as in placement. Hold is repaired one
# corner at a time afterwards, with 0.1 ns of margin, since a smaller one was
# used up by extraction at sign-off.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -max_utilization 75 \
  -sequence "unbuffer,sizeup,swap,clone"
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Report the repaired tree
estimate_parasitics -placement
report_timing_state "after setup repair"
report_branches "after setup repair" [measure_branches]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -clock core_clk -digits 3
report_checks -corner slow -path_delay max -group_path_count 10 -digits 3 -fields {fanout} \
  > $reports_dir/cts_setup_both.rpt

save_stage 4_1_tree
