# Abstract view of a block

source flow/lib/common.tcl

read_kit ss
read_db $build_dir/$::env(VIEW_STAGE).odb

# Block every layer that the block uses, except at its pins
write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef.tmp
file rename -force $build_dir/$block.lef.tmp $build_dir/$block.lef
puts "view: wrote $build_dir/$block.lef"
