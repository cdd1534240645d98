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

# Arrival in ps of a pin's latest rising clock at one corner of a session
# that holds several. The pin's arrival property gives the latest over every
# corner loaded, which is SS; each path at the pin names its corner in its tag.
proc corner_arrival_ps {pin corner} {
  set pin_object [get_pins $pin]
  # The property brings the timing up to date before the paths are read
  get_property $pin_object arrival_max_rise
  set arrival {}
  set iterator [[lindex [sta::Pin_vertices $pin_object] 0] path_iterator rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> scene] && $scene eq $corner} {
      set value [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $value > $arrival} {
        set arrival $value
      }
    }
  }
  $iterator finish
  if {$arrival eq ""} {
    error "clock: no clock arrival at $pin at $corner"
  }
  return $arrival
}

# Mean clock arrival at the registers of the core clock, at SS or at the
# corner given
proc register_mean_ps {{corner {}}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $::clock_port -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {$corner eq ""} {
      set sum [expr {$sum + [arrival_ps [get_full_name $pin]]}]
    } else {
      set sum [expr {$sum + [corner_arrival_ps [get_full_name $pin] $corner]}]
    }
    incr count
  }
  return [expr {$sum / $count}]
}

# Insertion delay in ps of the hardened blocks at a corner, from their
# timing view
proc block_insertion_ps {{corner ss}} {
  if {[info exists ::block_insertion_read($corner)]} {
    return $::block_insertion_read($corner)
  }
  set insertion {}
  foreach file [macro_liberty $corner] {
    set text [read [set channel [open $file]]]
    close $channel
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
         $text -> value]} {
      set insertion $value
    }
  }
  if {$insertion eq ""} {
    error "clock: no max_clock_tree_path in the blocks' [string toupper $corner] views"
  }
  set ::block_insertion_read($corner) $insertion
  return $insertion
}

# A block's registers against the top's mean register arrival, in ps, as the
# midpoint of the offsets at SS and FF, each from the block's clock pin and
# its view's insertion delay. The means are given as a dict of corner to ps,
# because the top's registers stay put while a block's feed changes. A feed is
# mostly trunk wire, which does not speed up at FF as the hub's cells do, so a
# block balanced at SS alone comes late at FF: u_bank3 read +7.3 ps at SS and
# +23.2 ps at FF in top-26.
proc block_offset_ps {inst means} {
  set sum 0.0
  foreach corner {ss ff} {
    set arrival [corner_arrival_ps "[$inst getName]/$::macro_clock_pin" $corner]
    set sum [expr {$sum + $arrival + [block_insertion_ps $corner] - [dict get $means $corner]}]
  }
  return [expr {$sum / 2}]
}

# The top's mean register arrival at SS and at FF, as block_offset_ps reads it
proc register_means {} {
  dict create ss [register_mean_ps ss] ff [register_mean_ps ff]
}

# Print a block's offsets at SS and FF and their midpoint
proc report_block_offset {inst means note} {
  set pin "[$inst getName]/$::macro_clock_pin"
  set text {}
  foreach corner {ss ff} {
    set offset [expr {[corner_arrival_ps $pin $corner] + [block_insertion_ps $corner] - [dict get $means $corner]}]
    lappend text "[format %+.1f $offset] ps at [string toupper $corner]"
  }
  puts "flow: [$inst getName] registers [join $text { and }] from the top's mean, midpoint\
    [format %+.1f [block_offset_ps $inst $means]] ps, $note"
}
