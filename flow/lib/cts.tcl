# Clock tree stage

source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/budgets.tcl

load_stage place {ss ff}
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use_place

# Estimate clock wires on M5, where the tree is routed, rather than at the
# platform's average of all layers
set_wire_rc -clock -layer M5

# Take the SRAM and hardened-block clock pins off the tree. The tree builder
# would put them on a macro tree of their own with the clock gates, which
# spreads over the whole die and delays every register behind it.
set block_db [ord::get_db_block]
set held_pins {}
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters || $master in $clock_blocks} {
    set iterm [$inst findITerm $macro_clock_pin]
    lappend held_pins [list $inst [expr {$master in $sram_masters}]]
    $iterm disconnect
  }
}

# Take the registers and clock gates that placement left outside the hub
# off the tree too, with the registers that stand on the other side of a
# block from their clock gate. The tree builder clusters sinks across the
# blocks: in top-26 it hung arbiter station 1's clock gate, in the hub, on a
# buffer in the channel after u_bank0, and that gate's tree fed nine of its
# registers in the same channel from the hub again, which made them the
# latest of the level at 514.9 ps. Each region outside the hub gets a branch
# of its own after the tree is built, and no net of the hub's tree leaves it.
proc block_spans {} {
  if {[info exists ::block_spans_read]} {
    return $::block_spans_read
  }
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::clock_blocks} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set ::block_spans_read [lsort -integer -index 0 $spans]
  return $::block_spans_read
}

# Region of a point: empty in the hub, west of the first block, else the
# number of blocks west of it
proc region_of {x} {
  set spans [block_spans]
  if {![llength $spans] || $x < [lindex $spans 0 0]} {
    return {}
  }
  set region 0
  foreach span $spans {
    if {$x >= [lindex $span 1]} {
      incr region
    }
  }
  return $region
}

# A point moved off any hardened block or SRAM to the block's nearer side
proc off_blocks {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - 1000}]
      } else {
        set x [expr {[$box xMax] + 1000}]
      }
    }
  }
  return [list $x $y]
}

# Centre of some pins' instances, moved off the blocks
proc pins_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  off_blocks [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

set outside_sinks [dict create]
if {$outside_branches && [llength $clock_blocks]} {
  # Give each clock gate a copy in every other region that holds two or more
  # of its registers, beside them and with the same enable, and move a gate
  # whose own region holds none of its registers to its largest group.
  # Placement can leave a gate beside its enable logic, and a branch from its
  # output then crosses a bank late: in top-28 station 1's channel registers
  # came 47.5 ps after the hub's mean at SS, and in top-29a arbiter stations 2
  # and 3 came at 442.7 and 477.7 ps against a mean of 329.1 ps. A copy is fed
  # as the region's other gates are, and its enable net is repaired with the
  # rest before the tree.
  set gate_copies 0
  set moved_gates 0
  foreach inst [$block_db getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gate_net [[$inst findITerm GCLK] getNet]
    if {$gate_net eq "NULL"} {
      continue
    }
    set groups [dict create]
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend groups [region_of [lindex [[$iterm getInst] getLocation] 0]] $iterm
      }
    }
    set gate_region [region_of [lindex [$inst getLocation] 0]]
    if {![dict size $groups]} {
      continue
    }
    if {![dict exists $groups $gate_region]} {
      set largest {}
      dict for {region pins} $groups {
        if {$largest eq "" || [llength $pins] > [llength [dict get $groups $largest]]} {
          set largest $region
        }
      }
      lassign [pins_centre [dict get $groups $largest]] x y
      $inst setLocation $x $y
      set gate_region $largest
      incr moved_gates
    }
    dict for {region pins} $groups {
      if {$region eq $gate_region || [llength $pins] < 2} {
        continue
      }
      set copy [odb::dbInst_create $block_db [$inst getMaster] "[$inst getName]_region_$region"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block_db "[$gate_net getName]_region_$region"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [pins_centre $pins] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr gate_copies
    }
  }
  if {$gate_copies || $moved_gates} {
    global_connect
    detailed_placement -max_displacement {60 20}
  }
  puts "flow: $gate_copies clock gate copies beside registers in other regions, $moved_gates clock gates moved to their registers"

  set clock_sinks {}
  foreach pin [all_registers -clock $clock_port -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend clock_sinks $iterm
    }
  }
  foreach inst [$block_db getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_sinks [$inst findITerm CLK]
    }
  }
  set root_name [[[$block_db findBTerm $clock_port] getNet] getName]
  set other_drivers 0
  foreach iterm $clock_sinks {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate {}
    set source_region {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set source_region [region_of [lindex [$gate getLocation] 0]]
    } elseif {[$net getName] ne $root_name} {
      incr other_drivers
      continue
    }
    set region [region_of [lindex [[$iterm getInst] getLocation] 0]]
    if {$region ne $source_region} {
      $iterm disconnect
      dict lappend outside_sinks $region [list $iterm $gate]
    }
  }
  dict for {region sinks} $outside_sinks {
    puts "flow: region [expr {$region eq {} ? {hub} : $region}]: [llength $sinks] clock pins taken off the tree"
  }
  puts "flow: $other_drivers clock pins behind cells other than a clock gate left to the tree"
}

