# Steps shared by the release 1.1 ECO sessions

package require json

# Name a netlist cell as the database does
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_filler {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

# Collect the fill cells of each row
# Every site of the start database holds a cell, so a stretch of fill cells
# is where a new cell may go. Sites that a removed fill cell leaves empty stay
# free for the next new cell, and finish fills what is left.
proc note_free_sites {} {
  set block [ord::get_db_block]
  set ::row_orient [dict create]
  foreach row [$block getRows] {
    dict set ::row_orient [[$row getBBox] yMin] [$row getOrient]
    set ::site_width [[$row getSite] getWidth]
  }
  set ::fillers [dict create]
  set intervals [dict create]
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    dict lappend ::fillers $y [list [$box xMin] [$box xMax] $inst]
    dict lappend intervals $y [list [$box xMin] [$box xMax]]
  }
  set ::free_runs [dict create]
  dict for {y list} $intervals {
    set runs {}
    foreach interval [lsort -integer -index 0 $list] {
      lassign $interval x0 x1
      if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    dict set ::free_runs $y $runs
  }
  set ::removed_fillers {}
  set ::footprints [dict create]
  puts "ECO: [dict size $::free_runs] rows with fill cells"
}

# Put a cell on the nearest free sites
# The fill cells under it are removed and listed, and no other cell moves.
proc place_on_free_sites {inst tx ty} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best ""
  set best_cost ""
  foreach y [lsort -command [list compare_distance $ty] [dict keys $::free_runs]] {
    set row_cost [expr {abs($y + $height / 2 - $ty)}]
    if {$best_cost ne "" && $row_cost >= $best_cost} {
      break
    }
    foreach run [dict get $::free_runs $y] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set x [expr {$x0 + round(($tx - $width / 2 - $x0) / double($::site_width)) * $::site_width}]
      set x [expr {min(max($x, $x0), $x1 - $width)}]
      set cost [expr {abs($x + $width / 2 - $tx) + $row_cost}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free sites for [$inst getName]"
  }
  lassign $best x y

  # Remove the fill cells under it
  set kept {}
  foreach filler [dict get $::fillers $y] {
    lassign $filler f0 f1 filler_inst
    if {$f0 < $x + $width && $f1 > $x} {
      lappend ::removed_fillers [$filler_inst getName]
      odb::dbInst_destroy $filler_inst
    } else {
      lappend kept $filler
    }
  }
  dict set ::fillers $y $kept

  # Take its sites out of the free runs
  set runs {}
  foreach run [dict get $::free_runs $y] {
    lassign $run x0 x1
    if {$x0 < $x + $width && $x1 > $x} {
      if {$x0 < $x} {
        lappend runs [list $x0 $x]
      }
      if {$x1 > $x + $width} {
        lappend runs [list [expr {$x + $width}] $x1]
      }
    } else {
      lappend runs $run
    }
  }
  dict set ::free_runs $y $runs

  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::footprints [$inst getName] [list $y $x [expr {$x + $width}] [$master getName]]
  return [expr {$best_cost / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc compare_distance {target a b} {
  return [expr {abs($a - $target) < abs($b - $target) ? -1 : (abs($a - $target) > abs($b - $target) ? 1 : 0)}]
}

# Give sites back
proc free_sites {y x0 x1} {
  set runs [dict get $::free_runs $y]
  lappend runs [list $x0 $x1]
  set merged {}
  foreach run [lsort -integer -index 0 $runs] {
    lassign $run r0 r1
    if {[llength $merged] > 0 && [lindex $merged end 1] >= $r0} {
      lset merged end 1 [expr {max([lindex $merged end 1], $r1)}]
    } else {
      lappend merged $run
    }
  }
  dict set ::free_runs $y $merged
}

# Place the new, resized and moved cells on free sites
# A cell of the start that changed gives its old sites back first. A cell
# placed here once keeps its sites unless it is resized again.
proc legalize_changed {} {
  if {![info exists ::free_runs]} {
    note_free_sites
  }
  set db [ord::get_db]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $::footprints $name]} {
      lassign [dict get $::footprints $name] y x0 x1 placed_master
      if {$placed_master eq $master} {
        continue
      }
      free_sites $y $x0 $x1
    } elseif {[eco_unchanged $inst]} {
      continue
    } elseif {[dict exists $::eco_placed $name]} {
      lassign [dict get $::eco_placed $name] location old_master
      lassign $location x y
      free_sites $y $x [expr {$x + [[$db findMaster $old_master] getWidth]}]
    }
    lappend changed $inst
  }
  foreach inst $changed {
    set box [$inst getBBox]
    place_on_free_sites $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $changed
}

# Write the names of the removed fill cells
proc write_removed_fillers {path} {
  set file [open $path a]
  foreach name $::removed_fillers {
    puts $file $name
  }
  close $file
  puts "ECO: [llength $::removed_fillers] fill cells removed under new cells, listed in $path"
  set ::removed_fillers {}
}

# Read and extend the list of changed nets
proc changed_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set file [open $::results_dir/eco1_nets.txt]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  close $file
  return $nets
}

proc add_changed_nets {insts} {
  set nets [changed_nets]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set file [open $::results_dir/eco1_nets.txt w]
  foreach name [lsort [dict keys $nets]] {
    puts $file $name
  }
  close $file
  return $nets
}

# Take the wires off the changed nets
proc unroute_changed {} {
  set nets [changed_nets]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $nets] changed nets to route"
}

