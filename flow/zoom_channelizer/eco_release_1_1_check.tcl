# zoom_channelizer: release 1.1, report on the ECO's routed result
#
# Extraction as the second ECO round makes it (its procedures, taken from its
# script by text), then slack, slew and capacitance at both corners, the
# paths into every register input on a net that the ECO touched, and each
# touched net's load. It saves nothing.

source [file join [file dirname [info script]] setup.tcl]

set script [file join [file dirname [info script]] eco_extracted.tcl]
set in [open $script]
set text [read $in]
close $in
foreach name {extract_corners read_corner_spefs} {
  set start [string first "\nproc $name " $text]
  set end [string first "\n\}\n" $text $start]
  if {$start < 0 || $end < 0} { error "no proc $name in $script" }
  uplevel #0 [string range $text $start [expr {$end + 2}]]
}

set out $::env(FLOW_OUT)
load_stage $out/6_2_eco_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_signal_layers
extract_corners $out/6_2_eco_check
read_corner_spefs $out/6_2_eco_check

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Nets that the cells stage marked
set touched {}
foreach net [[ord::get_db_block] getNets] {
  if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} { lappend touched $net }
}
if {![llength $touched]} { error "no net of 6_2_eco_route.odb is marked as touched" }

set endpoints {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "D"} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/D"]
    if {$pin ne ""} { lappend endpoints $pin }
  }
}
puts "ECO check: [llength $touched] touched nets, [llength $endpoints] register inputs on them"
report_checks -path_delay max -to $endpoints -group_path_count 20 -format end -digits 3
report_checks -path_delay min -to $endpoints -group_path_count 20 -format end -digits 3
report_checks -path_delay max -to $endpoints -digits 3 -fields {slew capacitance fanout}
foreach net $touched {
  report_net -digits 3 [$net getName]
}
