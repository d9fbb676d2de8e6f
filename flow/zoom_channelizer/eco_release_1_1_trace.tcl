# zoom_channelizer: release 1.1, trace of the ECO's detailed route
#
# Routes the cells stage's database (6_1_eco_cells.odb) as the route phase
# does, but stops after TRACE_END_ITER search-and-repair iterations (0 is the
# first routing alone) and runs no antenna round, then writes the DEF and the
# touched nets' names. scripts/compare_net_wires.py reads them to tell in
# which part of the route each untouched net got new wiring. It saves no
# database and changes no stage's result.

source [file join [file dirname [info script]] setup.tcl]

set out $::env(FLOW_OUT)
set trace $::env(TRACE_OUT)
file mkdir $trace
load_stage $out/6_1_eco_cells.odb
set ::clock_tree_built 1
set_signal_layers

set touched [open $trace/touched_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} { puts $touched [$net getName] }
}
close $touched

if {$::env(TRACE_END_ITER) ne "none"} {
  detailed_route -output_drc $trace/drc.rpt -drc_report_iter_step 1 -droute_end_iter $::env(TRACE_END_ITER) -verbose 1
}
write_def $trace/routed.def
