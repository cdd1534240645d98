# Abstract view of a block

source flow/lib/common.tcl

read_kit ss
read_db $build_dir/$::env(VIEW_STAGE).odb

# Block every layer that the block uses, except at its pins
write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef.tmp
file rename -force $build_dir/$block.lef.tmp $build_dir/$block.lef
puts "view: wrote $build_dir/$block.lef"

# Write the parent flow's copy without the M5 obstruction. The global router
# halves M6 over any macro obstruction on M5, and the top's buses cross the
# banks on M6, so the top blocks M5 over each instance itself instead.
set flow_unblocked_layers {M5}
set file [open $build_dir/$block.lef]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped {}
set in_obstructions 0
set skipping 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    OBS {
      set in_obstructions 1
    }
    END {
      set in_obstructions 0
      set skipping 0
    }
    LAYER {
      set skipping [expr {$in_obstructions && [lindex $words 1] in $flow_unblocked_layers}]
      if {$skipping} {
        lappend dropped [lindex $words 1]
      }
    }
  }
  if {!$skipping} {
    lappend kept $line
  }
}
foreach layer $flow_unblocked_layers {
  if {$layer ni $dropped} {
    error "view: the abstract has no $layer obstruction to leave out"
  }
}
set file [open $build_dir/${block}_flow.lef.tmp w]
puts -nonewline $file [join $kept \n]
close $file
file rename -force $build_dir/${block}_flow.lef.tmp $build_dir/${block}_flow.lef
puts "view: wrote $build_dir/${block}_flow.lef without [join $flow_unblocked_layers {, }] obstructions"
