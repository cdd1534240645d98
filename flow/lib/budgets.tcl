# Partition budgets at the top: the steps that the tree stage's and the
# post-route ECO's repairs share. Each proc reads the level's settings in
# flow/<level>/finish.tcl.

# A figure of the level's SDC, from the first line that the pattern matches
proc sdc_figure {what pattern} {
  set channel [open $::sdc_file]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text -> value]} {
    error "budgets: $::sdc_file gives no $what"
  }
  return $value
}

# Instances of the hardened partitions
proc partition_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::clock_blocks [[$inst getMaster] getName]] >= 0} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Mean clock of a partition's registers at a corner (SS unless given) as
# flat timing counts the budgets from it: the clock pin's late arrival plus
# the view's insertion, brought to the midpoint of the SDC's cell derates
proc partition_register_mean {name {corner ss}} {
  set early [sdc_figure "early cell derate" {^set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s*$}]
  set late [sdc_figure "late cell derate" {^set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*$}]
  set midpoint [expr {($early + $late) / (2.0 * $late)}]
  if {$corner eq "ss"} {
    set arrival [arrival_ps $name/$::macro_clock_pin]
  } else {
    set arrival [corner_arrival_ps $name/$::macro_clock_pin $corner]
  }
  return [expr {($arrival + [block_insertion_ps $corner]) * $midpoint}]
}

# Hold margin at the partitions' edges, added to the SDC's hold uncertainty on
# the clock pins of the checks, in the tree stage's and the ECO's repairs
# only. A timing view has one table for each arc, and it reads later than the
# partition's shortest path: top-22's flat timing at FF had u_bank0's
# rt_mask[5] 158.3 ps after the partition's clock pin where the view gives
# 168.1 ps, so the return station register behind it missed hold by 3.1 ps
# while the top read +6.0 ps. The views' hold checks at the inputs do not
# carry the early budget either (inputs held 25 ps after the partition's mean
# register clock): at FF u_bank2's rq_slot[1] changed 11.7 ps after it, with
# +6.6 ps of hold on the view. Sign-off reads the SDC as it stands. Returns
# the clock pins of the registers that capture partition outputs.
proc partition_hold_margins {} {
  set channel [open $::sdc_file]
  set sdc_text [read $channel]
  close $channel
  if {![regexp -line {^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} \
          $sdc_text -> sdc_hold sdc_clocks] || [lsearch -exact $sdc_clocks $::clock_port] < 0} {
    error "budgets: $::sdc_file gives $::clock_port no hold uncertainty for the partition margins to add to"
  }
  set partitions [partition_names]
  if {![llength $partitions]} {
    error "budgets: partition hold margins set, but no instance of $::clock_blocks"
  }
  set outputs {}
  foreach name $partitions {
    set_clock_uncertainty -hold [expr {$sdc_hold + [dict get $::eco_partition_hold_ps input]}] \
      [get_pins $name/$::macro_clock_pin]
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
  }
  set capture [dict create]
  # Partition inputs in the fanout keep the input margin
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $pin is_port] ||
        [lsearch -exact $partitions [get_full_name [get_cells -of_objects $pin]]] >= 0} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
      dict set capture [get_full_name $clock_pin] 1
    }
  }
  if {![dict size $capture]} {
    error "budgets: no register captures the outputs of $partitions"
  }
  set_clock_uncertainty -hold [expr {$sdc_hold + [dict get $::eco_partition_hold_ps output]}] \
    [get_pins [dict keys $capture]]
  puts "flow: hold uncertainty [format %.1f [expr {$sdc_hold + [dict get $::eco_partition_hold_ps input]}]] ps\
    at [llength $partitions] partition clock pins and\
    [format %.1f [expr {$sdc_hold + [dict get $::eco_partition_hold_ps output]}]] ps at\
    [dict size $capture] registers that capture the partitions' [llength $outputs] outputs"
  return $capture
}

# Hold each partition output to its late budget at SS. Flat timing counts the
# outside delay from the mean clock of the partition's registers, which the
# top sees as the clock pin's late arrival plus the view's insertion, brought
# to the midpoint of the SDC's derates. Every output of the level's budgeted
# buses gets a max delay through its pin that leaves the budget outside, so
# that setup repair works on an output short of it (in top-23 u_bank3's
# rt_valid ran 39.2 ps over its 533.3 ps at SS with +126.8 ps of flat setup
# slack), and so that hold repair puts no cell on a return path that the
# budget cannot take.
proc output_late_budgets {} {
  set setup_uncertainty [sdc_figure "setup uncertainty" {^set_clock_uncertainty\s+-setup\s+([0-9.]+)\s}]
  lassign [lmap key {late ports} {dict get $::eco_output_budget_ps $key}] budget ports
  set period [get_property [get_clocks $::clock_port] period]
  set limits {}
  set held {}
  foreach name [partition_names] {
    set register_mean [partition_register_mean $name]
    foreach pin [get_pins -quiet [lmap pattern $ports {string cat $name/ $pattern}]] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set arrival ""
      foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {[string is double -strict $value] && ($arrival eq "" || $value > $arrival)} {
          set arrival $value
        }
      }
      set slack [get_property $pin slack_max]
      if {$arrival eq "" || ![string is double -strict $slack]} {
        continue
      }
      set limit [expr {$budget + $setup_uncertainty - [dict get $::eco_output_budget_ps margin] + $arrival - $register_mean}]
      set estimate [expr {$slack - ($period - $limit)}]
      lappend limits [list $pin $limit]
      if {$estimate < 0} {
        lappend held "[get_full_name $pin] [format %.1f $estimate] ps"
      }
    }
  }
  if {![llength $limits]} {
    error "budgets: no partition output of $::clock_blocks matches $ports for the late budget"
  }
  # Set the max delays after the search, since each one retimes the design
  foreach item $limits {
    set_max_delay [lindex $item 1] -through [lindex $item 0]
  }
  puts "flow: [llength $limits] partition outputs held to the late budget, [llength $held] of them short\
    [expr {[llength $held] ? " ([join $held {, }])" : ""}]"
}

