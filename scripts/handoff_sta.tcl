# Hand-off views read back by OpenSTA

set view $::env(VIEW)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set netlist $::env(NETLIST)
puts "handoff_sta: $view view, $corner corner, netlist $netlist"

# Time the video pads through the model alone
# The model sits in a one-cell top with the func mode's video constraints, as
# an integrator would time it. It launches the video outputs at every rising
# core_clk edge, while the chip changes them only with vid_clk, every second
# one, so the launch moves back by one core_clk period for setup and stays at
# the vid_clk edge for hold.
if {$view eq "video_model"} {
  read_liberty $handoff/banburyn_$corner.lib
  read_verilog $::env(WRAPPER)
  link_design board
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
}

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
      lappend slacks [format %.4f [get_property [lindex $ends 0] slack]]
    }
    puts "SLACK [get_full_name $port] [join $slacks { }]"
  }
}
if {$view eq "video_model"} {
  report_video_slacks
  exit 0
}

# Read the kit's views of the corner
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

# Link the hand-off netlist
read_verilog $netlist
link_design banburyn
set top_ports {}
foreach port [get_ports *] {
  lappend top_ports [list [get_full_name $port] [get_property $port direction]]
}
set top_ports [lsort -index 0 $top_ports]
puts "netlist top: [llength $top_ports] ports"

if {$view eq "liberty"} {
  # Compare the model's pins with the netlist's ports
  set library_file $handoff/banburyn_$corner.lib
  set library [read_liberty $library_file]
  if {$library eq "" || $library eq "NULL"} {
    puts "ERROR: $library_file could not be read"
    exit 1
  }
  set cells [get_lib_cells -quiet banburyn_$corner/banburyn]
  if {[llength $cells] != 1} {
    puts "ERROR: no cell banburyn in library banburyn_$corner"
    exit 1
  }
  set model_ports {}
  foreach pin [get_lib_pins -quiet banburyn_$corner/banburyn/*] {
    if {[$pin is_bus]} {
      continue
    }
    lappend model_ports [list [get_name $pin] [get_property $pin direction]]
  }
  set model_ports [lsort -index 0 $model_ports]
  puts "model: [llength $model_ports] pins"
  set missing 0
  foreach entry $top_ports {
    if {$entry ni $model_ports} {
      puts "MISS port [lindex $entry 0] ([lindex $entry 1]) is not a pin of the model"
      incr missing
    }
  }
  foreach entry $model_ports {
    if {$entry ni $top_ports} {
      puts "MISS pin [lindex $entry 0] ([lindex $entry 1]) of the model is not a port of the netlist"
      incr missing
    }
  }

  # Count the arcs that reach each output, and list them
  set arcs 0
  set timed {}
  foreach arc_set [[lindex $cells 0] timing_arc_sets] {
    incr arcs
    dict incr timed [get_name [$arc_set to]]
    set from [$arc_set from]
    set edges {}
    foreach arc [$arc_set timing_arcs] {
      lappend edges [$arc from_edge_name]
    }
    puts "ARC [expr {$from eq "NULL" ? "-" : [get_name $from]}] [get_name [$arc_set to]]\
      [string map {" " _} [$arc_set role]] [join [lsort -unique $edges] ,]"
  }
  set untimed 0
  foreach entry $model_ports {
    lassign $entry name direction
    if {$direction eq "output" && ![dict exists $timed $name]} {
      puts "MISS output $name has no timing arc in the model"
      incr untimed
    }
  }
  puts "model: $arcs timing arc sets"
  puts "RESULT liberty $corner ports [llength $top_ports] pins [llength $model_ports] mismatched $missing arcs $arcs untimed_outputs $untimed"
  exit 0
}

# Annotate the parasitics
set spef $handoff/banburyn.spef
puts "BEGIN read_spef"
read_spef $spef
puts "END read_spef"

if {$view eq "video_chip"} {
  # Time the video pads on the netlist, without derates as in the model
  read_sdc $::env(SDC)
  unset_timing_derate
  report_video_slacks
  exit 0
}

if {$view eq "spef"} {
  # Sort the drivers that the SPEF leaves unannotated
  # A driver without loads has nothing to annotate. A port's net joins the
  # bond pad to its I/O cell inside the pad and is left out of the extraction.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set totals [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $text]
  if {[llength $totals] != 6} {
    puts "ERROR: report_parasitic_annotation gave no totals"
    puts $text
    exit 1
  }
  set port_nets 0
  set loadless 0
  set other 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set name [string map {\\ {}} $name]
    if {[llength [get_ports -quiet $name]] == 1} {
      incr port_nets
      continue
    }
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] == 1 && $net in {"" NULL}} {
      incr loadless
      continue
    }
    if {[llength $pin] == 1 && [llength $net] == 1} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set ports [get_ports -quiet -of_objects $net]
      if {[llength $loads] == 0 && [llength $ports] == 0} {
        incr loadless
        continue
      }
      if {[llength $ports] == 1} {
        incr port_nets
        continue
      }
    }
    puts "MISS unannotated driver $name"
    incr other
  }
  if {$port_nets + $loadless + $other != [lindex $totals 1] + [lindex $totals 4]} {
    puts "MISS the report counts [expr {[lindex $totals 1] + [lindex $totals 4]}] drivers, but [expr {$port_nets + $loadless + $other}] were listed"
    incr other
  }
  puts "RESULT spef unannotated [lindex $totals 1] partial [lindex $totals 4] port_nets $port_nets loadless $loadless other $other"
  exit 0
}

# Read the mode's constraints and look for open endpoints
set sdc_file $::env(SDC)
puts "BEGIN read_sdc $sdc_file"
read_sdc $sdc_file
puts "END read_sdc"
puts "clocks: [llength [all_clocks]]"

# Sort the endpoints that check_setup calls unconstrained
# An endpoint bounded only by set_max_delay from an unclocked port counts as
# unconstrained there, so its slack decides. A clock's own source port is no
# data endpoint.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set listed 0
set bounded 0
set clock_ports 0
set open 0
foreach line [split $text "\n"] {
  if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
    set listed $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {[llength $object] != 1} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    puts "MISS endpoint $name of check_setup could not be found"
    incr open
    continue
  }
  if {$name in $sources} {
    puts "endpoint $name is the source of a clock"
    incr clock_ports
    continue
  }
  set slack [get_property $object slack_max]
  if {$slack ne "INF" && abs($slack) < 1e6} {
    puts [format "endpoint %s bounded by a path delay, slack %.3f ns" $name $slack]
    incr bounded
    continue
  }
  puts "MISS endpoint $name is unconstrained"
  incr open
}
if {$bounded + $clock_ports + $open != $listed} {
  puts "MISS check_setup counts $listed endpoints, but [expr {$bounded + $clock_ports + $open}] were listed"
  incr open
}
puts "RESULT sdc [file tail $sdc_file] clocks [llength [all_clocks]] listed $listed bounded $bounded clock_sources $clock_ports unconstrained $open"
report_wns -digits 3
report_tns -digits 3
exit 0
