# zoom_channelizer: global placement, scan stitching, repair, detailed placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]

set start [expr {[info exists ::env(FLOW_START)] ? $::env(FLOW_START) : ""}]
set stop [expr {[info exists ::env(FLOW_STOP)] ? $::env(FLOW_STOP) : ""}]

if {$start ne "global"} {
  load_stage $::env(FLOW_OUT)/2_floorplan.odb
  set_signal_layers

  # Global placement
  # Timing-driven, and routability-driven because the channels' mouths
  # between the macro pairs carry the swap buses.
  global_placement -density $place_density -timing_driven -routability_driven

  # Scan chains
  stitch_scan_chains $scan_chains scan_enable $scan_first_stage_pattern
  global_connect

  require_constrained
  require_supplies global
  save_stage 3_1_global
  if {$stop eq "global"} { exit }
} else {
  load_stage $::env(FLOW_OUT)/3_1_global.odb
  set_signal_layers
}

# Electrical repair
# Every flop has a reset pin, so each one without a reset is tied high, as are
# the SRAMs' mask and delay pins. This version of repair_tie_fanout gives every
# tied pin its own tie cell (about 7,000 here) whatever -max_fanout says.
repair_tie_fanout -separation 5.0 -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5.0 -max_fanout 8 sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# SRAM pin drivers
# Synthesis merges equal launch registers, so the context SRAMs share the
# registers that drive their address and control pins, and the nets shared
# by the two SRAMs of a face-to-face pair broke the macros' input slew limit. Every address and control pin on a net
# shared with another macro gets a sg13g2_buf_4 of its own in front of its
# pin row. They are not marked dont_touch, because hold repair then fails
# on the shared net (RSZ-3009); the address paths have nanoseconds of setup
# slack, so no later repair takes them out.
set block [ord::get_db_block]
set pin_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(ADDR\[[0-9]+\]|MEN|WEN|REN)$} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set macros 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { incr macros }
    }
    if {$macros < 2} continue
    lassign [$iterm getAvgXY] found x y
    set index [llength $pin_buffers]
    insert_buffer -load_pins [list "[$inst getName]/$pin"] -buffer_cell sg13g2_buf_4 \
      -buffer_name sram_pin_buffer_$index -net_name sram_pin_net_$index \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend pin_buffers [[[$iterm getNet] getFirstOutput] getInst]
  }
}
global_connect
puts "SRAM pin drivers: [llength $pin_buffers]"
detailed_placement

estimate_parasitics -placement
repair_design

detailed_placement

# Setup repair, clocks still ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 100
remove_rebuffer_chains

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
require_supplies

save_stage 3_place

# Reports at the slow corner, clocks still ideal
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -scenes slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3
report_design_area
