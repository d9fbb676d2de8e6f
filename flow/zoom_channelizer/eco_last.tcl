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
  {extract_corners read_corner_spefs report_round far_clock_sinks report_far_clock_sinks overloaded_nets split_overloaded_nets
   clock_sample_sinks}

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

# SRAM outputs near their capacitance limit
# report_check_types -violators leaves out macro output pins: in the first
# run from the mended RTL, u_ctx4.u_macro/A_DOUT[51] carried 64.4 fF against
# 64 in the worst-pin list and in sign-off, and was missing from the
# violator list that split_overloaded_nets reads. We read the worst-pin list
# instead, and buffer at the pin every SRAM output within 1 fF of its limit,
# since sign-off's extraction and ours differ by up to about that much.
proc buffer_near_limit_macro_outputs {} {
  set text [capture report_check_types -max_capacitance -max_count 200 -digits 4 -no_line_splits -corner slow]
  set index 0
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> name limit cap slack]} continue
    if {$slack >= 0.001} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set net_name [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_2 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_near_buffer_$index -net_name sram_near_net_$index
    puts "SRAM output $net_name: $cap pF of $limit, buffer at the pin"
    incr index
  }
  puts "SRAM outputs buffered near their limit: $index"
}

# Nets near their slew or capacitance limit
# This stage's own reroute moves a net's slew at slow by up to about
# 0.09 ns and its capacitance by up to about 0.006 pF, so nets within
# slew_margin ns (SRAM inputs) or cap_margin pF (any pin) of a limit on this
# stage's extraction are driven harder. A driver that is an sg13g2_buf_1 or
# _2 is resized to sg13g2_buf_4, and an sg13g2_buf_4 to _8. Otherwise an
# SRAM input gets an sg13g2_buf_4 at its pin, since a buffer at the driver
# leaves the long wire on the pin, and a pin near its capacitance limit an
# sg13g2_buf_8 at its driver. SRAM outputs are left to
# buffer_near_limit_macro_outputs.
proc near_limit_nets {slew_margin cap_margin} {
  set nets {}
  foreach {check margin} [list -max_slew $slew_margin -max_capacitance $cap_margin] {
    set text [capture report_check_types $check -max_count 300 -digits 4 -no_line_splits -corner slow]
    foreach line [split $text \n] {
      if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> name limit value slack]} continue
      if {$slack >= $margin} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set iterm [sta::sta_to_db_pin $pin]
      set block_pin [[[$iterm getInst] getMaster] isBlock]
      if {$check eq "-max_slew" && !($block_pin && [$iterm isInputSignal])} continue
      if {$block_pin && [$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
      if {![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] [list $name $check $value $limit]
      }
    }
  }
  return $nets
}

