# ============================================================================
# clock_limit.sdc : test clock with a clock-path slew limit
# ============================================================================

create_clock -name core_clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.15 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

set_input_delay  1.0 -clock core_clk [get_ports d]
set_output_delay 1.0 -clock core_clk [get_ports q]

# Far below what any buffer gives, so that every clock pin is over
set_max_transition 0.005 -clock_path [get_clocks core_clk]
