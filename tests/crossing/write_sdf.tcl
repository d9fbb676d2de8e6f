# SDF of the crossing's netlist at the kit's typical corner, without wires
# Reads SDF_LIBERTY, SDF_NETLIST, SDF_TOP and SDF_OUT from the environment.

read_liberty $::env(SDF_LIBERTY)
read_verilog $::env(SDF_NETLIST)
link_design $::env(SDF_TOP)

# Port drive and load
# The clock ports drive every register of their domain directly, as an
# ideal tree would, so a strong driver stands in for the tree.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports {clk_sample clk_fabric}]
set_load 0.010 [all_outputs]

write_sdf -divider . -include_typ -digits 4 -no_timestamp $::env(SDF_OUT)
puts "wrote $::env(SDF_OUT)"
