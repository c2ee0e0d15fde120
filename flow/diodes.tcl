# Diodes beside the pins of the hardened blocks
#
# The SRAMs and the pad cells are hardened blocks: their gates and the wire
# inside them are in the GDS, but the router's antenna check counts only the
# top-level wire on their pins. On the GDS, with the metal and gates inside the
# blocks and a driver or diode counted only from the layer whose metal joins
# it to the gate, an SRAM's own wire from a pin to its gates takes up to 41% of
# the technology's ratio by itself, and the top-level wire of a block pin can
# take the rest. So every input of a hardened block gets a diode on its net
# beside the pin, and every standard-cell input that a hardened block drives
# gets one beside its cell, since the block's driver joins that net only on
# the block's pin layer.
#
# A diode is a load pin: it counts against the Liberty fanout limit of 8 and
# adds its capacitance. The route stage therefore places the diodes before its
# repair at global route, so that the repair builds its buffer trees with them.
# A buffer or delay cell put later in front of a block pin starts a new net and
# leaves the pin's diode on the old one; the diode that no longer serves a pin
# of its net is then connected to the new net, if it is within reach, and only
# otherwise is a new diode added. So repair after the diodes does not add loads
# to the nets that it has split.

set ::diode_cell sg13g2_antennanp
# A diode on the pin's net within these distances of the pin counts (um,
# centre to pin, along x plus along y). The rows stop 10 um short of a bank
# (the halo) and 35 um short of the pad cells (the core gap), so a block pin's
# diode stands a row or two beyond that.
set ::diode_reach_block 50.0
set ::diode_reach_gate 30.0

proc diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::diode_cell}]
}

proc diode_is_block {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad]}]
}

proc diode_signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}

# Centre of a pin, in database units
proc diode_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Every pin that needs a diode: {kind iterm net x y}
proc diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![diode_is_block $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [diode_signal_net $iterm]
      if {$net eq ""} {
        continue
      }
      switch [[$iterm getMTerm] getIoType] {
        INPUT {
          lappend targets [list block $iterm $net {*}[diode_pin_point $iterm]]
        }
        OUTPUT {
          foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {[$load getIoType] ne "INPUT" || [diode_is_block $load_inst] || [diode_is_diode $load_inst]} {
              continue
            }
            lappend targets [list gate $load $net {*}[diode_pin_point $load]]
          }
        }
      }
    }
  }
  return $targets
}

# The name of a diode placed for a pin
# A diode is named after the pin that it was placed for (a checksum of the
# pin's name), so that one that the legalizer put beyond reach still counts
# for its pin while it stays on the pin's net, and no second one is made for
# it. A diode that moves to a new net keeps its name and serves the pins
# within reach there. The name is the only mark, since detailed_route
# -save_guide_updates stops in dbNet::clearGuides on a database whose
# instances carry properties.
set ::diode_prefix block_diode_

proc diode_tag {name} {
  return [format "%s%08x" $::diode_prefix [zlib crc32 $name]]
}

proc diode_is_tagged {inst tag} {
  set name [$inst getName]
  return [expr {$name eq $tag || [string match ${tag}_* $name]}]
}

proc diode_iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Whether a pin has its diode: one on its net within reach, or its own
proc diode_served {net name x y reach} {
  set distance [diode_distance $net $x $y]
  if {$distance >= 0 && $distance <= $reach} {
    return 1
  }
  set tag [diode_tag $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[diode_is_diode $inst] && [diode_is_tagged $inst $tag]} {
      return 1
    }
  }
  return 0
}

# Distance from a pin to the nearest diode on its net, in um, or -1
proc diode_distance {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![diode_is_diode $inst]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) / $dbu}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y) / $dbu}]
    set distance [expr {$dx + $dy}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Where a new diode goes before legalization
# A block pin's diode stands outside the block, off the edge nearest the pin,
# one row beyond the keep-out; a gate's over its pin, for the legalizer to
# put beside the cell.
proc diode_location {kind iterm x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::diode_cell]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$kind eq "gate"} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {$x - $width / 2}] [$box yMin]]
  }
  set box [[$iterm getInst] getBBox]
  set step [expr {round(12.0 * $dbu)}]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step - $height}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step - $width}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] gap px py
  # Keep the diode inside the core
  set core [$block getCoreArea]
  set px [expr {max([$core xMin], min([$core xMax] - $width, $px - $width / 2))}]
  set py [expr {max([$core yMin], min([$core yMax] - $height, $py))}]
  return [list $px $py]
}

