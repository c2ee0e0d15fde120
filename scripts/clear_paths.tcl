# Datapath clear paths to the video outputs

source flow/common.tcl
source flow/eco_common.tcl
set corner $::env(CLEAR_CORNER)
set odb $::env(CLEAR_ODB)
set spef $::env(CLEAR_SPEF)
set report_file $::env(CLEAR_REPORT)

# Check the settings and inputs
if {$corner ni {slow fast}} {
  error "clear paths: corner $corner is neither slow nor fast"
}
foreach file [list $odb $spef] {
  if {![file isfile $file]} {
    error "clear paths: $file not found"
  }
}

# Start the report
file mkdir [file dirname $report_file]
close [open $report_file w]
set report [open $report_file a]
puts $report "Datapath clear paths to the video outputs, $corner corner, func mode"
puts $report "database $odb"
puts $report "parasitics $spef"
puts "clear paths: $corner corner, $odb"

# Open the corner in func mode
define_corners $corner
read_corner_libraries $corner
read_db $odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# Find the control registers, the video registers and the pads
set registers {}
foreach name {dp_reset dp_hold} {
  set cells [get_cells -quiet "u_core/u_ctrl_regs/$name\$*"]
  if {[llength $cells] != 1} {
    error "clear paths: [llength $cells] cells match u_core/u_ctrl_regs/$name\$*, one register expected"
  }
  dict set registers $name $cells
}
set video_registers {}
foreach cell [all_registers -cells] {
  if {[string match {u_core/u_video_out/vid_*} [get_full_name $cell]]} {
    lappend video_registers $cell
  }
}
set video_data_pins {}
foreach cell $video_registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend video_data_pins $pin
    }
  }
}
set pads [get_ports {vid_lv* vid_data*}]
if {[llength $video_registers] != 20 || [llength $video_data_pins] != 20 || [llength $pads] != 20} {
  error "clear paths: found [llength $video_registers] video registers, [llength $video_data_pins] D pins\
    and [llength $pads] video ports, 20 of each expected"
}
set synchronizer_outputs {}
foreach cell [get_cells -quiet {u_core/u_rst_dp/stage*}] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "Q"} {
      lappend synchronizer_outputs $pin
    }
  }
}
if {[llength $synchronizer_outputs] != 2} {
  error "clear paths: [llength $synchronizer_outputs] Q pins in u_core/u_rst_dp, 2 expected"
}
puts "clear paths: [dict keys $registers], 20 video registers, 20 video ports"

# Read the drivers that the extraction left out
# A path through such a driver would be timed without its wire, so every
# driver on a listed path must be annotated, and a partly annotated one counts
# as not annotated. Its loads without wires are listed under it, two spaces in.
# Pad pins and ports drive the bond pads' nets inside the pad cells and are
# never annotated.
set annotation_file [file rootname $report_file].annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set file [open $annotation_file]
set lines [split [read $file] \n]
close $file
set listed 0
set partial 0
set unannotated [dict create]
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
    incr listed $count
    set partial [expr {$partially ne ""}]
  } elseif {[regexp {^ (\S+)$} $line -> name] && ([get_pins -quiet $name] ne "" || [get_ports -quiet $name] ne "")} {
    dict set unannotated $name 1
  } elseif {!($partial && [regexp {^  (\S+)$} $line -> name] && [get_pins -quiet $name] ne "")} {
    error "clear paths: unread line in $annotation_file: $line"
  }
}
if {$listed != [dict size $unannotated]} {
  error "clear paths: read [dict size $unannotated] of $listed unannotated drivers from $annotation_file"
}

# Fail on a listed path with a driver left out
proc check_annotated {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {![dict exists $::unannotated $name] || [get_ports -quiet $name] ne ""} {
      continue
    }
    if {![string match PAD* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType]]} {
      error "clear paths: $name on a listed path has no parasitics"
    }
  }
}

# Append a full path to the report
proc report_path {args} {
  flush $::report
  report_checks {*}$args -fields {slew cap input_pins} -digits 3 >> $::report_file
}

