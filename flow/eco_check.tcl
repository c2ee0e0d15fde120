# Timing of the extracted ECO in one mode at one corner

source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
set check_mode $::env(ECO_CHECK_MODE)
set check_corner $::env(ECO_CHECK_CORNER)
set odb [expr {[info exists ::env(ECO_CHECK_ODB)] ? $::env(ECO_CHECK_ODB) : "$results_dir/5_3_eco.odb"}]
set spef_base [expr {[info exists ::env(ECO_CHECK_SPEF)] ? $::env(ECO_CHECK_SPEF) : "$results_dir/5_3_eco"}]
set list_dir [expr {[info exists ::env(ECO_CHECK_DIR)] ? $::env(ECO_CHECK_DIR) : $reports_dir}]
set check_gate [expr {[info exists ::env(ECO_GATE)] && $::env(ECO_GATE)}]
set check_name eco_check_${check_mode}_$check_corner
file mkdir $list_dir

# Open one corner with the extracted wires
# A session holds one corner only, since a divided clock takes the other
# corner's latency up to its divider when both are loaded. Sign-off times the
# slow corner with 1.12 times the extracted capacitance and the fast corner
# with 0.88 times, and the typical corner with the extraction as it is.
define_corners $check_corner
read_corner_libraries $check_corner
read_db $odb
set ::SIGNOFF_ROLE $check_corner
read_sdc constraints/$check_mode.sdc
set_propagated_clock [all_clocks]
set spef [dict get [list slow ${spef_base}_slow.spef fast ${spef_base}_fast.spef typical $spef_base.spef] $check_corner]
read_spef -corner $check_corner $spef

# Count the drivers that the extraction left out
# Ports and pad pins drive the bond pads' nets inside the pad cells, and the
# tree's dummy loads and a few unread outputs drive no wire, so those are not
# counted.
set report $list_dir/$check_name.annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set file [open $report]
set lines [split [read $file] \n]
close $file
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  error "ECO check: no annotation count in $report"
}
set unannotated 0
set read_count 0
foreach line [lrange $lines 1 end] {
  set driver [string trim $line]
  if {$driver eq "" || [regexp {^Found (\d+) partially unannotated drivers} $driver -> partial]} {
    continue
  }
  incr read_count
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    if {[get_ports -quiet $driver] eq ""} {
      error "ECO check: unread line in $report: $line"
    }
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ||
      [string match PAD* [[[$iterm getInst] getMaster] getType]]} {
    continue
  }
  incr unannotated
}
if {![info exists partial] || $read_count < $listed} {
  error "ECO check: read $read_count of $listed unannotated drivers from $report"
}
incr unannotated $partial

set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f, %d drivers without full parasitics" \
  $check_mode $check_corner $setup_wns [sta::total_negative_slack -max] $hold_wns [sta::total_negative_slack -min] \
  $unannotated]
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 3 > $list_dir/$check_name.setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3 > $list_dir/$check_name.hold.rpt

# List the endpoints below their margins
# Each line gives the check, the pin that takes the repair and the slack. A
# slow session also lists the setup slack of every pin with less than 2.5 ns,
# which caps the hold delay that the closing session puts in front of it.
set list [open $list_dir/$check_name.txt w]
set hold_count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr {$hold_margin - 1e-4}]] {
  set endpoint [get_property $path endpoint]
  set pin [eco_hold_pin $endpoint]
  if {$pin eq ""} {
    error "ECO check: no pad input found for hold at [get_full_name $endpoint]"
  }
  puts $list [format "hold %s %.4f" [get_full_name $pin] [get_property $path slack]]
  incr hold_count
}
set setup_count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr {$close_setup_margin - 1e-4}]] {
  puts $list [format "setup %s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr setup_count
}
if {$check_corner eq "slow"} {
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 2.5] {
    set pin [eco_hold_pin [get_property $path endpoint]]
    if {$pin ne ""} {
      puts $list [format "room %s %.4f" [get_full_name $pin] [get_property $path slack]]
    }
  }
}
close $list

# List the slew and capacitance violations
# Output pads with the board's load are listed in the sign-off configuration
# and left out here. Every violation line of the report must be read, so the
# count read is compared with the timer's own. Fanout is left to the sign-off,
# whose count differs from the timer's (run 33: 21 loads on one buffer in the
# timer's report, 5 in the sign-off's).
set report $list_dir/$check_name.electrical.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
set file [open $report]
set read_count 0
set electrical {}
foreach line [split [read $file] \n] {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} [string trim $line] -> pin]} {
    error "ECO check: unread line in $report: $line"
  }
  incr read_count
  set listed 0
  foreach pattern $listed_pad_pins {
    if {[string match $pattern $pin]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend electrical $pin
  }
}
close $file
set timer_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$read_count != $timer_count} {
  error "ECO check: read $read_count violations from $report, the timer counts $timer_count"
}

# Add the violations to the closing session's list
set list [open $list_dir/$check_name.txt a]
foreach pin $electrical {
  puts $list "electrical $pin 0"
}
close $list
puts [format "%s %s: %d hold and %d setup endpoints below their margins (%.2f, %.2f ns), %d electrical violations beyond the listed pad pins, list in %s" \
  $check_mode $check_corner $hold_count $setup_count $hold_margin $close_setup_margin [llength $electrical] $list_dir/$check_name.txt]

# Gate the stage
if {$check_gate} {
  set misses {}
  if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns] || $setup_wns > 1e20} {
    lappend misses "no timed paths"
  }
  if {$setup_wns < 0} {
    lappend misses [format "setup %.3f ns" $setup_wns]
  }
  if {$hold_wns < 0} {
    lappend misses [format "hold %.3f ns" $hold_wns]
  }
  if {[llength $electrical] > 0} {
    lappend misses "[llength $electrical] electrical violations, first [lrange $electrical 0 2]"
  }
  if {$unannotated > 0} {
    lappend misses "$unannotated drivers without full parasitics"
  }
  if {[llength $misses] > 0} {
    error "ECO gate: $check_mode $check_corner fails: [join $misses {, }]"
  }
  puts "ECO gate: $check_mode $check_corner passes"
}
