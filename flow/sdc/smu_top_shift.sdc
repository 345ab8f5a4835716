# smu_top, scan shift mode

set clk_period 10000
set reg_clk_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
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
# The gamma/beta store comes with a typical view only, so it carries twice the
# usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_side [at_mean_arrival reg_clk]

# Scan chains 0 to 18 run on clk, chain 19 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Scan, drain and writeback ports
set inputs [get_ports [concat drn_valid drn_data wb_ready $core_scan_in]]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports [concat drn_ready wb_valid wb_data $core_scan_out]]
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs

# Register port
set inputs [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_input_delay {*}$port_side -max 2500 $inputs
set_input_delay {*}$port_side -min 0 $inputs

set outputs [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$port_side -max 2500 $outputs
set_output_delay {*}$port_side -min 0 $outputs

# Scan chain 19
set_input_delay {*}$port_side -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$port_side -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$port_side -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$port_side -min 0 [get_ports {scan_out[19]}]

# Crossings between reg_clk and clk
# One core period of the functional mode, from the speed grade's settings
set crossing_bound 909
if {[info exists ::env(SMU_CLK_PERIOD)]} {
  set crossing_bound $::env(SMU_CLK_PERIOD)
}

# The two shift clocks have no fixed phase either. No chain crosses between
# them, so the functional crossings keep their bound of one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Paths from clk to reg_clk are bounded for the same reason.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks reg_clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# rst_n is asserted at any time and released through the reset synchronizers
# of both domains, so it gets a bound instead of a budget.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asserted at any time and released through the reset
# synchronizer of the register port, so it is bounded like rst_n.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports reg_rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports reg_rst_n]
