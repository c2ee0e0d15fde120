# Functional ECO: changed cones into the routed database

source flow/common.tcl
source eco/common.tcl
set start_odb $::env(ECO_START)
set plan_file $::env(ECO_PLAN)

read_db $start_odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set file [open $plan_file]
set plan [json::json2dict [read $file]]
close $file
file delete $results_dir/eco1_removed.txt $results_dir/eco1_added.txt $results_dir/eco1_fillers.txt

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: $name is not in the start database"
  }
  return $inst
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# Nets that carry one signal through buffers
# The library's fanout limit of 8 counts the loads, and a net with room for
# one more is preferred.
# A signal's buffer tree and the delay cells on it carry the same value. The
# net already at a changed pin is kept where it carries the signal, so that
# the delay in front of the pin stays, and otherwise the buffered net whose
# driver is nearest the pin is taken.
proc signal_nets {net} {
  set nets [list $net]
  set kinds [dict create $net buffer]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $kinds [$output getNet]]} {
          set kind [expr {[string match sg13g2_buf* $master] && [dict get $kinds $current] eq "buffer" ? "buffer" : "delay"}]
          dict set kinds [$output getNet] $kind
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $kinds
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_location $iterm]
    }
  }
  return ""
}

proc source_net {source anchor_iterm} {
  if {[dict exists $source new]} {
    return [dict get $::new_nets [dict get $source new]]
  }
  set reference [dict get $source old]
  if {![dict exists $reference cell]} {
    error "ECO: a source other than a cell pin is not supported ($reference)"
  }
  set iterm [[find_inst [dict get $reference cell]] findITerm [dict get $reference pin]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO: [dict get $reference cell]/[dict get $reference pin] drives no net"
  }
  set kinds [signal_nets $net]
  set current [$anchor_iterm getNet]
  if {$current ne "NULL" && [dict exists $kinds $current]} {
    return $current
  }
  lassign [pin_location $anchor_iterm] ax ay
  set best $net
  set best_distance ""
  dict for {candidate kind} $kinds {
    if {$kind ne "buffer" || [llength [$candidate getITerms]] > $::max_fanout} {
      continue
    }
    set location [driver_location $candidate]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Create the copied cells and their output nets
# Each takes eco1_ before its synthesis name, so that the names are new.
set max_fanout 8
set new_nets [dict create]
set new_insts [dict create]
set cell_anchors [dict create]
set touched {}
foreach cell [dict get $plan cells] {
  set name [dict get $cell name]
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "ECO: no cell [dict get $cell type]"
  }
  regexp {^(.*)/([^/]+)$} $name -> scope base
  set inst_name [db_name $scope/eco1$base]
  set inst [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block [db_name $scope/eco1_net$base]]
  [$inst findITerm [dict get $cell output]] connect $net
  dict set new_nets $name $net
  dict set new_insts $name $inst
  dict set cell_anchors $name [dict get $cell anchors]
  lappend touched [$net getName]
}
puts "ECO: [dict size $new_insts] cells created"

# Connect the copied cells' inputs
# A cell serving several pins is anchored at the first of them.
proc anchor_iterm {anchor} {
  regexp {^(.*)/([^/]+)$} $anchor -> cell pin
  return [[find_inst $cell] findITerm $pin]
}
foreach cell [dict get $plan cells] {
  set inst [dict get $new_insts [dict get $cell name]]
  set anchor [anchor_iterm [lindex [dict get $cell anchors] 0]]
  dict for {pin source} [dict get $cell inputs] {
    set net [source_net $source $anchor]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
  }
}

# Reconnect the changed pins
set dropped {}
set added_loads {}
foreach connection [dict get $plan connections] {
  set iterm [[find_inst [dict get $connection cell]] findITerm [dict get $connection pin]]
  set net [source_net [dict get $connection source] $iterm]
  set old [$iterm getNet]
  if {$old eq $net} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
  lappend touched [$net getName]
  lappend added_loads "[$iterm getInst] [[$iterm getMTerm] getName]"
  if {$old ne "NULL"} {
    lappend dropped $old
    lappend touched [$old getName]
  }
}
puts "ECO: [llength [dict get $plan connections]] pins reconnected"

# Remove the logic left without loads
# A cell goes when none of its outputs reaches a pin or a port, upstream
# first, and its nets go with it. Registers, memories, pads and the cells that
# the RTL instantiates are never removed.
set removed {}
set pending [dict values [dict create {*}[concat {*}[lmap net $dropped {list [$net getName] $net}]]]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[$driver isDoNotTouch] || ![regexp {^sg13g2_(buf|inv|dlygate|and|or|nand|nor|xor|xnor|a2|o2|mux)} $master]} {
    continue
  }
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend pending {*}$inputs
}
set file [open $results_dir/eco1_removed.txt w]
foreach entry $removed {
  puts $file "swept [lindex $entry 0] [lindex $entry 1]"
}
close $file
puts "ECO: [llength $removed] cells without loads removed"

# Place the new cells among the pins they connect
# Each new cell starts at the mean of the changed pins that it serves and
# moves to the mean of the nets around it, ten times over, so that a chain of
# new cells spreads along its way between old pins rather than leaving the
# longest wire to a weak old driver.
set position [dict create]
dict for {name inst} $new_insts {
  set sx 0
  set sy 0
  set anchors [dict get $cell_anchors $name]
  foreach anchor $anchors {
    lassign [pin_location [anchor_iterm $anchor]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  dict set position $inst [list [expr {$sx / [llength $anchors]}] [expr {$sy / [llength $anchors]}]]
}
for {set pass 0} {$pass < 10} {incr pass} {
  dict for {inst location} $position {
    set sx 0
    set sy 0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set nx 0
      set ny 0
      set pins 0
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $position $other_inst]} {
          lassign [dict get $position $other_inst] x y
        } else {
          lassign [pin_location $other] x y
        }
        set nx [expr {$nx + $x}]
        set ny [expr {$ny + $y}]
        incr pins
      }
      if {$pins > 0} {
        set sx [expr {$sx + $nx / double($pins)}]
        set sy [expr {$sy + $ny / double($pins)}]
        incr nets
      }
    }
    if {$nets > 0} {
      dict set position $inst [list [expr {$sx / $nets}] [expr {$sy / $nets}]]
    }
  }
}
note_free_sites
dict for {inst location} $position {
  lassign $location x y
  set distance [place_on_free_sites $inst [expr {int($x)}] [expr {int($y)}]]
  puts [format "ECO: %s placed %.1f um from its target" [$inst getName] $distance]
}
write_removed_fillers $results_dir/eco1_fillers.txt
set file [open $results_dir/eco1_added.txt w]
dict for {name inst} $new_insts {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file

# List the reconnected pins and the nets whose pins changed
set file [open $results_dir/eco1_loads.txt w]
foreach entry $added_loads {
  puts $file "[[lindex $entry 0] getName] [lindex $entry 1]"
}
close $file
set file [open $results_dir/eco1_nets.txt w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file

connect_supplies
check_placement -verbose
save_stage 5_2_patch