# Hold each partition input to its late budget at SS, so that hold repair
# sees it as setup slack. Hold repair buffers the first driver on a path
# whose loads leave room for the buffer, and a bus net in the hub feeds every
# bank: in top-29 an HB4xp67 (111.3 ps at SS) for u_bank0's hold on
# wq_planes[45] went on the hub's write station output, and u_bank3's pin
# then came 37.9 ps after its budget in flat timing with +196.6 ps of setup
# slack on the view. An input's max delay replaces the cycle in its setup
# check, so its slack becomes the time left to the budget.
proc input_late_budgets {} {
  lassign [lmap key {late margin ports} {dict get $::eco_input_budget_ps $key}] budget margin ports
  set period [get_property [get_clocks $::clock_port] period]
  set limits {}
  set closest ""
  foreach name [partition_names] {
    set register_mean [partition_register_mean $name]
    foreach pattern $ports {
      foreach pin [get_pins -quiet $name/$pattern] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set arrival ""
        foreach edge {rise fall} {
          set value [get_property $pin arrival_max_$edge]
          if {[string is double -strict $value] && ($arrival eq "" || $value > $arrival)} {
            set arrival $value
          }
        }
        set slack [get_property $pin slack_max]
        if {$arrival eq "" || ![string is double -strict $slack]} {
          continue
        }
        set left [expr {$register_mean + $budget - $margin - $arrival}]
        lappend limits [list $pin [expr {$period - $slack + $left}]]
        if {$closest eq "" || $left < [lindex $closest 1]} {
          set closest [list [get_full_name $pin] $left]
        }
      }
    }
  }
  if {![llength $limits]} {
    error "budgets: no partition input of $::clock_blocks matches $ports for the late budget"
  }
  # Set the max delays after the search, since each one retimes the design
  foreach item $limits {
    set_max_delay [lindex $item 1] -to [lindex $item 0]
  }
  puts "flow: [llength $limits] partition inputs held to the late budget, the closest\
    [lindex $closest 0] with [format %.1f [lindex $closest 1]] ps left"
}

# Hold each partition input to its early budget at FF, where the inputs are
# tightest, on top of the partition hold margin: an input whose earliest
# arrival falls short of the budget after the mean register clock gets a
# min delay to its pin, which adds to the pin's hold requirement, so that
# hold repair adds the shortfall. In top-29, whose margin held u_bank0's
# wq_planes[281] to 24.2 ps of hold slack on the view at FF, flat timing read
# its early outside delay at 21.9 ps against the 25 ps budget. Run after the
# partition hold margins, since the min delay counts from the pin's slack.
proc input_early_budgets {} {
  lassign [lmap key {early early_margin ports} {dict get $::eco_input_budget_ps $key}] budget margin ports
  set held {}
  foreach name [partition_names] {
    set register_mean [partition_register_mean $name ff]
    foreach pattern $ports {
      foreach pin [get_pins -quiet $name/$pattern] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set arrival ""
        foreach edge {rise fall} {
          set value [get_property $pin arrival_min_$edge]
          if {[string is double -strict $value] && ($arrival eq "" || $value < $arrival)} {
            set arrival $value
          }
        }
        set slack [get_property $pin slack_min]
        if {$arrival eq "" || ![string is double -strict $slack]} {
          continue
        }
        set outside [expr {$arrival - $register_mean}]
        set shortfall [expr {$budget + $margin - $outside}]
        set min_delay [expr {$shortfall + $slack - $::hold_margin}]
        if {$shortfall > 0 && $min_delay > 0} {
          lappend held [list $pin $min_delay $outside $shortfall]
        }
      }
    }
  }
  # Set the min delays after the search, since each one retimes the design
  foreach item $held {
    lassign $item pin min_delay outside shortfall
    set_min_delay $min_delay -to $pin
    puts "flow: [get_full_name $pin] held to the early budget: outside [format %.1f $outside] ps,\
      [format %.1f $shortfall] ps short, min delay [format %.1f $min_delay] ps"
  }
  puts "flow: [llength $held] partition inputs held to the early budget"
}