# Route globally, giving up layer reserve before any overflow
proc global_route_changed {} {
  foreach share {1.0 0.5 0.0} {
    foreach {layer adjustment} {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.05} {
      set_global_routing_layer_adjustment $layer [expr {$adjustment * $share}]
    }
    if {![catch {global_route -congestion_iterations 50 -verbose} message]} {
      return
    }
    puts "ECO: global route with [expr {$share * 100}]% of the layer reserve left overflow ($message)"
  }
  error "ECO: global route left overflow with no layer reserve"
}

# Predict the changed nets' parasitics at one corner
# The start's extraction stands for every other net. The changed nets'
# estimates from the global route are appended to it, with resistance from
# kilohms to ohms, and replace their old wires; the copy is then scaled as
# sign-off scales the corner (1.12 at slow, 0.88 at fast).
proc predict_parasitics {corner start_spef} {
  set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
  estimate_parasitics -global_routing -spef_file $::results_dir/eco1_estimate.spef
  set estimate [lindex [glob $::results_dir/eco1_estimate*.spef] 0]
  set merged $::results_dir/eco1_predicted_$corner.spef
  set out [open $merged w]
  set in [open $start_spef r]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit suffix]} {
      set line "*C_UNIT [expr {$unit * $scale}] $suffix"
    }
    puts $out $line
  }
  close $in
  puts $out ""
  set in [open $estimate r]
  set section header
  set count 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set section net
      incr count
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

  # Leave the repair commands their placement estimates
  # They build trees from the global route for every net otherwise, and stop
  # on old nets that have no global route of their own (RSZ-0074).
  estimate_parasitics -placement
  read_spef -corner $corner $merged
  puts "ECO: $count nets estimated from the global route at $corner"
}

# Route nets in detail, with diodes where their antennas need them
# repair_antennas legalizes its diodes with the detailed placer, which finds
# no room among the fill cells, so each pin over its antenna ratio gets a
# diode on the free sites beside it and only its net is routed again. The
# router must end with no violations and every signal net wired.
proc route_nets {nets title} {
  set block [ord::get_db_block]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$title: [dict size $nets] nets to route"
  global_route_changed
  connect_supplies
  detailed_route -output_drc $::reports_dir/eco1_route_drc.rpt -save_guide_updates -verbose 1
  puts "$title: router violations [detailed_route_num_drvs]"

  for {set round 1} {$round <= 2} {incr round} {
    set report $::reports_dir/eco1_antenna_$round.rpt
    check_antennas -report_file $report
    set file [open $report]
    set violations [dict create]
    foreach line [split [read $file] \n] {
      if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
        set pin_name ""
      } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> pin_name]} {
      } elseif {[string match *(VIOLATED)* $line] && $pin_name ne ""} {
        dict set violations $pin_name $net_name
      }
    }
    close $file
    if {[dict size $violations] == 0} {
      break
    }
    set diodes {}
    dict for {pin_name net_name} $violations {
      regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm
      set iterm [[$block findInst $inst_name] findITerm $mterm]
      lassign [$iterm getAvgXY] found x y
      set number 1
      while {[$block findInst eco1_diode_$number] ne "NULL"} {
        incr number
      }
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco1_diode_$number]
      [$diode findITerm A] connect [$block findNet $net_name]
      place_on_free_sites $diode $x $y
      lappend diodes $diode
    }
    write_removed_fillers $::results_dir/eco1_fillers.txt
    add_changed_nets $diodes
    connect_supplies
    foreach net_name [lsort -unique [dict values $violations]] {
      set wire [[$block findNet $net_name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route_changed
    detailed_route -output_drc $::reports_dir/eco1_route_drc.rpt -save_guide_updates -verbose 1
    puts "$title: antenna round $round, [llength $diodes] diodes, router violations [detailed_route_num_drvs]"
  }
  check_antennas -report_file $::reports_dir/eco1_antenna.rpt
  if {[detailed_route_num_drvs] > 0} {
    error "$title: the detailed router left [detailed_route_num_drvs] violations"
  }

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
    error "$title: [llength $open_nets] nets have no wires, first [lrange $open_nets 0 4]"
  }
  puts "$title: every signal net has wires"
}
