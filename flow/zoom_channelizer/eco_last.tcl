# zoom_channelizer: last ECO, on the extraction of the second round's result
#
# The second round (eco_extracted.tcl) repairs what the extraction of its
# input shows, and its own reroute can push a net over a limit that it was
# under before. In the fourth whole run three nets came out over the 0.3 pF
# capacitance limit at slow that way (u_context_swap.y_state[509] Q
# 325.4 fF, y_state[571] Q 313.3 fF, place12468 X), and nothing else in
# sign-off failed. This stage reads the extraction that the second round's
# check session made of 5_3_eco.odb, treats each net over a limit as the
# second round does, and reroutes only what it changed.
#
# Two sessions, chosen by FLOW_PHASE:
#   repair   repairs 5_3_eco.odb on 5_3_eco_check_<corner>.spef and writes
#            5_4_eco.odb
#   check    extracts 5_4_eco.odb and reports slack, slew and capacitance
#            on that extraction; it saves nothing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]
source [file join [file dirname [info script]] .. lib clock_trim.tcl]

# The second round's procedures, taken from its script without running its
# phases: each "proc NAME" block up to the first line that is a lone "}".
proc load_procs {script names} {
  set in [open $script]
  set text [read $in]
  close $in
  foreach name $names {
    set start [string first "\nproc $name " $text]
    if {$start < 0} { error "no proc $name in $script" }
    set end [string first "\n\}\n" $text $start]
    if {$end < 0} { error "proc $name in $script has no end" }
    uplevel #0 [string range $text $start [expr {$end + 2}]]
  }
}
load_procs [file join [file dirname [info script]] eco_extracted.tcl] \
  {extract_corners read_corner_spefs report_round far_clock_sinks report_far_clock_sinks overloaded_nets split_overloaded_nets}

set phase [expr {[info exists ::env(FLOW_PHASE)] ? $::env(FLOW_PHASE) : "repair"}]

if {$phase eq "check"} {
  load_stage $::env(FLOW_OUT)/5_4_eco.odb
  set ::clock_tree_built 1
  read_flow_constraints
  set_signal_layers
  extract_corners $::env(FLOW_OUT)/5_4_eco_check
  read_corner_spefs $::env(FLOW_OUT)/5_4_eco_check
  report_round "last ECO, extracted"
  exit
}

load_stage $::env(FLOW_OUT)/5_3_eco.odb
set ::clock_tree_built 1
read_flow_constraints
set_signal_layers
read_corner_spefs $::env(FLOW_OUT)/5_3_eco_check
report_round "before the last ECO, extracted"

# Unchanged cells stay put: only new and resized cells may move.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental
split_overloaded_nets
repair_timing -setup -setup_margin 0.05 -max_passes 20 -skip_buffer_removal -sequence "sizeup,swap"
repair_timing -hold -hold_margin 0.05

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
check_placement

# Nets whose pins changed or moved lose any wire left on them.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [$inst getMaster] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "Last ECO: wires removed from $touched nets"
route_with_antenna_rounds $::env(FLOW_OUT)/5_4_eco_drc.rpt 3

remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
require_supplies

save_stage 5_4_eco
