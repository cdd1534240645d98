# Layout picture

source flow/lib/common.tcl

read_kit ss
set stage $::env(IMAGE_STAGE)
read_db $build_dir/$stage.odb
if {$stage eq "place"} {
  write_def $build_dir/place.def
}

# Draw it in KLayout from the DEF and the same LEF files
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  lappend lefs [kit_cell_lef $vt]
}
lappend lefs {*}$macro_lefs
exec $::env(PYTHON_EXE) flow/lib/image.py $build_dir/$stage.def $build_dir/$stage.png $image_width {*}$lefs >@ stdout 2>@ stderr
