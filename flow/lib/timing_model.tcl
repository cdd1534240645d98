# Timing view of a placed block at one corner

source flow/lib/common.tcl

# Load one corner only: with several, every view takes the slow clock-to-output.
# The SDC then leaves clk without a driving cell, which would add to every arc.
set corner $::env(VIEW_CORNER)
set timing_view 1
load_stage place $corner
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${block}_$corner -cell_name $block $build_dir/${block}_$corner.lib.tmp
file rename -force $build_dir/${block}_$corner.lib.tmp $build_dir/${block}_$corner.lib
puts "view: wrote $build_dir/${block}_$corner.lib"
