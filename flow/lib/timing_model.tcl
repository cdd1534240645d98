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
file rename -force $build_dir/${block}_$corner.lib.tmp $build_dir/${block}_$corner.lib
puts "view: wrote $build_dir/${block}_$corner.lib"
