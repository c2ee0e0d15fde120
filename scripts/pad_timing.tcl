# Timing at the pads, one corner

set corner $::env(CORNER)
set odb $::env(ODB)
set spef $::env(SPEF)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set out $::env(OUT)
puts "pad_timing: $odb, func mode, $corner corner"

proc fail {message} {
  puts "ERROR: $message"
  puts "pad_timing: FAIL"
  exit 1
}

# Remove the old figures first, so that a failed run leaves none behind
file delete -force $out $out.part

foreach file [list $odb $spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Check the SPEF's capacitance scaling
# The sign-off times slow with 1.12 times the extracted capacitance and fast
# with 0.88 times, which the flow writes into the C_UNIT line of each corner's
# copy. An unscaled or wrong copy would time a different corner than the one
# named, so it stops the run here.
if {![dict exists {slow 1.12 fast 0.88} $corner]} {
  fail "unknown corner '$corner', expected slow or fast"
}
set scale [dict get {slow 1.12 fast 0.88} $corner]
set channel [open $spef]
set unit ""
for {set count 0} {$count < 100 && [gets $channel line] >= 0} {incr count} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit]} {
    break
  }
}
close $channel
if {$unit eq ""} {
  fail "no C_UNIT line in PF in the header of $spef"
}
if {![string is double -strict $unit] || abs($unit - $scale) > 1e-6} {
  fail "$spef has C_UNIT $unit PF, the $corner corner needs $scale PF"
}

# Read the corner's views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
lassign [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner] stdcell io suffix
read_liberty $platform/lib/$stdcell.lib
read_liberty $platform/lib/$io.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$suffix.lib
}
read_db $odb

# Read the constraints and the parasitics
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "parasitics: $spef (C_UNIT $unit PF)"

# List the drivers that the SPEF leaves bare
# The bond wires between ports and pad pins and the outputs of clock load
# cells have no wire in any SPEF, so only the measured paths are checked.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\s*\n(.*)Found (\d+) partially unannotated drivers} \
  $annotation -> unannotated bare_list partial]} {
  fail "cannot parse the parasitic annotation report"
}
if {$partial > 0} {
  fail "$partial drivers are only partly annotated from $spef"
}
set bare_drivers [lmap name [split [string trim $bare_list] "\n"] {string trim $name}]
if {[llength $bare_drivers] != $unannotated} {
  fail "listed [llength $bare_drivers] unannotated drivers, the report counts $unannotated"
}
puts "parasitics: $unannotated drivers unannotated, the measured paths are checked below"

proc check_annotated {end} {
  global bare_drivers
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {[string first / $name] < 0 || [string match */pad $name]} {
      continue
    }
    if {[lsearch -exact $bare_drivers $name] >= 0} {
      fail "$name on a measured path has no parasitics"
    }
  }
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc finite {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$what is '$value', not a finite time"
  }
  return $value
}

# Collect the figures
# Each line holds a name, a value in ns and the port or edge it belongs to.
set figures {}
proc figure {name value {where ""}} {
  global figures
  lappend figures [list $name [format %.4f $value] $where]
  puts [format "  %-24s %10.4f  %s" $name $value $where]
}

proc rise_edge {clock} {
  sta::redirect_string_begin
  report_clock_properties $clock
  set report [sta::redirect_string_end]
  if {![regexp -line "^$clock\\s+\[0-9.\]+\\s+(\[0-9.\]+)\\s+\[0-9.\]+\\s*\$" $report -> rise]} {
    fail "cannot read the waveform of $clock"
  }
  return $rise
}
foreach clock {core_clk img_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "no clock $clock in $sdc"
  }
}
set core_rise [rise_edge core_clk]
set img_rise [rise_edge img_clk]
set core_period [get_property [get_clocks core_clk] period]
puts ""
puts "figures at $corner:"
figure core_period [finite $core_period "the core_clk period"]

# Find the pad behind each port
proc pad_of {port} {
  set pads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port]] {
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pads $pin
    }
  }
  if {[llength $pads] != 1} {
    fail "found [llength $pads] pad cells on port $port, expected 1"
  }
  return [lindex $pads 0]
}
proc pad_cell {port} {
  return [get_property [get_cells -of_objects [pad_of $port]] ref_name]
}

# Measure the board driver's edges at the input pads
# Edges are read on the pad pins, in the pad library's 10 to 90% thresholds.
set inputs [lmap port [all_inputs] {get_full_name $port}]
set edges {}
foreach port $inputs {
  set pad [pad_of $port]
  if {[pad_cell $port] ne "sg13g2_IOPadIn"} {
    fail "input $port has a [pad_cell $port] pad"
  }
  foreach edge {rise fall} {
    lappend edges [list [finite [get_property $pad slew_max_$edge] "the $edge edge at [get_full_name $pad]"] \
      "$port $edge"]
  }
}
if {[llength $edges] == 0} {
  fail "no input pads found"
}
set edges [lsort -real -index 0 $edges]
figure input_edge_min {*}[lindex $edges 0]
figure input_edge_max {*}[lindex $edges end]

