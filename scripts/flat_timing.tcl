# Lorne-ASU flat timing

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set started [clock seconds]

# Run settings, kept in one array because read_sdc runs the SDC at global
# scope, where its own variables (mode among them) would overwrite ours
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
array set flat [list \
  top_netlist [setting FLAT_TOP_NETLIST] \
  bank_netlist [setting FLAT_BANK_NETLIST] \
  top_spef [setting FLAT_TOP_SPEF] \
  bank_spef [setting FLAT_BANK_SPEF] \
  corner [setting FLAT_CORNER] \
  mode [setting FLAT_MODE] \
  out_dir [setting FLAT_OUT] \
  development [setting FLAT_DEVELOPMENT 0]]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Summary
set figures [dict create]
set failures {}
set problems {}

proc figure {key value} {
  dict set ::figures $key $value
}

proc shown {key} {
  if {[dict exists $::figures $key]} {
    return [dict get $::figures $key]
  }
  return none
}

proc ps {value} {
  return [format %.1f $value]
}

proc fail {reason} {
  lappend ::failures $reason
  puts "flat: FAIL $reason"
}

proc problem {reason} {
  lappend ::problems $reason
  puts "flat: ERROR $reason"
}

proc write_summary {result} {
  set file [open $::flat(summary) w]
  dict for {key value} $::figures {
    puts $file "$key = $value"
  }
  set index 0
  foreach reason [concat $::problems $::failures] {
    puts $file "failure.[incr index] = $reason"
  }
  puts $file "failures = $index"
  puts $file "result = $result"
  close $file
  puts "flat: wrote $::flat(summary)"
}

# Stop at an input that can't be read, after recording why
proc stop {reason} {
  problem $reason
  write_summary ERROR
  exit 2
}

proc require_file {label path} {
  if {$path eq ""} {
    stop "no $label given"
  }
  if {![file readable $path]} {
    stop "$label $path does not exist"
  }
}

# Check the settings
if {$flat(out_dir) eq ""} {
  puts "flat: ERROR no output folder given (FLAT_OUT)"
  exit 2
}
file mkdir $flat(out_dir)
set flat(summary) $flat(out_dir)/flat_$flat(corner)_$flat(mode).txt
set flat(report) $flat(out_dir)/flat_$flat(corner)_$flat(mode).rpt
set flat(ports) $flat(out_dir)/flat_$flat(corner)_$flat(mode)_ports.txt
file delete -force $flat(summary) $flat(report) $flat(ports)

figure design asu_top
figure corner $flat(corner)
figure mode $flat(mode)
if {$flat(corner) ni {ss ff}} {
  stop "corner '$flat(corner)' is neither ss nor ff"
}
if {$flat(mode) ni {func shift}} {
  stop "mode '$flat(mode)' is neither func nor shift"
}
require_file "top netlist" $flat(top_netlist)
require_file "bank netlist" $flat(bank_netlist)
figure top_netlist $flat(top_netlist)
figure bank_netlist $flat(bank_netlist)

# A sign-off run needs both SPEF files. A development run on placed
# netlists may go without them, and its clocks stay ideal because the
# placed netlists have no clock tree.
set flat(with_spef) [expr {$flat(top_spef) ne "" || $flat(bank_spef) ne ""}]
if {$flat(development)} {
  figure run development
  figure clocks ideal
  puts "flat: DEVELOPMENT run with ideal clocks and [expr {$flat(with_spef) ? {wires from the given SPEF} : {ideal wires (no SPEF)}}], not a sign-off result"
} else {
  figure run final
  figure clocks propagated
  if {!$flat(with_spef)} {
    stop "a final run needs the top and bank SPEF files"
  }
}
if {$flat(with_spef)} {
  require_file "top SPEF" $flat(top_spef)
  require_file "bank SPEF" $flat(bank_spef)
  figure parasitics spef
  figure top_spef $flat(top_spef)
  figure bank_spef $flat(bank_spef)
} else {
  figure parasitics none
}
puts "flat: corner $flat(corner), mode $flat(mode), [sta::thread_count] threads"

