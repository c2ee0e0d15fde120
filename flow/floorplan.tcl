# Floorplan and pad ring

source flow/common.tcl

# Read the netlist
read_corners
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $results_dir/1_synth.v
link_design banburyn
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Share tie cells
# Synthesis leaves one tie cell for each module, and the SRAM bit masks put
# over a hundred pins on it. Each tie cell is given at most eight pins, the
# kit's fanout limit, in pin order, so that the placer puts it beside its pins.
# One tie for every pin would add some 1,600 cells for the bit masks alone.
set extra_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set master [$inst getMaster]
  set pin [dict get {sg13g2_tiehi L_HI sg13g2_tielo L_LO} [$master getName]]
  set output [$inst findITerm $pin]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
  set loads [lsort -dictionary -index 0 $loads]
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    incr extra_ties
    set tie [odb::dbInst_create $block $master "tie_share_$extra_ties"]
    set tie_net [odb::dbNet_create $block "tie_share_net_$extra_ties"]
    [$tie findITerm $pin] connect $tie_net
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $tie_net
    }
  }
}
puts "added $extra_ties tie cells"

# Remove synthesis buffers
# ABC leaves thousands of buffers of its own, and repair_design rebuilds what
# the placement needs. Only ABC's own buffers (named _N_) go: the buffers that the
# RTL instantiates carry clocks and stagger delays.
set abc_buffers {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_*" *] {
  if {[regexp {/_[0-9]+_$} [get_full_name $inst]]} {
    lappend abc_buffers $inst
  }
}
puts "removing [llength $abc_buffers] synthesis buffers"
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}

