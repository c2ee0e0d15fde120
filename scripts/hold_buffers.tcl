# Hold buffer area

set limit_pct 10.0
# Hold delay cells by the names that each stage gives them: the resizer
# (holdN), the SRAM input delays of the route stage, the ECO's repair, test-mode
# hold, electrical and closing sessions, and the release 1.1 ECO route. The
# stagger segments' delay cells are not hold buffers and match none of these.
set pattern {^(hold[0-9]+|(sram|eco|eco_test|eco_electrical|eco_close|eco1)_hold_[0-9]+)$}
if {[info exists ::env(HOLD_PATTERN)] && $::env(HOLD_PATTERN) ne ""} {
  set pattern $::env(HOLD_PATTERN)
}
puts "hold_buffers: $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard cell area
# Fill and decap cells are left out, as in sign-off's cell area. Hold cells
# keep the name that their stage gave them, so they are found by the leaf name.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set hold_masters {}
set hold_names {}
set other_inserted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set master_name [$master getName]
  if {![string match CORE* $type] || $type eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp $pattern $leaf]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $master_name
    dict incr hold_names [regsub {[0-9]+$} $leaf N]
  } elseif {[regexp {^(rebuffer|split|clone|wire|fanout|input|output|place|clkbuf|clkload|delay)[0-9_]} $leaf -> prefix]} {
    dict incr other_inserted $prefix
  }
}

# Report
puts [format "standard cells: %d, %.1f um2" $cells $cell_area]
puts [format "hold buffers (%s): %d, %.1f um2" $pattern $hold_count $hold_area]
dict for {master count} $hold_masters {
  puts "  $master $count"
}
puts "hold buffers by name: $hold_names"
puts "other inserted cells by name: $other_inserted"
if {$cells == 0} {
  puts "hold_buffers: FAIL (no standard cells in the database)"
  exit 1
}
if {$hold_count == 0} {
  puts "hold_buffers: FAIL (no hold buffers: hold repair has not run on this database, or names them otherwise)"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "CHECK hold_buffer_area %.2f %% of cell area (limit %.1f)" $share $limit_pct]
if {$share >= $limit_pct} {
  puts "hold_buffers: FAIL"
  exit 1
}
puts "hold_buffers: PASS"
exit 0
