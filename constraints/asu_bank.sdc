# Lorne-ASU bank constraints (ps, fF)

# Mode: func or shift from sign-off, otherwise the flow's own
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}
set period [dict get {func 888.9 flow 888.9 shift 5000.0} $mode]

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold scan_en low in func and high in shift. The flow leaves it free, so that
# repair also sees the shift paths into SI.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10% because its only view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drive and load: a BUFx4 repeater outside, a short stub to the next one
set data_inputs [get_ports {wq_* rq_* rst_n scan_en scan_in*}]
set data_outputs [get_ports {rt_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 4.0 $data_outputs

# Drive clk like the other ports, except while a timing view is written:
# write_timing_model would count the driver into every arc of the view
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Bus ports get 60% of the cycle outside, rst_n with them because the hub's
# reset pipeline drives it like data. Their inputs change no sooner than 25 ps
# after the clock, because a hub scan flop launches each of them (33 ps from
# clock to output at the fast corner) and flat timing holds the skew to less.
set bus_budget [expr {0.6 * $period}]
set bus_hold 25.0
set_input_delay {*}$outside -max $bus_budget [get_ports {wq_* rq_* rst_n}]
set_input_delay {*}$outside -min $bus_hold [get_ports {wq_* rq_* rst_n}]
set_output_delay {*}$outside -max $bus_budget [get_ports rt_*]
set_output_delay {*}$outside -min 0 [get_ports rt_*]

# Scan ports get half the shift cycle outside, the tester's share. They are
# idle in the other modes, where a tenth of the cycle keeps them timed.
set scan_share [expr {$mode eq "shift" ? 0.5 : 0.1}]
set scan_budget [expr {$scan_share * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# In the flow's own mode scan_en is left free, so that repair sees the shift
# paths into SI as well. Give its paths five core cycles for setup, because the
# tester changes it only around shift, which runs at 5 ns, and keep their hold
# check at the launching edge. Sign-off never reads this: it holds scan_en
# constant by case analysis in both func and shift.
if {$mode eq "flow"} {
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}
