# Functional mode

# Clocks
create_clock -name clk_cfr -period 904.2 [get_ports clk_cfr]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, because shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]
