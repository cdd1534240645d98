# Fill, extraction and final views

source flow/lib/common.tcl

load_stage eco {ss ff}
set ::clock_tree_built 1
read_sdc $sdc_file

# Fill the rows with cells of every Vt, because each gap takes the Vt of its
# neighbours, and join the fill to the rails
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage final

# Write the netlist and DEF ahead of extraction, which drops the router's
# patches from the wires in memory
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_def $build_dir/final.def

# Extract, then time both corners on the same wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}

# Report timing on the extracted wires
set report $build_dir/final_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup >> $report
puts "flow: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps after extraction"
