# ============================================================================
# late_path.sdc : test clock too fast for the flop-to-flop paths
# ============================================================================

create_clock -name core_clk -period 0.6 [get_ports clk]
set_clock_uncertainty -setup 0.15 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

set_input_delay  0.1 -clock core_clk [get_ports d]
set_output_delay 0.1 -clock core_clk [get_ports q]
