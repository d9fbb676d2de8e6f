# zoom_channelizer: filler and detailed route from the global route's guides

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]

load_stage $::env(FLOW_OUT)/5_1_global_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_signal_layers

# Filler without decap cells, which stay clean only when placed here
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Detailed routing
# The marker file is written every iteration, so a run that stalls can be
# read while it goes on. FLOW_DRT_ITERATIONS bounds the run. The antenna
# rounds run here too, so that the ECO starts from clean wires.
route_with_antenna_rounds $::env(FLOW_OUT)/5_route_drc.rpt 2

save_stage 5_route

# Reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
