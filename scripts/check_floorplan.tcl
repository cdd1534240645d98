# Floorplan and scan check

source flow/lib/common.tcl

# Read the placed database, or the one named by CHECK_ODB
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
} else {
  set odb $build_dir/place.odb
}
if {![file exists $odb]} {
  error "check_floorplan: $odb does not exist"
}
read_kit ss
read_db $odb
puts "check: $block from $odb"

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "check: PASS $item: $detail"
  } else {
    incr ::failed
    puts "check: FAIL $item: $detail"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Macros
set macros {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
    lappend turned "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
if {[llength $turned]} {
  set detail "[llength $turned] of [llength $macros] turned or loose: [join $turned {, }]"
} else {
  set detail "[llength $macros] fixed in R0"
}
result [expr {[llength $macros] > 0 && ![llength $turned]}] "macros" $detail

# Utilization: cells, taps and SRAMs over the core. At the top each bank
# counts with its own cells and SRAMs, read from the bank's placement.
set area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "asu_bank"} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set banks [lsearch -all -inline -exact [lmap inst $macros {[$inst getMaster] getName}] asu_bank]
if {[llength $banks]} {
  set metrics $bank_dir/place_metrics.txt
  if {![file exists $metrics]} {
    error "check_floorplan: $metrics does not exist"
  }
  set values [dict create {*}[exec cat $metrics]]
  set bank_area [expr {[dict get $values cell_area_um2] + [dict get $values macro_area_um2]}]
  set area [expr {$area + [llength $banks] * $bank_area}]
}
set utilization [expr {100.0 * $area / $core_area}]
set low [expr {$target_utilization - $utilization_tolerance}]
set high [expr {$target_utilization + $utilization_tolerance}]
set detail [format "%.1f%% against %.0f +- %.0f%%" $utilization $target_utilization $utilization_tolerance]
if {[info exists hub_width]} {
  # The top may read under target only at its shortest outline
  set bank_width [microns [[[ord::get_db] findMaster asu_bank] getWidth]]
  set shortest [expr {$hub_width + $bank_halo + 4 * $bank_width + 2 * $bank_channel + $monitor_gap}]
  set length [microns [$die dx]]
  set ok [expr {($utilization >= $low || abs($length - $shortest) < 1.0) && $utilization <= $high}]
  append detail [format ", outline %.2f um long, shortest %.2f um" $length $shortest]
} else {
  set ok [expr {$utilization >= $low && $utilization <= $high}]
}
result $ok "utilization" $detail

# Pin sides, layers and heights
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

set bank_order {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "asu_bank"} {
    lappend bank_order [list $inst [microns [[$inst getBBox] xMin]]]
  }
}
set bank_order [lmap item [lsort -real -index 1 $bank_order] {lindex $item 0}]
if {[llength $banks]} {
  set hub_east [microns [[[lindex $bank_order 0] getBBox] xMin]]
  set rules {
    {setup_* launch_* read_* retire_*} west {M4} 0 0
    {sp0_* sp1_*} north {M5 M7} 0 hub
    {apb_* clk pclk rst_n presetn scan_*} south {M5 M7} 0 hub
  }
} else {
  set rules [list {*} west {M4} $pin_low_um 0]
}
set wrong {}
set counted 0
set signal_pins 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  foreach {patterns side layers lowest span} $rules {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr counted
    set box [$bterm getBBox]
    set problem ""
    if {[pin_side $bterm] ne $side} {
      set problem "on the [pin_side $bterm] edge"
    } elseif {[pin_layer $bterm] ni $layers} {
      set problem "on [pin_layer $bterm]"
    } elseif {[microns [$box yMin]] < $lowest} {
      set problem "at y [microns [$box yMin]]"
    } elseif {$span eq "hub" && [microns [$box xMax]] > $hub_east} {
      set problem "east of the hub"
    }
    if {$problem ne ""} {
      lappend wrong "$name $problem"
    }
    break
  }
}
set detail "$counted of $signal_pins signal pins checked"
if {[llength $wrong]} {
  append detail ", misplaced: [join [lrange $wrong 0 4] {, }]"
}
result [expr {![llength $wrong] && $counted == $signal_pins}] "pins" $detail

