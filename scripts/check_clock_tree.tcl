# Clock tree check

# Use two threads unless THREADS is set
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 2
}
source flow/lib/common.tcl

# Read the database and the limits
set odb $build_dir/cts.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
}
if {![file readable $odb]} {
  error "check_clock_tree: cannot read $odb"
}
foreach name {CHECK_SKEW_LIMIT_PS CHECK_INSERTION_LIMIT_PS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "check_clock_tree: set $name to the limit in ps"
  }
}
set skew_limit $::env(CHECK_SKEW_LIMIT_PS)
set insertion_limit $::env(CHECK_INSERTION_LIMIT_PS)
set partition_limit 20.0
if {[info exists ::env(CHECK_PARTITION_SKEW_LIMIT_PS)]} {
  set partition_limit $::env(CHECK_PARTITION_SKEW_LIMIT_PS)
}

# Time each corner in a session of its own, because a pin's arrival property
# gives the extreme over every corner that is loaded
if {![info exists ::env(CHECK_CORNER)]} {
  set corners {ss ff}
  if {[info exists ::env(CHECK_CORNERS)]} {
    set corners $::env(CHECK_CORNERS)
  }
  if {![llength $corners]} {
    error "check_clock_tree: CHECK_CORNERS names no corner"
  }
  set failed {}
  foreach corner $corners {
    puts "clock_tree: $block at $corner from $odb"
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -no_init -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  unset ::env(CHECK_CORNER)
  if {[llength $failed]} {
    error "check_clock_tree: $block failed at [join $failed { and }]"
  }
  puts "clock_tree: PASS $block at [join $corners { and }]"
  exit 0
}

# Load one corner with its constraints
set corner $::env(CHECK_CORNER)
read_kit $corner
read_db $odb
set design [[ord::get_db_block] getName]
if {$design ne $block} {
  error "check_clock_tree: $odb holds $design, not $block"
}
set clock_tree_built 1

# Time a partition from its clock pin as the level above sees it. The SDC
# leaves the pin undriven, as it does for a timing view, and each instance's
# slew at the pin is set in turn. The mean arrival at the partition's
# registers goes back to the session of the level above.
if {[info exists ::env(CHECK_PARTITION_SLEWS)]} {
  set timing_view 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  unset_timing_derate
  source $platform_dir/setRC.tcl
  set spef [file rootname $odb].spef
  if {![file readable $spef]} {
    error "check_clock_tree: $block has no extracted parasitics beside $odb"
  }
  read_spef $spef
  set registers {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "check_clock_tree: $block has no registers"
  }
  foreach {instance port slew} $::env(CHECK_PARTITION_SLEWS) {
    set_input_transition $slew [get_ports $port]
    set arrivals {}
    foreach pin $registers {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "check_clock_tree: no clock arrives at [get_full_name $pin] in $block"
      }
      lappend arrivals $arrival
    }
    puts [format "clock_tree: partition %s %s %s slew %.1f registers %d mean %.3f ps" $instance $corner $port $slew \
      [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]]
  }
  exit 0
}
read_sdc $sdc_file

# Tell buffers and inverters by their Liberty function
proc is_buffer {master} {
  if {![dict exists $::buffer_masters $master]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::buffer_masters $master [expr {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
  }
  return [dict get $::buffer_masters $master]
}
set buffer_masters [dict create]

# Walk each clock net from its port through buffers, inverters and clock
# gates, and count what drives the sinks
proc walk_clock {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "check_clock_tree: clock port $port is missing or unconnected"
  }
  set root [$bterm getNet]
  set buffers 0
  set gates 0
  set sinks 0
  set at_root 0
  set depth 0
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
          set kind sink
        } elseif {[is_buffer $master]} {
          set kind buffer
        } elseif {[string match ICG* $master]} {
          set kind gate
        } else {
          set kind sink
        }
        if {$net eq $root && $kind ne "buffer"} {
          incr at_root
        }
        if {$kind eq "sink"} {
          incr sinks
          continue
        }
        incr [expr {$kind eq "buffer" ? "buffers" : "gates"}]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
    incr depth
  }
  return [dict create buffers $buffers gates $gates sinks $sinks at_root $at_root depth $depth]
}

# Require a built tree on every clock, whose port drives buffers only
set failures {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "check_clock_tree: clock [get_name $clock] has [llength $sources] sources, not one port"
  }
  set port [get_full_name [lindex $sources 0]]
  set tree [walk_clock $port]
  puts [format "clock_tree: %s %s tree of %d buffers and inverters, %d clock gates, %d sinks, %d levels, %d loads on the port net" \
    $corner $port [dict get $tree buffers] [dict get $tree gates] [dict get $tree sinks] [dict get $tree depth] \
    [dict get $tree at_root]]
  if {[dict get $tree buffers] == 0 || [dict get $tree at_root] > 0} {
    lappend failures "$port has no clock tree (its port drives [dict get $tree at_root] gates and sinks directly)"
  }
}
if {[llength $failures]} {
  puts "clock_tree: FAIL $corner [join $failures {; }]"
  error "check_clock_tree: $block has ideal clocks in $odb"
}

# Time the tree. Arrivals are nominal, without the OCV derates, because the
# clock budgets count derate and skew apart.
set_propagated_clock [all_clocks]
unset_timing_derate
source $platform_dir/setRC.tcl

# Read the extracted parasitics that sit beside the database, or estimate them
set spef [file rootname $odb].spef
if {[file readable $spef]} {
  read_spef $spef
  puts "clock_tree: $corner parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "clock_tree: $corner parasitics estimated from placement"
}

