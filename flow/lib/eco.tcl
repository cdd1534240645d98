# Post-route timing ECO stage

source flow/lib/common.tcl

# The first round repairs the routed database and the second its own
# result, because cells and clock buffers that the first round adds are
# timed on estimates until they are routed. Top-13's first round alone left
# hold at -127.2 ps after extraction, behind a clock split whose net routed
# to 88 ps at FF.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [expr {$round == 1 ? "route" : "eco"}]
load_stage $input {ss ff}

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
  read_spef -corner $corner $build_dir/$input.spef
}
puts "flow: ECO round $round, before it setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Nets that lose a cell keep their wires unless they are listed here
set rewired {}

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

# Follow every net from here on for the incremental global route. Nets made
# before this point get no guides and stay unrouted: in top-15 the clock
# split net clock_split_2_net was left open this way.
global_route -start_incremental

# Remove clock buffers left without loads. In top-15b and top-16 the tree
# stage's long-wire repair put one on the clk port net before the hub's pads
# took its loads, and flat timing found it unloaded.
set unloaded {}
foreach inst [$block_db getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] eq "CLOCK" || [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      lappend unloaded [$inst getName]
      lappend rewired [[$inst findITerm A] getNet]
    }
  }
}
# Take them out by hand with their wires. In top-19, remove_buffers stopped
# on GRT-0703 inside the incremental route, which still held the routed wire
# of the buffer's input net.
foreach name $unloaded {
  set inst [$block_db findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach net [list $input_net $output_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "flow: [llength $unloaded] unloaded clock buffers removed ([join $unloaded {, }])"

source flow/lib/clock.tcl

# Take chain buffers off the clock paths of late port registers. Sign-off
# holds the registers on port paths within 5% of the period (44.4 ps) of
# their mean at every corner, and in top-20 station 3's warp[4] read 47.3 ps
# at SS behind three delay buffers that the tree stage had asked for on
# estimated wires. A buffer goes only where it drives one clock cell close
# by, so that its input net hardly grows, and where every port register then
# lies within the window of the new mean, every register behind it keeps its
# setup (clock gate enables too) and the hold of what it launches. Top-21
# took a buffer off every late leaf on no such bound, and its port register
# skew rose to 69.1 ps.
proc port_register_clock_pins {} {
  set core [dict create]
  foreach pin [all_registers -clock $::clock_port -clock_pins] {
    dict set core [get_full_name $pin] 1
  }
  # Sign-off's modes hold scan_en constant, so no path starts there
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend data_inputs $port
    }
  }
  set pins [dict create]
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
        dict set pins [get_full_name $clock_pin] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      dict set pins [get_full_name $pin] 1
    }
  }
  set kept {}
  foreach name [dict keys $pins] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[dict exists $core $name] && $iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend kept $name
    }
  }
  return $kept
}

