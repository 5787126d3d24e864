# ============================================================================
# mini.sdc : clock and port delays of the flat timing tests
# ============================================================================

create_clock -name core_clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.15 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_input_delay  1.0 -clock core_clk [get_ports d]
set_output_delay 1.0 -clock core_clk [get_ports q]
