# Floorplan stage

source flow/lib/common.tcl

read_kit ss
read_verilog $build_dir/synth.v
link_design $block
read_sdc $sdc_file

source flow/$block/floorplan.tcl

save_stage floorplan
