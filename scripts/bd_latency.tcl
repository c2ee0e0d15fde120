# Beam detect to first pixel at the pads

set limit_cycles 12
set odb $::env(ODB)
set spef $::env(SPEF)
set figures [expr {[info exists ::env(FIGURES)] ? $::env(FIGURES) : "runs/signoff.csv"}]
set core_cycles [expr {[info exists ::env(CORE_CYCLES)] ? $::env(CORE_CYCLES) : ""}]
puts "bd_latency: $odb, func mode, slow corner"

proc fail {message} {
  puts "ERROR: $message"
  puts "bd_latency: FAIL"
  exit 1
}

foreach file [list $odb $spef constraints/func.sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Take the bench's count in the core
# The count is from the bd edge to the change of vid_lv in the RTL testbench,
# with no pad delay. CORE_CYCLES, when set, replaces the file's value.
if {$core_cycles ne ""} {
  set source "CORE_CYCLES"
} else {
  if {![file readable $figures]} {
    fail "cannot read $figures"
  }
  set channel [open $figures]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[string trim [lindex $lines 0]] ne "name,figure,value"} {
    fail "$figures does not start with name,figure,value"
  }
  set found {}
  foreach line [lrange $lines 1 end] {
    set fields [split [string trim $line] ,]
    if {[lindex $fields 1] eq "bench_bd_to_pixel_cycles"} {
      lappend found [lindex $fields 2]
    }
  }
  if {[llength $found] != 1} {
    fail "$figures has [llength $found] rows of bench_bd_to_pixel_cycles, expected 1"
  }
  set core_cycles [lindex $found 0]
  set source $figures
}
if {![string is integer -strict $core_cycles] || $core_cycles < 1} {
  fail "in-core count '$core_cycles' from $source is not a positive whole number"
}
puts "in-core count: $core_cycles core cycles, from $source"

# Read the slow views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_db $odb

# Read the func constraints and the parasitics
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "parasitics: $spef"

# List the drivers that the SPEF leaves bare
# read_spef only warns about nets it cannot find, and such a net is timed with
# no wire at all. The bond wires between ports and pad pins and the outputs of
# clock load cells have no wire in any SPEF, so only the measured paths are
# checked against this list further on.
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

# Time bd into the first synchronizer stage
# This is how long before the core_clk edge at the first stage's clock pin the
# bd edge must arrive to be taken at that edge. It is measured from time 0 at
# the input of the board driver that the constraints put on every input, so it
# includes that driver's delay into the pad, and it adds the setup time of the
# D pin. The stage's own clock arrival is left out, which can only lengthen the
# bound.
set sync_data [get_pins -quiet {u_core/u_sync_bd/stage[0]*/D}]
if {[llength $sync_data] != 1} {
  fail "found [llength $sync_data] D pins of the first bd synchronizer stage, expected 1"
}
set bd_ends [find_timing_paths -from [get_ports bd] -to $sync_data -path_delay max \
  -group_path_count 4 -endpoint_path_count 4]
foreach end $bd_ends {
  check_annotated $end
  set edge [dict get {^ rise v fall} [$end end_transition]]
  set arrival [ns [$end data_arrival_time]]
  set setup [ns [$end margin]]
  set points [get_property $end points]
  if {[llength $points] < 3 || [get_full_name [get_property [lindex $points 0] pin]] ne "bd"} {
    fail "the $edge path into the synchronizer does not start at the bd port"
  }
  set pad_arrival [get_property [lindex $points 1] arrival]
  set total [expr {$arrival + $setup}]
  if {![info exists bd($edge)] || $total > [lindex $bd($edge) 2]} {
    set bd($edge) [list $arrival $setup $total $pad_arrival]
  }
}
foreach edge {rise fall} {
  if {![info exists bd($edge)]} {
    fail "no $edge path from bd to [get_full_name $sync_data]"
  }
}
set synchronizer_clock [ns [[lindex $bd_ends 0] target_clk_delay]]

# Time core_clk to the pads of vid_lv and vid_clk
# Every arrival counts from the launching clock edge at the core_clk pad. The
# path objects do not give that edge's time, so it is read from the report.
proc pad_arrival {port} {
  set ends [find_timing_paths -to [get_ports $port] -rise_to [get_ports $port] -path_delay max]
  if {[llength $ends] != 1} {
    fail "no rising path to $port"
  }
  set end [lindex $ends 0]
  check_annotated $end
  set arrival [ns [$end data_arrival_time]]
  set launch_clock_end [get_full_name [get_property $end startpoint_clock]]

  # Read the edge only after the path object is used, as a report frees it
  sta::redirect_string_begin
  report_checks -to [get_ports $port] -rise_to [get_ports $port] -path_delay max \
    -format full_clock_expanded -digits 4
  set report [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \(rise edge\)$} $report -> \
    increment edge_time launch_clock]} {
    fail "cannot find the launching clock edge in the report of $port"
  }
  if {$launch_clock ne $launch_clock_end} {
    fail "the report of $port launches from $launch_clock, the path from $launch_clock_end"
  }
  return [list [expr {$arrival - $edge_time}] $launch_clock]
}
set latest_beam ""
set latest_arrival 0.0
foreach beam {0 1 2 3} {
  lassign [pad_arrival "vid_lv\[$beam\]"] arrival launch_clock
  set video($beam) [list $arrival $launch_clock]
  if {$latest_beam eq "" || $arrival > $latest_arrival} {
    set latest_beam $beam
    set latest_arrival $arrival
  }
}

