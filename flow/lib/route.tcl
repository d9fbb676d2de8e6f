# Detailed routing with antenna rounds

# Rerouted wires can break the antenna rule again, so each round places
# diodes on the routed wires and routes once more. The margin of 30 leaves
# room for the next reroute to lengthen a wire: at 10 the routed design
# kept a violation after three rounds (net13415, ratio 399, second whole run).
# Filler comes out for the diodes and goes back before the router runs.
proc route_with_antenna_rounds {drc_report max_rounds} {
  set iterations [expr {[info exists ::env(FLOW_DRT_ITERATIONS)] ? $::env(FLOW_DRT_ITERATIONS) : 64}]
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1

  set rounds 0
  while {[check_antennas] && $rounds < $max_rounds} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1
    incr rounds
  }
  puts "Antenna rounds: $rounds"
}
