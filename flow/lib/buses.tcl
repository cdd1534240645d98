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

# Rebuffer one output pin of a bank: the repeater takes every other sink
proc insert_repeater {iterm name x y} {
  global block_db dbu
  set net [$iterm getNet]
  set master [[ord::get_db] findMaster $::bus_repeater_cell]
  set inst [odb::dbInst_create $block_db $master $name]
  set out_net [odb::dbNet_create $block_db ${name}_out]
  if {$out_net eq "NULL"} {
    error "buses: net ${name}_out exists already"
  }
  foreach sink [$net getITerms] {
    if {$sink ne $iterm && [$sink getInst] ne $inst} {
      $sink disconnect
      $sink connect $out_net
    }
  }
  foreach bterm [$net getBTerms] {
    error "buses: [$net getName] also drives port [$bterm getName]"
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out_net
  set row [row_at $y]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $out_net
}

# Place each bus's repeaters in columns across a channel, in the order of
# the bank pins, so that the wires keep their order in the band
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
    lassign $channel west_bank east_bank
    set west [expr {[[[lindex $banks $west_bank] getBBox] xMax] + round($bank_halo * $dbu)}]
    set east [expr {[[[lindex $banks $east_bank] getBBox] xMin] - round($bank_halo * $dbu)}]
    set first_row [expr {int(ceil($band_low / $row_height))}]
    set last_row [expr {int(floor($band_high / $row_height)) - 1}]
    set rows [expr {$last_row - $first_row + 1}]
    set columns [expr {int(ceil(double([llength $pins]) / $rows))}]
    set column_pitch [expr {($east - $west) / $columns}]
    set master_width [[[ord::get_db] findMaster $bus_repeater_cell] getWidth]
    if {$column_pitch < $master_width + round($site_width * $dbu)} {
      error "buses: $columns columns of repeaters do not fit between [expr {$west / 1000.0}] and [expr {$east / 1000.0}] um"
    }
    set index 0
    set next_pins {}
    foreach item $pins {
      lassign $item iterm pin_name
      set row [expr {$first_row + $index / $columns}]
      set column [expr {$index % $columns}]
      set x [expr {$west + $column * $column_pitch + ($column_pitch - $master_width) / 2}]
      set x [expr {int($x / round($site_width * $dbu)) * round($site_width * $dbu)}]
      set y [expr {round($row * $row_height * $dbu)}]
      set name "bus_[$bank getName]_${pin_name}_[lindex $channel 0]"
      insert_repeater $iterm $name $x $y
      lappend next_pins [list [[$block_db findInst $name] findITerm Y] $pin_name]
      incr index
      incr repeaters
    }
    set pins $next_pins
    puts "flow: [$bank getName] $pattern repeaters in channel $channel, y $band_low to $band_high um, $columns columns"
  }
}
global_connect
puts "flow: inserted $repeaters bus repeaters"

save_stage buses
