# Functional mode

# Sample clock, 133 MHz
create_clock -name clk_sample -period 7.518 [get_ports clk_sample]
set_clock_uncertainty -setup 0.226 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

# Fabric clock, 50 MHz
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# Test controls
# Sign-off holds scan off in this mode. The flow times the same file with
# both controls free (flow_scan_free set) so that the shift paths between
# stitched flops get hold repair at the functional clock.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_enable]
}

set scan_budget 3.0
source [file join [file dirname [info script]] common.sdc]