# Check that every video endpoint is timed
# An endpoint without a constrained path would hide a clear path as well.
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set endpoints $video_data_pins
if {$corner eq "slow"} {
  set endpoints [concat $endpoints $pads]
}
foreach endpoint $endpoints {
  set paths [find_timing_paths -to $endpoint -path_delay $path_delay]
  if {[llength $paths] == 0 || ![string is double -strict [get_property [lindex $paths 0] slack]] ||
      abs([get_property [lindex $paths 0] slack]) > 1e6} {
    error "clear paths: [get_full_name $endpoint] has no constrained $path_delay path"
  }
}
puts "clear paths: every video [expr {$corner eq "slow" ? "D pin and port" : "D pin"}] has a constrained $path_delay path"

# Time the clear term into the video registers' D pins
# The preset and clear arcs stay off here, so a path found is the synchronous
# clear term and not the old clear through rst_dp_n.
set sta_preset_clear_arcs_enabled 0
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
puts $report "\n== Clear term to the video registers' D pins, $check at $corner"
set term_missing 0
set term_failing 0
set term_worst {}
dict for {name register} $registers {
  set reached [dict create]
  foreach path [find_timing_paths -from $register -to $video_data_pins -path_delay $path_delay -unconstrained \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    set endpoint_name [get_full_name $endpoint]
    check_annotated $path
    dict set reached $endpoint_name $slack
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      puts $report [format "%-9s %-48s unconstrained" $name $endpoint_name]
      incr term_failing
      continue
    }
    puts $report [format "%-9s %-48s slack %7.3f" $name $endpoint_name $slack]
    if {$slack < 0} {
      incr term_failing
    }
    if {$term_worst eq "" || $slack < [lindex $term_worst 0]} {
      set term_worst [list $slack $name $endpoint]
    }
  }
  set missing [expr {20 - [dict size $reached]}]
  incr term_missing $missing
  if {[dict size $reached] == 0} {
    puts $report "$name: no path to any video register's D pin"
  } elseif {$missing > 0} {
    puts $report "$name: no path to $missing of the 20 D pins"
  }
  puts "clear paths: $check from $name reaches [dict size $reached] of the 20 video D pins"
}
if {$term_worst ne ""} {
  lassign $term_worst slack name endpoint
  set term_line [format "%s worst slack %.3f ns, %s to %s" $check $slack $name [get_full_name $endpoint]]
} elseif {$term_missing == 40} {
  set term_line "neither register reaches a video D pin"
} else {
  set term_line "$term_missing register to D pin pairs missing"
}
puts $report "clear term: $term_line, $term_missing of 40 pairs missing, $term_failing failing"
puts "clear paths: clear term: $term_line"
if {$term_worst ne ""} {
  puts $report "\nWorst clear term path"
  report_path -from [dict get $registers $name] -to $endpoint -path_delay $path_delay
}

# Close the fast session
# Every clear term pair must meet hold.
if {$corner eq "fast"} {
  puts $report "\n== Verdict\nclear term: $term_line"
  if {$term_missing > 0 || $term_failing > 0} {
    puts $report "FAIL, $term_missing clear term pairs missing and $term_failing failing hold"
    close $report
    error "clear paths: fast corner FAIL, $term_missing clear term pairs missing and $term_failing failing hold"
  }
  puts $report "PASS"
  close $report
  puts "clear paths: fast corner PASS, report $report_file"
  exit
}

# Turn on the preset and clear arcs
# The timer leaves them out by default, and then finds no path from these
# registers to the pads even where the reset clears the video registers.
set sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
  error "clear paths: the timer did not take the preset and clear arcs"
}
puts $report "\n== Timer\npreset and clear arcs on"