# Repair slew with a margin before the tree, while the scan hops and long
# nets can still take buffers anywhere. Top-12 left 531 pins over the limit
# at sign-off, scan inputs of the hub's flops at up to 629 ps.
# The clock nets are left to the tree: in top-15b this repair hung a
# buffer (wire11220) on the clk port net, whose loads the tree then took,
# and it stayed in the layout with its output unloaded.
if {$tree_slew_margin ne ""} {
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend clock_nets [get_nets [[$bterm getNet] getName]]
      }
    }
  }
  set_dont_touch $clock_nets
  estimate_parasitics -placement
  repair_design -slew_margin $tree_slew_margin -cap_margin $tree_slew_margin
  unset_dont_touch $clock_nets
  detailed_placement -max_displacement {60 20}
}

# Build the tree. Legalizing reaches far because repair buffers over a macro
# must move to the nearest channel.
set displacement {60 20}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]
set root_net [[$block_db findBTerm $clock_port] getNet]

# The nets from the root to a register's clock pin, with the arrival at each,
# or nothing when a clock gate lies on the way
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne $::root_net} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lappend path [list $net [arrival_ps $pin]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
}

# Mean clock arrival of each leaf net's registers: {net mean count}
proc leaf_means {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $::clock_port -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend arrivals [[$iterm getNet] getName] [arrival_ps [get_full_name $pin]]
  }
  set means {}
  dict for {net values} $arrivals {
    lappend means [list $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  return $means
}

# Groups of register pins whose cells lie within a square of the given side
# (dbu), each as {x y pins} with x and y at the group's centre
proc register_groups {iterms side} {
  set cells {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend cells [list $x $y $iterm]
  }
  set groups {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x y iterm
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] x_min y_min x_max y_max members
      set x_low [expr {min($x_min, $x)}]
      set x_high [expr {max($x_max, $x)}]
      set y_low [expr {min($y_min, $y)}]
      set y_high [expr {max($y_max, $y)}]
      if {$x_high - $x_low <= $side && $y_high - $y_low <= $side} {
        lset groups $index [list $x_low $y_low $x_high $y_high [linsert $members end $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y $x $y [list $iterm]]
    }
  }
  set result {}
  foreach group $groups {
    lassign $group x_min y_min x_max y_max members
    lappend result [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] $members]
  }
  return $result
}

