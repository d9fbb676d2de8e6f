# Scan shift mode, 25 MHz in both domains

create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
set_clock_uncertainty -setup 1.2 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 1.2 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# Test controls
# Shift with every reset synchronizer bypassed, so the tester owns the resets.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

set scan_budget 10.0
source [file join [file dirname [info script]] common.sdc]
