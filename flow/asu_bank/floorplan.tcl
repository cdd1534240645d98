# Bank floorplan

# Outline and rows, one row in from the north and south edges, so that the
# outer rails and their vias lie inside the die
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Snap SRAMs to 0.432 um in x and 2.16 um in y, where the site, M3, M4 and
# M5 pitches and the row height all repeat, so that their M4 pins sit on tracks.
set sram_width 16.72
set sram_height 84.0
set grid_x 0.432
set grid_y 2.16

# Planes A and B stack along the east edge
set east_x [expr {floor(($die_width - $sram_width) / $grid_x) * $grid_x}]
set south_y $grid_y
set north_y [expr {ceil(($south_y + $sram_height) / $grid_y) * $grid_y}]
place_macro -macro_name [sram_instance A] -location [list $east_x $south_y] -orientation R0
place_macro -macro_name [sram_instance B] -location [list $east_x $north_y] -orientation R0

# Plane C backs onto the channel in front of A and B
set middle_x [expr {floor(($east_x - $sram_channel - $sram_width) / $grid_x) * $grid_x}]
place_macro -macro_name [sram_instance C] -location [list $middle_x $south_y] -orientation R0

foreach inst [sram_instances] {
  $inst setPlacementStatus FIRM
}

# Cut rows around the SRAMs before the grid follows them
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Keep room for hold buffers in front of each SRAM's input pins (wd_in, addr_in,
# we_in, ce_in from 39 um up the pin edge): placement fills these strips to half.
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set x [expr {[$box xMin] / 1000.0}]
  set y [expr {[$box yMin] / 1000.0}]
  create_blockage -region [list [expr {$x - $hold_room}] [expr {$y + 39.0}] $x [expr {$y + $sram_height}]] \
    -max_density 50
}

# Keep the channel in front of A nearly empty in global placement. The placer
# sees no barrier in C, and cells put here pull their nets straight across it.
set channel_box [list [expr {$middle_x + $sram_width + $macro_row_halo}] $south_y \
  [expr {$east_x - $hold_room}] [expr {$south_y + $sram_height}]]
create_blockage -region $channel_box -max_density $channel_density

# Pins on the west edge beside the band above C, where the queue and stations
# sit, so that only the SRAM data of A and C runs north and south. The return
# bus lies lowest, nearest the read ports, and the write bus highest.
set pin_names {}
foreach pattern {rt_valid rt_planes* rt_mask* rt_warp* rt_attr* rt_credit
                 clk rst_n scan_en scan_in* scan_out*
                 rq_valid rq_slot* rq_attr* rq_mask* rq_warp*
                 wq_valid wq_slot* wq_attr* wq_planes*} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "floorplan: no port matches $pattern"
  }
  lappend pin_names {*}[lsort -dictionary $names]
}
if {[llength $pin_names] != [llength [get_ports *]]} {
  error "floorplan: [llength [get_ports *]] ports, but [llength $pin_names] placed in order"
}
set pin_pitch [expr {$pin_spacing_tracks * 0.048}]
set pin_high [expr {$die_height - 1.0}]
set pin_low [expr {$pin_high - [llength $pin_names] * $pin_pitch - 1.0}]
if {$pin_low < $pin_low_um} {
  error "floorplan: pins reach down to $pin_low um, under $pin_low_um um"
}
set_io_pin_constraint -pin_names $pin_names -region left:$pin_low-$pin_high -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_spacing_tracks -min_distance_in_tracks