# Liberty of three Vt at the corner, SRAMs typical only
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
source flow/lib/kit.tcl
suppress_msg 1212
set liberty_files {}
foreach vt {L R SL} {
  lappend liberty_files {*}[kit_liberty $flat(corner) $vt]
}
foreach sram {fakeram_256x128 fakeram7_64x28} {
  lappend liberty_files $platform_dir/lib/NLDM/$sram.lib
}
foreach file $liberty_files {
  require_file Liberty $file
  if {[catch {read_liberty $file} message]} {
    stop "can't read $file: $message"
  }
}
puts "flat: read [llength $liberty_files] Liberty files"

# Netlists
foreach file [list $flat(bank_netlist) $flat(top_netlist)] {
  if {[catch {read_verilog $file} message]} {
    stop "can't read $file: $message"
  }
}
if {[catch {link_design asu_top} message]} {
  stop "can't link asu_top: $message"
}

# Check that every bank instance links to the bank netlist
foreach bank $banks {
  set instance [get_cells -quiet $bank]
  if {![llength $instance]} {
    stop "$bank is missing from the top netlist"
  }
  if {[get_property $instance ref_name] ne "asu_bank" || ![get_property $instance is_hierarchical]} {
    stop "$bank is not linked to the asu_bank netlist"
  }
  set count [llength [get_cells -quiet $bank/*]]
  if {$count == 0} {
    stop "$bank links to an empty asu_bank"
  }
  figure $bank.cells $count
}

# Check that every leaf cell has a Liberty view. Tap, filler and decap cells
# have none and are left out.
set references [dict create]
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    dict incr references [get_property $instance ref_name]
  }
}
set physical 0
set unresolved {}
dict for {reference count} $references {
  if {[llength [get_lib_cells -quiet */$reference]]} {
    continue
  }
  if {[string match TAPCELL_* $reference] || [string match FILLER* $reference] || [string match DECAP* $reference]} {
    incr physical $count
  } else {
    lappend unresolved "$reference ($count)"
  }
}
figure leaf_cells [tcl::mathop::+ {*}[dict values $references]]
figure physical_cells $physical
if {[llength $unresolved]} {
  stop "cells without a Liberty view: [join $unresolved {, }]"
}
puts "flat: linked asu_top with [dict get $figures leaf_cells] leaf cells"

