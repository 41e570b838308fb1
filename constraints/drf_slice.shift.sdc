set period 10000
create_clock -name clk -period $period [get_ports clk]

# the chains shift in this mode
set_case_analysis 1 [get_ports scan_en]

# clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the fakeram macros come with a typical view only, so their delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# slew limit
set_max_transition 120 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# the tester takes 40% of the period on each side
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
