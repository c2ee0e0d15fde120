# Database with too many flow-named hold cells

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the standard cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Add unconnected delay cells under the flow's own hold names
# None carries the resizer's name, and together they bring the hold cells to
# 12% of the cell area, past the 10% limit.
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set area [expr {double([$delay getWidth]) * [$delay getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.12 * $cell_area / (0.88 * $area)))}]
set prefixes {sram_hold eco_hold eco_test_hold eco_electrical_hold eco_close_hold}
for {set i 0} {$i < $count} {incr i} {
  set prefix [lindex $prefixes [expr {$i % [llength $prefixes]}]]
  odb::dbInst_create $block $delay "${prefix}_[expr {900000 + $i}]"
}
puts "added $count delay cells named [join $prefixes {, }]"
write_db $::env(OUT)
