set period 943
create_clock -name clk -period $period [get_ports clk]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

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

# commands and dispatch select from control, write-back stage, operand stage ready and reset
# each leaves a flop at 30% and crosses 35% of top wire, so the slice keeps 35%
set inputs [get_ports {cmd_* fill_* disp_* wb_* opd_stage_ready rst}]
set_input_delay {*}$core -max [expr {0.65 * $period}] $inputs
set_input_delay {*}$core -min 0 $inputs

# operands
# the slice keeps 55% for its dispatch register and the collector select ahead of the pin
set operands [get_ports {opd_a* opd_b* opd_c*}]
set_output_delay {*}$core -max [expr {0.45 * $period}] $operands
set_output_delay {*}$core -min 0 $operands

# scan, with 40% of the period for the tester on each side
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