# Diodes placed here that serve no pin: {inst x y}, centres in database units
# A diode serves a pin of its own net within reach of it, or the pin it was
# placed for; one left on a net without such a pin, or on no net, is free to
# move to another net.
proc diode_free {targets} {
  set reach_of [dict create]
  foreach target $targets {
    lassign $target kind iterm net x y
    set reach [expr {$kind eq "block" ? $::diode_reach_block : $::diode_reach_gate}]
    dict lappend reach_of [$net getId] [list $x $y $reach [diode_tag [diode_iterm_name $iterm]]]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set free {}
  foreach inst [$block getInsts] {
    # Only the diodes placed here move; the antenna repair's stay on their nets
    if {![diode_is_diode $inst] || ![string match ${::diode_prefix}* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set net [[$inst findITerm A] getNet]
    set serves 0
    if {$net ne "NULL" && [dict exists $reach_of [$net getId]]} {
      foreach pin [dict get $reach_of [$net getId]] {
        lassign $pin x y reach tag
        if {(abs($cx - $x) + abs($cy - $y)) / $dbu <= $reach || [diode_is_tagged $inst $tag]} {
          set serves 1
          break
        }
      }
    }
    if {!$serves} {
      lappend free [list $inst $cx $cy]
    }
  }
  return $free
}

# Give every pin without a diode within reach one; returns how many were added
# The nearest free diode within reach is connected to the pin's net; only where
# there is none is a new diode made, left PLACED at its first spot for the
# caller's legalizer.
proc place_block_diodes {title} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::diode_cell]
  set targets [diode_targets]
  set free [diode_free $targets]
  set added 0
  set moved 0
  foreach target $targets {
    lassign $target kind iterm net x y
    set reach [expr {$kind eq "block" ? $::diode_reach_block : $::diode_reach_gate}]
    set name [diode_iterm_name $iterm]
    if {[diode_served $net $name $x $y $reach]} {
      continue
    }
    set best -1
    set best_distance 0.0
    set position 0
    foreach candidate $free {
      lassign $candidate inst cx cy
      set candidate_distance [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]
      if {$candidate_distance <= $reach && ($best < 0 || $candidate_distance < $best_distance)} {
        set best $position
        set best_distance $candidate_distance
      }
      incr position
    }
    if {$best >= 0} {
      set inst [lindex $free $best 0]
      set free [lreplace $free $best $best]
      set diode_pin [$inst findITerm A]
      if {[$diode_pin getNet] ne "NULL"} {
        $diode_pin disconnect
      }
      $diode_pin connect $net
      incr moved
      continue
    }
    set instance_name [diode_tag $name]
    set index 0
    while {[$block findInst $instance_name] ne "NULL"} {
      incr index
      set instance_name [diode_tag $name]_$index
    }
    set inst [odb::dbInst_create $block $master $instance_name]
    lassign [diode_location $kind $iterm $x $y] px py
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr added
  }
  puts "block diodes ($title): $moved moved to a new net, $added added, [llength $free] serve no pin"
  return $added
}

# Report every pin's diode after legalization, and fail on a pin without one
proc report_block_diodes {title} {
  set counts [dict create block 0 gate 0]
  set worst [dict create block 0.0 gate 0.0]
  set far {}
  set missing {}
  foreach target [diode_targets] {
    lassign $target kind iterm net x y
    dict incr counts $kind
    set distance [diode_distance $net $x $y]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$distance < 0} {
      lappend missing $name
      continue
    }
    if {$distance > [dict get $worst $kind]} {
      dict set worst $kind $distance
    }
    set reach [expr {$kind eq "block" ? $::diode_reach_block : $::diode_reach_gate}]
    if {$distance > $reach} {
      lappend far [format "%s %.1f um" $name $distance]
    }
  }
  set diodes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[diode_is_diode $inst]} {
      incr diodes
    }
  }
  puts [format "%s: %d block inputs, diode within %.1f um; %d gates driven by blocks, diode within %.1f um; %d diodes, %d placed for block pins serve none" \
    $title [dict get $counts block] [dict get $worst block] [dict get $counts gate] [dict get $worst gate] \
    $diodes [llength [diode_free [diode_targets]]]]
  if {[llength $far] > 0} {
    puts "$title: [llength $far] pins have their diode beyond reach after legalization: [lrange $far 0 9]"
  }
  if {[llength $missing] > 0} {
    error "$title: [llength $missing] pins have no diode on their net, first [lrange $missing 0 4]"
  }
}