# Parasitics: the top's own, then the bank's under each instance. Read them
# once and before the SDC, so that its clock measurement sees the wires. The
# SDC sets its loads ahead of that measurement, so they are counted, while a
# second read_spef would add the wire caps again in this OpenSTA.
if {$flat(with_spef)} {
  if {[catch {read_spef $flat(top_spef)} message]} {
    stop "can't read $flat(top_spef): $message"
  }
  foreach bank $banks {
    if {[catch {read_spef -path $bank $flat(bank_spef)} message]} {
      stop "can't read $flat(bank_spef) for $bank: $message"
    }
  }

  # List the drivers left without parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts {}
  set drivers {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
      lappend counts $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && [llength $counts]} {
      lappend drivers $name
    } elseif {[regexp {^  \S+$} $line] && [llength $counts] == 2 && [llength $drivers] > [lindex $counts 0]} {
      # Skip the loads without parasitics that follow a partly annotated driver
      continue
    } else {
      stop "can't parse report_parasitic_annotation: $line"
    }
  }
  if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != [llength $drivers]} {
    stop "can't parse report_parasitic_annotation: [string range $text 0 200]"
  }
  lassign $counts unannotated partial
  set nets [llength [get_nets -hierarchical *]]
  figure nets $nets
  figure unannotated_drivers $unannotated
  figure partially_unannotated_drivers $partial
  puts "flat: $unannotated unannotated and $partial partially unannotated drivers on $nets nets"

  # Read the list of drivers that are known to go without parasitics
  set list_file [setting FLAT_UNANNOTATED scripts/flat_timing_unannotated.txt]
  require_file "list of unannotated drivers" $list_file
  figure unannotated_list $list_file
  set entries {}
  set channel [open $list_file]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(unloaded|loaded)\s+(\S.*)$} $line -> pattern kind reason]} {
      close $channel
      stop "can't parse line $number of $list_file: $line"
    }
    # Only * is a wildcard, so that bus bits match as written
    set glob [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
    lappend entries [list $pattern $glob $kind $reason]
  }
  close $channel

  # Count the loads of each driver's net. A CTS load cell's output has no
  # net, and a top port reaches its net by name only.
  proc load_count {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "can't find the driver $name that report_parasitic_annotation names"
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
      set net [get_nets -quiet $name]
    }
    if {$net eq "NULL" || ![llength $net]} {
      return 0
    }
    set loads 0
    set members [$net connected_pin_iterator]
    while {[$members has_next]} {
      set member [$members next]
      set direction [get_property $member direction]
      if {[$member is_top_level_port]} {
        incr loads [expr {$direction in {output bidirect}}]
      } elseif {![get_property $member is_hierarchical]} {
        incr loads [expr {$direction in {input bidirect}}]
      }
    }
    $members finish
    return $loads
  }

  # Hold each driver to the list
  set listed 0
  set loaded 0
  set missing {}
  set missing_loaded 0
  set used [dict create]
  set listing [open $flat(out_dir)/flat_$flat(corner)_$flat(mode)_unannotated.txt w]
  puts $listing "# driver loads entry"
  foreach name $drivers {
    set loads [load_count $name]
    if {$loads} {
      incr loaded
    }
    set match ""
    foreach entry $entries {
      lassign $entry pattern glob kind
      if {[string match $glob $name] && ($kind eq "loaded" || !$loads)} {
        set match $pattern
        dict incr used $pattern
        break
      }
    }
    puts $listing "$name $loads [expr {$match eq {} ? {none} : $match}]"
    if {$match eq ""} {
      lappend missing "$name ($loads loads)"
      incr missing_loaded [expr {$loads > 0}]
    } else {
      incr listed
    }
  }
  close $listing
  figure unannotated_loaded_drivers $loaded
  figure unannotated_listed_drivers $listed
  foreach entry $entries {
    set pattern [lindex $entry 0]
    if {![dict exists $used $pattern]} {
      puts "flat: list entry $pattern matches no driver without parasitics"
    }
  }
  if {[llength $missing]} {
    foreach driver [lrange $missing 0 19] {
      puts "flat: unlisted driver without parasitics $driver"
    }
    stop "SPEF leaves [llength $missing] drivers without parasitics that $list_file does not list ($missing_loaded with loads), [join [lrange $missing 0 4] {, }]"
  }
  puts "flat: every driver without parasitics is listed, $loaded of them with loads"
}

# Constraints of the top in the mode
set ::env(SIGNOFF_MODE) $flat(mode)
set ::SIGNOFF_MODE $flat(mode)
if {!$flat(development)} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc constraints/asu_top.sdc} message]} {
  stop "can't read constraints/asu_top.sdc: $message"
}
if {!$flat(development)} {
  set_propagated_clock [all_clocks]
}

# In shift, hold scan_en high at the scan flops' SE pins instead of the port.
# An ASAP7 clock gate whose SE is held at 1 passes no rising edge in OpenSTA,
# which would leave every gated flop untimed; the gate itself is transparent
# in shift whatever its enable.
if {$flat(mode) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend scan_enables [get_pins [get_full_name $cell]/SE]
  }
  set_case_analysis 1 $scan_enables
}

# Derate the bank SRAMs by 10% as the bank's own SDC does. The top SDC
# derates only the warp table SRAMs, because the bank is a macro there.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Update timing
worst_slack -max
puts "flat: timing updated after [expr {[clock seconds] - $started}] s"

