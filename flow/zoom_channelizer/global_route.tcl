# zoom_channelizer: global route, timing repair at global-route parasitics
# and antenna repair; writes 5_1_global_route.odb with its guides
#
# Two sessions. The first routes and repairs setup and writes
# 5_1_repair.odb. The global router's net callbacks crashed remove_buffers
# (SIGSEGV in GlobalRouter::removeNet), so the second session takes the
# rebuffer chains out before it routes again, repairs hold and mends the
# antennas.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]

set phase [expr {[info exists ::env(FLOW_PHASE)] ? $::env(FLOW_PHASE) : "repair"}]

# Layer and macro capacities for the global router
# Crowding Metal2 slows the detailed router most, so Metal2 and Metal3 keep a
# larger share of their tracks free than the upper layers.
proc set_routing_capacities {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

if {$phase eq "repair"} {
  load_stage $::env(FLOW_OUT)/4_cts.odb
  set ::clock_tree_built 1
  read_flow_constraints
  set_signal_layers
  set_routing_capacities
  global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_OUT)/5_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_checks -path_delay max -group_path_count 10 -format end -digits 3

  # Nets that detour round the macro columns are far longer here than at
  # placement, and a weak driver on one breaks slew long before its path
  # reaches the top of the setup list (a nand3_1 on 1.8 mm from channel E1
  # to E2 cost 3.6 ns in the first routed run), so slew and capacitance are
  # repaired before setup.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.02 -max_passes 50
  save_stage 5_1_repair
  exit
}

load_stage $::env(FLOW_OUT)/5_1_repair.odb
set ::clock_tree_built 1
read_flow_constraints
set_signal_layers
remove_rebuffer_chains
detailed_placement
set_routing_capacities
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_OUT)/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
repair_timing -hold -hold_margin 0.03

# Legalization after repair
# The router must see the cells that legalization moves, so incremental
# routing opens before detailed_placement and closes after it. Opened and
# closed with nothing in between, as before, it left stale guides: a hold
# buffer moved 200 um across the schedule SRAM kept its old guide, and the
# detailed router crossed the macro upright on Metal5, where the supply
# straps run, leaving shorts that no iteration removed.
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antennas, with the guides mended after each round of diodes
# A margin of 30 covers the detours of detailed routing: at 10 the routed
# design came out with 21 violating nets.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement

save_stage 5_1_global_route
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_design_area
