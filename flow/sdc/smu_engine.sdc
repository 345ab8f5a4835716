# smu_engine, functional mode

# Core period in ps, from the speed grade's settings (flow/grade); the
# 1.1 GHz grade's where none are given
set clk_period 909
if {[info exists ::env(SMU_CLK_PERIOD)]} {
  set clk_period $::env(SMU_CLK_PERIOD)
}

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan_en low so that the scan flops capture their functional inputs and
# the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The row banks and the scale register file come with a typical view only, so
# they carry twice the usual derate.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets
# Every engine port is registered at its pin, and the top owns the other half
# of each period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set half_period [expr {$clk_period / 2.0}]

set inputs [get_ports {rst_n in_* gb_data st_factor st_mean ctl_* scan_in}]
set_input_delay {*}$core -max $half_period $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$core -max $half_period $outputs
set_output_delay {*}$core -min 0 $outputs
