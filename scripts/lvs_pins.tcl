# Pin shapes of listed nets

read_db $::env(ODB)
set block [ord::get_db_block]

# List every instance pin of each net with its shapes in um
set names [open $::env(NETS)]
set out [open $::env(OUT) w]
set dbu [$block getDbUnitsPerMicron]
while {[gets $names name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "ERROR: net $name is not in $::env(ODB)"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      puts $out [join [list $name $pin [$layer getName] \
        [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
        [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]] "\t"]
    }
  }
}
close $out
puts "lvs_pins: wrote $::env(OUT)"
