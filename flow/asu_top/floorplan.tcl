# Top floorplan

# Bank positions, west to east, snapped to 0.432 um so that the bank's rows,
# tracks and pins fall on the top's. Plain channels stay at or under 10 um.
set grid_x 0.432
set bank_width [expr {[[[ord::get_db] findMaster asu_bank] getWidth] / 1000.0}]
set bank_x {}
set x [expr {ceil(($hub_width + $bank_halo) / $grid_x) * $grid_x}]
foreach gap [list $bank_channel $monitor_gap $bank_channel] {
  lappend bank_x $x
  set x [expr {$x + $bank_width + $gap}]
  if {$gap eq $bank_channel} {
    set x [expr {floor($x / $grid_x) * $grid_x}]
  } else {
    set x [expr {round($x / $grid_x) * $grid_x}]
  }
}
lappend bank_x $x
set die_width [expr {$x + $bank_width}]

# Outline and rows. The core spans the die, because the banks stand full
# height, and the outer rows go so that the outer rails and their vias lie
# inside the die.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set dbu 1000
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == round($die_height * $dbu)} {
    odb::dbRow_destroy $row
  }
}
puts "flow: outline $die_width x $die_height um, banks at [lmap x $bank_x {format %.3f $x}]"

# Banks stand full height in R0. They reach past the core rows, so they are
# placed in odb rather than by place_macro.
foreach inst [bank_instances] x $bank_x {
  $inst setOrient R0
  $inst setLocation [expr {round($x * 1000)}] 0
  $inst setPlacementStatus FIRM
}

# Block M5 over the banks here, because their flow abstract leaves it out to
# keep M6 whole in the global router
foreach inst [bank_instances] {
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M5] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Warp table SRAMs in the hub, each under a pair of M8 supply straps
set sram_y $sram_y_first
foreach inst [sram_instances] {
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation $sram_orientation
  $inst setPlacementStatus FIRM
  set sram_y [expr {$sram_y + $m8_strap_pitch}]
}

# Process monitor keep-out on the south edge, centred in the gap after u_bank1.
# No cells go there and signals cross it on M7 only.
set gap_west [expr {[lindex $bank_x 1] + $bank_width}]
set gap_east [lindex $bank_x 2]
set monitor_x [expr {($gap_west + $gap_east - $monitor_size) / 2.0}]
set monitor_box [list $monitor_x 0 [expr {$monitor_x + $monitor_size}] $monitor_size]
create_blockage -region $monitor_box
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $monitor_box {expr {round($value * $dbu)}}]
}

# Keep the hub's own logic in the hub during global placement. Its stations
# would otherwise drift towards the bank pins and fill the channels, which
# are meant for repeaters.
foreach west [lrange $bank_x 0 end-1] east [lrange $bank_x 1 end] {
  create_blockage -region [list [expr {$west + $bank_width}] 0 $east $die_height] -max_density $channel_density
}

# Cut rows around the macros and the monitor
cut_rows -halo_width_x $bank_halo -halo_width_y 1.08
set monitor_rows {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $monitor_size * $dbu && [$box xMax] > $monitor_x * $dbu && [$box xMin] < ($monitor_x + $monitor_size) * $dbu} {
    lappend monitor_rows $row
  }
}
foreach row $monitor_rows {
  odb::dbRow_destroy $row
}

# Pins: setup, warp and retire on the west edge; shader ports on the north edge
# over the hub, at two tracks on M5 and M7; APB, clocks, resets and scan on
# the south edge under the hub, west of the monitor
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# The west ports run north in this order, in the upper part of the edge: the
# setup ports highest, level with the write band that carries their data east,
# and clear of the warp table SRAMs. Placed in the middle of the edge, as in
# run top-9, the setup data crossed the SRAM row on its way north, and that
# row carried most of the global route's overflow.
set west_pins [ports_in_order {retire_warp* retire_ready retire_valid read_attr* read_warp* read_ready read_valid
                              launch_quads* launch_slots* launch_warp* launch_ready launch_valid
                              setup_planes* setup_attr* setup_slot* setup_ready setup_valid}]
set north_pins [ports_in_order {sp0_valid sp0_planes* sp0_mask* sp0_warp* sp0_attr* sp0_credit
                               sp1_valid sp1_planes* sp1_mask* sp1_warp* sp1_attr* sp1_credit}]
set south_pins [ports_in_order {clk rst_n pclk presetn apb_* scan_en scan_in* scan_out*}]
set placed [expr {[llength $west_pins] + [llength $north_pins] + [llength $south_pins]}]
if {$placed != [llength [get_ports *]]} {
  error "floorplan: [llength [get_ports *]] ports, but $placed placed by interface"
}

set hub_east [lindex $bank_x 0]
set_io_pin_constraint -pin_names $west_pins -region left:$west_pins_from-[expr {$die_height - 1}] -group -order
set_io_pin_constraint -pin_names $north_pins -region top:0.5-[expr {$hub_east - 0.5}]
set_io_pin_constraint -pin_names $south_pins -region bottom:1-[expr {$hub_width - 1}]

# Keep the south and north pins off the hub's M5 supply straps, which
# place_pins cannot see because the grid comes later. In top-11 two APB read
# data pins lay beside a VDD strap, for four routing markers, and in top-14
# a shader port pin beside a VSS strap left the one marker of each route. The
# north pins reach past the hub into its halo, where one more pair stands.
set strap_gaps {}
for {set x $m5_strap_offset} {$x < $hub_east} {set x [expr {$x + $m5_strap_pitch}]} {
  set gap [format %.3f [expr {$x - 0.3}]]-[format %.3f [expr {$x + 0.6}]]
  lappend strap_gaps -exclude top:$gap
  if {$x < $hub_width} {
    lappend strap_gaps -exclude bottom:$gap
  }
}
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks {*}$strap_gaps

# Buffer each port whose net meets logic. Synthesis buffers only ports that
# feed ports, and the hub's scan inputs get theirs when their chains are
# stitched.
set port_buffers 0
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$name in {clk pclk} || [string match scan_out* $name] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[regexp {^scan_in\[([0-9]+)\]$} $name -> chain] && $chain >= $scan_first_chain} {
    continue
  }
  set passed [expr {[$port getIoType] eq "INPUT" ? {BUF* HB*} : {BUF* HB* INV*}}]
  set logic 0
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    set matched 0
    foreach pattern $passed {
      if {[string match $pattern $cell]} {
        set matched 1
      }
    }
    if {!$matched} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }

  # Move every cell pin of the port's net to a new net behind the buffer, so
  # that the port keeps its own net. A port moved to a new net instead leaves
  # an inner net of the port's name, which the netlist writer then joins to
  # the port (top-11: seven outputs in loops).
  set block_db [ord::get_db_block]
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster [lindex $port_buffer 0]] port_buffer_$port_buffers]
  set inner [odb::dbNet_create $block_db port_buffer_${port_buffers}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm [lindex $port_buffer 1]] connect $net
    [$buffer findITerm [lindex $port_buffer 2]] connect $inner
  } else {
    [$buffer findITerm [lindex $port_buffer 1]] connect $inner
    [$buffer findITerm [lindex $port_buffer 2]] connect $net
  }
  incr port_buffers
}
puts "flow: $port_buffers port buffers"