# Measure the delay and edge of each output pad
# The delay is the late arrival at the pad pin less that at its c2p input, so
# it carries the derate of the constraints.
set outputs [lmap port [all_outputs] {get_full_name $port}]
puts ""
puts "output pads at $corner, delay and transition (ns):"
foreach port $outputs {
  set pad [pad_of $port]
  set cell [pad_cell $port]
  if {![dict exists {sg13g2_IOPadOut30mA out30 sg13g2_IOPadOut16mA out16} $cell]} {
    fail "output $port has a $cell pad"
  }
  set group [dict get {sg13g2_IOPadOut30mA out30 sg13g2_IOPadOut16mA out16} $cell]
  set instance [get_full_name [get_cells -of_objects $pad]]
  set input [get_pins -quiet $instance/c2p]
  if {[llength $input] != 1} {
    fail "no c2p pin on $instance"
  }
  foreach edge {rise fall} {
    set arrival [finite [get_property $pad arrival_max_$edge] "the $edge arrival at [get_full_name $pad]"]
    set before [finite [get_property $input arrival_max_$edge] "the $edge arrival at $instance/c2p"]
    lappend delays($group) [list [expr {$arrival - $before}] "$port $edge"]
    lappend pad_edges($group) [list [finite [get_property $pad slew_max_$edge] "the $edge edge at $port"] \
      "$port $edge"]
  }
  lassign [lrange $delays($group) end-1 end] rise fall
  lassign [lrange $pad_edges($group) end-1 end] rise_edge fall_edge
  puts [format "  %-14s %-20s rise %6.3f %6.3f  fall %6.3f %6.3f" $port $cell \
    [lindex $rise 0] [lindex $rise_edge 0] [lindex $fall 0] [lindex $fall_edge 0]]
}
puts ""
foreach group {out30 out16} {
  if {![info exists delays($group)]} {
    fail "no output pad of group $group"
  }
  set sorted [lsort -real -index 0 $delays($group)]
  figure ${group}_delay_min {*}[lindex $sorted 0]
  figure ${group}_delay_max {*}[lindex $sorted end]
  figure ${group}_edge_max {*}[lindex [lsort -real -index 0 $pad_edges($group)] end]
}

# Time the rising vid_clk edge at its pad
# Times after a clock edge count from the ideal edge of the constraints, at
# the input of the board driver in front of the clock pad, as in the latency
# report. The driver's own delay to the core_clk pad is kept as a figure.
set vid_clk_pad [pad_of vid_clk]
set vid_clk_early [finite [get_property $vid_clk_pad arrival_min_rise] "the early vid_clk arrival"]
set vid_clk_late [finite [get_property $vid_clk_pad arrival_max_rise] "the late vid_clk arrival"]
figure vid_clk_early [expr {$vid_clk_early - $core_rise}]
figure vid_clk_late [expr {$vid_clk_late - $core_rise}]
set core_clk_pad [pad_of core_clk]
figure core_clk_driver [expr {[finite [get_property $core_clk_pad arrival_max_rise] "the core_clk pad arrival"] \
  - $core_rise}] "rise"

# Find the worst check from each port
# Paths bounded by set_max_delay alone (the scan chain heads) are left out.
proc worst_check {ports side direction} {
  set worst {}
  foreach port $ports {
    set found 0
    set ends [find_timing_paths -$direction [get_ports $port] -path_delay $side \
      -group_path_count 1000 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_path_delay] || (![$end is_check] && ![$end is_output_delay])} {
        continue
      }
      check_annotated $end
      set slack [finite [ns [$end slack]] "the $side slack of $port"]
      incr found
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $port [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$found == 0} {
      fail "no [dict get {max setup min hold} $side] check $direction $port"
    }
  }
  return $worst
}

# Time the image link
set link_inputs [lsort -dictionary [lmap port [get_ports {img_data[*] img_valid}] {get_full_name $port}]]
if {[llength $link_inputs] != 17} {
  fail "found [llength $link_inputs] link inputs, expected 17"
}
lassign [worst_check $link_inputs max from] slack port endpoint
figure link_setup $slack $port
lassign [worst_check $link_inputs min from] slack port endpoint
figure link_hold $slack $port
lassign [worst_check img_ready max to] slack
figure img_ready_setup $slack img_ready
lassign [worst_check img_ready min to] slack
figure img_ready_hold $slack img_ready
set img_ready_pad [pad_of img_ready]
set ready_times [lsort -real -index 0 [lmap edge {rise fall} {
  list [finite [get_property $img_ready_pad arrival_max_$edge] "the $edge arrival of img_ready"] $edge
}]]
lassign [lindex $ready_times end] arrival edge
figure img_ready_valid [expr {$arrival - $img_rise}] $edge