proc drive_near_limit_nets {slew_margin cap_margin} {
  set block [ord::get_db_block]
  set counts {resized 0 at_pin 0 at_driver 0}
  set index 0
  dict for {net_name entry} [near_limit_nets $slew_margin $cap_margin] {
    lassign $entry name check value limit
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    set what [format "%s %s %.4f of %.4f" $name [string range $check 5 end] $value $limit]
    if {[regexp {^sg13g2_buf_([124])$} $master -> size]} {
      set bigger [expr {$size == 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      replace_cell [$driver_inst getName] $bigger
      puts "Near limit: $what, [$driver_inst getName] $master resized to $bigger"
      dict incr counts resized
    } elseif {$check eq "-max_slew"} {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
      insert_buffer -load_pins [list $name] -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name near_limit_buffer_$index -net_name near_limit_net_$index
      puts "Near limit: $what, sg13g2_buf_4 at the SRAM pin"
      dict incr counts at_pin
      incr index
    } else {
      lassign [$driver getAvgXY] found x y
      insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_8 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name near_limit_buffer_$index -net_name near_limit_net_$index
      puts "Near limit: $what, sg13g2_buf_8 at the driver [$driver_inst getName]"
      dict incr counts at_driver
      incr index
    }
  }
  puts "Nets near their limit: [dict get $counts resized] drivers resized, [dict get $counts at_pin] buffers at SRAM pins, [dict get $counts at_driver] at drivers"
}

# Clock sinks after the second round
# In the first run from the mended RTL, the second round's far-sink buffers
# (sg13g2_buf_8, 0.16 ns each) left the Y-state registers behind them up to
# 0.65 ns after the earliest register on this extraction, and
# u_schedule.u_macro/A_BIST_CLK led the register mean by 0.251 ns at
# sign-off against the 0.2 ns allowed. A far buffer whose sinks arrive more
# than target ns after the earliest register is taken out again, with its
# sinks back on its input net, where the slew is that of the far wire. An
# SRAM clock pin that leads the register mean by more than lead ns gets a
# chain of sg13g2_buf_4 at the pin, one per step ns of the excess over
# lead_goal ns.
# Where the net that feeds the far buffer's leaf driver has its own driver
# within near um of the far buffer, and room under the fanout limit of 8,
# the far buffer is fed from that net instead and stays: its sinks then lie
# one buffer from the tree, as the leaf's other sinks do, and no long wire
# is left on them. A leaf driver can stand over 300 um from far sinks that
# sit beside the net feeding it, and taking the far buffer out would leave
# them at the end of that wire, over the 150 ps clock-pin slew limit at
# typical.
proc feed_from_upper_net {inst near} {
  set leaf [[[$inst findITerm A] getNet] getFirstOutput]
  if {$leaf eq "NULL"} { return "" }
  set leaf_input [[$leaf getInst] findITerm A]
  if {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL"} { return "" }
  set upper [$leaf_input getNet]
  set driver [$upper getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set loads [llength [lsearch -all -inline -not [lmap iterm [$upper getITerms] {$iterm isOutputSignal}] 1]]
  if {$loads >= 8} { return "" }
  lassign [$driver getAvgXY] found dx dy
  lassign [[$inst findITerm A] getAvgXY] found x y
  set distance [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]
  if {$distance > $near} { return "" }
  return [list $upper $distance]
}

proc rebalance_clock_sinks {target lead lead_goal step near} {
  set block [ord::get_db_block]
  set latencies [lmap entry [clock_sample_sinks] {lindex $entry 1}]
  set earliest [tcl::mathfunc::min {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "Clock rebalance: registers from %.3f ns, mean %.3f ns" $earliest $mean]

  set removed 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_far_* [$inst getName]]} continue
    set parent [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set latest 0.0
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set latency [clock_pin_latency [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {$latency ne "" && $latency > $latest} { set latest $latency }
    }
    if {$latest <= $earliest + $target} continue
    set upper [feed_from_upper_net $inst $near]
    if {$upper ne ""} {
      lassign $upper upper_net distance
      puts [format "Clock rebalance: %s (sinks to %.3f ns) fed from %s, whose driver is %.0f um away" \
        [$inst getName] $latest [$upper_net getName] $distance]
      set input [$inst findITerm A]
      $input disconnect
      $input connect $upper_net
      lappend ::eco_reroute_nets [$parent getName] [$upper_net getName]
      incr moved
      continue
    }
    puts [format "Clock rebalance: %s taken out, sinks to %.3f ns" [$inst getName] $latest]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $parent
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend ::eco_reroute_nets [$parent getName]
    incr removed
  }

  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set name "[$inst getName]/$pin_name"
      set latency [get_property [get_pins $name] arrival_max_rise]
      set ahead [expr {$mean - $latency}]
      if {$ahead <= $lead} continue
      set stages [expr {int(ceil(($ahead - $lead_goal) / $step))}]
      lassign [$iterm getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      puts [format "Clock rebalance: %s leads by %.3f ns, %d buffers" $name $ahead $stages]
      set load [list $name]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -load_pins $load -buffer_cell sg13g2_buf_4 \
          -buffer_name clkbuf_macro_trim_$index -net_name clk_macro_trim_$index -location $location
        set buffer [[[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput] getInst]
        set load [list "[$buffer getName]/A"]
        incr index
      }
    }
  }
  puts "Clock rebalance: $removed far buffers taken out, $moved fed one level up, $index buffers at SRAM clock pins"
}

# Unchanged cells stay put: only new and resized cells may move.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental
set ::eco_reroute_nets {}
rebalance_clock_sinks 0.53 0.15 0.10 0.09 150.0
split_overloaded_nets
buffer_near_limit_macro_outputs
drive_near_limit_nets 0.1 0.01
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
foreach name $::eco_reroute_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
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
