# Checks after global placement

source flow/lib/common.tcl

read_kit ss
read_db $build_dir/global.odb
set failures {}

# Read the constraints and catch any object that matches nothing
tee -variable sdc_log -quiet "read_sdc $sdc_file"
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-03[6-7][0-9]|not found|no valid objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
puts "check: constraints read, [llength $failures] unmatched"

# Unconstrained endpoints and other setup faults. An SI pin without a net is
# left out, because chains are stitched only after detailed placement.
tee -variable setup_log -quiet {check_setup -verbose}
set waiting 0
set section ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![string match "*unconstrained endpoints*" $section]} {
      lappend failures "check_setup: $section"
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![string match "*unconstrained endpoints*" $section]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {[string match */SI $name] && $pin ne "NULL" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    incr waiting
  } else {
    lappend failures "unconstrained endpoint: $name"
  }
}
puts "check: setup checked, $waiting SI pins wait for stitching"

# Macros: placed, fixed, inside the die, R0 and apart from one another
set die [[ord::get_db_block] getDieArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "macro $name stands [$inst getOrient], not R0"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros checked"

# Supply pins on their nets, and a grid in one piece. Cells are not on rows
# yet, so the grid is checked without them.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}
puts "check: supplies checked, $unconnected pins off their nets"

foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  error "check: [llength $failures] failures in $block after global placement"
}
puts "check: $block passed after global placement"