# Monitor keep-out: a hard placement blockage, M1 to M6 blocked, no cells
if {[llength $banks]} {
  set gap_west [microns [[[lindex $bank_order 1] getBBox] xMax]]
  set gap_east [microns [[[lindex $bank_order 2] getBBox] xMin]]
  set monitor_x [expr {($gap_west + $gap_east - $monitor_size) / 2.0}]
  set monitor [list $monitor_x 0 [expr {$monitor_x + $monitor_size}] $monitor_size]
  proc covers {box region} {
    lassign $region x0 y0 x1 y1
    return [expr {[microns [$box xMin]] <= $x0 + 0.001 && [microns [$box yMin]] <= $y0 + 0.001 &&
                  [microns [$box xMax]] >= $x1 - 0.001 && [microns [$box yMax]] >= $y1 - 0.001}]
  }
  set blocked 0
  foreach blockage [$block_db getBlockages] {
    if {[$blockage getMaxDensity] in {0 0.0 100 100.0} && ![$blockage isSoft] && [covers [$blockage getBBox] $monitor]} {
      set blocked 1
    }
  }
  set layers {}
  foreach obstruction [$block_db getObstructions] {
    if {[covers [$obstruction getBBox] $monitor]} {
      lappend layers [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set inside {}
  foreach inst [$block_db getInsts] {
    set box [$inst getBBox]
    if {[microns [$box xMax]] > [lindex $monitor 0] && [microns [$box xMin]] < [lindex $monitor 2] &&
        [microns [$box yMin]] < [lindex $monitor 3]} {
      lappend inside [$inst getName]
    }
  }
  set missing [lmap layer {M1 M2 M3 M4 M5 M6} {expr {$layer in $layers ? [continue] : $layer}}]
  set extra [lmap layer {M7 M8 M9} {expr {$layer in $layers ? $layer : [continue]}}]
  result [expr {$blocked && ![llength $missing] && ![llength $extra] && ![llength $inside]}] "monitor" \
    [format "keep-out %.2f to %.2f um, blockage %d, routing blocked on %s, missing %s, M7 and up %s, cells inside %d" \
      [lindex $monitor 0] [lindex $monitor 2] $blocked [lsort $layers] $missing $extra [llength $inside]]
}

# Routing layers in the flow's settings
set expected [expr {[llength $banks] ? "M7" : "M5"}]
set ok [expr {$max_route_layer eq $expected}]
set detail "signals up to $max_route_layer"
if {[llength $banks]} {
  set adjustment [dict get $layer_adjustments M6]
  set ok [expr {$ok && $adjustment >= 0.03 && $adjustment <= 0.07}]
  append detail ", M6 adjustment $adjustment"
}
result $ok "layers" $detail

# Chains: trace each from scan_in to scan_out, through buffers and banks
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set inst [$candidate getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Scan loads reachable from a net through buffers: SI pins, bank scan inputs
# and the chain's own scan_out port
proc scan_loads {net index} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend found [list bank $inst $bit]
        } elseif {[regexp {^(BUF|HB)} [$master getName]] && [$iterm isInputSignal]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_nets $output
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

proc trace_chain {index} {
  set block_db [ord::get_db_block]
  set start [$block_db findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    return [list error "scan_in\[$index\] is missing or unconnected"]
  }
  set net [$start getNet]
  set flops {}
  set clocks {}
  set last ""
  for {set steps 0} {$steps < 100000} {incr steps} {
    set next [scan_loads $net $index]
    if {[llength $next] != 1} {
      return [list error "chain $index has [llength $next] scan loads after [expr {$last eq {} ? {scan_in} : $last}]"]
    }
    lassign [lindex $next 0] kind inst bit
    switch $kind {
      port {
        return [list ok $flops [lsort -unique $clocks] $last]
      }
      flop {
        lappend flops [$inst getName]
        lappend clocks [clock_port [$inst findITerm CLK]]
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
      }
      bank {
        lappend clocks [clock_port [$inst findITerm clk]]
        set last "[$inst getName]/scan_out\[$bit\]"
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      return [list error "chain $index stops at $last"]
    }
  }
  return [list error "chain $index does not end"]
}

set chain_count [llength [lsearch -all [lmap bterm [$block_db getBTerms] {$bterm getName}] scan_in*]]
set expected_chains [expr {[llength $banks] ? 8 : 4}]
set problems {}
set seen {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] status flops clocks last
  if {$status ne "ok"} {
    lappend problems $flops
    continue
  }
  lappend lengths "$index:[llength $flops]/[join $clocks +]"
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    lappend problems "chain $index mixes clocks $clocks"
  }
  if {[string match $sync_first_pattern $last]} {
    lappend problems "chain $index ends on $last"
  }
  lappend seen {*}$flops
}
set scan_flops 0
foreach inst [$block_db getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength [lsort -unique $seen]] != $scan_flops} {
  lappend problems "[llength [lsort -unique $seen]] of $scan_flops scan flops on chains"
}
result [expr {$chain_count == $expected_chains && ![llength $problems]}] "chains" \
  "$chain_count chains (expected $expected_chains), $lengths [join $problems {; }]"

# M6 left free over each bank by the supply stacks
if {[llength $banks]} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set pitch [$m6 getPitch]
  set worst 100.0
  foreach inst $bank_order {
    set box [$inst getBBox]
    set intervals {}
    foreach net [$block_db getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          set layer [$wire getTechLayer]
          if {[$wire isVia]} {
            set via [$wire getTechVia]
            if {$via eq "NULL"} {
              set via [$wire getBlockVia]
            }
            if {"M6" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
              continue
            }
            set shapes [list $wire]
          } elseif {$layer ne "NULL" && [$layer getName] eq "M6"} {
            set shapes [list $wire]
          } else {
            continue
          }
          foreach shape $shapes {
            if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]} {
              lappend intervals [list [$shape yMin] [$shape yMax]]
            }
          }
        }
      }
    }
    set tracks [expr {[$box getDY] / $pitch}]
    set blocked 0
    for {set track 0} {$track < $tracks} {incr track} {
      set y [expr {[$box yMin] + $track * $pitch + $pitch / 2}]
      foreach interval $intervals {
        if {$y + $pitch / 2 > [lindex $interval 0] && $y - $pitch / 2 < [lindex $interval 1]} {
          incr blocked
          break
        }
      }
    }
    set worst [expr {min($worst, 100.0 * ($tracks - $blocked) / $tracks)}]
  }
  result [expr {$worst >= 90.0}] "m6" [format "at least %.1f%% of the M6 tracks over each bank are free" $worst]
}

puts "check: $passed passed, $failed failed"
if {$failed} {
  error "check_floorplan: $block failed $failed checks"
}
