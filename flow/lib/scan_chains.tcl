# Scan chain stitching

# Return the clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set net [$candidate getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops as chain elements {name si so x y weight clock}
proc scan_flop_elements {} {
  set elements {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port reaches [$inst getName]"
    }
    lappend elements [dict create name [$inst getName] si [$inst findITerm SI] so [$inst findITerm QN] \
      x $x y $y weight 1 clock $clock]
  }
  return $elements
}

# Order elements along stripes of rows or columns, turning at each stripe's end
proc serpentine {elements stripe direction} {
  set across [expr {$direction eq "rows" ? "y" : "x"}]
  set along [expr {$direction eq "rows" ? "x" : "y"}]
  set keyed {}
  set stripe_dbu [expr {$stripe * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach element $elements {
    set band [expr {int([dict get $element $across] / $stripe_dbu)}]
    set position [dict get $element $along]
    if {$band % 2} {
      set position [expr {-$position}]
    }
    lappend keyed [list $band $position $element]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut an ordered list into count chains of about equal weight
proc split_chains {elements count} {
  set total 0
  foreach element $elements {
    incr total [dict get $element weight]
  }
  set chains [lrepeat $count {}]
  set sum 0
  foreach element $elements {
    set index [expr {min($count - 1, int($sum * $count / $total))}]
    lset chains $index [concat [lindex $chains $index] [list $element]]
    incr sum [dict get $element weight]
  }
  return $chains
}

# Move a synchronizer's first stage away from the end of a chain
proc avoid_sync_end {chain pattern} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $pattern [dict get [lindex $chain $index] name]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every element of a chain is a synchronizer's first stage"
  }
  if {$index != $last} {
    set keep [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $keep
  }
  return $chain
}

# Net on an iterm or bterm, created when missing
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Remove a net that only a tie cell drives, through buffers
proc remove_tied_driver {net} {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || [llength $drivers] != 1} {
    return
  }
  set inst [[lindex $drivers 0] getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $inst
  } elseif {[string match BUF* $master]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL"} {
      remove_tied_driver $input
    }
  } else {
    return
  }
  odb::dbNet_destroy $net
}

# Free the scan outputs from the tie cells that held them before stitching,
# with the port buffers that synthesis put after them. This has to come before
# the stage's first repair: the resizer keeps its list of driver pins from
# then on, and a cell destroyed behind its back left a stale pin in that list
# (top-15 E5 stopped in repair_design with signal 11 after stitching).
proc release_scan_outputs {first count} {
  set block_db [ord::get_db_block]
  for {set index $first} {$index < $first + $count} {incr index} {
    set scan_out [$block_db findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
      error "scan: no port scan_out\[$index\]"
    }
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      remove_tied_driver $old
    }
  }
}

# Wire scan_in[index] through the chain to scan_out[index]
proc stitch_chain {chain index} {
  set block_db [ord::get_db_block]
  set scan_in [$block_db findBTerm "scan_in\[$index\]"]
  set scan_out [$block_db findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  set net [net_of $scan_in "scan_in\[$index\]"]
  if {[info exists ::scan_in_buffer]} {
    # Buffer the port beside the first flop, so that the port meets a buffer
    # and not the flop's scan input
    set first [$block_db findInst [dict get [lindex $chain 0] name]]
    set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $::scan_in_buffer] "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block_db "scan_in_net_$index"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
  }
  foreach element $chain {
    set si [dict get $element si]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [net_of [dict get $element so] "scan_[dict get $element name]"]
  }

  if {[$scan_out getNet] ne "NULL"} {
    error "scan: scan_out\[$index\] is still driven; release_scan_outputs runs before any repair"
  }
  # Buffer the port beside the last flop, so that its functional output does
  # not also drive the wire to the scan_out pin
  set last [[ord::get_db_block] findInst [dict get [lindex $chain end] name]]
  set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block_db "scan_out_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}

# Write one line a chain: index, clock, length, first and last element
proc write_chains {chains first file} {
  set out [open $file w]
  set index $first
  foreach chain $chains {
    set length 0
    foreach element $chain {
      incr length [dict get $element weight]
    }
    puts $out [format "%d %s %d %s %s" $index [dict get [lindex $chain 0] clock] $length \
      [dict get [lindex $chain 0] name] [dict get [lindex $chain end] name]]
    incr index
  }
  close $out
}
