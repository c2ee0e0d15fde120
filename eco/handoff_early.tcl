# Early arcs of the hand-off views

source flow/common.tcl

# Read one corner
set corner $::env(HANDOFF_CORNER)
lassign [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner] stdcell io suffix
read_liberty $platform_dir/lib/$stdcell.lib
read_liberty $platform_dir/lib/$io.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$suffix.lib
}
read_db $results_dir/final.odb
set ::clock_tree_built 1

set work_dir $build_dir/handoff_work
set late_file $build_dir/handoff/banburyn_$corner.lib
set arcs_file $work_dir/early_arcs_$corner.txt
foreach file [list $late_file $work_dir/input_slews_$corner.tcl] {
  if {![file isfile $file]} {
    puts "ERROR: no $file; the late view of the corner comes first"
    exit 1
  }
}

# Leave the board drivers out, as the late view does
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $work_dir/input_slews_$corner.tcl
read_spef $results_dir/final.spef
delete_generated_clock [get_clocks vid_clk]

# List the arcs of the late view
# Lines are matched in the layout that write_timing_model and
# flow/handoff_liberty.py give the view; any other line inside a timing group
# stops the session rather than being skipped.
set file [open $late_file]
set late_lines [split [read $file] \n]
close $file
set arcs {}
set pin ""
set arc {}
foreach line $late_lines {
  if {[regexp {^    (?:pin|pg_pin)\("([^"]+)"\) \{$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^      timing\(\) \{$} $line]} {
    set arc [dict create pin $pin related - tables {} loads {}]
  } elseif {$arc eq ""} {
    continue
  } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
    dict set arc related $related
  } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
    dict set arc type $type
  } elseif {[regexp {^        (\w+)\((\w+)\) \{$} $line -> table]} {
    dict lappend arc tables $table
  } elseif {[regexp {^          index_1\("([^"]+)"\);$} $line -> index]} {
    dict set arc loads [split [string map {" " ""} $index] ,]
  } elseif {[regexp {^      \}$} $line]} {
    lappend arcs $arc
    set arc {}
  } elseif {![regexp {^        (timing_sense : \w+;|\})$|^          values\("[^"]+"\);$} $line]} {
    puts "ERROR: unread line in a timing group of $late_file: $line"
    exit 1
  }
}
puts "handoff early: [llength $arcs] arcs in $late_file"

# Find the hold requirement at an input
# The input is launched by its capture clock at time 0, so the requirement of
# each check is the capture clock's delay plus the check's margin, less the
# data's arrival, as write_timing_model takes it. With the derates in force the
# capture clock is the latest and the data the earliest, as sign-off times hold.
proc input_hold {port clock edge} {
  set_input_delay 0 -clock $clock [get_ports $port]
  set ends [find_timing_paths -${edge}_from [get_ports $port] -rise_to [get_clocks $clock] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts "ERROR: no hold check from a $edge at $port to $clock"
    exit 1
  }
  set requirement ""
  foreach end $ends {
    set value [sta::time_sta_ui [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]]
    if {$requirement eq "" || $value > $requirement} {
      set requirement $value
    }
  }
  return [format %.5f $requirement]
}

# Find the least latency of a clock tree
proc tree_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set latencies [regexp -all -inline -line {^\s*([-\d.]+)\s+[-\d.]+\s+latency$} $text]
  if {[llength $latencies] != 4} {
    puts "ERROR: no rise and fall latency of $clock in its report"
    puts $text
    exit 1
  }
  return [list [lindex $latencies 1] [lindex $latencies 3]]
}

# Find the arrival at an output from a rising clock edge, at each load
# The video registers run on vid_div, which rises with core_clk at time 0, so
# their arcs are measured from vid_div as in the late view. The arrival is the
# path's own: irq and spi_miso end in set_max_delay -ignore_clock_latency, whose
# data arrival leaves the launching clock's latency out.
proc output_arrivals {port clock loads delay} {
  set launch [expr {[string match {vid_[ld]*} $port] ? "vid_div" : $clock}]
  set pad pad_[string map {[ _ ] {}} $port]
  if {[llength [get_pins -quiet $pad/pad]] != 1} {
    puts "ERROR: no pad pin $pad/pad for $port"
    exit 1
  }
  if {[llength [find_timing_paths -to [get_ports $port] -fall_from [get_clocks $launch] -unconstrained]] > 0} {
    puts "ERROR: $port is also launched by a falling $launch edge"
    exit 1
  }
  set tables {}
  foreach edge {rise fall} {
    set arrivals {}
    set slews {}
    foreach load $loads {
      set_load $load [get_ports $port]
      set ends [find_timing_paths -${edge}_to [get_ports $port] -rise_from [get_clocks $launch] \
        -path_delay $delay -unconstrained]
      if {[llength $ends] != 1} {
        puts "ERROR: no $delay path from a rising $launch edge to $port ($edge, $load pF)"
        exit 1
      }
      lappend arrivals [format %.5f [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]]
      lappend slews [format %.5f [get_property [get_pins $pad/pad] slew_${delay}_$edge]]
    }
    lappend tables cell_$edge $arrivals ${edge}_transition $slews
  }
  return $tables
}

# Measure every arc that an early analysis reads
# The first round keeps the derates of the constraints and gives the early
# view. The second removes them and measures the late view's own values, so
# that the writer can check this method against write_timing_model's.
set arcs_out [open $arcs_file w]
puts $arcs_out "corner $corner"
puts $arcs_out "late_view $late_file"
foreach round {early late} {
  if {$round eq "late"} {
    unset_timing_derate
  }
  set started [clock seconds]
  set counts {}
  foreach arc $arcs {
    dict with arc {}
    switch $type {
      hold_rising {
        foreach table $tables {
          set edge [dict get {rise_constraint rise fall_constraint fall} $table]
          puts $arcs_out "$pin $related $type $table $round [input_hold $pin $related $edge]"
        }
      }
      min_clock_tree_path {
        foreach table {cell_rise cell_fall} value [tree_latency $pin] {
          puts $arcs_out "$pin - $type $table $round $value"
        }
      }
      rising_edge {
        puts $arcs_out "$pin $related $type loads $round $loads"
        foreach {table values} [output_arrivals $pin $related $loads [expr {$round eq "early" ? "min" : "max"}]] {
          puts $arcs_out "$pin $related $type $table $round $values"
        }
      }
      default {
        continue
      }
    }
    dict incr counts $type
  }
  puts "handoff early: $round round, [join [lmap {type count} $counts {list $count $type}] {, }],\
    [expr {[clock seconds] - $started}] s"
}
close $arcs_out
puts "handoff early: wrote $arcs_file"
