# Top level settings

set sdc_file constraints/asu_top.sdc

# Synthesis
set vt_list {L R SL}
set sram_masters {fakeram7_64x28}
set blackbox_modules {asu_bank}
# The bank's SRAM is read only because the parser sees the bank's own files
set elaboration_masters {fakeram_256x128}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC*_ASAP7*}
set abc_delay_ps 700
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}

# Macros: the warp table SRAMs and the bank's own views, its abstract in the
# copy without M5 obstructions
set bank_dir [file dirname $build_dir]/asu_bank
set macro_lefs [list $platform_dir/lef/fakeram7_64x28.lef $bank_dir/asu_bank_flow.lef]

# Give the SRAM its only (typical) view at every corner, the bank its own
proc macro_liberty {corner} {
  return [list $::platform_dir/lib/NLDM/fakeram7_64x28.lib $::bank_dir/asu_bank_$corner.lib]
}

# Floorplan
# Length: the outline goal of 55,510 um2 allows 317.27 um at 174.96 um tall.
# Four banks of 54 um, plain channels of 7.56 um (one repeater station
# between two halos, 7.344 um once the banks snap to the grid), a 24.624 um
# monitor gap (the monitor and a halo either side) and a 2.16 um halo leave
# 59.4 um for the hub on the bank grid.
set hub_width 59.4
set bank_halo 2.16
set bank_channel 7.56
set monitor_gap 24.624
set monitor_size 20.0
set channel_density 5
set die_height 174.96
set west_pins_from 115.0

# Warp table SRAMs in the hub's quiet south-west corner, pins west. At y 81
# and 101 um (top-12), in the middle of the crossbar's traffic from the
# return stations up to the shader pins, the vertical layers over and beside
# the upper SRAM carried 1,300 of the global route's 1,533 overflow. Each
# SRAM stands 0.48 um below the second or third M8 pair, so that it spans
# both straps of the pair.
set sram_x 6.48
set sram_y_first 16.512
set sram_orientation R0
set max_route_layer M7
set target_utilization 53.0
set utilization_tolerance 5.0

# Power grid. The M8 straps come in VDD and VSS pairs 1 um apart, VDD
# below, ten pair pitches from the south edge to the north edge, so that pairs
# lie on both edges and on the middle row. The solver draws each bank's
# current at the ends and the middle of its M5 straps, and on top-12's grid
# (pairs every 20 um from y 1.14) most of it passed single stacks up to 6 um
# from those points, for 2.80% and 4.03% of static drop.
set m5_strap_pitch 5.4
set m5_strap_offset 1.2
set m8_strap_width 2.0
set m8_pair_spacing 1.0
set m8_strap_offset [expr {$m8_strap_width / 2}]
set m8_strap_pitch [expr {($die_height - 2 * $m8_strap_width - $m8_pair_spacing) / 10}]
# Stacks from M5 to M8 keep 5 cuts, so that their M6 landing stays within
# the 640 nm vertical width that the deck allows (M6.W.2)
set m8_stack_rows 5
# M9 straps alternate between the rails every 6.44 um, 24 of each centred on
# the 317.088 um die, so that no M8 strap carries current more than 6.44 um
# to its rail's M9. Each rail's bumps sit on every third of its M9 straps and
# every other pair, about 40 um apart both ways.
set m9_strap_width 3.2
set m9_strap_pitch 12.88
set m9_strap_offset 7.204
set bump_pitch 40.0
# Supply grid over each warp table SRAM. "ring" joins its eight M4 pins of
# each rail only to the core's M5 straps that cross it (three pairs at the
# 5.4 um pitch), as up to top-26: sign-off 1.6d reads 2.73% on VDD and 3.02%
# on VSS at u_sram_low there with the SRAM at its Liberty power. "local" gives
# each SRAM M5 straps of the core's width at a 1.2 um pitch, each stacked to
# the M8 pair above it with the core's vias; on top-26's routed database with
# only its supply wires replaced, the same check read 2.18% and 1.89% for the
# whole top (u_bank3) and 1.47% and 1.86% at u_sram_low. Run top-27 built
# "local" from an empty build and read 2.18% and 1.89% in sign-off.
set sram_grid local

# Long-bus repeaters. The return buses of u_bank2 and u_bank3 leave the pin
# band, which u_bank1's return bus keeps over u_bank0, for bands of their own
# further south. Each entry gives the bank's index, its pins and, for each
# repeater station, the banks on either side of the channel and the band.
set bus_repeater_cell BUFx4_ASAP7_75t_L
set bus_repeaters {
  2 rt_* {{0 1} 2.16 44.0}
  3 rt_* {{1 2} 47.0 88.0 {0 1} 47.0 88.0}
}
# The write bus gets a station in the channel after u_bank0 and one in the
# monitor gap, in the rows of the banks' write pins (y 135.9 to 173.5 um), so
# that no segment runs much over 80 um: from the hub to u_bank0 and the first
# station, on to u_bank1 and the second, and on to u_bank2 and u_bank3.
set bus_input_repeaters {
  wq_* {{0 1} 135.0 174.96 {1 2} 135.0 174.96}
}
set global_input buses

# Placement
set place_density 0.62
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* *DC*_ASAP7*}
set slvt_limit_pct 35

# Global route estimate, with M6 kept nearly whole for the long buses
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.05 M7 0.25}

# Scan: chains 0 to 3 run through the banks in the RTL, 4 to 6 take the hub's
# clk flops and 7 its pclk flops
set scan_first_chain 4
set scan_chain_counts {clk 3 pclk 1}
set scan_stripe 5.4
set scan_direction columns
set scan_out_buffer BUFx4_ASAP7_75t_L
set scan_in_buffer BUFx2_ASAP7_75t_L
set sync_first_pattern {*_sync.first_stage*}

# Picture
set image_width 1100

# SRAM and bank instances, in name order
proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc sram_instances {} {
  return [instances_of $::sram_masters]
}

proc bank_instances {} {
  return [instances_of asu_bank]
}