# Append path reports to one file
proc to_report {script} {
  sta::redirect_file_append_begin $::flat(report)
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$failed} {
    error $message
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Slack of the whole design
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  if {![finite $wns]} {
    # An infinite slew, from a parasitic network that the delay calculator
    # cannot reduce, gives an endless negative slack rather than none
    if {[string is double -strict $wns] && $wns < 0} {
      set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
      stop "$check slack [format %.3g $wns] ps at [get_full_name [get_property $end endpoint]]: a slew or delay on its path is infinite"
    }
    stop "no constrained $check paths"
  }
  set tns [total_negative_slack -$side]
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  figure ${check}_wns_ps [ps $wns]
  figure ${check}_tns_ps [ps $tns]
  figure ${check}_worst_path "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
  puts "flat: $check WNS [ps $wns] ps, TNS [ps $tns] ps"
  if {$wns < 0} {
    fail "$check slack [ps $wns] ps"
  }
  to_report {
    puts "# Worst $check paths"
    report_checks -path_delay $side -group_path_count 5 -format end
    report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 1
  }
}

# Clock arrival of a rising register clock pin: early, late and clock name.
# Only the clock's own tags count, so a clock used as data is ignored. With
# ideal clocks the times are not the latency and serve only to find the clock.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
      if {![dict exists $found $side]} {
        dict set found $side $time
      } else {
        dict set found $side [expr {$side eq "min" ? min($time, [dict get $found $side]) : max($time, [dict get $found $side])}]
      }
      dict set found clock $clock
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return {}
  }
  return [list [dict get $found min] [dict get $found max] [dict get $found clock]]
}

proc group_of {name} {
  if {[regexp {^(u_bank[0-3])/} $name -> bank]} {
    return $bank
  }
  return hub
}

# Register clock arrivals by instance, SRAMs left out. A register that no
# rising clock edge reaches is untimed, which fails the run.
set latency [dict create]
set group_times [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $instance ref_name]]} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {![llength $arrival]} {
    lappend unclocked [get_full_name $instance]
    continue
  }
  lassign $arrival early late clock
  dict set latency [get_full_name $instance] [list $early $late]
  dict lappend group_times "[group_of [get_full_name $instance]].$clock" [list $early $late]
}
figure registers [expr {[dict size $latency] + [llength $unclocked]}]
figure unclocked_registers [llength $unclocked]
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers get no rising clock edge and are untimed, [lindex $unclocked 0] among them"
}
if {![dict size $group_times]} {
  stop "no register has a clock arrival"
}

# Insertion delay by group and clock: earliest, mean of midpoints, latest
set mean_latency [dict create]
foreach bank $banks {
  dict set mean_latency $bank 0.0
}
if {$flat(development)} {
  figure clock.latency "not measured, clocks ideal"
} else {
  foreach group [lsort [dict keys $group_times]] {
    set times [dict get $group_times $group]
    set middles [lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0}}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    figure clock.$group.registers [llength $times]
    figure clock.$group.latency_min_ps [ps [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]]
    figure clock.$group.latency_mean_ps [ps $mean]
    figure clock.$group.latency_max_ps [ps [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]]
    figure clock.$group.spread_ps [ps [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
    puts "flat: $group insertion delay mean [ps $mean] ps over [llength $times] registers"
    lassign [split $group .] owner clock
    if {$owner ne "hub" && $clock eq "clk"} {
      dict set mean_latency $owner $mean
    }
  }
  foreach bank $banks {
    if {![dict exists $group_times $bank.clk]} {
      problem "$bank has no clk register with a clock arrival"
    }
  }
}

# Midpoint of the clock arrival at a register or clock gate
proc middle_latency {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::latency $name]} {
    lassign [dict get $::latency $name] early late
  } else {
    set arrival [clock_arrival $pin]
    if {![llength $arrival]} {
      return {}
    }
    lassign $arrival early late
  }
  return [expr {($early + $late) / 2.0}]
}

# Uncertainty read back from a path report, because OpenSTA has no query
# for it. Outside delays leave it out, as set_output_delay does.
proc uncertainty {pins side} {
  sta::redirect_string_begin
  report_checks -through $pins -path_delay $side
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} {
    stop "no clock uncertainty in the $side path through [get_full_name [lindex $pins 0]]"
  }
  return [expr {abs($value)}]
}

