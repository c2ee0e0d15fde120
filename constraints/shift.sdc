# Scan shift mode

source constraints/board.sdc

# Mode
# Shift mode selects test_clk at the root and the staggered taps at the group
# muxes, and puts every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Stagger trim code
# The code flops are neither scanned nor reset in test modes, so they hold the
# value that calibration reached in func mode. That value depends on the corner
# (the delay cells change by a factor of 2.2 from slow to fast), so each corner
# holds its own calibrated code: the first code whose ten-segment replica misses
# three core periods. The flow, which has no corner variable, times the slow one.
# The codes are those that calibration reaches on run 26's final database. The
# replica's timing includes its wires and the clock arrivals at its launch and
# sample flops, so the codes move with the layout (1 and 8 in run 22), and the
# shift-group check compares them with every new layout.
set stagger_codes {slow 2 typical 9 fast 15}
set stagger_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} { set stagger_role $::env(SIGNOFF_ROLE) }
if {[info exists ::SIGNOFF_ROLE]} { set stagger_role $::SIGNOFF_ROLE }
set stagger_code [dict get $stagger_codes $stagger_role]

# The code is held on the tap select pins of the three segments rather than on
# the code flops, because synthesis stores bit 3 inverted (the code resets to 8).
foreach level {1 2 3 4} {
  set bit [expr {$level - 1}]
  # Calibrated trim code held for this corner, as explained above.
  set_case_analysis [expr {($stagger_code >> $bit) & 1}] \
    [get_pins "u_core/u_clock_ctrl/stagger/segment\[*\].delay/select$level*/S"]
}

# Test clock
create_clock -name test_clk -period 40.0 [get_ports test_clk]

# Group clocks
# Each group mux passes test_clk delayed by k stagger segments. A clock on each
# output lets every group's registers be timed against their own edge.
create_generated_clock -name test_g0 -source [get_ports test_clk] -master_clock test_clk \
  -divide_by 1 -combinational [get_pins {u_core/u_clock_ctrl/group\[0\].mux/mux/X}]
create_generated_clock -name test_g1 -source [get_ports test_clk] -master_clock test_clk \
  -divide_by 1 -combinational [get_pins {u_core/u_clock_ctrl/group\[1\].mux/mux/X}]
create_generated_clock -name test_g2 -source [get_ports test_clk] -master_clock test_clk \
  -divide_by 1 -combinational [get_pins {u_core/u_clock_ctrl/group\[2\].mux/mux/X}]
create_generated_clock -name test_g3 -source [get_ports test_clk] -master_clock test_clk \
  -divide_by 1 -combinational [get_pins {u_core/u_clock_ctrl/group\[3\].mux/mux/X}]

set_clock_uncertainty -setup 1.2 [get_clocks {test_clk test_g*}]
set_clock_uncertainty -hold 0.05 [get_clocks {test_clk test_g*}]

# Scan ports
# Scan-in is given against test_g3, the clock of the registers that take it,
# and scan-out against test_g0. The tester applies scan-in 30 ns after the G3
# edge at its group multiplexer and strobes scan-out at 30 ns after the G0
# edge, both well clear of the edges that sample them.
set_input_delay -clock test_g3 -max 30.0 [get_ports {img_data[0] img_data[1] img_data[2] img_data[3] img_data[4] img_data[5] img_data[6] img_data[7]}]
set_input_delay -clock test_g3 -min 30.0 [get_ports {img_data[0] img_data[1] img_data[2] img_data[3] img_data[4] img_data[5] img_data[6] img_data[7]}]
set_output_delay -clock test_g0 -max 10.0 [get_ports {vid_data[0] vid_data[1] vid_data[2] vid_data[3] vid_data[4] vid_data[5] vid_data[6] vid_data[7]}]
set_output_delay -clock test_g0 -min 0.0 [get_ports {vid_data[0] vid_data[1] vid_data[2] vid_data[3] vid_data[4] vid_data[5] vid_data[6] vid_data[7]}]

# Functional ports
# Functional inputs reach only D pins, which are not sampled while scan_en is
# high, and functional outputs are not strobed during shift. One test period
# bounds them.
set_max_delay 40.0 -from [get_ports {img_data[8] img_data[9] img_data[10] img_data[11] img_data[12] img_data[13] img_data[14] img_data[15] img_valid rst_n spi_sclk spi_cs_n spi_mosi mark[*] bd facet_index}]
set_max_delay 40.0 -to [get_ports {img_ready vid_clk vid_lv[*] vid_data[8] vid_data[9] vid_data[10] vid_data[11] vid_data[12] vid_data[13] vid_data[14] vid_data[15] spi_miso irq}]

# Hold between groups
# A later group's clock edge comes 2.5 ns per segment after an earlier group's,
# so functional paths from an earlier group into the D pins and clock-gate enables
# of a later group carry up to 7.5 ns of hold. Those pins are never sampled while
# scan_en is high, so their hold is cut for paths from earlier groups only. The
# scan data pins stay timed, and capture mode times the functional paths.
array set later_pins {1 {} 2 {} 3 {}}
foreach group {1 2 3} {
  set later_pins($group) [get_pins -of_objects [all_registers -clock test_g$group -edge_triggered] -filter "lib_pin_name == D"]
}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
  set clock [get_name [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks]]
  if {[regexp {^test_g([123])$} $clock -> group]} {
    lappend later_pins($group) [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  }
}
set_false_path -hold -from [get_clocks test_g0] -to $later_pins(1)
set_false_path -hold -from [get_clocks {test_g0 test_g1}] -to $later_pins(2)
set_false_path -hold -from [get_clocks {test_g0 test_g1 test_g2}] -to $later_pins(3)
