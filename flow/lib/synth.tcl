# Yosys synthesis

yosys -import

set block $::env(BLOCK)
set out_dir $::env(OUT_DIR)
set build_dir $out_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source flow/lib/kit.tcl
source flow/$block/setup.tcl

# Read cells and macros as black boxes
foreach vt $vt_list {
  foreach file [kit_liberty ss $vt] {
    read_liberty -lib $file
  }
}
foreach macro [concat $sram_masters $elaboration_masters] {
  read_liberty -lib $lib_dir/$macro.lib
}

# Elaborate
set slang_args {}
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --no-implicit-memories --ignore-assertions {*}$slang_args --top $block {*}$::env(RTL_FILES)
hierarchy -check -top $block

# Synthesize flat and stop on latches
synth -flatten -top $block -noabc
yosys rename -wire
opt -purge
if {[llength [tee -q -s result.string select -list t:\$_DLATCH*]] > 0} {
  error "synthesis: $block contains latches"
}

# Map flops to DFFHQN of the first Vt
set dff_lib [lindex [kit_liberty ss [lindex $vt_list 0]] end]
dfflibmap -liberty $dff_lib -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*
opt

# Map logic over every Vt
set abc_args {}
foreach vt $vt_list {
  foreach file [lrange [kit_liberty ss $vt] 0 end-1] {
    lappend abc_args -liberty $file
  }
}
foreach pattern $dont_use_cells {
  lappend abc_args -dont_use $pattern
}
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr
setundef -zero
abc {*}$abc_args -constr $out_dir/abc.constr -D $abc_delay_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
opt_clean -purge

# Report and write
set stat_args {}
foreach vt $vt_list {
  foreach file [kit_liberty ss $vt] {
    lappend stat_args -liberty $file
  }
}
tee -o $out_dir/synth_check.txt check -mapped -assert
foreach macro $sram_masters {
  lappend stat_args -liberty $lib_dir/$macro.lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args

# Print the counts that size the floorplan
proc count_cells {pattern} {
  return [llength [tee -q -s result.string select -list $::block/t:$pattern]]
}
set cells [count_cells *_ASAP7_75t_*]
set flops [count_cells DFF*]
set slvt [count_cells *_ASAP7_75t_SL]
set summary [format "synth: %s cells %d flops %d slvt %.1f%% macros %d" \
  $block $cells $flops [expr {100.0 * $slvt / max($cells, 1)}] [expr {[count_cells *] - $cells}]]
puts $summary
set report [open $out_dir/synth_cells.txt w]
puts $report $summary
close $report
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.tmp

# Drop the parameters of black-box instances, which OpenROAD cannot read.
# They are the module's defaults, since no instance overrides them.
set file [open $out_dir/synth.v.tmp]
set netlist [read $file]
close $file
foreach module $blackbox_modules {
  regsub -all "\n  $module #\\(\n.*?\n  \\) " $netlist "\n  $module " netlist
}
set file [open $out_dir/synth.v.tmp w]
puts -nonewline $file $netlist
close $file
file rename -force $out_dir/synth.v.tmp $out_dir/synth.v
