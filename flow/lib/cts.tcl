# Clock tree stage

source flow/lib/common.tcl

load_stage place {ss ff}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use_place

# Estimate clock wires on M5, where the tree is routed, rather than at the
# platform's average of all layers
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree. The tree builder would put them on a
# macro tree of their own, clocked well ahead of the registers.
set sram_clock_pins {}
foreach inst [sram_instances] {
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clock_pins [list $inst [$iterm getNet]]
  $iterm disconnect
}

# Build the tree. Legalizing reaches far because repair buffers over a macro
# must move to the nearest channel.
set displacement {60 20}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]

# Clock each SRAM from the root through a buffer of its own, ahead of the
# registers. The SRAMs need 50 ps of hold on every input, which an early clock
# gives without hold buffers, and their read paths gain the same time.
set root_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach item $sram_clock_pins {
  lassign $item inst
  set iterm [$inst findITerm $sram_clock_pin]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create [ord::get_db_block] $sram_buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create [ord::get_db_block] sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x - round($sram_buffer_offset * 1000)}] $y
  $buffer setPlacementStatus PLACED
  puts "flow: [$inst getName] clocked from $clock_port through [$buffer getName]"
  incr index
}
global_connect
detailed_placement -max_displacement $displacement

# Time ports from the built tree, then repair
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement -max_displacement $displacement
check_placement -verbose
global_connect

save_stage cts

# Report the tree and timing
estimate_parasitics -placement
set report $build_dir/cts_timing.rpt
report_clock_skew -setup > $report
report_clock_skew -hold >> $report
report_clock_latency >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "flow: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
