# Global placement stage

source flow/lib/common.tcl

load_stage $global_input ss
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use_place

# Place
global_placement -density $place_density -timing_driven -routability_driven

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

save_stage global