# Find the vid_clk edge at its pad
# vid_clk carries a generated clock, so no path ends at its port. The rising
# arrival is read on the pad's output pin instead, from the vid_clk flop that
# core_clk launches at its rising edge, whose time is subtracted.
sta::redirect_string_begin
report_clock_properties core_clk
set clock_report [sta::redirect_string_end]
if {![regexp -line {^core_clk\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s*$} $clock_report -> core_rise]} {
  fail "cannot read the waveform of core_clk"
}
set vid_clk_pads {}
foreach pin [get_pins -quiet -of_objects [get_nets vid_clk]] {
  if {[get_property $pin direction] eq "output"} {
    lappend vid_clk_pads $pin
  }
}
if {[llength $vid_clk_pads] != 1} {
  fail "found [llength $vid_clk_pads] drivers of the vid_clk port, expected 1"
}
set vid_clk_pad [lindex $vid_clk_pads 0]
set vid_clk_arrival [get_property $vid_clk_pad arrival_max_rise]
if {![string is double -strict $vid_clk_arrival] || $vid_clk_arrival - $core_rise <= 0} {
  fail "no rising arrival at [get_full_name $vid_clk_pad]"
}
set vid_clk_arrival [expr {$vid_clk_arrival - $core_rise}]

# Find the clock periods
# A generated clock has its period only once timing has been updated.
foreach clock {core_clk vid_clk} {
  set clocks [get_clocks -quiet $clock]
  if {[llength $clocks] != 1} {
    fail "no clock $clock in the func constraints"
  }
  set period($clock) [get_property $clocks period]
  if {![string is double -strict $period($clock)] || $period($clock) <= 0} {
    fail "clock $clock has no period"
  }
}
set core_period $period(core_clk)
puts [format "periods: core_clk %.3f ns, vid_clk %.3f ns" $core_period $period(vid_clk)]

# Check that vid_lv is at its pad before the sampling edge
# The bound to the sampling edge assumes that the receiver sees the new level
# one vid_clk period after the launch, which holds only if it arrives first.
set sampling_edge [expr {$period(vid_clk) + $vid_clk_arrival}]
if {$latest_arrival >= $sampling_edge} {
  fail [format "vid_lv\[%s\] reaches its pad at %.3f ns, after the sampling edge at %.3f ns" \
    $latest_beam $latest_arrival $sampling_edge]
}

# Report the parts
proc row {part value} {
  puts [format "  %-56s %8.3f" $part $value]
}
puts ""
puts [format "  %-56s %8s" part ns]
puts "  [string repeat - 56] [string repeat - 8]"
foreach edge {rise fall} {
  lassign $bd($edge) arrival setup total
  row [format "bd %s to synchronizer D (%.3f) and its setup (%.3f)" $edge $arrival $setup] $total
}
foreach beam {0 1 2 3} {
  lassign $video($beam) arrival launch_clock
  row "core_clk pad to vid_lv\[$beam\] pad, rising, from $launch_clock" $arrival
}
row "core_clk pad to vid_clk pad, rising" $vid_clk_arrival
puts ""
puts [format "note: the bd rise time includes %.3f ns of the board driver into the bd pad" [lindex $bd(rise) 3]]
puts [format "note: the synchronizer's clock arrives %.3f ns after the core_clk pad edge and is left out" \
  $synchronizer_clock]

# Add up both bounds
# A rising bd edge starts the line, so the rising bd time is used. The limit
# counts to the vid_clk edge at which the receiver samples vid_lv high, which
# comes one vid_clk period after the edge that launches it.
set in_core [expr {$core_cycles * $core_period}]
set bd_rise [lindex $bd(rise) 2]
set to_change [expr {$in_core + $bd_rise + $latest_arrival}]
set to_sample [expr {$in_core + $bd_rise + $period(vid_clk) + $vid_clk_arrival}]
set change_cycles [expr {int(ceil($to_change / $core_period))}]
set sample_cycles [expr {int(ceil($to_sample / $core_period))}]
puts ""
puts [format "  %-40s %-30s %8s %7s" bound "sum of parts (ns)" ns cycles]
puts "  [string repeat - 40] [string repeat - 30] [string repeat - 8] [string repeat - 7]"
puts [format "  %-40s %-30s %8.2f %7.2f" "to the change of vid_lv\[$latest_beam\] at its pad" \
  [format "%.2f + %.2f + %.2f" $in_core $bd_rise $latest_arrival] $to_change [expr {$to_change / $core_period}]]
puts [format "  %-40s %-30s %8.2f %7.2f" "to the sampling edge of vid_clk" \
  [format "%.2f + %.2f + %.2f + %.2f" $in_core $bd_rise $period(vid_clk) $vid_clk_arrival] \
  $to_sample [expr {$to_sample / $core_period}]]
puts ""
puts "to the change of vid_lv at its pad: $change_cycles core cycles"
set result [expr {$sample_cycles <= $limit_cycles ? "PASS" : "FAIL"}]
puts "bd_latency: $sample_cycles core cycles (limit $limit_cycles) $result"
exit [expr {$result eq "PASS" ? 0 : 1}]