# The clock gate above a clock net, through buffers only, or nothing
proc clock_gate_above {net} {
  while {$net ne "NULL" && $net ne $::root_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Port name of the clock that drives a clock net, through buffers and gates
proc clock_source_port {net} {
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Pad each early leaf up to the given percentile of the registers' arrivals,
# in front of the buffer or clock gate that drives it
proc balance_leaves {percentile} {
  set block [ord::get_db_block]
  set padded 0
  set pads 0
  set means [lsort -real -index 1 [leaf_means]]
  set total [tcl::mathop::+ {*}[lmap item $means {lindex $item 2}]]
  set count 0
  foreach item $means {
    incr count [lindex $item 2]
    set target [lindex $item 1]
    if {$count >= $percentile / 100.0 * $total} {
      break
    }
  }
  puts "flow: leaf means [format %.1f [lindex $means 0 1]] to [format %.1f [lindex $means end 1]] ps,\
    target [format %.1f $target] ps at the ${percentile}th percentile"
  # Pad above each clock gate by the steps that all of its leaves need, so
  # that the gate's clock comes late with its registers. Padded below it,
  # top-12's g_station[3] gate took its clock 165 ps before its registers,
  # and its enable lost that time.
  set gate_steps [dict create]
  foreach item $means {
    lassign $item net_name mean
    set gate [clock_gate_above [$block findNet $net_name]]
    if {$gate eq ""} {
      continue
    }
    set steps [expr {max(0, int(round(($target - $mean) / $::leaf_pad_delay_ps)))}]
    if {[dict exists $gate_steps $gate]} {
      set steps [expr {min($steps, [dict get $gate_steps $gate])}]
    }
    dict set gate_steps $gate $steps
  }
  # Spread the pads between the gate's driver and the gate where the level
  # asks for it, so that they also repeat the wire, and give a gate far from
  # its driver one pad even when it needs no delay. In top-15b the leaf
  # buffer of u_return.g_station[3]'s gate stood 128 um from the gate and its
  # wire cost 89 ps at SS, which made the station's 401 registers the latest
  # of the hub. Points over a bank move to the nearer channel.
  set hoisted 0
  dict for {gate steps} $gate_steps {
    set input [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    lassign [list $x $y] from_x from_y
    if {$::gate_pads_repeat} {
      lassign [[[[$input getNet] getFirstOutput] getInst] getLocation] from_x from_y
      if {$steps == 0 && abs($x - $from_x) + abs($y - $from_y) > $::gate_repeat_um * 1000} {
        set steps 1
      }
    }
    for {set step 0} {$step < $steps} {incr step} {
      set name leaf_pad_${pads}
      set fraction [expr {($step + 1.0) / ($steps + 1)}]
      lassign [off_blocks [expr {$from_x + $fraction * ($x - $from_x)}] \
        [expr {$from_y + $fraction * ($y - $from_y)}]] pad_x pad_y
      set new_net [add_clock_buffer $name ${name}_net $::clock_pad_buffer [$input getNet] $pad_x $pad_y]
      $input disconnect
      $input connect $new_net
      incr pads
      incr hoisted
    }
  }
  estimate_parasitics -placement
  puts "flow: $hoisted pad buffers above [dict size $gate_steps] clock gates"

  set split 0
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach item [leaf_means] {
      lassign $item net_name mean
      set steps [expr {int(round(($target - $mean) / $::leaf_pad_delay_ps))}]
      if {$steps < 1} {
        continue
      }
      set net [$block findNet $net_name]
      set driver {}
      set flops {}
      set others 0
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
          lappend flops $iterm
        } else {
          incr others
        }
      }
      if {$driver ne ""} {
        lassign [$driver getLocation] x y
      } else {
        # Driven from a port: split its registers off as well
        set others 1
      }
      if {$others} {
        # The net also feeds further clock cells: move its registers behind
        # buffers of their own, one for each group within the cluster
        # diameter, which is the first step. One buffer for all of a net's
        # registers drove registers 146 um apart in top-11 (leaf_pad_55), at
        # 121 ps of slew.
        set inputs {}
        foreach group [register_groups $flops [expr {$::cts_cluster_diameter * 1000}]] {
          lassign $group x y members
          set name leaf_pad_${pads}
          set split_net [add_clock_buffer $name ${name}_net $::clock_pad_buffer $net $x $y]
          foreach iterm $members {
            $iterm disconnect
            $iterm connect $split_net
          }
          lappend inputs [list [[$block findInst $name] findITerm A] $x $y]
          incr pads
        }
        incr steps -1
        incr split
      } else {
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
          set inputs [list [list [$driver findITerm A] $x $y]]
        } elseif {[string match ICG* $master]} {
          set inputs [list [list [$driver findITerm CLK] $x $y]]
        } else {
          error "cts: leaf net $net_name is driven by $master"
        }
      }
      foreach item $inputs {
        lassign $item input x y
        for {set step 0} {$step < $steps} {incr step} {
          set name leaf_pad_${pads}
          set new_net [add_clock_buffer $name ${name}_net $::clock_pad_buffer [$input getNet] $x $y]
          $input disconnect
          $input connect $new_net
          incr pads
        }
      }
      incr padded
    }
    estimate_parasitics -placement
  }
  set means [lsort -real -index 1 [leaf_means]]
  puts "flow: $pads pad buffers on $padded leaves, $split of them split off nets that feed\
    other clock cells; leaf means now [format %.1f [lindex $means 0 1]] to [format %.1f [lindex $means end 1]] ps"
}

