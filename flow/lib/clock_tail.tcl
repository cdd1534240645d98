# Clock tail round of the top's post-route ECO, on the second round's routed
# and extracted database
#
# The tree stage pads branches and registers on estimated wires. Where a
# branch then routes later than estimated, its pads leave its registers as
# the latest of the level: in top-32 the 34 registers behind the monitor
# gap's branch pad (outside_branch_2_pad_0) came 529.7 to 540.1 ps at SS and
# 330.1 to 338.3 ps at FF against 516.0 and 309.3 ps for the next, which made
# the hub's register skew 60.3 and 58.0 ps. This round takes such pads off on
# the routed wires, then repairs hold with the top's input ports held earlier
# by the distance between the top's reference register and flat timing's.

source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/budgets.tcl
source flow/$block/tail.tcl

load_stage eco {ss ff}
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use_place
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/eco.spef
}
proc slack_ps {kind} {
  format %.1f [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}
puts "flow: clock tail round, before it setup [slack_ps max] ps, hold [slack_ps min] ps"

set block_db [ord::get_db_block]
set before {}
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set rewired {}

# Clock pins of the level's own registers, with their arrivals at a corner
set hub_pins {}
foreach pin [all_registers -clock $clock_port -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend hub_pins [get_full_name $pin]
  }
}
proc hub_arrivals {corner} {
  set arrivals [dict create]
  foreach pin $::hub_pins {
    dict set arrivals $pin [corner_arrival_ps $pin $corner]
  }
  return $arrivals
}

# Skew of a set of arrivals, with the registers behind a cell moved earlier
proc shifted_skew {arrivals moved stage} {
  set values {}
  dict for {pin arrival} $arrivals {
    lappend values [expr {[dict exists $moved $pin] ? $arrival - $stage : $arrival}]
  }
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Tree-stage pads on a clock pin's path, nearest first: buffers named as the
# tree stage names its branch, gate, register and leaf pads, which drive one
# clock cell. The root's pads and the blocks' feeds set the balance against
# the partitions and stay.
proc path_pads {pin} {
  set pads {}
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    if {[string match *_pad_* [$inst getName]] && ![regexp {^clock_(pad|feed)} [$inst getName]] &&
        [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
      lappend pads $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $pads
}

# Worst setup slack in ps at the data and enable inputs of some cells
proc inputs_setup_ps {cells} {
  set worst 1e12
  foreach cell $cells {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction==input"] {
      if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

set taken {}
set tried [dict create]
while {1} {
  set arrivals [dict create ss [hub_arrivals ss] ff [hub_arrivals ff]]
  set skews [dict create]
  foreach corner {ss ff} {
    dict set skews $corner [shifted_skew [dict get $arrivals $corner] {} 0.0]
  }
  set latest [lindex [lsort -real -stride 2 -index 1 [dict get $arrivals ss]] end-1]
  puts "flow: hub register skew [format %.1f [dict get $skews ss]] ps at SS and\
    [format %.1f [dict get $skews ff]] ps at FF, latest at SS $latest"
  set best ""
  foreach inst [path_pads $latest] {
    set name [$inst getName]
    if {[dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set load [lindex [lsearch -all -inline -not -exact [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]] 0]
    set load_pin [get_full_name [get_pins [$load getName]]]
    set moved [dict create]
    set cells {}
    foreach pin [get_fanout -from [get_pins $name/Y] -flat -endpoints_only] {
      set pin_name [get_full_name $pin]
      if {[dict exists [dict get $arrivals ss] $pin_name]} {
        dict set moved $pin_name 1
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    set trial {}
    set verdict taken
    foreach corner {ss ff} {
      set stage [expr {[corner_arrival_ps $load_pin $corner] - [corner_arrival_ps $name/A $corner]}]
      dict set trial $corner [shifted_skew [dict get $arrivals $corner] $moved $stage]
      if {$corner eq "ss"} {
        set slow_stage $stage
      }
    }
    set setup [expr {[inputs_setup_ps $cells] * 1.0}]
    if {$setup < $slow_stage + $tail_setup_margin_ps} {
      set verdict "setup behind it is [format %.1f $setup] ps"
    } elseif {[dict get $trial ss] >= [dict get $skews ss] || [dict get $trial ff] >= [dict get $skews ff]} {
      set verdict "skew would be [format %.1f [dict get $trial ss]] ps at SS and [format %.1f [dict get $trial ff]] ps at FF"
    }
    puts "flow: pad $name, [format %.1f $slow_stage] ps at SS over [dict size $moved] registers: $verdict"
    if {$verdict eq "taken" && ($best eq "" || [dict get $trial ss] < [lindex $best 1])} {
      set best [list $inst [dict get $trial ss] $slow_stage]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst trial_skew stage
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set load [lindex [lsearch -all -inline -not -exact [$output_net getITerms] [$inst findITerm Y]] 0]
  foreach wired [list $input_net $output_net] {
    if {[$wired getWire] ne "NULL"} {
      odb::dbWire_destroy [$wired getWire]
    }
  }
  $load disconnect
  $load connect $input_net
  lappend taken "[$inst getName] ([format %.1f $stage] ps)"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  lappend rewired $input_net
}
puts "flow: [llength $taken] tree pads taken off[expr {[llength $taken] ? " ([join $taken {, }])" : ""}]"

# Hold repair with the partition steps of the ECO, and with the top's input
# ports held earlier by the margin
if {[llength $eco_partition_hold_ps]} {
  partition_hold_margins
}
if {[llength $eco_output_budget_ps]} {
  output_late_budgets
}
if {[llength $eco_input_budget_ps]} {
  input_late_budgets
  input_early_budgets
}
lassign [lmap key {margin ports} {dict get $tail_input_hold $key}] input_margin input_patterns
set input_ports [get_ports -quiet $input_patterns -filter "direction==input"]
if {![llength $input_ports]} {
  error "clock_tail: no input port matches $input_patterns"
}
set_input_delay {*}[at_mean_arrival $clock_port] -min [expr {-$input_margin}] $input_ports
puts "flow: [llength $input_ports] input ports held [format %.1f $input_margin] ps earlier for hold,\
  hold now [slack_ps min] ps"
repair_hold -hold_margin $hold_margin -max_buffer_percent 10
puts "flow: after repair setup [slack_ps max] ps, hold [slack_ps min] ps"

# Place the new cells beside the locked ones
foreach inst [$block_db getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dpl::set_padding_inst $inst $eco_padding_sites $eco_padding_sites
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

# Route the nets whose cells are new, resized or moved, and the rewired ones
set changed [dict create]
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
foreach net $rewired {
  dict set changed [$net getName] $net
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: clock tail round added [expr {[llength [$block_db getInsts]] - [dict size $before]}] cells\
  and reroutes [dict size $changed] nets"
global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion \
  -congestion_report_file $build_dir/tail_congestion.rpt
detailed_route {*}$eco_droute_options -output_drc $build_dir/tail_drc.rpt -verbose 1
foreach net [$block_db getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "clock_tail: net [$net getName] has no wires after the route"
  }
}
check_antennas -report_file $build_dir/tail_antenna.rpt

save_stage eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
