# smu_engine, scan shift mode

set clk_period 10000

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan_en high so that every flop shifts from its chain neighbour and
# every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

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
# Every port gets 2 ns on each side, as the scan ports do at the top.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs [get_ports {rst_n in_* gb_data st_factor st_mean ctl_* scan_in}]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs
