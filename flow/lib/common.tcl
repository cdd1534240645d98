# Flow session setup

source flow/lib/kit.tcl

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source flow/$block/setup.tcl
source flow/$block/finish.tcl

set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read LEF and Liberty for one corner, or for ss and ff together
proc read_kit {corners} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_list {
    read_lef [kit_cell_lef $vt]
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach vt $::vt_list {
      foreach file [kit_liberty $corner $vt] {
        read_liberty {*}$corner_args $file
      }
    }
    foreach file [macro_liberty $corner] {
      read_liberty {*}$corner_args $file
    }
  }
}

# Read a stage database with its constraints
proc load_stage {stage corners} {
  read_kit $corners
  read_db $::build_dir/$stage.odb
  read_sdc $::sdc_file
}

# Repair hold with the block's hold cells freed from dont-use for this call
# only, so that setup repair never picks them as buffers
proc repair_hold {args} {
  if {[llength $::hold_cells]} {
    unset_dont_use [get_lib_cells $::hold_cells]
  }
  repair_timing -hold {*}$args
  if {[llength $::hold_cells]} {
    set_dont_use [get_lib_cells $::hold_cells]
  }
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb.tmp
  file rename -force $::build_dir/$stage.odb.tmp $::build_dir/$stage.odb
  puts "flow: wrote $::build_dir/$stage.odb"
}
