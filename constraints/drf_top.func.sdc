set period 943
set csr_period 5000
create_clock -name clk -period $period [get_ports clk]
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]

# scan shift and test mode are both off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
set csr [at_mean_arrival csr_clk]

proc port_budget {arrival delay patterns} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max $delay $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $delay $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}

# issue and release
port_budget $core 380 {iss_* rel_*}

# allocation
port_budget $core 515 alc_*

# operands
port_budget $core 470 opd_*

# write-back
port_budget $core 425 wb_*

# register port
port_budget $csr [expr {0.40 * $csr_period}] {csr_req csr_write csr_addr* csr_wdata* csr_ack csr_rdata*}

# scan, with 40% of the chain's clock period for the tester on each side
# the register port's chain is the last one and shifts on csr_clk, every other chain on clk
set csr_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $csr_chain} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core [expr {0.40 * $period}] $core_chains
port_budget $csr [expr {0.40 * $csr_period}] [list "scan_in\[$csr_chain\]" "scan_out\[$csr_chain\]"]

# rst_n and csr_rst_n are asynchronous and reach only the data pin of the first flop of their own reset
# synchronizers, besides the scan_mode bypass that case analysis holds off here. their paths are bounded to
# one period of the clock that they enter, and hold is not timed
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $csr_period -ignore_clock_latency -from [get_ports csr_rst_n]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# csr_clk and clk are asynchronous, and the register port crosses only through its two synchronizers
# and through words that the handshake holds still. each crossing is bounded to one period of its
# launching clock and hold is not timed. the request words reach clk within one csr_clk period of
# their launch, which is before their request can pass its synchronizer
set_max_delay $csr_period -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