# Cells clocked behind a clock cell: register clock pins and clock gates
proc clock_loads {inst} {
  set registers {}
  set gates {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates [$load getName]
          lappend queue [[$load findITerm GCLK] getNet]
        }
      } elseif {[$iterm isClocked]} {
        # The timer's spelling drops the database's escapes
        lappend registers [get_full_name [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  return [list $registers $gates]
}

# Worst slack of a cell's pins in one direction, in ps
proc cell_slack {cell_name direction kind} {
  set worst 1e12
  foreach pin [get_pins -of_objects [get_cells $cell_name] -filter "direction==$direction"] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Buffers on a register's clock path, nearest first, through clock gates, up
# to the first cell that is no buffer or is a trunk, feed or pad buffer
proc clock_path_buffers {pin} {
  set buffers {}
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
    if {![string match BUF* $master] || [regexp {^clock_(pad|feed|trunk)} [$inst getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

# Worst hold slack of the paths that some cells launch into other cells.
# Scan inputs are left to the hold repair below, which delays a chain hop
# with one cell.
proc launch_hold {cells} {
  set hold 1e12
  foreach path [find_timing_paths -from [get_cells [dict keys $cells]] -path_delay min \
      -group_path_count 2000 -endpoint_path_count 1] {
    set end_pin [get_full_name [get_property $path endpoint]]
    set end_cell [string range $end_pin 0 [expr {[string last / $end_pin] - 1}]]
    if {![dict exists $cells $end_cell] && ![string match */SI $end_pin]} {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  return $hold
}

# Largest distance of port registers from their mean, with their arrivals
proc port_spread {arrivals} {
  set sum 0.0
  dict for {pin arrival} $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set worst 0.0
  set worst_pin ""
  dict for {pin arrival} $arrivals {
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_pin $pin
    }
  }
  return [list $mean $worst $worst_pin]
}

if {$eco_port_window_ps ne "" && $round == 1} {
  set arrivals [dict create]
  foreach pin [port_register_clock_pins] {
    dict set arrivals $pin [arrival_ps $pin]
  }
  lassign [port_spread $arrivals] mean spread worst_pin
  puts "flow: [dict size $arrivals] port registers at a mean of [format %.1f $mean] ps at SS,\
    the farthest [format %.1f $spread] ps away ($worst_pin)"
  set taken {}
  set tried [dict create]
  while {$spread > $eco_port_window_ps && [dict get $arrivals $worst_pin] > $mean} {
    # Chain buffers on the worst register's clock path, nearest first
    set chain {}
    foreach inst [clock_path_buffers $worst_pin] {
      set input_net [[$inst findITerm A] getNet]
      if {[llength [[[$inst findITerm Y] getNet] getITerms]] == 2 && ![llength [$input_net getBTerms]] &&
          [$input_net getFirstOutput] ne "NULL" && ![dict exists $tried [$inst getName]]} {
        lappend chain $inst
      }
    }

    # Judge each one against the whole set of port registers
    set best ""
    foreach inst $chain {
      dict set tried [$inst getName] 1
      set load [lindex [lsearch -all -inline -not -exact [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]] 0]
      lassign [$inst getLocation] x y
      lassign [[$load getInst] getLocation] load_x load_y
      set reach [expr {(abs($load_x - $x) + abs($load_y - $y)) / 1000.0}]
      set stage [expr {[arrival_ps [$load getName]] - [arrival_ps "[$inst getName]/A"]}]
      lassign [clock_loads $inst] registers gates
      set stage_fast [expr {[get_property [get_pins [$load getName]] arrival_min_rise] -
        [get_property [get_pins "[$inst getName]/A"] arrival_min_rise]}]
      set trial $arrivals
      set setup 1e12
      set cells {}
      foreach name $registers {
        if {[dict exists $trial $name]} {
          dict set trial $name [expr {[dict get $trial $name] - $stage}]
        }
        set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
        dict set cells $cell 1
        set setup [expr {min($setup, [cell_slack $cell input slack_max])}]
      }
      foreach name $gates {
        set setup [expr {min($setup, [cell_slack $name input slack_max])}]
      }
      # Hold of paths from these registers to cells that keep their clock
      set hold [launch_hold $cells]
      lassign [port_spread $trial] trial_mean trial_spread
      set verdict taken
      if {$reach > $eco_port_reach_um} {
        set verdict "its load is [format %.1f $reach] um away"
      } elseif {$setup < $stage + $eco_port_setup_margin_ps} {
        set verdict "setup behind it is [format %.1f $setup] ps"
      } elseif {$hold < $stage_fast} {
        set verdict "hold of what it launches is [format %.1f $hold] ps against [format %.1f $stage_fast] ps at FF"
      } elseif {$trial_spread >= $spread} {
        set verdict "the port registers would spread [format %.1f $trial_spread] ps"
      }
      puts "flow: chain buffer [$inst getName], [format %.1f $stage] ps over [llength $registers] registers: $verdict"
      if {$verdict eq "taken" && ($best eq "" || $trial_spread < [lindex $best 1])} {
        set best [list $inst $trial_spread $stage $trial]
      }
    }
    if {$best eq ""} {
      puts "flow: no chain buffer brings $worst_pin closer to the mean"
      break
    }

    # Join the buffer's load to its input net
    lassign $best inst trial_spread stage arrivals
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
    lassign [port_spread $arrivals] mean spread worst_pin
  }
  puts "flow: [llength $taken] chain buffers taken off late port registers[expr {[llength $taken] ? " ([join $taken {, }])" : ""}];\
    estimated spread [format %.1f $spread] ps about [format %.1f $mean] ps"

  # Upsize buffers on the worst register's clock path where no buffer can go.
  # A resized cell keeps its wires, so its effect is timed, not estimated.
  set resized {}
  while {$spread > $eco_port_window_ps && [dict get $arrivals $worst_pin] > $mean} {
    set path_buffers {}
    foreach inst [clock_path_buffers $worst_pin] {
      if {![dict exists $tried resize_[$inst getName]]} {
        lappend path_buffers $inst
      }
    }
    set best ""
    foreach inst $path_buffers {
      dict set tried resize_[$inst getName] 1
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+)(_ASAP7_75t_\w+)$} $master -> base vt] || ![dict exists $eco_port_upsizes $base]} {
        continue
      }
      lassign [clock_loads $inst] registers gates
      set cells {}
      foreach register $registers {
        dict set cells [get_full_name [get_cells -of_objects [get_pins $register]]] 1
      }
      foreach size [dict get $eco_port_upsizes $base] {
        replace_cell [get_cells $name] $size$vt
        set trial [dict create]
        dict for {pin arrival} $arrivals {
          dict set trial $pin [arrival_ps $pin]
        }
        lassign [port_spread $trial] trial_mean trial_spread
        set setup 1e12
        foreach cell [concat [dict keys $cells] $gates] {
          set setup [expr {min($setup, [cell_slack $cell input slack_max])}]
        }
        set hold [launch_hold $cells]
        set verdict kept
        if {$setup < $eco_port_setup_margin_ps} {
          set verdict "setup behind it is [format %.1f $setup] ps"
        } elseif {$hold < 0} {
          set verdict "hold of what it launches is [format %.1f $hold] ps"
        } elseif {$trial_spread >= $spread} {
          set verdict "the port registers would spread [format %.1f $trial_spread] ps"
        }
        puts "flow: $name as $size$vt over [llength $registers] registers: $verdict"
        if {$verdict eq "kept" && ($best eq "" || $trial_spread < [lindex $best 1])} {
          set best [list $inst $trial_spread $size$vt $master $trial]
        }
        replace_cell [get_cells $name] $master
      }
    }
    if {$best eq ""} {
      puts "flow: no buffer size brings $worst_pin closer to the mean"
      break
    }
    lassign $best inst trial_spread size master arrivals
    replace_cell [get_cells [$inst getName]] $size
    lappend resized "[$inst getName] ($master to $size)"
    lassign [port_spread $arrivals] mean spread worst_pin
  }
  puts "flow: [llength $resized] clock buffers of late port registers upsized[expr {[llength $resized] ? " ([join $resized {, }])" : ""}];\
    spread [format %.1f $spread] ps about [format %.1f $mean] ps"
}

# Pad each block's clock feed on the routed wires until its registers meet
# the top's mean arrival within the balance, at the midpoint of their SS and
# FF offsets. The tree stage sets the balance on estimated wires, and top-10's
# extracted wires had the banks' registers 52 to 72 ps ahead of the hub's. Up
# to top-26 this step balanced SS alone, and u_bank3, whose feed is mostly
# trunk wire, read +7.3 ps at SS and +23.2 ps at FF.
if {[llength $clock_blocks]} {
  # Take a late block's feed pads out first, then delay the top's own tree
  # while a block still comes late. Top-15b's tree stage balanced them on
  # estimated wires, and its routed hub came 54 ps earlier than estimated,
  # which left the banks 20 to 53 ps late. Hub pads go in front of the tree
  # stage's first root pad, beside it, so that the routed nets keep their
  # loads and their extracted wires. Feed pads leave the top's registers
  # alone, so their means hold while a feed changes.
  set blocks {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] in $clock_blocks} {
      lappend blocks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set blocks [lmap item [lsort -integer -index 0 $blocks] {lindex $item 1}]
  set means [register_means]
  set removed 0
  set index 0
  foreach inst $blocks {
    set last [$block_db findInst clock_feed_${index}_0]
    while {$last ne "NULL" && [block_offset_ps $inst $means] > $clock_balance_ps} {
      set pad_input [$last findITerm A]
      set pad [[[$pad_input getNet] getFirstOutput] getInst]
      if {![string match clock_feed_${index}_* [$pad getName]]} {
        break
      }
      set from_net [[$pad findITerm A] getNet]
      set old_net [$pad_input getNet]
      $pad_input disconnect
      $pad_input connect $from_net
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $old_net
      lappend rewired $from_net
      incr removed
    }
    incr index
  }
  puts "flow: $removed feed pads taken out of late blocks"

  set eco_pads 0
  set first_pad [$block_db findInst clock_pad_0]
  while 1 {
    set means [register_means]
    set latest -1e12
    foreach inst $blocks {
      set latest [expr {max($latest, [block_offset_ps $inst $means])}]
    }
    if {$latest <= $clock_balance_ps} {
      break
    }
    if {$first_pad eq "NULL"} {
      error "eco: a block is [format %.1f $latest] ps late and the tree has no root pad to delay the top behind"
    }
    incr eco_pads
    if {$eco_pads > 4} {
      error "eco: 4 pad buffers leave a block [format %.1f $latest] ps late"
    }
    set pad_input [$first_pad findITerm A]
    lassign [$first_pad getLocation] x y
    set name clock_pad_eco${round}_$eco_pads
    set net [add_clock_buffer $name ${name}_net $clock_pad_buffer [$pad_input getNet] $x [expr {$y + 270}]]
    $pad_input disconnect
    $pad_input connect $net
    set first_pad [$block_db findInst $name]
  }
  puts "flow: the top's tree delayed by $eco_pads pad buffers"

  foreach inst $blocks {
    set feed [[[$inst findITerm $macro_clock_pin] getNet] getFirstOutput]
    set feed_input [[$feed getInst] findITerm A]
    lassign [[$feed getInst] getLocation] x y
    set pads 0
    while {[block_offset_ps $inst $means] < -$clock_balance_ps} {
      incr pads
      set name clock_feed_eco${round}_[$inst getName]_$pads
      set net [add_clock_buffer $name ${name}_net $clock_pad_buffer [$feed_input getNet] $x \
        [expr {$y - $pads * 270}]]
      $feed_input disconnect
      $feed_input connect $net
      if {$pads > 20} {
        error "eco: 20 pad buffers leave [$inst getName] early"
      }
    }
    report_block_offset $inst $means "$pads pad buffers"
  }
}

# Split each clock net whose register pins see a slow edge on the routed
# wires: a buffer at the far half's centre takes those pins over. Clock nets
# are left out of slew repair, and the tree stage sized them on estimates.
if {$eco_clock_slew_ps ne "" && $round == 1} {
  set splits 0
  foreach net [$block_db getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # Leaf nets only: a split on a net that drives further clock cells would
    # delay the whole subtree behind its far half
    set sinks {}
    set worst 0.0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
        set leaf 0
        break
      }
      lappend sinks $iterm
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {!$leaf || $worst <= $eco_clock_slew_ps || [llength $sinks] < 2} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend far [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set far [lrange [lsort -real -index 0 $far] [expr {[llength $far] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach item $far {
      set sum_x [expr {$sum_x + [lindex $item 2]}]
      set sum_y [expr {$sum_y + [lindex $item 3]}]
    }
    set name clock_split_$splits
    set split_net [add_clock_buffer $name ${name}_net $eco_clock_split_buffer $net \
      [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $split_net
    }
    puts "flow: [$net getName] split, [llength $far] of [llength $sinks] pins up to [format %.1f $worst] ps moved to $name"
    incr splits
  }
  puts "flow: split $splits clock nets over [format %.0f $eco_clock_slew_ps] ps"
}

# Repair slew and capacitance on the routed wires, then hold, then any setup
# that the hold buffers cost. Where the level gives a wire length, longer
# wires get repeaters too: in top-16b the write bus bit wq_planes[278] ran
# 250 um from its INVx6 to u_bank3 without one, and flat timing read its
# wire at 711 ps and its setup at -117.7 ps, which the bank's timing view,
# with its input slew beyond the table, did not show.
if {$eco_max_wire_um ne ""} {
  repair_design -max_wire_length $eco_max_wire_um
} else {
  repair_design
}

# Upsize the drivers that repair leaves over the slew limit. On top-15b's
# routed wires it left 118 pins at SS, 117 of them behind INVx3, BUFx2 and
# BUFx3 drivers of the write bus and of placement buffers, and two sizes up
# cleared all of them but one bank output's load.
if {[llength $eco_upsize_map]} {
  set report_file $build_dir/eco_slew_$round.rpt
  report_check_types -max_slew -violators -format end > $report_file
  set report [open $report_file]
  set drivers [dict create]
  while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      set net [get_nets -of_objects [get_pins $pin]]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  close $report
  set upsized 0
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {[regexp {^(.+)(_ASAP7_75t_\w+)$} $master -> base vt] && [dict exists $eco_upsize_map $base]} {
      replace_cell [get_cells $name] [dict get $eco_upsize_map $base]$vt
      dict set drivers $name upsized
      incr upsized
    }
  }
  puts "flow: [dict size $drivers] drivers of nets over the slew limit, $upsized upsized"

  # Drivers without a larger size keep their near loads, and a buffer at the
  # centre of the far half takes the rest. In top-16 a BUFx16f that repair
  # had put on a select of 49 OA21 gates drove them at 343 ps.
  set split 0
  foreach name [dict keys $drivers] {
    if {[dict get $drivers $name] eq "upsized"} {
      continue
    }
    set inst [$block_db findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} {
      continue
    }
    set net [$output getNet]
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
      }
    }
    if {[llength $loads] < 4} {
      continue
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach item $far {
      set sum_x [expr {$sum_x + [lindex $item 2]}]
      set sum_y [expr {$sum_y + [lindex $item 3]}]
    }
    set buffer_name slew_split${round}_$split
    set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $eco_split_buffer] $buffer_name]
    set far_net [odb::dbNet_create $block_db ${buffer_name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $buffer setPlacementStatus PLACED
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $far_net
    }
    incr split
  }
  puts "flow: $split nets over the slew limit split at their far half"
}

source flow/lib/budgets.tcl

if {[llength $eco_partition_hold_ps]} {
  set capture [partition_hold_margins]
}
if {[llength $eco_output_budget_ps]} {
  output_late_budgets
}
if {[llength $eco_input_budget_ps]} {
  input_late_budgets
  input_early_budgets
}
# Hold each partition output to its early budget at SS. The outside delay
# counts from the same mean register clock as the late budget, against the
# time the capturing register needs the output held, with the SDC's own hold
# uncertainty. In top-25 u_bank0's outputs into return station 0 fell 49.2 ps
# below it at SS with +20.9 ps of flat hold, because nothing lies between the
# pin and the station's registers and the derates widen the two clock trees'
# gap at SS. An output short of the budget gets a min delay through its pin
# that fails its FF hold check by the shortfall over the SS-to-FF delay ratio
# of a hold cell, because hold repair works at FF, where these paths are
# tightest. The step runs in the second round only, after the first has
# routed its clock changes: in top-26's first tries it ran in the first
# round, and the rerouted return paths pushed two clock nets of return port 1
# onto detours of 100 to 180 um, 150 ps late.
if {[llength $eco_output_early_ps] && $round == 2} {
  set early_hold [sdc_figure "hold uncertainty" {^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s}]
  lassign [lmap key {early margin ratio} {dict get $eco_output_early_ps $key}] early_budget early_margin ratio
  set extra_hold [expr {[llength $eco_partition_hold_ps] ? [dict get $eco_partition_hold_ps output] : 0.0}]
  set held {}
  foreach name [partition_names] {
    set register_mean [partition_register_mean $name]
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }

      # Hold slack of each corner and the SS arrival at the pin
      set found {}
      foreach corner {ss ff} {
        set end [lindex [find_timing_paths -path_delay min -through $pin -corner $corner] 0]
        if {$end eq ""} {
          break
        }
        set arrival ""
        foreach point [get_property $end points] {
          if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
            set arrival [get_property $point arrival]
          }
        }
        set clock_pin [get_full_name [get_property $end endpoint_clock_pin]]
        dict set found $corner [list [get_property $end slack] $arrival $clock_pin]
      }
      if {[dict size $found] != 2} {
        continue
      }
      lassign [dict get $found ss] slow_slack slow_arrival clock_pin
      lassign [dict get $found ff] fast_slack
      if {![string is double -strict $slow_arrival]} {
        error "eco: no SS arrival at [get_full_name $pin] on its hold path"
      }

      # Outside delay against the budget
      set uncertainty $early_hold
      if {[info exists capture] && [dict exists $capture $clock_pin]} {
        set uncertainty [expr {$uncertainty + $extra_hold}]
      }
      set outside [expr {$register_mean + $uncertainty - ($slow_arrival - $slow_slack)}]
      set shortfall [expr {$early_budget + $early_margin - $outside}]
      set min_delay [expr {$fast_slack + $shortfall / $ratio}]
      if {$shortfall > 0 && $min_delay > 0} {
        lappend held [list $pin $min_delay $outside $shortfall]
      }
    }
  }

  # Set the min delays after the search, since each one retimes the design
  foreach item $held {
    lassign $item pin min_delay outside shortfall
    set_min_delay $min_delay -through $pin
    puts "flow: [get_full_name $pin] held to the early budget: outside [format %.1f $outside] ps,\
      [format %.1f $shortfall] ps short, min delay [format %.1f $min_delay] ps"
  }
  puts "flow: [llength $held] partition outputs held to the early budget"
}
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
# New and resized cells keep free sites beside them, so that they leave the
# pins of the locked cells next to them reachable. Top-12's ECO route stopped
# twice with DRT-1231 on flop pins (SE, D) in the rows where it had placed
# hold buffers.
set padded 0
if {$eco_padding_sites > 0} {
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    dpl::set_padding_inst $inst $eco_padding_sites $eco_padding_sites
    incr padded
  }
  puts "flow: $padded new or resized cells padded by $eco_padding_sites sites a side"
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
foreach net $rewired {
  dict set changed [$net getName] $net
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: ECO changed [expr {[llength [$block_db getInsts]] - [dict size $before]}] cells in number and rerouted [dict size $changed] nets"

# A round that changed nothing passes the database on
if {![dict size $changed]} {
  global_route -end_incremental
  save_stage eco
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  exit 0
}

# Route the changes, counting the violations of the database first
proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}
set violations_before [route_violations $build_dir/${input}_drc.rpt]
global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion -congestion_report_file $build_dir/eco_congestion.rpt

# Straighten the listed nets again where the ECO rerouted them. In top-20 the
# banks' balance changed the feed pads on three trunk nets.
source flow/lib/guides.tcl
proc straighten_rerouted {} {
  if {$::straight_guide_nets ne ""} {
    straighten_guides $::straight_guide_nets $::straight_guide_layer 1
  }
}
straighten_rerouted
set route_options $eco_droute_options
if {$eco_route_afresh} {
  # A level whose incremental route does not converge routes every signal
  # net again, globally and in detail, as the routing stages do. Top-12's
  # incremental route of 2,652 nets stood at 5,735 violations after its
  # eighth round, while the level's first detailed route had come down to 1.
  foreach net [$block_db getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $grt_iterations -congestion_report_file $build_dir/eco_congestion.rpt -verbose {*}$grt_options
  straighten_rerouted
  set route_options $droute_options
  puts "flow: every signal net routed again from a new global route"
}
# The incremental route can stop with DRT-1231 on a pin of a net that the ECO
# left alone (top-11, in its third round). The nets of that pin's cell then
# lose their wires too and the route starts again. After the level's limit of
# such stops every signal net is routed again from its guides; on top-11's ECO
# that took 12 rounds and 50 minutes to fall from 36,702 to 2,258 violations,
# so the limit stands above the two stops of top-12's ECO.
set stops 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_options -output_drc $build_dir/eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  incr stops
  set pin "an unnamed pin"
  set cell NULL
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    # The database keeps the escapes that the router prints
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set cell [$block_db findInst $name]
    if {$cell eq "NULL"} {
      set cell [$block_db findInst [string map {\\ {}} $name]]
    }
  }
  if {$stops > $eco_route_stops || $cell eq "NULL"} {
    puts "flow: the incremental route stopped with DRT-1231 on $pin, so every signal net is routed again"
    foreach net [$block_db getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$droute_options -output_drc $build_dir/eco_drc.rpt -verbose 1
    break
  }
  set unrouted 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "flow: the incremental route stopped with DRT-1231 on $pin; $unrouted nets of [$cell getName] unrouted, routing again"
}

# Route every signal net again when the incremental route leaves more
# violations than the database that it started from
set violations [route_violations $build_dir/eco_drc.rpt]
if {$violations > $violations_before && !$eco_route_afresh} {
  puts "flow: the incremental route left $violations violations against $violations_before before it,\
    so every signal net is routed again"
  foreach net [$block_db getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $grt_iterations -congestion_report_file $build_dir/eco_congestion.rpt -verbose {*}$grt_options
  straighten_rerouted
  detailed_route {*}$droute_options -output_drc $build_dir/eco_drc.rpt -verbose 1
}
# Route every net that the ECO left without wires, and stop if one stays
# open. Top-15's second round left the clock split net clock_split_2_net
# unrouted with no routing violation, and sign-off found it open.
proc open_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}
set open [open_nets]
if {[llength $open]} {
  puts "flow: [llength $open] nets without wires ([join [lmap net [lrange $open 0 4] {$net getName}] {, }]), routing them"
  global_route -start_incremental
  foreach net $open {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion
  detailed_route {*}$eco_droute_options -output_drc $build_dir/eco_drc.rpt -verbose 1
  set open [open_nets]
  if {[llength $open]} {
    error "eco: [llength $open] nets still without wires: [join [lmap net $open {$net getName}] {, }]"
  }
}
check_antennas -report_file $build_dir/eco_antenna.rpt

save_stage eco

# Extract after saving, as the route stage does, for the next round
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