# Protect the delay cells and buffers that the RTL instantiates
# The stagger delay lines and the buffer that carries vid_div are kit cells
# placed by name, and the resizer would take them for spare buffers and remove
# them. The nets inside the delay lines are held too, so that no buffer changes
# a segment's delay. Only these cells are held: the resizer cannot buffer a net
# that reaches a held cell, and clock muxes sit on the reset and clock nets.
set protected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|dlygate)} $master] || [regexp {/_[0-9]+_$} $name]} {
    continue
  }
  $inst setDoNotTouch 1
  incr protected
  if {[string match */stagger/* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "protected $protected instantiated delay cells and buffers"

# Measure the cells
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "standard cells %d, %.0f um2; macros %.0f um2" $cell_count $cell_area $macro_area]

# Pad ring geometry
# The south edge sets the die width: 46 pads of 80 um, the fillers beside its
# supply pads, two 180 um corners, and the bond pad and seal-ring offset of
# 140 um on each side. The core keeps 35 um from the pads for the core ring and
# the pad wiring.
set io_offset 140.0
set corner_size 180.0
set pad_width 80.0
set pad_length 180.0
set supply_gap 2.0
set core_gap 35.0

# South edge, left to right
set south {
  pad_img_data_0 pad_img_data_1 pad_img_data_2 pad_img_data_3
  pad_img_data_4 pad_img_data_5 pad_img_data_6 pad_img_data_7
  {pad_iovdd_0 pad_iovss_0}
  pad_img_data_8 pad_img_data_9 pad_img_data_10 pad_img_data_11
  pad_img_data_12 pad_img_data_13 pad_img_data_14 pad_img_data_15
  pad_img_clk pad_img_valid pad_img_ready pad_vid_clk
  {pad_vdd_0 pad_vss_0}
  pad_vid_lv_0 pad_vid_data_0 pad_vid_data_1 pad_vid_data_2 pad_vid_data_3
  pad_vid_lv_1 pad_vid_data_4 pad_vid_data_5 pad_vid_data_6 pad_vid_data_7
  {pad_iovdd_1 pad_iovss_1}
  pad_vid_lv_2 pad_vid_data_8 pad_vid_data_9 pad_vid_data_10 pad_vid_data_11
  pad_vid_lv_3 pad_vid_data_12 pad_vid_data_13 pad_vid_data_14 pad_vid_data_15
}

# North edge, left to right; core_clk and test_clk stand at the middle
set north {
  {pad_vdd_1 pad_vss_1} pad_scan_en pad_test_mode {pad_iovdd_2 pad_iovss_2}
  pad_core_clk pad_test_clk pad_rst_n {pad_vdd_2 pad_vss_2}
}

# East edge, bottom to top
set east {
  pad_bd pad_facet_index {pad_vdd_3 pad_vss_3} {pad_iovdd_3 pad_iovss_3} {pad_vdd_4 pad_vss_4}
}

# West edge, bottom to top; the estimator, SPI and mark timing sit at this end
set west {
  pad_mark_0 pad_mark_1 pad_mark_2 pad_mark_3 {pad_vdd_5 pad_vss_5}
  pad_spi_sclk pad_spi_cs_n pad_spi_mosi pad_spi_miso {pad_iovdd_4 pad_iovss_4} pad_irq
}

# Length of a group of pads: a supply group has a filler on each side and
# between its pads
proc group_length {group pad_width supply_gap} {
  set count [llength $group]
  if {$count == 1} {
    return $pad_width
  }
  return [expr {$count * $pad_width + ($count + 1) * $supply_gap}]
}

set south_length 0.0
foreach group $south {
  set south_length [expr {$south_length + [group_length $group $pad_width $supply_gap]}]
}
set die_width [expr {$south_length + 2 * ($io_offset + $corner_size)}]
set margin [expr {$io_offset + $corner_size + $core_gap}]
set core_width [expr {$die_width - 2 * $margin}]

# Core height
# The core starts at 53% utilization, standard cells and macros over the core.
# The height is rounded up to whole 2 um steps so that the pad positions on the
# east and west edges stay on an even grid.
set utilization 0.53
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set die_height [expr {2.0 * ceil(($core_height + 2 * $margin) / 2.0)}]

# Hold the die within its area goal
# The goal is 9,380,000 um2, run 12's outline of 4,338 by 2,162 um. The fifth
# word slot's cells made the die 2,174 um high in run 26, so the height is
# capped and the starting utilization rises a little above 53% instead.
set die_height_limit 2162.0
if {$die_height > $die_height_limit} {
  puts [format "die height %.0f um capped at %.0f um" $die_height $die_height_limit]
  set die_height $die_height_limit
}
set core_height [expr {$die_height - 2 * $margin}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Routing tracks
# Metal1 to Metal5 follow the cells' own grid (0.48 um across, 0.42 um up),
# which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supply nets
# The pads' supply rails join by abutment, so the nets are named before the
# ring is built.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Pad sites
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Place the groups of one edge, spread evenly; the south edge is full
proc place_edge {row groups row_start row_length pad_width supply_gap} {
  set used 0.0
  foreach group $groups {
    set used [expr {$used + [group_length $group $pad_width $supply_gap]}]
  }
  set space [expr {2.0 * floor(($row_length - $used) / ([llength $groups] + 1) / 2.0)}]
  set position [expr {($row_length - $used - $space * ([llength $groups] - 1)) / 2.0}]
  set position [expr {2.0 * floor($position / 2.0)}]
  foreach group $groups {
    if {[llength $group] > 1} {
      set position [expr {$position + $supply_gap}]
    }
    foreach pad $group {
      place_pad -row $row -location [expr {$row_start + $position}] $pad
      set position [expr {$position + $pad_width}]
      if {[llength $group] > 1} {
        set position [expr {$position + $supply_gap}]
      }
    }
    set position [expr {$position + $space}]
  }
}

set row_start [expr {$io_offset + $corner_size}]
set horizontal_row [expr {$die_width - 2 * $row_start}]
set vertical_row [expr {$die_height - 2 * $row_start}]
place_edge IO_SOUTH $south $row_start $horizontal_row $pad_width $supply_gap
place_edge IO_NORTH $north $row_start $horizontal_row $pad_width $supply_gap
place_edge IO_EAST $east $row_start $vertical_row $pad_width $supply_gap
place_edge IO_WEST $west $row_start $vertical_row $pad_width $supply_gap

# Corners, fillers and bond pads
# Every gap is a whole number of 2 um steps, filled with 10 um and 2 um fillers.
# The two widest fillers are left out because their core-side pins draw bridges
# from the core ring, and the 1 um filler because it breaks the latch-up rule.
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler2000 sg13g2_Filler400
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} pad_*
remove_io_rows

save_stage 2_1_floorplan