# Give each group of a leaf's registers a buffer of its own where the
# leaf's registers lie far apart. The tree builder clustered the arbiter's
# station registers behind their gates with buffers up to 80 um away, and
# those leaves reached 150 ps of slew on top-15b's routed wires.
proc split_spread_leaves {side} {
  set block [ord::get_db_block]
  set split 0
  set moved 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set flops {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
        set leaf 0
        break
      }
      lappend flops $iterm
    }
    if {!$leaf || [llength $flops] < 2 || [clock_source_port $net] ne $::clock_port} {
      continue
    }
    set groups [register_groups $flops $side]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {[llength $groups] == 1} {
      lassign [off_blocks {*}[lrange [lindex $groups 0] 0 1]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $side} {
        [$driver getInst] setLocation $x $y
        incr moved
      }
      continue
    }
    foreach group $groups {
      lassign $group x y members
      if {[llength $members] < 2} {
        continue
      }
      lassign [off_blocks $x $y] x y
      set name leaf_group_$index
      set group_net [add_clock_buffer $name ${name}_net $::leaf_group_buffer $net $x $y]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $group_net
      }
      incr index
    }
    incr split
  }
  puts "flow: $split spread leaves split into groups by $index buffers, $moved leaf buffers moved to their registers"
}
# Whether a clock net hangs on the root through buffers alone
proc free_tree_net {net} {
  while {$net ne $::root_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Branches outside the hub. A chain of clock buffers runs from a net of the
# hub's tree, or from the output of the clock gate in the hub, to each
# region: one buffer beside its source, one in each channel that it passes,
# and the last at the centre of the region's pins. Where the chain comes
# early, pads go in front of its first buffer; where it comes late from a
# tree net, it starts one net nearer the root.
proc outside_chain {name from_net from_x from_y to_x to_y} {
  set points [list [list $from_x $from_y]]
  set spans [block_spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set centre [expr {([lindex $spans [expr {$index - 1}] 1] + [lindex $spans $index 0]) / 2}]
    if {$centre > min($from_x, $to_x) && $centre < max($from_x, $to_x) && [region_of $centre] ne [region_of $to_x]} {
      lappend points [list $centre $to_y]
    }
  }
  if {$to_x < $from_x} {
    set points [concat [lrange $points 0 0] [lreverse [lrange $points 1 end]]]
  }
  lappend points [list $to_x $to_y]
  set net $from_net
  set stage 0
  foreach point $points {
    lassign $point x y
    set net [add_clock_buffer ${name}_$stage ${name}_${stage}_net $::clock_trunk_buffer $net $x $y]
    incr stage
  }
  return $net
}

# Mean SS arrival at the register pins fed by a clock net, through buffers
# and clock gates, or an empty string where none is connected yet
proc fed_register_mean {net} {
  set arrivals {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend arrivals [arrival_ps "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Mean SS arrival of the registers behind each clock gate among the pins,
# and of the other registers among them, as {name mean} pairs
proc pin_groups {pins} {
  set groups {}
  set direct {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      # Leave out a gate whose registers all stand in another region, since
      # they wait for a branch of their own from its output
      set mean [fed_register_mean [[$inst findITerm GCLK] getNet]]
      if {$mean ne ""} {
        lappend groups [list [$inst getName] $mean]
      }
    } else {
      lappend direct [arrival_ps "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $direct]} {
    lappend groups [list registers [expr {[tcl::mathop::+ {*}$direct] / [llength $direct]}]]
  }
  return $groups
}

# Latest group mean among the pins
proc pins_latest_ps {pins} {
  set means [lmap group [pin_groups $pins] {lindex $group 1}]
  if {![llength $means]} {
    error "cts: no register behind the pins of a branch, [llength $pins] pins"
  }
  tcl::mathfunc::max {*}$means
}

# Connect a list of pins to a new chain from the first of the nets that
# leaves no group of them late. Then pad the chain in front of its first
# buffer until the latest group reaches the target, and each clock gate among
# the pins in front of its own input until its registers do.
proc outside_branch {name pins from_nets target} {
  set block [ord::get_db_block]
  lassign [pins_centre $pins] to_x to_y
  set skip_until 1e12
  foreach from_net $from_nets {
    set output [$from_net getFirstOutput]
    set driver [$output getInst]
    set source [arrival_ps "[$driver getName]/[[$output getMTerm] getName]"]
    if {$source > $skip_until && $from_net ne [lindex $from_nets end]} {
      continue
    }
    lassign [$driver getLocation] from_x from_y
    set net [outside_chain $name $from_net $from_x $from_y $to_x $to_y]
    foreach iterm $pins {
      $iterm connect $net
    }
    estimate_parasitics -placement
    set latest [pins_latest_ps $pins]
    if {$target eq "" || $latest <= $target + $::clock_balance_ps || $from_net eq [lindex $from_nets end]} {
      break
    }
    # Skip the nets that cannot take the lateness off
    set skip_until [expr {$source - ($latest - $target)}]
    # Take the chain out again
    foreach iterm $pins {
      $iterm disconnect
    }
    for {set stage 0} {[set inst [$block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
      set output_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
  }
  set first [$block findInst ${name}_0]
  set input [$first findITerm A]
  lassign [$first getLocation] x y
  set pads 0
  while {$target ne "" && $latest < $target - $::clock_balance_ps} {
    set pad_net [add_clock_buffer ${name}_pad_$pads ${name}_pad_${pads}_net $::clock_pad_buffer [$input getNet] \
      $x [expr {$y + ($pads + 1) * 270}]]
    $input disconnect
    $input connect $pad_net
    incr pads
    estimate_parasitics -placement
    set latest [pins_latest_ps $pins]
    if {$pads > 20} {
      error "cts: 20 pad buffers leave branch $name early"
    }
  }
  puts "flow: branch $name from [[[[$input getNet] getFirstOutput] getInst] getName] feeds [llength $pins] pins,\
    latest group at [format %.1f $latest] ps[expr {$target eq "" ? "" : " against [format %.1f $target] ps"}], $pads pad buffers"

  # Pad the early clock gates
  if {$target eq ""} {
    return
  }
  foreach group [pin_groups $pins] {
    lassign $group gate_name mean
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      continue
    }
    set gate_input [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set pads 0
    while {$mean < $target - $::clock_balance_ps} {
      set pad_name ${name}_gate_pad_[incr ::outside_gate_pads]
      set pad_net [add_clock_buffer $pad_name ${pad_name}_net $::clock_pad_buffer [$gate_input getNet] $x $y]
      $gate_input disconnect
      $gate_input connect $pad_net
      incr pads
      estimate_parasitics -placement
      set mean [fed_register_mean [[$gate findITerm GCLK] getNet]]
      if {$pads > 20} {
        error "cts: 20 pad buffers leave $gate_name early"
      }
    }
    puts "flow: $gate_name registers at [format %.1f $mean] ps, $pads pad buffers"
  }

  # Pad the early registers that hang straight on the branch. In top-29 the
  # branch to the monitor gap was padded for the latest of its clock gates,
  # and u_hub.u_read.u_arbiter.rq_valid[2] on its last net came 40.5 ps
  # before the earliest other hub register at SS.
  set registers [lsearch -all -inline -index 0 -exact [pin_groups $pins] registers]
  if {![llength $registers]} {
    return
  }
  set mean [lindex $registers 0 1]
  set direct {}
  foreach iterm $pins {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend direct $iterm
    }
  }
  lassign [pins_centre $direct] x y
  set pads 0
  while {$mean < $target - $::clock_balance_ps} {
    set pad_name ${name}_register_pad_$pads
    set pad_net [add_clock_buffer $pad_name ${pad_name}_net $::clock_pad_buffer [[lindex $direct 0] getNet] $x $y]
    foreach iterm $direct {
      $iterm disconnect
      $iterm connect $pad_net
    }
    incr pads
    estimate_parasitics -placement
    set mean [lindex [lsearch -inline -index 0 -exact [pin_groups $direct] registers] 1]
    if {$pads > 20} {
      error "cts: 20 pad buffers leave the registers of branch $name early"
    }
  }
  puts "flow: [llength $direct] registers of branch $name at [format %.1f $mean] ps, $pads pad buffers"
}

set outside_gate_pads 0
# Registers on the other side of a block from their clock gate get a branch
# from the gate's output before the leaves are balanced, so that the balance
# pads the gate for them as for its other leaves: built after it, station 1's
# branch in the channel after u_bank0 came 17.8 ps after the mean. A clock
# gate that stands outside the hub is fed later, from the hub's tree, so its
# own branch waits for that.
set branch 0
set waiting [dict create]
dict for {region sinks} $outside_sinks {
  set by_gate [dict create]
  foreach item $sinks {
    lassign $item iterm gate
    if {$gate ne ""} {
      dict lappend by_gate [$gate getName] $iterm
    }
  }
  dict for {gate_name pins} $by_gate {
    set gate [$block_db findInst $gate_name]
    if {[region_of [lindex [$gate getLocation] 0]] eq ""} {
      outside_branch outside_branch_$branch $pins [list [[$gate findITerm GCLK] getNet]] {}
      incr branch
    } else {
      dict set waiting $gate_name $pins
    }
  }
}

if {$leaf_group_um ne ""} {
  split_spread_leaves [expr {round($leaf_group_um * 1000)}]
}

estimate_parasitics -placement
# Balance the leaves. The tree builder balances the branches behind clock
# gates against the free ones only coarsely: in top-8 the hub's registers
# arrived from 440 to 560 ps at SS, which cost hold buffers on the scan and
# port paths and put port registers outside sign-off's window around the mean.
if {$leaf_balance_percentile ne ""} {
  balance_leaves $leaf_balance_percentile
}
set register_mean [register_mean_ps]
puts "flow: registers' mean clock arrival [format %.1f $register_mean] ps at SS"

if {[dict size $outside_sinks]} {
  dict for {region sinks} $outside_sinks {
    # The registers behind a clock gate that stands in the region get a leaf
    # buffer at their centre, since the tree builder no longer reaches them
    set from_root {}
    foreach item $sinks {
      lassign $item iterm gate
      if {$gate ne ""} {
        continue
      }
      lappend from_root $iterm
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set gate_output [$inst findITerm GCLK]
      set gate_net [$gate_output getNet]
      set loads [lsearch -all -inline -not -exact [$gate_net getITerms] $gate_output]
      if {[llength $loads] < 2} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $load disconnect
      }
      set leaf_net [add_clock_buffer outside_leaf_$branch outside_leaf_${branch}_net $::clock_trunk_buffer \
        $gate_net [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      foreach load $loads {
        $load connect $leaf_net
      }
      incr branch
    }
    if {![llength $from_root]} {
      continue
    }
    # From a net of the hub's free tree near the hub's edge at the region's
    # height, the latest that leaves no group late. A net nearer the root
    # along one register's path stood at the root in the south-west corner,
    # and its chain ran 235 um to the first channel.
    set sum_y 0
    foreach iterm $from_root {
      incr sum_y [lindex [[$iterm getInst] getLocation] 1]
    }
    set edge_x [lindex [block_spans] 0 0]
    set edge_y [expr {$sum_y / [llength $from_root]}]
    set candidates {}
    foreach net [$block_db getNets] {
      if {[$net getSigType] ne "CLOCK" || [string match outside_* [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - $edge_x) + abs($y - $edge_y) > $outside_source_um * 1000 || [region_of $x] ne ""} {
        continue
      }
      if {[free_tree_net $net]} {
        lappend candidates [list $net [arrival_ps "[[$driver getInst] getName]/Y"]]
      }
    }
    if {![llength $candidates]} {
      error "cts: no net of the hub's free tree within $outside_source_um um of the hub's edge to feed region $region from"
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    puts "flow: region $region: [llength $candidates] nets of the free tree within $outside_source_um um,\
      [format %.1f [lindex $candidates end 1]] to [format %.1f [lindex $candidates 0 1]] ps"
    outside_branch outside_branch_$branch $from_root [lmap item $candidates {lindex $item 0}] $register_mean
    incr branch
  }
  dict for {gate_name pins} $waiting {
    set gate [$block_db findInst $gate_name]
    outside_branch outside_branch_$branch $pins [list [[$gate findITerm GCLK] getNet]] $register_mean
    incr branch
  }
  set register_mean [register_mean_ps]
  puts "flow: registers' mean clock arrival [format %.1f $register_mean] ps at SS with the branches outside the hub"
}

# Clock each SRAM ahead of the registers by its lead, through a buffer of its
# own. The SRAMs need 50 ps of hold on every input, which an early clock gives
# without hold buffers, and their read paths gain the same time. With no lead
# given, the buffer hangs on the root.
set index 0
foreach item $held_pins {
  lassign $item inst is_sram
  if {!$is_sram} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  lassign [$iterm getAvgXY] found x y
  set from_net $root_net
  if {$sram_clock_lead ne ""} {
    set target [expr {$register_mean - $sram_clock_lead - $clock_buffer_delay}]
    set best_distance 1e12
    set best_path {}
    foreach register [all_registers -clock $clock_port -clock_pins] {
      set register_iterm [sta::sta_to_db_pin $register]
      if {$register_iterm eq "NULL" || [[[$register_iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[$register_iterm getInst] getLocation] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$distance < $best_distance} {
        set path [clock_path $register_iterm]
        if {[llength $path]} {
          set best_distance $distance
          set best_path $path
        }
      }
    }
    set best_error 1e12
    foreach step $best_path {
      lassign $step net arrival
      if {abs($arrival - $target) < $best_error} {
        set best_error [expr {abs($arrival - $target)}]
        set from_net $net
      }
    }
  }
  set net [add_clock_buffer sram_clock_buffer_$index sram_clock_$index $sram_clock_buffer $from_net \
    [expr {$x - $sram_buffer_offset * 1000}] $y]
  $iterm connect $net
  puts "flow: [$inst getName] clocked from [$from_net getName] through sram_clock_buffer_$index"
  incr index
}

# Feed each hardened block from a trunk of its own that starts at the root
# and runs at its clock pins' height, with one stage in front of each block.
# Then delay the top's own tree, and pad each block's feed, so that each
# block's registers land at the top's mean arrival: the block's pin must lead
# the top's registers by the block's own insertion delay.
set blocks {}
foreach item $held_pins {
  lassign $item inst is_sram
  if {!$is_sram} {
    lappend blocks [list [[$inst getBBox] xMin] $inst]
  }
}
set blocks [lmap item [lsort -integer -index 0 $blocks] {lindex $item 1}]
if {[llength $blocks]} {
  set hub_roots {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match sram_clock_buffer_* [[$iterm getInst] getName]]} {
      lappend hub_roots $iterm
    }
  }
  lassign [[[lindex $hub_roots 0] getInst] getLocation] root_x root_y

  puts "flow: blocks' insertion delay [block_insertion_ps ss] ps at SS and [block_insertion_ps ff] ps at FF"

  set trunk_net [add_clock_buffer clock_trunk_root clock_trunk_root_net $clock_trunk_buffer $root_net \
    $root_x [expr {$root_y + 1000}]]
  set index 0
  foreach inst $blocks {
    set iterm [$inst findITerm $macro_clock_pin]
    lassign [$iterm getAvgXY] found x y
    set stage_x [expr {$x - $block_feed_offset * 1000}]
    set trunk_net [add_clock_buffer clock_trunk_$index clock_trunk_${index}_net $clock_trunk_buffer \
      $trunk_net $stage_x $y]
    set feed_net [add_clock_buffer clock_feed_${index}_0 clock_feed_${index}_0_net $clock_trunk_buffer \
      $trunk_net $stage_x [expr {$y - 1000}]]
    $iterm connect $feed_net
    incr index
  }
  global_connect
  detailed_placement -max_displacement $displacement
  estimate_parasitics -placement
  repair_clock_nets
  detailed_placement -max_displacement $displacement
  estimate_parasitics -placement

  # Delay the top's tree while even the latest block comes too late, at
  # the midpoint of its SS and FF offsets
  proc block_lateness {} {
    set means [register_means]
    set worst -1e12
    foreach inst $::blocks {
      set worst [expr {max($worst, [block_offset_ps $inst $means])}]
    }
    return $worst
  }
  set pad 0
  set pad_net $root_net
  while {[block_lateness] > $clock_balance_ps} {
    set pad_net [add_clock_buffer clock_pad_$pad clock_pad_${pad}_net $clock_pad_buffer $pad_net \
      $root_x [expr {$root_y + 2000 + $pad * 270}]]
    foreach iterm $hub_roots {
      $iterm disconnect
      $iterm connect $pad_net
    }
    estimate_parasitics -placement
    incr pad
    if {$pad > 40} {
      error "cts: 40 pad buffers leave the blocks [format %.1f [block_lateness]] ps late"
    }
  }
  puts "flow: the top's tree delayed by $pad buffers"

  # Pad each early feed ahead of its last stage, so that the stage still drives
  # the block's pin and each pad adds only its own small delay. A pad that
  # drove the pin itself came in steps of about 50 ps at SS (top-10). The
  # feeds leave the top's registers alone, so their means hold.
  set means [register_means]
  set index 0
  foreach inst $blocks {
    set iterm [$inst findITerm $macro_clock_pin]
    set feed_input [[$block_db findInst clock_feed_${index}_0] findITerm A]
    set stage 1
    while {[block_offset_ps $inst $means] < -$clock_balance_ps} {
      lassign [$iterm getAvgXY] found x y
      set feed_net [add_clock_buffer clock_feed_${index}_$stage clock_feed_${index}_${stage}_net \
        $clock_pad_buffer [$feed_input getNet] [expr {$x - $block_feed_offset * 1000}] \
        [expr {$y - 1000 - $stage * 270}]]
      $feed_input disconnect
      $feed_input connect $feed_net
      estimate_parasitics -placement
      incr stage
      if {$stage > 40} {
        error "cts: 40 pad buffers leave [$inst getName] early"
      }
    }
    report_block_offset $inst $means "[expr {$stage - 1}] pad buffers"
    incr index
  }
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
# Repair with the post-route ECO's partition margins and budgets,
# so that the bulk of the hold cells at the partition inputs is placed here
# and routed by the route stage, and the ECO is left with the remainder. In
# top-30's and top-31's ECOs the hold repair for the margins added 1,275 and
# 1,150 cells, and the incremental route stopped with DRT-1231 and routed
# every signal net again.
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
repair_timing -setup -skip_last_gasp -max_passes 5
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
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