# Time the video outputs
set video [lsort -dictionary [lmap port [get_ports {vid_lv[*] vid_data[*]}] {get_full_name $port}]]
if {[llength $video] != 20} {
  fail "found [llength $video] video outputs, expected 20"
}
lassign [worst_check $video max to] slack port
figure video_setup $slack $port
lassign [worst_check $video min to] slack port
figure video_hold $slack $port

# Find the data at the video pads and the clock at their registers
set latest {}
set clock_arrivals {}
foreach port $video {
  set ends [find_timing_paths -to [get_ports $port] -path_delay max]
  if {[llength $ends] != 1} {
    fail "no path to $port"
  }
  set end [lindex $ends 0]
  set launch_clock [get_full_name [get_property $end startpoint_clock]]
  if {$launch_clock ne "vid_div"} {
    fail "$port is launched by $launch_clock, expected vid_div"
  }
  set register [get_cells -of_objects [get_property $end startpoint]]
  set clock_pins [get_pins -of_objects $register -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    fail "no clock pin on the register [get_full_name $register] of $port"
  }
  lappend clock_arrivals [list [finite [get_property $clock_pins arrival_max_rise] \
    "the clock arrival at [get_full_name $clock_pins]"] $port]
  set pad [pad_of $port]
  foreach edge {rise fall} {
    set arrival [finite [get_property $pad arrival_max_$edge] "the $edge arrival at $port"]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival "$port $edge"]
    }
  }
}
figure video_data_latest [expr {[lindex $latest 0] - $core_rise}] [lindex $latest 1]
set clock_arrivals [lsort -real -index 0 $clock_arrivals]
figure video_register_skew [expr {[lindex $clock_arrivals end 0] - [lindex $clock_arrivals 0 0]}] \
  "[lindex $clock_arrivals 0 1] to [lindex $clock_arrivals end 1]"

# Time spi_miso from its register to the pad
# The delay is taken from the register's clock pin, as the constraints bound
# it, by subtracting the clock arrival from the late arrival at the pad.
set ends [find_timing_paths -to [get_ports spi_miso] -path_delay max]
if {[llength $ends] != 1} {
  fail "no path to spi_miso"
}
set end [lindex $ends 0]
check_annotated $end
set register [get_cells -of_objects [get_property $end startpoint]]
set clock_pins [get_pins -of_objects $register -filter "is_register_clock == 1"]
if {[llength $clock_pins] != 1} {
  fail "no clock pin on the register [get_full_name $register] of spi_miso"
}
set clock_arrival [finite [get_property $clock_pins arrival_max_rise] "the clock arrival at the spi_miso register"]
set miso_pad [pad_of spi_miso]
set pad_arrival [tcl::mathfunc::max \
  [finite [get_property $miso_pad arrival_max_rise] "the rising arrival of spi_miso"] \
  [finite [get_property $miso_pad arrival_max_fall] "the falling arrival of spi_miso"]]
figure spi_miso_clock [expr {$clock_arrival - $core_rise}] [get_full_name $register]
figure spi_miso_to_pad [expr {$pad_arrival - $clock_arrival}]

# Time spi_sclk into its first synchronizer stage, with the setup time
set sync_data [get_pins -quiet {u_core/u_spi_slave/sclk_sync/stage[0]*/D}]
if {[llength $sync_data] != 1} {
  fail "found [llength $sync_data] D pins of the first spi_sclk synchronizer stage, expected 1"
}
set sclk_worst {}
foreach end [find_timing_paths -from [get_ports spi_sclk] -to $sync_data -path_delay max \
  -group_path_count 4 -endpoint_path_count 4] {
  check_annotated $end
  set edge [dict get {^ rise v fall} [$end end_transition]]
  set total [finite [ns [expr {[$end data_arrival_time] + [$end margin]}]] "the spi_sclk $edge time"]
  set seen($edge) 1
  if {$sclk_worst eq "" || $total > [lindex $sclk_worst 0]} {
    set sclk_worst [list $total $edge]
  }
}
foreach edge {rise fall} {
  if {![info exists seen($edge)]} {
    fail "no $edge path from spi_sclk to [get_full_name $sync_data]"
  }
}
figure spi_sclk_to_sync {*}$sclk_worst

# Write the figures
set channel [open $out.part w]
puts $channel "corner\t$corner"
puts $channel "database\t[file normalize $odb]"
foreach line $figures {
  puts $channel [join $line \t]
}
close $channel
file rename -force $out.part $out
puts ""
puts "pad_timing: [llength $figures] figures at $corner written to $out"
