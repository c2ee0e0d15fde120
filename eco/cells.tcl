# Cell list of a database

read_db $::env(CELLS_ODB)
set file [open $::env(CELLS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $file [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $file
puts "cells: [llength [[ord::get_db_block] getInsts]] cells listed in $::env(CELLS_OUT)"
