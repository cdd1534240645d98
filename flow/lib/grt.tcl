# Global route stage

source flow/lib/common.tcl

load_stage cts {ss ff}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use_place
set ::clock_tree_built 1
read_sdc $sdc_file

# Route
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $grt_iterations -congestion_report_file $build_dir/grt_congestion.rpt -verbose {*}$grt_options

# Repair on the routed wires, then route again where cells moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_last_gasp -max_passes 5
if {$grt_hold_repair} {
  repair_hold -hold_margin $hold_margin -max_buffer_percent 40
}
detailed_placement -max_displacement {60 20}
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_final.rpt {*}$grt_options

# Repair antennas ahead of detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

save_stage grt

# Report timing on the routed wires. After an incremental route that ends
# congested the router may hold no routes to estimate from (EST-0005 in
# top-10), and the report then says that it times placement estimates.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "flow: no global-route wires to time ($message); the report below times placement estimates"
  estimate_parasitics -placement
}
set report $build_dir/grt_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "flow: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps after global route"