# Worst value of a rise and fall pin property over pins
proc pin_extreme {pins property pick} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {[finite $value]} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# Outside delays of one bank pin, late and early, as the bank's budgets
# count them: from the mean clock arrival at the bank's registers. An input
# is timed at the bank cells behind the pin. An output is timed from the
# bank cell that drives it, through the top-side loads of its net only.
proc outside_delay {pin direction mean} {
  set bank [lindex [split [get_full_name $pin] /] 0]
  set inner [get_nets -quiet $bank/[get_property $pin name]]
  if {![llength $inner]} {
    return {}
  }
  set inside_loads {}
  set inside_drivers {}
  foreach member [get_pins -quiet -of_objects $inner] {
    switch [get_property $member direction] {
      input {lappend inside_loads $member}
      output {lappend inside_drivers $member}
    }
  }
  if {$direction eq "input"} {
    set late [pin_extreme $inside_loads arrival_max max]
    set early [pin_extreme $inside_loads arrival_min min]
    if {$late eq "" || $early eq ""} {
      return {}
    }
    return [list [expr {$late - $mean}] [expr {$early - $mean}]]
  }
  if {[llength $inside_drivers] != 1} {
    return {}
  }
  set driver [lindex $inside_drivers 0]
  set loads {}
  foreach member [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {![get_property $member is_hierarchical] && [get_property $member direction] eq "input"} {
      lappend loads $member
    }
  }
  set setup_required {}
  set hold_required {}
  foreach edge {rise fall} {
    set late [get_property $driver arrival_max_$edge]
    set early [get_property $driver arrival_min_$edge]
    foreach load $loads {
      set slack [get_property $load slack_max_$edge]
      if {[finite $late] && [finite $slack]} {
        lappend setup_required [expr {$late + $slack}]
      }
      set slack [get_property $load slack_min_$edge]
      if {[finite $early] && [finite $slack]} {
        lappend hold_required [expr {$early - $slack}]
      }
    }
  }
  if {![llength $setup_required] || ![llength $hold_required]} {
    return {}
  }
  set late [expr {$::period + $mean - $::setup_uncertainty - [tcl::mathfunc::min {*}$setup_required]}]
  set early [expr {$mean + $::hold_uncertainty - [tcl::mathfunc::max {*}$hold_required]}]
  return [list $late $early]
}

# Long bus segments of each bank, with the budgets of the bank's port
# constraints: 60% of the cycle outside, and inputs held at least 25 ps
# after the clock, outputs at least 0 ps
set buses {wq {wq_* input} rq {rq_* input} rst {rst_n input} rt {rt_* output}}
set budget [dict get {func 533.3 shift 3000.0} $flat(mode)]
set early_budget {input 25.0 output 0.0}
set period [get_property [get_clocks clk] period]
set setup_uncertainty [uncertainty [get_pins u_bank0/rt_*] max]
set hold_uncertainty [uncertainty [get_pins u_bank0/rt_*] min]
figure bus.budget_ps [ps $budget]
figure bus.input_early_budget_ps [ps [dict get $early_budget input]]
figure bus.output_early_budget_ps [ps [dict get $early_budget output]]
figure bus.setup_uncertainty_ps [ps $setup_uncertainty]
figure bus.hold_uncertainty_ps [ps $hold_uncertainty]

