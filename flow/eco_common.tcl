# Margins and steps shared by the ECO sessions

# Margins
# The hold margin covers what moved between two runs of one commit after
# detailed routing: 0.09 ns at a bank's data input at slow, where the SRAM's
# hold time is near 1 ns (derived in the specification, Timing repair). Setup
# is repaired to 0.3 ns on predicted wires, and the closing session repairs
# what its extraction shows below 0.1 ns.
set hold_margin 0.10
set setup_margin 0.3
set close_setup_margin 0.1
set delay_cell sg13g2_dlygate4sd3_1

# Diodes beside the pins of the hardened blocks
# A buffer or delay cell put in front of a block's pin starts a new net, so
# every session adds the diodes that its changes leave missing before it
# legalizes, and routes their nets with the rest.
source flow/diodes.tcl

# Output pads whose board load lies above their Liberty limits
# The sign-off configuration lists the same pins with the reason.
set listed_pad_pins {pad_img_ready/pad pad_vid_clk/pad pad_vid_lv_*/pad pad_vid_data_*/pad
  pad_spi_miso/pad pad_irq/pad}

# Read one corner's libraries
proc read_corner_libraries {corner} {
  lassign [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  } $corner] stdcell io suffix
  read_liberty -corner $corner $::platform_dir/lib/$stdcell.lib
  read_liberty -corner $corner $::platform_dir/lib/$io.lib
  foreach sram $::srams {
    read_liberty -corner $corner $::sram_dir/lib/${sram}_$suffix.lib
  }
}

# Find the pin in front of which a hold endpoint takes its delay
# An output's hold is checked at the port, and the pad's own input pin is the
# last cell pin on the path.
proc eco_hold_pin {pin} {
  if {[sta::sta_to_db_pin $pin] ne "NULL"} {
    return $pin
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach pad_iterm [[$bterm getNet] getITerms] {
    set pad_pin [get_pins -quiet [[$pad_iterm getInst] getName]/c2p]
    if {$pad_pin ne ""} {
      return $pad_pin
    }
  }
  return ""
}

# Note where every cell stands and the pins of every net
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc eco_note_layout {} {
  set ::eco_placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::eco_connected [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set ::eco_connected [$net getName] [eco_net_pins $net]
  }
}

proc eco_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::eco_placed $name] &&
    [dict get $::eco_placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Legalize the new and resized cells only
proc eco_legalize {} {
  place_block_diodes eco_close_pin_diode
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  report_block_diodes "diodes after closing repair"
}

# List the nets whose pins were added, moved or resized
proc eco_changed_nets {} {
  set changed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco_connected $name] || [dict get $::eco_connected $name] ne [eco_net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_unchanged $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  return $changed
}

# Find a place two rows off a bank's edge
proc eco_beside_bank {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set box [$inst getBBox]
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - 2 * $row_height}]
  } else {
    set y [expr {[$box yMax] + 2 * $row_height}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Find the next stronger size of a cell
proc eco_stronger_cell {cell} {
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

# Put delay cells in front of one pin
proc eco_delay_pin {pin cells prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set index 0} {$index < $cells} {incr index} {
    incr ::eco_delay_count
    insert_buffer -buffer_cell $::delay_cell -load_pins $pin -location $location \
      -buffer_name ${prefix}_$::eco_delay_count -net_name ${prefix}_net_$::eco_delay_count
  }
}
set eco_delay_count 0

# Route the changed nets again
# Every other net keeps its wires. A global route that overflows is repeated
# with half the layer reserve and then none, and the detailed router must end
# with no violations and every signal net wired.
proc eco_route_changed {title} {
  set changed [eco_changed_nets]
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$title: [dict size $changed] nets to route again"

  set routed 0
  foreach share {1.0 0.5 0.0} {
    foreach {layer adjustment} {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.05} {
      set_global_routing_layer_adjustment $layer [expr {$adjustment * $share}]
    }
    if {![catch {global_route -congestion_iterations 50 -verbose} message]} {
      set routed 1
      break
    }
    puts "$title: global route with [expr {$share * 100}]% of the layer reserve left overflow ($message)"
  }
  if {!$routed} {
    error "$title: global route left overflow with no layer reserve"
  }
  connect_supplies
  detailed_route -output_drc $::reports_dir/eco_close_drc.rpt -save_guide_updates -verbose 1
  puts "$title: router violations [detailed_route_num_drvs]"
  for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    connect_supplies
    detailed_route -output_drc $::reports_dir/eco_close_drc.rpt -save_guide_updates -verbose 1
    puts "$title: antenna round $round, router violations [detailed_route_num_drvs]"
  }
  check_antennas -report_file $::reports_dir/eco_close_antenna.rpt
  if {[detailed_route_num_drvs] > 0} {
    error "$title: the detailed router left [detailed_route_num_drvs] violations"
  }

  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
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
