# SDF of a routed netlist at one corner, from its extracted parasitics
# Reads SDF_NETLIST, SDF_SPEF, SDF_LIBERTY (a list) and SDF_OUT from the
# environment.

foreach liberty $::env(SDF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(SDF_NETLIST)
link_design zoom_channelizer
read_spef $::env(SDF_SPEF)

# Shift clocks and port drive
# The mode's own constraints are not read, because their OCV derating
# would split every delay into early and late values and the simulator
# takes only one of them.
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

report_parasitic_annotation
write_sdf -divider . -include_typ -digits 4 -no_timestamp $::env(SDF_OUT)
puts "wrote $::env(SDF_OUT)"