# Show that the search follows a clear arc
# Every clear path from these registers runs through the synchronizer's clear
# to Q arc, and rst_dp_n still clears flops other than the video registers. If
# no path reaches an asynchronous pin through that arc, an empty answer at the
# pads says nothing, so the session stops there.
set async_pins [all_registers -async_pins]
set control {}
dict for {name register} $registers {
  foreach path [find_timing_paths -from $register -through $synchronizer_outputs -to $async_pins \
                  -path_delay max -unconstrained -group_path_count 1 -endpoint_path_count 1] {
    lappend control [list $name [get_full_name [get_property $path endpoint]] \
                       [get_property [lindex [get_property $path points] end] arrival]]
  }
}
if {[llength $control] == 0} {
  error "clear paths: no path from [dict keys $registers] through the synchronizer's clear arc to an asynchronous pin"
}
puts $report "\n== Known clear path through the synchronizer, the control"
foreach entry $control {
  puts $report [format "%-9s to %s, %.3f ns" {*}$entry]
}
puts "clear paths: control found [llength $control] clear paths through u_core/u_rst_dp to asynchronous pins"

# List the clear paths to the video outputs
# The limit runs from the core_clk edge that writes the register to 7.5 ns
# before the rising vid_clk edge one video period later: 16.66 - 7.5 ns. The
# timer's slack, listed beside it, adds the vid_clk latency and pairs the
# launch with the nearer vid_clk edge instead.
set limit 9.16
set launch_edge [lindex [[get_clocks core_clk] waveform] 0]
puts $report "\n== Clear paths to the video outputs at slow, limit $limit ns from the core_clk edge"
set pad_paths {}
dict for {name register} $registers {
  set found 0
  foreach path [find_timing_paths -from $register -to $pads -path_delay max -unconstrained \
                  -group_path_count 1000 -endpoint_path_count 1] {
    check_annotated $path
    set clock [get_property $path startpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "core_clk"} {
      error "clear paths: a path from $name is not launched by core_clk"
    }
    set arrival [expr {[get_property [lindex [get_property $path points] end] arrival] - $launch_edge}]
    set pad [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set slack [format %.3f $slack]
    } else {
      set slack unconstrained
    }
    puts $report [format "%-9s %-13s %7.3f ns  %-4s  timer slack %s" $name [get_full_name $pad] $arrival \
                    [expr {$arrival > $limit ? "FAIL" : "pass"}] $slack]
    lappend pad_paths [list $arrival $name $pad]
    incr found
  }
  if {$found == 0} {
    puts $report "$name: no path to any video output"
  }
  puts "clear paths: $name reaches $found of the 20 video outputs"
}

# Report the longest path in full
set longest [lindex [lsort -real -decreasing -index 0 $pad_paths] 0]
set over 0
foreach entry $pad_paths {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
if {$longest ne ""} {
  lassign $longest arrival name pad
  puts $report [format "longest %.3f ns, %s to %s, %d of %d paths over %.2f ns" $arrival $name [get_full_name $pad] \
                  $over [llength $pad_paths] $limit]
  puts $report "\nLongest clear path"
  report_path -from [dict get $registers $name] -to $pad -path_delay max -unconstrained
  set pad_line [format "longest clear path %.3f ns from the core_clk edge, %s to %s, %d of %d over %.2f ns" \
                  $arrival $name [get_full_name $pad] $over [llength $pad_paths] $limit]
} else {
  puts $report "no clear path from [dict keys $registers] to a video output"
  set pad_line "no clear path from [dict keys $registers] to a video output"
}
puts "clear paths: $pad_line"

# Judge the slow session
# No clear path may reach the video outputs, and every clear term pair must
# meet setup.
set misses {}
if {[llength $pad_paths] > 0} {
  lappend misses "[llength $pad_paths] clear paths to the video outputs"
}
if {$term_missing > 0 || $term_failing > 0} {
  lappend misses "$term_missing clear term pairs missing and $term_failing failing setup"
}
puts $report "\n== Verdict"
puts $report "video outputs: [expr {$over > 0 ? "FAIL" : "pass"}], $pad_line"
puts $report "clear term: $term_line"
if {[llength $misses] > 0} {
  puts $report "FAIL, [join $misses {, }]"
  close $report
  error "clear paths: slow corner FAIL, [join $misses {, }]"
}
puts $report "PASS"
close $report
puts "clear paths: slow corner PASS, report $report_file"
