# Interfaces, exceptions and margins shared by every mode

# Outside drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port budgets count from the registers' mean clock arrival in every mode,
# the scan ports' too, so that the tree's insertion delay is not counted
# against them (before the tree this is the clock itself).
source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival clk_sample]
set fabric_outside [at_mean_arrival clk_fabric]

# Down-converter input
set ddc_inputs [get_ports {ddc_valid ddc_pol ddc_i[*] ddc_q[*]}]
set_input_delay {*}$sample_outside -max 3.7 $ddc_inputs
set_input_delay {*}$sample_outside -min 0.0 $ddc_inputs

# Output stream
set stream_outputs [get_ports {out_valid out_data[*] out_context[*]}]
set_output_delay {*}$sample_outside -max 3.0 $stream_outputs
set_output_delay {*}$sample_outside -min 0.0 $stream_outputs
set_input_delay {*}$sample_outside -max 3.0 [get_ports out_ready]
set_input_delay {*}$sample_outside -min 0.0 [get_ports out_ready]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Fabric reset
# The system releases rst_fabric_n synchronously to clk_fabric, and it clears
# fabric registers only, so it is timed like an AHB input, removal included.
set_input_delay {*}$fabric_outside -max 9.0 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports rst_fabric_n]

# Sample reset
# rst_sample_n asserts asynchronously and is released through a synchronizer,
# so its paths get a length bound in place of a clocked budget.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_sample_n]
set_false_path -hold -from [get_ports rst_sample_n]

# Test ports
# Chains 0 to 6 shift on clk_sample and chain 7 on clk_fabric.
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sample_outside -max $scan_budget $sample_scan_in
set_input_delay {*}$sample_outside -min 0.0 $sample_scan_in
set_output_delay {*}$sample_outside -max $scan_budget $sample_scan_out
set_output_delay {*}$sample_outside -min 0.0 $sample_scan_out
set_input_delay {*}$fabric_outside -max $scan_budget [get_ports scan_in[7]]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$fabric_outside -max $scan_budget [get_ports scan_out[7]]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports scan_out[7]]

# The test controls are held by case analysis at sign-off and only the flow
# times them. The tester drives them against the clock at the pin, so the
# tree's latency does not count against the crossing bound into the fabric
# domain.
set test_controls [get_ports {scan_enable scan_mode}]
set_input_delay -clock clk_sample -max 1.0 $test_controls
set_input_delay -clock clk_sample -min 0.0 $test_controls

# Clock domain crossings
# clk_sample and clk_fabric are asynchronous. Every crossing goes through a
# synchronizer or a held-data handshake, so each direction keeps a length
# bound and drops its hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
