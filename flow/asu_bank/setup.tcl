# Bank partition settings

set sdc_file constraints/asu_bank.sdc

# Synthesis
set vt_list {L R SL}
set sram_masters {fakeram_256x128}
set blackbox_modules {}
set elaboration_masters {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC*_ASAP7*}
set abc_delay_ps 700
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}

# Macros
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]

# Give the SRAM its only (typical) view at every corner
proc macro_liberty {corner} {
  return [list $::platform_dir/lib/NLDM/fakeram_256x128.lib]
}

# Floorplan
# Height: about 1,710 bus wires cross u_bank0 on M6. With 10% of the tracks
# under via stacks, the 0.05 adjustment and demand held to 80%, they need
# 1710 / (0.9 x 0.95 x 0.8) = 2,500 tracks of 0.064 um, or 160 um. Planes A
# and B stacked take 168 um, so the bank (and the top) is 648 rows of 0.27 um,
# 174.96 um with 2,733 M6 tracks, 73% of them used after the same losses.
# Width: 54 um, the least that the floorplan allows, since the logic needs far
# less and the top outline is at its shortest.
set die_width 54.0
set die_height 174.96
set sram_channel 10.0
set macro_row_halo 1.08
set hold_room 3.0
set channel_density 15
set pin_low_um 24.0
set pin_spacing_tracks 2
set max_route_layer M5
set target_utilization 60.0
set utilization_tolerance 5.0

# Power grid
set m5_strap_pitch 5.4
set m5_strap_offset 1.2

# Placement
set global_input scan
set place_density 0.62
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* *DC*_ASAP7*}
set slvt_limit_pct 35

# Global route estimate
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}

# Scan
set scan_first_chain 0
set scan_chain_counts {clk 4}
set scan_stripe 5.4
set scan_direction rows
set scan_out_buffer BUFx4_ASAP7_75t_L
set sync_first_pattern {*_sync.first_stage*}

# Picture
set image_width 360

# SRAM of each plane, by instance name
set sram_planes {A *u_sram_a* B *u_sram_b* C *u_sram_c*}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc sram_instance {plane} {
  set pattern [dict get $::sram_planes $plane]
  set names [lsearch -all -inline -glob [lmap inst [sram_instances] {$inst getName}] $pattern]
  if {[llength $names] != 1} {
    error "no single SRAM of plane $plane matches $pattern: $names"
  }
  return [lindex $names 0]
}
