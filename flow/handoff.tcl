# Hand-off views

source flow/common.tcl

# Read one corner
# Each timing view is written in a session with its own corner alone, since
# with several loaded a view takes another corner's clock-to-output times.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
lassign [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C typical}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast}
} $corner] stdcell io suffix role
read_liberty $platform_dir/lib/$stdcell.lib
read_liberty $platform_dir/lib/$io.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$suffix.lib
}
read_db $results_dir/final.odb
set ::clock_tree_built 1

set handoff_dir $build_dir/handoff
set work_dir $build_dir/handoff_work
file mkdir $handoff_dir $work_dir
set slews_file $work_dir/input_slews_$corner.tcl

# Leave the board drivers out of the timing view
# OpenSTA adds a driving cell's own delay to the arrival at its port, which put
# the board's buffer into every arc of the view (0.24 to 0.28 ns on core_clk
# at slow).
# The liberty session drops set_driving_cell and gives each input the slew that
# the driver makes there, as the func session of the same corner measured it.
if {$mode eq "liberty"} {
  rename set_driving_cell board_driving_cell
  proc set_driving_cell {args} {}
}

# Read the mode as sign-off does
# shift.sdc takes the stagger code of the corner named by SIGNOFF_ROLE, so the
# shift view is written once for each corner.
set ::SIGNOFF_ROLE $role
read_sdc constraints/[expr {$mode eq "liberty" ? "func" : $mode}].sdc
set_propagated_clock [all_clocks]

# Write the constraints of this mode
if {$mode eq "shift"} {
  set sdc_file $handoff_dir/banburyn_shift_$corner.sdc
} else {
  set sdc_file $handoff_dir/banburyn_$mode.sdc
}
if {$mode in {shift capture} || ($mode eq "func" && $corner eq "slow")} {
  write_sdc -no_timestamp $sdc_file
  puts "handoff: wrote $sdc_file"
}

# Record the slew of each board driver
if {$mode eq "func"} {
  set slews [open $slews_file w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach min_max {min max} {
      foreach edge {rise fall} {
        set slew [get_property $port slew_${min_max}_$edge]
        if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 10.0} {
          puts "ERROR: no slew at input $name ($min_max $edge: $slew)"
          exit 1
        }
        puts $slews "set_input_transition -$edge -$min_max $slew \[get_ports {$name}\]"
      }
    }
  }
  close $slews
  puts "handoff: wrote $slews_file"
}
if {$mode ne "liberty"} {
  exit 0
}

source $slews_file
read_spef $results_dir/final.spef

# Relate vid_clk to core_clk
# write_timing_model relates an output to the source pins of its launching
# clock. With the vid_clk clock on its own port, both vid_clk arcs named
# vid_clk, which no timer accepts. Without that clock, the port is the output
# of its core_clk flop. The clock only bounds the board's video timing, and
# output delays are no part of the view.
delete_generated_clock [get_clocks vid_clk]

# Write the timing model of this corner
set raw_lib $work_dir/banburyn_${corner}_model.lib
write_timing_model -library_name banburyn_$corner $raw_lib
puts "handoff: wrote $raw_lib"

# Measure the clocked video outputs
# Their registers run on vid_div, whose source pin is inside the chip, so
# write_timing_model leaves them without an arc. vid_div rises with core_clk
# at time 0 and its propagated latency starts at the core_clk port, so a path
# launched by its rising edge arrives at the port after exactly the delay from
# a rising core_clk edge. Each delay is taken as write_timing_model takes its
# own: the latest arrival without derates, at each load of the pad's table.
# vid_clk is measured the same way, to compare with its written arc.
unset_timing_derate
set file [open $raw_lib]
set model [read $file]
close $file
if {![regexp {pin\("vid_clk"\).*?index_1\("([^"]+)"\)} $model -> index]} {
  puts "ERROR: no load table on the vid_clk arc of $raw_lib"
  exit 1
}
set loads [split [string map {" " ""} $index] ,]
set video_ports [get_ports {vid_clk vid_lv[*] vid_data[*]}]
set arcs_file $work_dir/video_arcs_$corner.txt
set arcs [open $arcs_file w]
puts $arcs "corner $corner"
puts $arcs "io_liberty $platform_dir/lib/$io.lib"
puts $arcs "loads $loads"
foreach port $video_ports {
  set name [get_full_name $port]
  set pad pad_[string map {[ _ ] {}} $name]
  if {[get_property [get_cells $pad] ref_name] ne [get_property [get_cells pad_vid_clk] ref_name]} {
    puts "ERROR: $pad is not of the cell of pad_vid_clk, whose load index the arcs take"
    exit 1
  }
  set launch [expr {$name eq "vid_clk" ? "core_clk" : "vid_div"}]
  if {[llength [find_timing_paths -to $port -fall_from [get_clocks $launch] -unconstrained]] > 0} {
    puts "ERROR: $name is also launched by a falling $launch edge"
    exit 1
  }
  foreach edge {rise fall} {
    set delays {}
    set transitions {}
    foreach load $loads {
      set_load $load $port
      set ends [find_timing_paths -${edge}_to $port -rise_from [get_clocks $launch] -path_delay max \
        -unconstrained]
      if {[llength $ends] != 1} {
        puts "ERROR: no path from a rising $launch edge to $name ($edge, $load pF)"
        exit 1
      }
      lappend delays [format %.5f [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
      lappend transitions [format %.5f [get_property [get_pins $pad/pad] slew_max_$edge]]
    }
    puts $arcs "$name cell_$edge $delays"
    puts $arcs "$name ${edge}_transition $transitions"
    puts "handoff: $name $edge from $launch, [lindex $delays 0] to [lindex $delays end] ns"
  }
}
close $arcs
puts "handoff: wrote $arcs_file"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/banburyn.lef
  puts "handoff: wrote $handoff_dir/banburyn.lef"
}
