# Static IR drop of the top

# Check the inputs
foreach name {CHECK_ODB CHECK_BANK_REPORT BLOCK BUILD_DIR} {
  if {![info exists ::env($name)]} {
    error "check_ir: set $name"
  }
}
set odb_file $::env(CHECK_ODB)
set toml_file signoff/$::env(BLOCK).toml
if {[info exists ::env(CHECK_IR_TOML)]} {
  set toml_file $::env(CHECK_IR_TOML)
}
set spef_file ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_file $::env(CHECK_SPEF)
}
set bank_report $::env(CHECK_BANK_REPORT)
foreach file [list $odb_file $toml_file $spef_file $bank_report] {
  if {$file ne "" && ![file readable $file]} {
    error "check_ir: cannot read $file"
  }
}

# Take the limit from the locked limits, unless CHECK_IR_LIMIT_PCT overrides it
set limits_file signoff/$::env(BLOCK).limits.toml
if {[info exists ::env(CHECK_IR_LIMITS)]} {
  set limits_file $::env(CHECK_IR_LIMITS)
}
if {[info exists ::env(CHECK_IR_LIMIT_PCT)]} {
  set limit_pct $::env(CHECK_IR_LIMIT_PCT)
  set limit_source CHECK_IR_LIMIT_PCT
} else {
  if {![file readable $limits_file]} {
    error "check_ir: cannot read $limits_file"
  }
  set section ""
  set found {}
  set channel [open $limits_file]
  foreach line [split [read $channel] \n] {
    set text [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[\[?\s*([\w.-]+)\s*\]\]?$} $text -> section]} {
      continue
    }
    if {$section eq "limits" && [regexp {^ir_drop_pct\s*=\s*(\S+)$} $text -> value]} {
      lappend found $value
    }
  }
  close $channel
  if {[llength $found] != 1} {
    error "check_ir: $limits_file gives ir_drop_pct [llength $found] times in its \[limits\] table, not once"
  }
  set limit_pct [lindex $found 0]
  set limit_source $limits_file
}
if {![string is double -strict $limit_pct] || $limit_pct <= 0} {
  error "check_ir: the limit from $limit_source must be a positive number, not '$limit_pct'"
}
puts "ir: limit $limit_pct% of the supply from $limit_source"

set out_dir build/checks/ir
if {[info exists ::env(CHECK_IR_DIR)]} {
  set out_dir $::env(CHECK_IR_DIR)
}
file mkdir $out_dir