set ports [open $flat(ports) w]
puts $ports "# bank bus pin outside_late_ps late_margin_ps outside_early_ps early_margin_ps"
foreach bank $banks {
  set mean [dict get $mean_latency $bank]
  figure $bank.clock_mean_ps [ps $mean]
  dict for {bus settings} $buses {
    lassign $settings pattern direction
    set least [dict get $early_budget $direction]
    set key $bank.$bus
    set pins [get_pins -quiet $bank/$pattern]
    if {![llength $pins]} {
      problem "$bank has no $pattern pins"
      continue
    }

    # Worst path of each endpoint reached through the segment
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {![llength $ends]} {
        problem "no $check paths through $bank/$pattern"
        continue
      }
      set slacks [lmap end $ends {get_property $end slack}]
      set worst [tcl::mathfunc::min {*}$slacks]
      figure $key.${check}_paths [llength $ends]
      figure $key.${check}_slack_ps [ps $worst]
      if {$worst < 0} {
        fail "$bank/$pattern $check slack [ps $worst] ps"
      }

      # Capture minus launch clock arrival, midpoints of early and late
      if {$check eq "setup" && !$flat(development)} {
        set skews {}
        foreach end $ends {
          set launch [middle_latency [get_property $end startpoint]]
          set capture [middle_latency [get_property $end endpoint_clock_pin]]
          if {$launch ne "" && $capture ne ""} {
            lappend skews [expr {$capture - $launch}]
          }
        }
        if {![llength $skews]} {
          problem "no clock arrivals on the paths through $bank/$pattern"
        } else {
          set lowest [tcl::mathfunc::min {*}$skews]
          set highest [tcl::mathfunc::max {*}$skews]
          figure $key.skew_min_ps [ps $lowest]
          figure $key.skew_max_ps [ps $highest]
          figure $key.skew_worst_ps [ps [expr {max(abs($lowest), abs($highest))}]]
        }
      }

      # Report last, because a new search frees the path ends above
      to_report {
        puts "# Worst $check path through $bank/$pattern"
        report_checks -through $pins -path_delay $side -fields {slew cap fanout} -digits 1
      }
    }

    # Port budgets, pin by pin
    set late_margins {}
    set early_margins {}
    set untimed {}
    foreach pin $pins {
      set name [get_property $pin name]
      set outside [outside_delay $pin $direction $mean]
      if {![llength $outside]} {
        lappend untimed $name
        continue
      }
      lassign $outside late early
      lappend late_margins [list [expr {$budget - $late}] $name]
      lappend early_margins [list [expr {$early - $least}] $name]
      puts $ports [format "%s %s %s %.1f %.1f %.1f %.1f" $bank $bus $name $late [expr {$budget - $late}] \
                     $early [expr {$early - $least}]]
    }
    figure $key.budget_pins [llength $late_margins]
    figure $key.untimed_pins [llength $untimed]
    # In shift, scan_en high selects every flop's scan input, so the bus
    # data bits are untimed there and only the gate enables and rst_n remain
    if {[llength $untimed] && $flat(mode) ne "shift"} {
      fail "$bank/$pattern has [llength $untimed] pins without timing: [lrange $untimed 0 4]"
    }
    if {![llength $late_margins]} {
      problem "no budget figures for $bank/$pattern"
      continue
    }
    lassign [lindex [lsort -real -index 0 $late_margins] 0] margin name
    figure $key.budget_margin_ps [ps $margin]
    figure $key.budget_worst_pin $name
    if {$margin < 0} {
      fail "$bank/$name misses its [ps $budget] ps budget by [ps [expr {-$margin}]] ps"
    }
    lassign [lindex [lsort -real -index 0 $early_margins] 0] margin name
    figure $key.early_margin_ps [ps $margin]
    figure $key.early_worst_pin $name
    if {$margin < 0} {
      fail "$bank/$name has an early outside delay of [ps [expr {$margin + $least}]] ps, below its [ps $least] ps budget"
    }
    puts "flat: $key setup [shown $key.setup_slack_ps] ps, hold [shown $key.hold_slack_ps] ps, budget margin [shown $key.budget_margin_ps] ps"
  }
}
close $ports

# Result
figure run_seconds [expr {[clock seconds] - $started}]
if {[llength $problems]} {
  write_summary ERROR
  exit 2
}
if {[llength $failures]} {
  write_summary FAIL
  exit 1
}
if {$flat(development)} {
  write_summary "DEVELOPMENT, not a sign-off result"
  exit 3
}
write_summary PASS
