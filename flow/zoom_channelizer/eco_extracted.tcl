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
source [file join [file dirname [info script]] .. lib clock_trim.tcl]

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

# Nets over the capacitance or slew limit on the extracted parasitics.
# Every output of the kit's cells has the library's default limit of 0.3 pF,
# whatever its drive, so a stronger driver alone mends no capacitance miss:
# the net itself has to be split. In the third whole run the Y-state
# registers' Q nets across the east column carried 0.36 pF after the first
# round, and repair_design, which buffers on its own Steiner estimate, left
# them (runs/eco_round2.rst). A split alone was tried first: the buffer half
# way between driver and loads left the weak driver (a nand3_1) on the
# detoured half of the wire, 0.236 pF at 3.18 ns of slew, and the worst
# setup path lost 0.15 ns.
#
# So each net over a limit at slow gets, by its kind:
# - driven by an SRAM output (A_DOUT, limit 0.06 pF): a sg13g2_buf_2 at the
#   pin, driving every load;
# - over the capacitance limit: a sg13g2_buf_8 half way between the driver
#   and the centroid of its far loads (beyond half the farthest one's
#   distance), driving those, so the wire splits about in two;
# - and then, for every net of a cell: a sg13g2_buf_8 at the driver, driving
#   the rest, so that the long wire hangs on a strong driver.

# Nets over a limit: net name -> {driver-dbITerm over-capacitance}
proc overloaded_nets {} {
  set nets {}
  set lines 0
  foreach check {-max_capacitance -max_slew} {
    set text [capture report_check_types $check -violators -no_line_splits -corner slow]
    foreach line [split $text \n] {
      if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name]} continue
      incr lines
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [sta::is_clock $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set over_capacitance [expr {$check eq "-max_capacitance"}]
      if {[dict exists $nets [$net getName]]} {
        set over_capacitance [expr {$over_capacitance || [lindex [dict get $nets [$net getName]] 1]}]
      }
      dict set nets [$net getName] [list $driver $over_capacitance]
    }
  }
  puts "Overloaded nets at slow: [dict size $nets] from $lines violation lines"
  return $nets
}

proc split_overloaded_nets {} {
  set block [ord::get_db_block]
  set counts {macro 0 split 0 driver 0}
  set index 0
  dict for {net_name entry} [overloaded_nets] {
    lassign $entry driver over_capacitance
    set net [$block findNet $net_name]
    lassign [$driver getAvgXY] found dx dy
    set at_driver [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]]
    if {[[[$driver getInst] getMaster] isBlock]} {
      insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_2 -location $at_driver \
        -buffer_name sram_out_buffer_$index -net_name sram_out_net_$index
      puts "SRAM output $net_name: buffer at the pin"
      dict incr counts macro
      incr index
      continue
    }
    if {$over_capacitance} {
      set loads {}
      set farthest 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        set farthest [expr {max($farthest, $distance)}]
        lappend loads [list $iterm $x $y $distance]
      }
      set far {}
      set sx 0
      set sy 0
      foreach load $loads {
        lassign $load iterm x y distance
        if {2 * $distance < $farthest} continue
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr sx $x
        incr sy $y
      }
      if {[llength $far]} {
        set x [ord::dbu_to_microns [expr {($dx + $sx / [llength $far]) / 2}]]
        set y [ord::dbu_to_microns [expr {($dy + $sy / [llength $far]) / 2}]]
        puts [format "Split %s: %d of %d loads, farthest %.0f um, buffer at %.1f %.1f" \
          $net_name [llength $far] [llength $loads] [ord::dbu_to_microns $farthest] $x $y]
        insert_buffer -load_pins $far -buffer_cell sg13g2_buf_8 \
          -buffer_name split_eco_buffer_$index -net_name split_eco_net_$index -location [list $x $y]
        dict incr counts split
        incr index
      }
    }
    puts "Driver buffer on $net_name at [[$driver getInst] getName]"
    insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_8 -location $at_driver \
      -buffer_name drive_eco_buffer_$index -net_name drive_eco_net_$index
    dict incr counts driver
    incr index
  }
  puts "Overloaded nets: [dict get $counts macro] SRAM outputs buffered, [dict get $counts split] nets split, [dict get $counts driver] driver buffers"
}

# Skew over every clk_sample sink, on the extracted tree. The first round's
# trim moves whole branches whose mean is early, and the release run's own
# clock check still read 0.765 ns from the earliest sink to the latest,
# against 0.6. On this stage's extraction the spread is 2.114 to 2.917 ns
# (with the 5% late derate): two thirds of the sinks lie within 0.2 ns of
# the earliest, and the late tail is the Y-state registers of the halfband's
# gated trees behind the leaf repeaters of the tree stage, each fed over
# 310 to 570 um by a leaf buffer that drives nothing else. The tail is
# pulled in by taking that series buffer out, so that its parent drives the
# repeater, and the sinks still earlier than the new latest by more than
# target ns then get delay.

# Latency of every clk_sample sink at the slow corner, {iterm ns} pairs
proc clock_sample_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {"clk_sample" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set latency [clock_pin_latency $pin]
    if {$latency eq ""} continue
    lappend sinks [list [sta::sta_to_db_pin $pin] $latency]
  }
  return $sinks
}

