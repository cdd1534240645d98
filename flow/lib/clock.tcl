# Clock tree helpers

# Add a clock buffer that drives one pin from a net, beside a place
proc add_clock_buffer {name net_name master from_net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Arrival in ps at SS of a pin given by name
proc arrival_ps {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock: no clock arrival at $pin"
  }
  return $value
}

# Mean clock arrival at the registers of the core clock
proc register_mean_ps {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $::clock_port -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [arrival_ps [get_full_name $pin]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Insertion delay in ps at SS of the hardened blocks, from their timing view
proc block_insertion_ps {} {
  set insertion {}
  foreach file [macro_liberty ss] {
    set text [read [set channel [open $file]]]
    close $channel
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
         $text -> value]} {
      set insertion $value
    }
  }
  if {$insertion eq ""} {
    error "clock: no max_clock_tree_path in the blocks' SS views"
  }
  return $insertion
}
