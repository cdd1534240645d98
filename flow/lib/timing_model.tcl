# Timing view of a block at one corner

source flow/lib/common.tcl

# Load one corner only: with several, every view takes the slow clock-to-output.
# The SDC then leaves clk without a driving cell, which would add to every arc.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set timing_view 1
set ::clock_tree_built [expr {$stage ne "place"}]
load_stage $stage $corner
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${block}_$corner -cell_name $block $build_dir/${block}_$corner.lib.tmp

# The kit's slew limit of this corner, from its buffer library
proc kit_max_transition {corner} {
  set file [lindex [kit_liberty $corner R] 1]
  set channel [open $file rb]
  zlib push gunzip $channel
  set text [read $channel]
  close $channel
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> value]} {
    error "view: no default_max_transition in $file"
  }
  return $value
}

# The written view carries no slew limit on its pins, so the level above
# would drive any edge into them. In top-16b 645 write bus pins of the banks
# saw 330 to 1,442 ps at SS, which the view's scalar setup values did not
# show and flat timing read as 117.7 ps of setup lost on wq_planes[278].
# Every signal pin but the clock gets a limit: an input the level's own edge,
# an output the kit's limit, which bounds the load on the pin.
source flow/$block/views.tcl
set output_limit [kit_max_transition $corner]
set channel [open $build_dir/${block}_$corner.lib.tmp]
set lines [split [read $channel] \n]
close $channel
set pin ""
set limited 0
set view {}
foreach line $lines {
  lappend view $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
    continue
  }
  if {$pin ne "" && $pin ne $clock_port && [regexp {^(\s*)direction : (input|output);} $line -> indent direction] &&
      [[[ord::get_db_block] findBTerm $pin] getSigType] ni {POWER GROUND}} {
    set limit [expr {$direction eq "input" ? $view_input_transition_ps : $output_limit}]
    lappend view "${indent}max_transition : $limit;"
    incr limited
  }
}
if {!$limited} {
  error "view: no pin of ${block}_$corner took a slew limit"
}
set channel [open $build_dir/${block}_$corner.lib.tmp w]
puts -nonewline $channel [join $view \n]
close $channel
puts "view: $limited pins limited, inputs to $view_input_transition_ps ps and outputs to $output_limit ps"
file rename -force $build_dir/${block}_$corner.lib.tmp $build_dir/${block}_$corner.lib
puts "view: wrote $build_dir/${block}_$corner.lib"
