# Functional mode

source constraints/board.sdc

# Mode
# Functional mode selects core_clk and img_clk and keeps every scan flop on its D input.
# scan_en reaches the scan flops and clock gates only through its AND with
# test_mode (u_core/u_scan_enable), so the case on scan_en holds by construction
# whatever the pad does.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name core_clk -period 8.33 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Video clocks
# vid_div sits on the buffer after the divider flop, since a clock on the flop's
# own output stops the clock tree builder.
create_generated_clock -name vid_div -source [get_ports core_clk] -master_clock core_clk \
  -divide_by 2 [get_pins u_core/u_clock_ctrl/vid_div_buffer/X]

# vid_clk is forwarded from its own core_clk flop through a pad. It is defined on
# the port, so its latency includes the pad and the video data are timed against
# the edge that the board sees.
create_generated_clock -name vid_clk -source [get_ports core_clk] -master_clock core_clk \
  -divide_by 2 [get_ports vid_clk]

set_clock_uncertainty -setup 0.5 [get_clocks {vid_div vid_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {vid_div vid_clk}]

# Image link clock
create_clock -name img_clk -period 20.0 [get_ports img_clk]
set_clock_uncertainty -setup 0.6 [get_clocks img_clk]
set_clock_uncertainty -hold 0.05 [get_clocks img_clk]

# Image link
set_input_delay -clock img_clk -max 9.0 [get_ports {img_data[*] img_valid}]
set_input_delay -clock img_clk -min 0.0 [get_ports {img_data[*] img_valid}]
set_output_delay -clock img_clk -max 9.0 [get_ports img_ready]
set_output_delay -clock img_clk -min 0.0 [get_ports img_ready]

# Link crossings
# The link FIFO passes Gray pointers, and the link and core exchange synchronized
# levels. One core period bounds every path between img_clk and core_clk, so that
# a pointer moves by one code at a time at its sampling flop. Hold has no meaning
# between these unrelated clocks.
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks img_clk] -to [get_clocks core_clk]
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks img_clk]
set_false_path -hold -from [get_clocks img_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks img_clk]

# Video outputs
set_output_delay -clock vid_clk -max 7.5 [get_ports {vid_lv[*] vid_data[*]}]
set_output_delay -clock vid_clk -min 0.0 [get_ports {vid_lv[*] vid_data[*]}]

# Asynchronous inputs
# These inputs only reach synchronizer first stages and reset pins. One core period
# bounds the pad-to-flop delay, so that beam-detect latency is counted in core cycles
# from the pad.
set_max_delay 8.33 -ignore_clock_latency \
  -from [get_ports {rst_n spi_sclk spi_cs_n spi_mosi mark[*] bd facet_index}]

# Asynchronous outputs
# The SPI host samples MISO half an SCK period (50 ns at 10 MHz) after the slave
# changes it, and irq is a level. One core period from the register's clock pin
# bounds both, so the clock tree's latency is left out.
set_max_delay 8.33 -ignore_clock_latency -to [get_ports {spi_miso irq}]

# Scan chain heads
# After stitching, img_data[0..7] also reach the SCD pin of each chain's first
# flop. SCD is sampled only while SCE is 1, which test_mode at 0 rules out in
# this mode, but the timer does not prune the arc by SCE. Those pins get one test period
# instead of the link's core period. Before stitching there are no such pins.
set chain_heads {}
foreach bit {0 1 2 3 4 5 6 7} {
  set nets [get_nets -of_objects [get_pins "pad_img_data_$bit/p2c"]]
  # Follow buffers and hold delay cells that repair may have put ahead of the chain head
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] == "SCD"} {
        lappend chain_heads $pin
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
}
if {[llength $chain_heads] > 0} {
  # Chain-head scan inputs, sampled in shift only, as explained above.
  set_max_delay 40.0 -ignore_clock_latency -to $chain_heads
}