# Takes out the series leaf buffer ahead of each leaf repeater whose sinks
# arrive later than the earliest sink plus target, and returns the sinks'
# latencies with that buffer's delay taken off the ones behind it.
proc bypass_repeater_leaf_buffers {sinks target} {
  set block [ord::get_db_block]
  set earliest [tcl::mathfunc::min {*}[lmap entry $sinks {lindex $entry 1}]]
  set latency_of {}
  foreach entry $sinks { dict set latency_of [lindex $entry 0] [lindex $entry 1] }
  set remove {}
  set shift {}
  foreach inst [$block getInsts] {
    if {![string match leaf_repeater_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getITerms]] != 2} continue
    set leaf [[$input getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    set latest 0.0
    set behind {}
    foreach iterm [$output getITerms] {
      if {[dict exists $latency_of $iterm]} {
        set latest [expr {max($latest, [dict get $latency_of $iterm])}]
        lappend behind $iterm
      }
    }
    if {$latest <= $earliest + $target} continue
    set delay [expr {[get_property [get_pins [$leaf getName]/X] arrival_max_rise] \
      - [get_property [get_pins [$leaf getName]/A] arrival_max_rise]}]
    puts [format "Repeater bypass: %s ahead of %s, %d sinks to %.3f ns, %.3f ns off" \
      [$leaf getName] [$inst getName] [llength $behind] $latest $delay]
    lappend remove [$leaf getName]
    foreach iterm $behind { dict set shift $iterm $delay }
  }
  set adjusted {}
  foreach entry $sinks {
    lassign $entry iterm latency
    if {[dict exists $shift $iterm]} { set latency [expr {$latency - [dict get $shift $iterm]}] }
    lappend adjusted [list $iterm $latency]
  }
  # remove_buffers stops in the incremental global route here (GRT-0703),
  # so the repeater is moved onto the leaf buffer's input net by hand, and
  # the leaf buffer and its net are deleted. That input net lost its wires
  # for the reroute.
  set block [ord::get_db_block]
  foreach name $remove {
    set leaf [$block findInst $name]
    set parent [[$leaf findITerm A] getNet]
    set old [[$leaf findITerm X] getNet]
    foreach iterm [$old getITerms] {
      if {[$iterm getInst] eq $leaf} continue
      $iterm disconnect
      $iterm connect $parent
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old
    lappend ::eco_reroute_nets [$parent getName]
  }
  puts "Repeater bypass: [llength $remove] leaf buffers taken out"
  return $adjusted
}

# Each sink earlier than the latest by more than target ns is delayed: the
# early sinks of one tree net share a chain of sg13g2_buf_4 at their
# centroid, one buffer per step ns that the earliest of them lacks.
proc trim_early_sinks {sinks target step} {
  set latest [tcl::mathfunc::max {*}[lmap entry $sinks {lindex $entry 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap entry $sinks {lindex $entry 1}]]
  puts [format "Sink trim: %d clk_sample sinks, %.3f to %.3f ns, skew %.3f ns" \
    [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]
  set bound [expr {$latest - $target}]
  set groups {}
  foreach entry $sinks {
    lassign $entry iterm latency
    if {$latency >= $bound} continue
    dict lappend groups [[$iterm getNet] getName] [list $iterm $latency]
  }
  puts [format "Sink trim: %d sinks before %.3f ns on %d tree nets" \
    [tcl::mathop::+ 0 {*}[lmap {net members} $groups {llength $members}]] $bound [dict size $groups]]
  set index 0
  dict for {net_name members} $groups {
    set early [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set stages [expr {int(ceil(($bound - $early) / $step))}]
    set sx 0
    set sy 0
    set load {}
    foreach member $members {
      set iterm [lindex $member 0]
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
      lappend load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set x [ord::dbu_to_microns [expr {$sx / [llength $members]}]]
    set y [ord::dbu_to_microns [expr {$sy / [llength $members]}]]
    puts [format "Sink trim: %s, %d sinks from %.3f ns, %d buffers" $net_name [llength $members] $early $stages]
    # insert_buffer may add a number to the name it is given, so the next
    # stage's load is found as the new driver of the first sink.
    set first [lindex $load 0]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -load_pins $load -buffer_cell sg13g2_buf_4 \
        -buffer_name clkbuf_sink_trim_$index -net_name clk_sink_trim_$index -location [list $x $y]
      set buffer [[[[sta::sta_to_db_pin [get_pins $first]] getNet] getFirstOutput] getInst]
      set load [list "[$buffer getName]/A"]
      set first [lindex $load 0]
      incr index
    }
  }
  puts "Sink trim: $index buffers"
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
set ::eco_reroute_nets {}

# Skew: late tail first, then the early sinks, both from the latencies
# measured before either change. The bypass takes the repeaters whose sinks
# lie over 0.57 ns (with the 5% late derate) after the earliest. The trim
# aims at 0.53 ns (0.505 ns without the derate): at 0.57 the own clock
# check read 0.600 ns against 0.6, since the far-sink buffers below made
# the latest Y-state register 0.06 ns later than predicted.
set sinks [clock_sample_sinks]
set sinks [bypass_repeater_leaf_buffers $sinks 0.57]
trim_early_sinks $sinks 0.53 0.09
buffer_far_clock_sinks 150.0
drive_shared_macro_pins
split_overloaded_nets

# Slew and capacitance on the extracted nets, then setup by sizing and pin
# swaps, then hold (see eco.tcl for why setup takes no new buffers here)
repair_design -slew_margin 10 -cap_margin 10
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
foreach name $::eco_reroute_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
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
