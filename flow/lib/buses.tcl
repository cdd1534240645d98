# Long-bus repeater stage

source flow/lib/common.tcl

load_stage scan ss
set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Find the row under a height, or fail
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return $row
    }
  }
  error "buses: no row starts at [expr {$y / 1000.0}] um"
}

# Put a repeater on a net that takes over the given sinks
proc insert_repeater {net sinks name x y} {
  global block_db
  foreach bterm [$net getBTerms] {
    error "buses: [$net getName] also drives port [$bterm getName]"
  }
  set master [[ord::get_db] findMaster $::bus_repeater_cell]
  set inst [odb::dbInst_create $block_db $master $name]
  set out_net [odb::dbNet_create $block_db ${name}_out]
  if {$out_net eq "NULL"} {
    error "buses: net ${name}_out exists already"
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $out_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out_net
  set row [row_at $y]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# Sites for a station of repeaters in columns across a channel between two
# banks and rows of a band, in the order in which they are to be filled
proc station_sites {count channel band_low band_high} {
  global banks dbu site_width row_height bank_halo
  lassign $channel west_bank east_bank
  set west [expr {[[[lindex $banks $west_bank] getBBox] xMax] + round($bank_halo * $dbu)}]
  set east [expr {[[[lindex $banks $east_bank] getBBox] xMin] - round($bank_halo * $dbu)}]
  set first_row [expr {int(ceil($band_low / $row_height))}]
  set last_row [expr {int(floor($band_high / $row_height)) - 1}]
  set rows [expr {$last_row - $first_row + 1}]
  set columns [expr {int(ceil(double($count) / $rows))}]
  set column_pitch [expr {($east - $west) / $columns}]
  set site [expr {round($site_width * $dbu)}]
  set master_width [[[ord::get_db] findMaster $::bus_repeater_cell] getWidth]
  if {$column_pitch < $master_width + $site} {
    error "buses: $columns columns of repeaters do not fit between [expr {$west / 1000.0}] and [expr {$east / 1000.0}] um"
  }
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    set row [expr {$first_row + $index / $columns}]
    set column [expr {$index % $columns}]
    set x [expr {$west + $column * $column_pitch + ($column_pitch - $master_width) / 2}]
    lappend sites [list [expr {int($x / $site) * $site}] [expr {round($row * $row_height * $dbu)}] $columns]
  }
  return $sites
}

# Output buses of one bank: each station's repeater takes every sink of the
# net that it stands on, so that the wires keep the order of the bank pins in
# the band
set banks [bank_instances]
set repeaters 0
foreach {bank_index pattern stations} $bus_repeaters {
  set bank [lindex $banks $bank_index]
  set pins {}
  foreach iterm [$bank getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $y $iterm [regsub -all {[^A-Za-z0-9]} $name _]]
    }
  }
  set pins [lmap item [lsort -integer -index 0 $pins] {lrange $item 1 2}]
  foreach {channel band_low band_high} $stations {
    set next_pins {}
    foreach item $pins site [station_sites [llength $pins] $channel $band_low $band_high] {
      lassign $item iterm pin_name
      lassign $site x y columns
      set net [$iterm getNet]
      set sinks [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      set name "bus_[$bank getName]_${pin_name}_[lindex $channel 0]"
      set inst [insert_repeater $net $sinks $name $x $y]
      lappend next_pins [list [$inst findITerm Y] $pin_name]
      incr repeaters
    }
    set pins $next_pins
    puts "flow: [$bank getName] $pattern repeaters in channel $channel, y $band_low to $band_high um, $columns columns"
  }
}

# Input buses that the hub drives to every bank: each station's repeater
# takes over the pins of the banks east of its channel. In top-16b the write
# bus ran from the hub to all four banks without one, and 645 of its bank
# pins saw edges of 330 to 1,442 ps at SS.
foreach {pattern stations} $bus_input_repeaters {
  # Nets by the place of their first pin on a bank east of the first station,
  # named after that pin
  set first_east [lindex $stations 0 1]
  set nets [dict create]
  foreach bank [lrange $banks $first_east end] {
    foreach iterm [$bank getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match $pattern $name] && [$iterm getNet] ne "NULL" && ![dict exists $nets [$iterm getNet]]} {
        lassign [$iterm getAvgXY] found x y
        dict set nets [$iterm getNet] [list $y [$bank getName]_[regsub -all {[^A-Za-z0-9]} $name _]]
      }
    }
  }
  set nets [lsort -integer -index 1 [lmap {net item} $nets {list $net {*}$item}]]
  foreach {channel band_low band_high} $stations {
    # A net without pins east of the channel leaves the stations here
    set east_bank [lindex $channel 1]
    set moves {}
    foreach item $nets {
      lassign $item net y pin_name
      set sinks {}
      foreach sink [$net getITerms] {
        set index [lsearch -exact $banks [$sink getInst]]
        if {$index >= $east_bank} {
          lappend sinks $sink
        } elseif {$index < 0 && [$sink isInputSignal]} {
          error "buses: [$net getName] also drives [[$sink getInst] getName], which the station at $channel would leave behind"
        }
      }
      if {[llength $sinks]} {
        lappend moves [list $net $y $pin_name $sinks]
      }
    }
    set nets {}
    foreach item $moves site [station_sites [llength $moves] $channel $band_low $band_high] {
      lassign $item net y pin_name sinks
      lassign $site x site_y columns
      set inst [insert_repeater $net $sinks "bus_${pin_name}_[lindex $channel 0]" $x $site_y]
      lappend nets [list [[$inst findITerm Y] getNet] $y $pin_name]
      incr repeaters
    }
    puts "flow: $pattern repeaters for [llength $moves] nets in channel $channel, y $band_low to $band_high um, $columns columns"
  }
}
global_connect
puts "flow: inserted $repeaters bus repeaters"

save_stage buses
