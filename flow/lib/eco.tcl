# Post-route timing ECO stage

source flow/lib/common.tcl

load_stage route {ss ff}

# A level may pass its routed database on unchanged
if {!$eco_enabled} {
  puts "flow: no ECO at this level; the routed database passes on unchanged"
  save_stage eco
  exit 0
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use_place

# Time the routed wires at both corners
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/route.spef
}
puts "flow: before the ECO, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Note each cell's master and place, and lock the placed cells, so that only
# the cells that repair adds or resizes move
set block_db [ord::get_db_block]
set before {}
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair slew and capacitance on the routed wires, then hold, then any setup
# that the hold buffers cost
global_route -start_incremental
repair_design
repair_hold -hold_margin $hold_margin -max_buffer_percent 10
repair_timing -setup -skip_last_gasp -max_passes 3
if {$eco_free_resized} {
  # A resized cell grows in place and must be free to move off its neighbours
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement -max_displacement {60 20}
foreach inst [$block_db getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Unroute every net whose cells were added, resized or moved
set changed {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: ECO changed [expr {[llength [$block_db getInsts]] - [dict size $before]}] cells in number and rerouted [dict size $changed] nets"

# Route the changes
global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion -congestion_report_file $build_dir/eco_congestion.rpt
detailed_route {*}$eco_droute_options -output_drc $build_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/eco_antenna.rpt

save_stage eco
