# zoom_channelizer: release 1.1, routing of the touched nets in the held copy
#
# Reads the copy that scripts/eco_hold_nets.py wrote (ECO_HELD_DEF): every
# net that the ECO did not touch is special wiring there, so the global and
# detailed routers see it as fixed metal and route the touched nets only.
# The copy is read from DEF, not from a database, in a session of its own.
# Antenna rounds as in the flow: a diode where a rerouted wire breaks the
# rule, then detailed routing again, which again routes only the touched
# nets. Writes ECO_SCRATCH_DB for scripts/eco_splice_wires.py.

source [file join [file dirname [info script]] setup.tcl]

read_physical $block_macros
read_def $::env(ECO_HELD_DEF)
set_signal_layers

set regular 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { incr regular }
}
puts "ECO scratch: $regular regular nets to route"

# Capacities as the flow's global route sets them
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -verbose

set drc_report $::env(ECO_SCRATCH_DRC)
# Only the touched nets can move here, so search and repair either clears
# the markers within a dozen iterations or stalls on a point that no touched
# net can avoid; ECO_DRT_ITERATIONS bounds the stall.
set iterations $::env(ECO_DRT_ITERATIONS)
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1
  incr rounds
}
puts "ECO scratch: antenna rounds $rounds"
if {[check_antennas]} { error "antenna violations remain after $rounds rounds" }

# The router's own count of what is left
set markers 0
if {[file size $drc_report] > 0} {
  set in [open $drc_report]
  foreach line [split [read $in] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $in
}
puts "ECO scratch: $markers detailed-route violations left"
write_db $::env(ECO_SCRATCH_DB)
if {$markers} { error "$markers detailed-route violations left in $drc_report" }
