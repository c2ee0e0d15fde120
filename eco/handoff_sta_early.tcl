# Early hand-off views read back by OpenSTA

set view $::env(VIEW)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set early_file $handoff/banburyn_${corner}_early.lib
set late_file $handoff/banburyn_$corner.lib
puts "handoff_sta_early: $view view, $corner corner, $handoff"

# Report the setup and hold slack of each video output
proc report_video_slacks {} {
  foreach port [get_ports {vid_lv[*] vid_data[*]}] {
    set slacks {}
    foreach delay {max min} {
      set ends [find_timing_paths -to $port -path_delay $delay]
      if {[llength $ends] != 1} {
        puts "MISS no $delay path to [get_full_name $port]"
        exit 1
      }
      lappend slacks [format %.5f [get_property [lindex $ends 0] slack]]
    }
    puts "SLACK [get_full_name $port] [join $slacks { }]"
  }
}

# Time the video pads through both views, as an integrator would
# The early view serves the min analysis and the late view the max one. The
# late view carries no derate, so the late derate of the chip's constraints is
# put on the model's cell delays; the early view carries its own.
if {$view eq "board"} {
  read_liberty -max $late_file
  read_liberty -min $early_file
  read_verilog $::env(WRAPPER)
  link_design board
  set_timing_derate -late -cell_delay $::env(LATE_DERATE) [get_cells chip]
  create_clock -name core_clk -period 8.33 [get_ports core_clk]
  create_generated_clock -name vid_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 \
    [get_ports vid_clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0.5 [get_clocks vid_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks vid_clk]
  set_load 10.0 [all_outputs]
  set_output_delay -clock vid_clk -max 7.5 [get_ports {vid_lv[*] vid_data[*]}]
  set_output_delay -clock vid_clk -min 0.0 [get_ports {vid_lv[*] vid_data[*]}]
  set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks vid_clk]
  set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks vid_clk]
  report_video_slacks
  exit 0
}

# Read the kit's views of the corner and link the netlist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
lassign [dict get {
  slow {slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner] stdcell io sram
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
read_liberty $platform/lib/sg13g2_$io.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram.lib
}
read_verilog $handoff/banburyn.v
link_design banburyn

# Read the early view alone and compare its pins with the netlist's ports
if {$view eq "read"} {
  puts "BEGIN read_liberty"
  set library [read_liberty $early_file]
  puts "END read_liberty"
  if {$library eq "" || $library eq "NULL"} {
    puts "ERROR: $early_file could not be read"
    exit 1
  }
  set cells [get_lib_cells -quiet banburyn_${corner}_early/banburyn]
  if {[llength $cells] != 1} {
    puts "ERROR: no cell banburyn in library banburyn_${corner}_early"
    exit 1
  }
  set model_ports {}
  foreach pin [get_lib_pins -quiet banburyn_${corner}_early/banburyn/*] {
    if {![$pin is_bus]} {
      lappend model_ports [list [get_name $pin] [get_property $pin direction]]
    }
  }
  set top_ports {}
  foreach port [get_ports *] {
    lappend top_ports [list [get_full_name $port] [get_property $port direction]]
  }
  set missing 0
  foreach entry [lsort -index 0 $top_ports] {
    if {$entry ni $model_ports} {
      puts "MISS port [lindex $entry 0] ([lindex $entry 1]) is not a pin of the early view"
      incr missing
    }
  }
  foreach entry [lsort -index 0 $model_ports] {
    if {$entry ni $top_ports} {
      puts "MISS pin [lindex $entry 0] ([lindex $entry 1]) of the early view is not a port of the netlist"
      incr missing
    }
  }
  set arc_sets [llength [[lindex $cells 0] timing_arc_sets]]
  puts "RESULT read $corner ports [llength $top_ports] pins [llength $model_ports] mismatched $missing arcs $arc_sets"
  exit 0
}

# Time the netlist with the corner's parasitics and the chip's derates
puts "BEGIN read_spef"
read_spef $::env(SPEF)
puts "END read_spef"
read_sdc $handoff/banburyn_func.sdc
foreach side {early late} {
  set_timing_derate -$side -cell_delay $::env([string toupper $side]_DERATE)
  set_timing_derate -$side -net_delay $::env([string toupper $side]_DERATE)
}
report_video_slacks

# Measure the earliest arrival at each video pad
# The hand-off SDC keeps the board driver at core_clk, whose delay the views
# leave out, so each arrival counts from the clock's arrival at its port. The
# timer shows that arrival only in a report of the clock path.
delete_generated_clock [get_clocks vid_clk]
sta::redirect_string_begin
report_checks -to [get_ports vid_clk] -rise_from [get_clocks core_clk] -path_delay min -unconstrained \
  -format full_clock_expanded -digits 5
set text [sta::redirect_string_end]
if {![regexp -line {^\s*[\d.]+\s+([\d.]+) \^ core_clk \(in\)$} $text -> driver]} {
  puts "MISS no arrival at the core_clk port in the clock path to vid_clk"
  puts $text
  exit 1
}
puts "DRIVER core_clk $driver"
foreach port [get_ports {vid_clk vid_lv[*] vid_data[*]}] {
  set name [get_full_name $port]
  set launch [expr {$name eq "vid_clk" ? "core_clk" : "vid_div"}]
  set pad pad_[string map {[ _ ] {}} $name]
  foreach edge {rise fall} {
    set arrivals {}
    set slews {}
    foreach load [split $::env(LOADS) ,] {
      set_load $load $port
      set ends [find_timing_paths -${edge}_to $port -rise_from [get_clocks $launch] -path_delay min -unconstrained]
      if {[llength $ends] != 1} {
        puts "MISS no path from a rising $launch edge to $name ($edge, $load pF)"
        exit 1
      }
      lappend arrivals [format %.5f [expr {[sta::time_sta_ui [[[lindex $ends 0] path] arrival]] - $driver}]]
      lappend slews [format %.5f [get_property [get_pins $pad/pad] slew_min_$edge]]
    }
    puts "PAD $name cell_$edge [join $arrivals ,]"
    puts "PAD $name ${edge}_transition [join $slews ,]"
  }
}
exit 0