# Mean register arrival inside each partition instance from its clock pin,
# timed on the partition's own database in a session of its own
proc partition_means {master slews} {
  set partition_odb [file dirname $::build_dir]/$master/final.odb
  if {[info exists ::env(CHECK_PARTITION_ODB)]} {
    set partition_odb $::env(CHECK_PARTITION_ODB)
  }
  if {![file readable $partition_odb]} {
    error "check_clock_tree: cannot read $partition_odb for $master"
  }
  set saved [list $::env(BLOCK) $::env(BUILD_DIR) $::odb]
  set ::env(BLOCK) $master
  set ::env(BUILD_DIR) [file dirname $partition_odb]
  set ::env(CHECK_ODB) $partition_odb
  set ::env(CHECK_PARTITION_SLEWS) $slews
  set failed [catch {exec openroad -no_init -threads $::env(THREADS) -exit [info script] 2>@ stderr} text]
  lassign $saved ::env(BLOCK) ::env(BUILD_DIR) ::env(CHECK_ODB)
  unset ::env(CHECK_PARTITION_SLEWS)
  if {$failed} {
    puts $text
    error "check_clock_tree: timing $master from $partition_odb failed"
  }
  set means [dict create]
  foreach line [split $text \n] {
    if {[regexp {^clock_tree: partition (\S+) \S+ \S+ slew \S+ registers \d+ mean (\S+) ps$} $line -> instance mean]} {
      dict set means $instance $mean
      puts $line
    }
  }
  foreach {instance port slew} $slews {
    if {![dict exists $means $instance] || ![string is double -strict [dict get $means $instance]]} {
      puts $text
      error "check_clock_tree: no register mean of $instance from $partition_odb"
    }
  }
  puts "clock_tree: $::corner partition $master timed from $partition_odb"
  return $means
}

# Reduce a list to its lowest, highest and mean
proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

# Sort clock pins into registers, SRAMs and partitions, each by clock
set groups [dict create]
set slews [dict create]
set inside [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "check_clock_tree: no clock arrives at [get_full_name $pin]"
  }
  if {![$master isBlock]} {
    set kind registers
  } elseif {[$master getName] in $sram_masters} {
    set kind SRAMs
  } else {
    set kind partitions
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
      error "check_clock_tree: no clock slew at [get_full_name $pin]"
    }
    dict lappend slews [$master getName] [$inst getName] [get_property $pin name] $slew
  }
  foreach clock [get_property $pin clocks] {
    dict lappend groups "[get_name $clock] $kind" [list [$inst getName] $arrival [$master getName]]
  }
}
if {![dict size $groups]} {
  error "check_clock_tree: no clock reaches a register of $block"
}
if {[info exists ::env(CHECK_PARTITION_ODB)] && [dict size $slews] > 1} {
  error "check_clock_tree: CHECK_PARTITION_ODB names one database for [dict size $slews] partition masters"
}
dict for {master pins} $slews {
  dict set inside $master [partition_means $master $pins]
}

# Report insertion and skew of each clock
set failures {}
foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  set register_arrivals {}
  if {[dict exists $groups "$clock registers"]} {
    set register_arrivals [lmap sink [dict get $groups "$clock registers"] {lindex $sink 1}]
  }
  foreach kind {registers SRAMs partitions} {
    if {![dict exists $groups "$clock $kind"]} {
      continue
    }
    set arrivals [lmap sink [dict get $groups "$clock $kind"] {lindex $sink 1}]
    lassign [summary $arrivals] low high mean
    set verdict [expr {$high <= $insertion_limit ? "PASS" : "FAIL"}]
    puts [format "clock_tree: %s %s %s %-10s %5d pins, arrival min %.1f max %.1f mean %.1f ps against at most %.1f ps" \
      $corner $clock $verdict $kind [llength $arrivals] $low $high $mean $insertion_limit]
    if {$verdict ne "PASS"} {
      lappend failures [format "%s %s insertion %.1f ps over %.1f ps" $clock $kind $high $insertion_limit]
    }
  }
  if {![llength $register_arrivals]} {
    lappend failures "$clock reaches no register"
    continue
  }

  lassign [summary $register_arrivals] low high mean
  set skew [expr {$high - $low}]
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "clock_tree: %s %s %s register skew %.1f ps against at most %.1f ps" \
    $corner $clock $verdict $skew $skew_limit]
  if {$verdict ne "PASS"} {
    lappend failures [format "%s register skew %.1f ps over %.1f ps" $clock $skew $skew_limit]
  }

  # Compare each partition's registers with the registers of this level
  if {![dict exists $groups "$clock partitions"]} {
    continue
  }
  foreach sink [dict get $groups "$clock partitions"] {
    lassign $sink name arrival master
    set register_mean [expr {$arrival + [dict get $inside $master $name]}]
    set offset [expr {$register_mean - $mean}]
    set verdict [expr {abs($offset) <= $partition_limit ? "PASS" : "FAIL"}]
    puts [format "clock_tree: %s %s %s %s pin %.1f ps, registers %.1f ps inside, mean %.1f ps, %+.1f ps from the mean register against %.1f ps" \
      $corner $clock $verdict $name $arrival [dict get $inside $master $name] $register_mean $offset $partition_limit]
    if {$verdict ne "PASS"} {
      lappend failures [format "%s registers %+.1f ps from those of %s" $name $offset $block]
    }
  }
}
if {[llength $failures]} {
  puts "clock_tree: FAIL $corner [join $failures {; }]"
  error "check_clock_tree: $block misses its clock limits at $corner"
}
puts "clock_tree: PASS $block at $corner"
