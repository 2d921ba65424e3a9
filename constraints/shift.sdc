# Scan shift mode

# Clocks
create_clock -name clk_cfr -period 10000 [get_ports clk_cfr]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en high, because functional paths are timed in the functional mode.
set_case_analysis 1 [get_ports scan_en]