# Read the bumps from the [power] table. Anything there other than comments,
# blank lines and arrays of ["layer", x, y] points stops the check, so that a
# changed format can never leave a rail without its sources.
set sources [dict create]
set section ""
set array_net ""
set line_number 0
set toml [open $toml_file]
foreach line [split [read $toml] \n] {
  incr line_number
  set text [string trim [regsub {#.*$} $line ""]]
  if {$array_net ne ""} {
    if {[regexp {^\[\s*"(\w+)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]\s*,?$} $text -> layer x y]
        && [string is double -strict $x] && [string is double -strict $y]} {
      dict lappend sources $array_net [list $layer $x $y]
      continue
    }
    if {$text eq "\]"} {
      set array_net ""
      continue
    }
  } elseif {[regexp {^\[\[?\s*([\w.-]+)\s*\]\]?$} $text -> name]} {
    set section $name
    continue
  } elseif {$section ne "power" || $text eq ""} {
    continue
  } elseif {[regexp {^sources\.(\w+)\s*=\s*\[\s*(\]?)$} $text -> array_net closed]} {
    if {[dict exists $sources $array_net]} {
      error "check_ir: sources.$array_net is given twice in $toml_file (line $line_number)"
    }
    dict set sources $array_net {}
    if {$closed ne ""} {
      set array_net ""
    }
    continue
  }
  if {$text ne ""} {
    error "check_ir: cannot parse line $line_number of $toml_file: $line"
  }
}
close $toml
if {$array_net ne ""} {
  error "check_ir: sources.$array_net in $toml_file is not closed"
}
foreach net {VDD VSS} {
  if {![dict exists $sources $net] || ![llength [dict get $sources $net]]} {
    error "check_ir: $net has no sources in the \[power\] table of $toml_file"
  }
  puts "ir: $net has [llength [dict get $sources $net]] bumps in $toml_file"
}

# Read the kit, the bank's views and the database
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) [ord::thread_count]
}
source flow/lib/common.tcl
foreach file [concat $macro_lefs [macro_liberty tt]] {
  if {![file readable $file]} {
    error "check_ir: cannot read $file"
  }
}
read_kit tt
read_db $odb_file
set block [ord::get_db_block]
puts "ir: [$block getName] from $odb_file"
if {[$block getName] ne $::env(BLOCK)} {
  error "check_ir: $odb_file holds [$block getName], not $::env(BLOCK)"
}
foreach master {fakeram7_64x28 asu_bank} {
  if {![llength [get_lib_cells -quiet */$master]]} {
    error "check_ir: no Liberty cell $master was read"
  }
}
# Propagate the clocks of the final tree
set clock_tree_built 1
read_sdc $sdc_file

# Set the layer resistances
# M1 to M7 and the vias take the kit's setRC.tcl, as in the flow. The kit has
# no resistance for M8 and M9, in its technology LEF or elsewhere, so they take
# the OpenRCX rules (rcx_patterns.rules, Metal 8 and Metal 9 RESOVER at the LEF
# width of 40 nm): 8.44656e-3 and 8.89465e-3 kohm/um. PSM scales these by
# the LEF width to 0.338 and 0.356 ohm per square.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

# Read or estimate the wires
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "ir: wires from $spef_file"
} else {
  estimate_parasitics -placement
  puts "ir: wires estimated from placement"
}

# Set the power
# Every net that no clock drives is taken to toggle once in ten cycles of clk
set_power_activity -global -activity 0.1
set scene [sta::cmd_scene]
# Give each bank the total power of its own sign-off run, SRAMs included
set report_text [read [set channel [open $bank_report]]]
close $channel
set values [regexp -all -inline {"power_mw":\s*([-+0-9.eE]+)\s*[,\n\}]} $report_text]
if {[llength $values] != 2 || ![string is double -strict [lindex $values 1]] || [lindex $values 1] <= 0} {
  error "check_ir: no power_mw figure in $bank_report, or more than one"
}
set bank_power [expr {[lindex $values 1] * 1e-3}]
puts [format "ir: each bank at %.3f mW, the power_mw figure of %s" [expr {$bank_power * 1e3}] $bank_report]

# Set each warp table SRAM to 1 mW in all, although its Liberty view alone
# draws more at the workload
set macro_power [list fakeram7_64x28 1.0e-3 asu_bank $bank_power]
set cell_power [lindex [sta::design_power $scene] 3]
set total_power 0.0
foreach {master target} $macro_power {
  set insts [instances_of $master]
  if {![llength $insts]} {
    error "check_ir: [$block getName] has no $master"
  }
  foreach inst $insts {
    # PSM adds a power given here to the one that OpenSTA reads for the same
    # instance, so each macro is given its target less its Liberty power. The
    # total in PSM's own report is short by that Liberty power.
    set liberty [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$target - $liberty}]
    set cell_power [expr {$cell_power - $liberty}]
    set total_power [expr {$total_power + $target}]
    puts [format "ir: %s (%s) at %.3f mW, %.3f mW in its Liberty" [$inst getName] $master \
      [expr {$target * 1e3}] [expr {$liberty * 1e3}]]
  }
}
set total_power [expr {$total_power + $cell_power}]
puts [format "ir: total power %.3f mW, %.3f mW of it in standard cells" [expr {$total_power * 1e3}] \
  [expr {$cell_power * 1e3}]]

# Replace the pins of each rail by its bumps
proc place_bumps {net points} {
  set block [$net getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round(0.8 * $dbu)}]
  set swire [lindex [$net getSWires] 0]
  set bterm [lindex [$net getBTerms] 0]
  if {$swire eq "" || $bterm eq ""} {
    error "check_ir: [$net getName] has no power grid or no terminal"
  }

  # Move the shapes of the old pins into the grid
  set kept 0
  foreach term [$net getBTerms] {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          error "check_ir: a pin of [$net getName] has a shape without a layer"
        }
        odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        incr kept
      }
      odb::dbBPin_destroy $bpin
    }
  }

  # Collect the rail's own M9 shapes
  set m9 [[$block getTech] findLayer M9]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Place one 1.6 um pin on each bump
  foreach point $points {
    lassign $point layer x y
    if {$layer ne "M9"} {
      error "check_ir: [$net getName] has a bump on $layer at ($x, $y), and bumps must be on M9"
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set touched 0
    foreach strap $straps {
      lassign $strap x_min y_min x_max y_max
      if {$x_min < $x + $half && $x_max > $x - $half && $y_min < $y + $half && $y_max > $y - $half} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      error [format "check_ir: the %s bump at (%.3f, %.3f) touches no %s shape on M9" \
        [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$net getName]]
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
  }
  puts "ir: [$net getName] has [llength $points] bumps on M9, $kept old pin shapes kept as wires"
}

foreach net {VDD VSS} {
  place_bumps [$block findNet $net] [dict get $sources $net]
}

# Solve each rail
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set verdict PASS
set results {}
foreach net {VDD VSS} {
  set voltage_file $out_dir/[$block getName]_$net.csv
  file delete $voltage_file
  puts "ir: solving $net"
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $net -voltage_file $voltage_file} message options]
  set report [utl::teeStringEnd]
  if {$failed} {
    return -options $options $message
  }
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $report -> solver_drop]} {
    error "check_ir: no worst drop in the report of analyze_power_grid on $net"
  }

  # Find the worst instance terminal in the voltage file
  if {![file readable $voltage_file]} {
    error "check_ir: analyze_power_grid wrote no $voltage_file"
  }
  set worst ""
  set terminals 0
  set csv [open $voltage_file]
  if {[gets $csv] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "check_ir: $voltage_file does not begin with the columns this check reads"
  }
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    if {![string is double -strict $voltage]} {
      error "check_ir: cannot parse $voltage_file: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    incr terminals
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst $layer $x $y]
    }
  }
  close $csv
  if {!$terminals} {
    error "check_ir: $voltage_file lists no instance on $net"
  }

  # Judge the larger of the worst terminal and the solver's worst node, whose
  # report gives three digits only
  lassign $worst terminal_drop inst layer x y
  puts [format "ir: %s worst terminal %s on %s at (%s, %s), %.2f mV of drop, %d terminals read" \
    $net $inst $layer $x $y [expr {$terminal_drop * 1e3}] $terminals]
  set drop [expr {max($terminal_drop, $solver_drop)}]
  set drop_pct [expr {100.0 * $drop / $supply}]
  set net_verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$net_verdict ne "PASS"} {
    set verdict FAIL
  }
  puts [format "ir: %s %s worst drop %.2f mV, %.2f%% of %.1f V" \
    $net_verdict $net [expr {$drop * 1e3}] $drop_pct $supply]
  lappend results [format "%s %.2f%%" $net $drop_pct]
}

puts [format "ir: %s %s %s against at most %.2f%%" $verdict [$block getName] [join $results ", "] $limit_pct]
if {$verdict ne "PASS"} {
  error "check_ir: static drop of [$block getName] is over its limit"
}
