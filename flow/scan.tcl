# Scan flop replacement

source flow/common.tcl
open_stage $results_dir/2_2_macros.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Scan twins of the kit's flops
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find the scan enable
# It is the output of the gate that qualifies scan_en with test_mode, which
# also drives the clock gates' SCE.
set scan_gate [$block findInst u_core/u_scan_enable]
if {$scan_gate eq "NULL"} {
  error "no scan enable gate u_core/u_scan_enable"
}
set scan_enable [[$scan_gate findITerm X] getNet]
if {$scan_enable eq "NULL"} {
  error "u_core/u_scan_enable/X drives no net"
}
puts "scan enable net: [$scan_enable getName]"

# Pick the flops
# The stagger trim code must hold its calibrated value through shift, so its
# flops stay plain.
set targets {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  if {[string match *stagger_code* [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  lappend targets $inst
}
puts "replacing [llength $targets] flops, keeping [llength $kept]: $kept"
if {[llength $kept] != 4} {
  puts "WARNING: expected the four stagger code flops, found [llength $kept]"
}

# Swap each flop for its twin
# swapMaster refuses masters with more pins, so each flop is rebuilt under its
# own name with the same nets. Nets held against the resizer are released for
# the swap. Until the chains are stitched, SCD reads the flop's own output,
# which adds no path that shift timing would not have anyway.
set count 0
foreach inst $targets {
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set nets {}
  set held {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
      if {[$net isDoNotTouch]} {
        lappend held $net
        $net setDoNotTouch 0
      }
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus $status
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable

  set output [expr {[dict exists $nets Q] ? [dict get $nets Q] : ""}]
  if {$output eq "" && [dict exists $nets Q_N]} {
    set output [dict get $nets Q_N]
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  foreach net $held {
    $net setDoNotTouch 1
  }
  incr count
}
puts "replaced $count flops"

# Reconnect supplies
global_connect

# Count what is left
set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "plain flops left: $plain"

save_stage 2_3_scan
