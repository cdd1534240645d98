# Detailed placement stage

source flow/lib/common.tcl
source flow/lib/scan_chains.tcl

load_stage global {ss ff}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use_place
release_scan_outputs $scan_first_chain [tcl::mathop::+ {*}[dict values $scan_chain_counts]]

# Release the partial blockages that kept hold-buffer room free in global
# placement, because the legalizer would take them as hard
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize. Buffers that repair put over a bank have to move up to half a
# bank's width to reach a channel, past the legalizer's default reach.
set displacement {60 20}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -skip_last_gasp -max_passes 5
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
global_connect

# Stitch chains by location, each clock in chains of its own
set elements [scan_flop_elements]
set chains {}
set stitched 0
dict for {clock count} $scan_chain_counts {
  set members {}
  foreach element $elements {
    if {[dict get $element clock] eq $clock} {
      lappend members $element
    }
  }
  foreach chain [split_chains [serpentine $members $scan_stripe $scan_direction] $count] {
    lappend chains [avoid_sync_end $chain $sync_first_pattern]
  }
  incr stitched [llength $members]
}
if {$stitched != [llength $elements]} {
  error "scan: [expr {[llength $elements] - $stitched}] scan elements are on no chained clock"
}
set index $scan_first_chain
foreach chain $chains {
  stitch_chain $chain $index
  incr index
}
write_chains $chains $scan_first_chain $build_dir/scan_chains.txt
puts "scan: stitched [llength $elements] flops into [llength $chains] chains"

# Drive the long scan wires and legalize their buffers
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $displacement
check_placement -verbose
global_connect

save_stage place

# Report timing at ss (setup) and ff (hold) with ideal clocks
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# List the worst setup paths with their logic depth
set depth_report [open $build_dir/place_paths.txt w]
puts $depth_report [format "%-10s %-5s %-50s %s" slack_ps depth from to]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack -unique_paths_to_endpoint] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set pins [lreverse [$path pins]]
  set depth 0
  foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  puts $depth_report [format "%-10.1f %-5d %-50s %s" [expr {[$path_end slack] * 1e12}] $depth \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $depth_report

# Summarize for the run table
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set summary [open $build_dir/place_metrics.txt w]
puts $summary "wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $summary
puts "place: [join [split [exec cat $build_dir/place_metrics.txt] \n] {, }]"

# Hold SLVT to its share of the cells
if {100.0 * $slvt / $cells > $slvt_limit_pct} {
  error "place: SLVT is [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells, over $slvt_limit_pct%"
}

# Estimate congestion by global routing, without keeping the routes
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build_dir/place_congestion.rpt -verbose
