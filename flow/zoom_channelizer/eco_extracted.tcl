# zoom_channelizer: second ECO round, on the extracted first ECO result
#
# The first ECO round (eco.tcl) repairs on the routed database's extraction,
# but the buffers that its repair_design inserts are sized and timed on
# Steiner estimates, and once routed round the macros their nets came out
# far heavier: in the third whole run a sg13g2_buf_1 of that round drove
# 187 fF (1.18 ns of slew) on the worst setup path, and sign-off read
# -0.674 ns where the first round had ended at +0.015 ns on its mixed
# parasitics. This round extracts the first round's routed result itself,
# repairs on those parasitics and reroutes only what it changed.
#
# Three sessions, chosen by FLOW_PHASE:
#   extract  extracts 5_2_eco.odb and writes 5_3_eco_<corner>.spef
#   repair   repairs on them and writes 5_3_eco.odb
#   check    extracts 5_3_eco.odb and reports slack, slew and capacitance
#            on that extraction; it saves nothing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]

set phase [expr {[info exists ::env(FLOW_PHASE)] ? $::env(FLOW_PHASE) : "extract"}]

# Extraction as sign-off makes it: once at the rules' nominal corner, every
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one
# through the SPEF's C_UNIT.
proc extract_corners {base} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $base.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $base.spef]
    set out [open ${base}_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        puts $out "*C_UNIT $scale PF"
        break
      }
      puts $out $line
    }
    if {[eof $in]} { error "no C_UNIT line in $base.spef" }
    fcopy $in $out
    close $in
    close $out
  }
}

proc read_corner_spefs {base} {
  global corner_libs
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner ${base}_$corner.spef
  }
}

# Slack, slew and capacitance at both corners, and the clock pins that the
# tree reaches over a long wire
proc report_round {title} {
  puts "ECO round 2: $title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 10 -format end -digits 3
  report_checks -path_delay min -group_path_count 10 -format end -digits 3
  report_checks -path_delay max -digits 3 -fields {slew capacitance fanout}
  report_far_clock_sinks 150.0
}

# Register clock pins more than max_distance um (Manhattan) from the tree
# buffer that drives them, with their slew at the slow corner
proc far_clock_sinks {max_distance} {
  set far {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found dx dy
    set distance [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]
    if {$distance > $max_distance} {
      lappend far [list $iterm $driver $distance [get_property $pin slew_max]]
    }
  }
  return $far
}

proc report_far_clock_sinks {max_distance} {
  set far [far_clock_sinks $max_distance]
  foreach entry $far {
    lassign $entry iterm driver distance slew
    puts [format "Far clock sink: %s/%s from %s, %.0f um, slew %.3f ns" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$driver getInst] getName] $distance $slew]
  }
  puts "Far clock sinks over $max_distance um: [llength $far]"
}

# A leaf of the gated Y-state trees reached registers 310 to 350 um away
# (195.65 ps of clock-pin slew at typical against 150, third whole run).
# The far sinks of each leaf net get one sg13g2_buf_8 of their own at their
# centroid, fed by the leaf's wire; it adds about the delay that the long
# wire took off.
proc buffer_far_clock_sinks {max_distance} {
  set groups {}
  foreach entry [far_clock_sinks $max_distance] {
    lassign $entry iterm driver distance slew
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set index 0
  dict for {net_name iterms} $groups {
    set sx 0
    set sy 0
    set load {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
      lappend load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set x [ord::dbu_to_microns [expr {$sx / [llength $iterms]}]]
    set y [ord::dbu_to_microns [expr {$sy / [llength $iterms]}]]
    puts "Far clock sinks of $net_name: $load, buffer at $x $y"
    insert_buffer -load_pins $load -buffer_cell sg13g2_buf_8 \
      -buffer_name clkbuf_far_$index -net_name clk_far_$index -location [list $x $y]
    incr index
  }
  puts "Far clock sink buffers: $index"
}

# Address and control pins that two SRAMs of a face-to-face pair still
# share, the BIST controls among them (A_BIST_MEN 0.481 ns against 0.476 at
# typical on u_ctx4 and u_ctx5, third whole run), get a sg13g2_buf_4 of
# their own at the pin, as the placement stage gives the functional ones.
proc drive_shared_macro_pins {} {
  set block [ord::get_db_block]
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^A_(BIST_)?(ADDR\[[0-9]+\]|MEN|WEN|REN)$} $pin]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set macros 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} { incr macros }
      }
      if {$macros < 2} continue
      lassign [$iterm getAvgXY] found x y
      insert_buffer -load_pins [list "[$inst getName]/$pin"] -buffer_cell sg13g2_buf_4 \
        -buffer_name sram_eco_buffer_$index -net_name sram_eco_net_$index \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr index
    }
  }
  puts "Shared SRAM pins given a driver: $index"
}

set spef_base $::env(FLOW_OUT)/5_3_eco

if {$phase eq "extract"} {
  load_stage $::env(FLOW_OUT)/5_2_eco.odb
  set_signal_layers
  extract_corners $spef_base
  exit
}

if {$phase eq "check"} {
  load_stage $::env(FLOW_OUT)/5_3_eco.odb
  set ::clock_tree_built 1
  read_flow_constraints
  set_signal_layers
  extract_corners $::env(FLOW_OUT)/5_3_eco_check
  read_corner_spefs $::env(FLOW_OUT)/5_3_eco_check
  report_round "result, extracted"
  exit
}

load_stage $::env(FLOW_OUT)/5_2_eco.odb
set ::clock_tree_built 1
read_flow_constraints
set_signal_layers
read_corner_spefs $spef_base
report_round "before repair, extracted"

# Unchanged cells stay put: only new and resized cells may move.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

buffer_far_clock_sinks 150.0
drive_shared_macro_pins

# Slew and capacitance on the extracted nets, then setup by sizing and pin
# swaps, then hold (see eco.tcl for why setup takes no new buffers here)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -max_passes 20 -skip_buffer_removal -sequence "sizeup,swap"
repair_timing -hold -hold_margin 0.03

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

# Nets whose pins changed or moved lose their wires and are routed again.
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
puts "ECO round 2: wires removed from $touched nets"
route_with_antenna_rounds $::env(FLOW_OUT)/5_3_eco_drc.rpt 3

remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
require_supplies

save_stage 5_3_eco
