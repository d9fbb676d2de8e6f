# zoom_channelizer: clock trees, then setup and hold repair on them

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]

load_stage $::env(FLOW_OUT)/3_place.odb
set_signal_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates to their loads
# The placer leaves a gate where its enable logic pulls it, often 300 um or
# more from its registers, and the gate's weak output would then drive that
# wire. Each gate is moved to the centroid of its registers.
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement

# Channel parts
# The spine lies between the west column's macros and the east column's.
# Bands split at the middle of the macros either side of each gap between
# groups, which gives from north to south: the first channels, the first
# gaps, the middle channels, the second gaps and the last channels. They
# come from the column without a fill channel, whose groups face each other
# across equal gaps.
proc macro_box {wrapper} {
  set inst [[ord::get_db_block] findInst $wrapper.u_macro]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "no macro $wrapper.u_macro"
  }
  return [$inst getBBox]
}

proc group_macros {group} {
  lmap item $group { if {[llength $item] == 2} { lindex $item 0 } else continue }
}

set west_edge 0
foreach group $west_column {
  foreach wrapper [group_macros $group] {
    set west_edge [expr {max($west_edge, [[macro_box $wrapper] xMax])}]
  }
}
set east_edge [[$block getCoreArea] xMax]
foreach group $east_column {
  foreach wrapper [group_macros $group] {
    set east_edge [expr {min($east_edge, [[macro_box $wrapper] xMin])}]
  }
}

set band_edges {}
foreach column [list $west_column $east_column] {
  if {[string first fill $column] >= 0} continue
  foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
    foreach wrapper [list [lindex [group_macros $upper] end] [lindex [group_macros $lower] 0]] {
      set box [macro_box $wrapper]
      lappend band_edges [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  break
}
if {$band_edges eq ""} {
  error "no macro column without a fill channel to take the clock bands from"
}
puts [format "Parts: spine from %.1f to %.1f um, bands split at %s um" \
  [expr {$west_edge / double($dbu)}] [expr {$east_edge / double($dbu)}] \
  [lmap edge $band_edges {format %.1f [expr {$edge / double($dbu)}]}]]

# Channel taps
# Every sink of the clk_sample root (registers, gates and SRAM clock pins)
# goes to a sg13g2_buf_16 tap at the centroid of its part, and the tree
# builder then balances the taps like clock gates. The two gates with more
# than 200 registers (FFT stages and filterbank data) stay on the root, so
# that the deepest branches start nearest it.
set root_net [[$block findBTerm clk_sample] getNet]
set parts {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set gate_output [[$iterm getInst] findITerm GCLK]
  if {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL" \
      && [llength [[$gate_output getNet] getITerms]] > 200} continue
  lassign [$iterm getAvgXY] found x y
  set band 0
  foreach edge $band_edges { if {$y < $edge} { incr band } }
  set side [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "spine")}]
  dict lappend parts ${side}_$band [list $iterm $x $y]
}

set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach part [lsort [dict keys $parts]] {
  set members [dict get $parts $part]
  set tap [odb::dbInst_create $block $tap_master clkbuf_tap_$part]
  set net [odb::dbNet_create $block clk_sample_tap_$part]
  $net setSigType CLOCK
  [$tap findITerm A] connect $root_net
  [$tap findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  $tap setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $tap setPlacementStatus PLACED
  puts [format "Tap %-8s %5d sinks at %.0f %.0f" $part $count \
    [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
}
detailed_placement
estimate_parasitics -placement

# Trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaves hold at
# most eight sinks. Buffers every 200 um keep the trunk short enough for the
# 3.0 ns insertion cap. The macro pins of each tap are clustered four at a
# time within 200 um and balanced with its registers.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -macro_clustering_size 4 -macro_clustering_max_diameter 200 \
  -repair_clock_nets -dont_use_dummy_load

# Port buffers
# The SDC drives each clock port from a sg13g2_buf_4, which cannot drive the
# trunk to the spine's centre, so a sg13g2_buf_16 takes over just inside the
# pin.
set core_top [[$block getCoreArea] yMax]
foreach port {clk_sample clk_fabric} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[$bterm getNet] getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$core_top / double($dbu) - 10.0}]] \
    -buffer_name clkbuf_port_$port -net_name ${port}_port
}

# Fanout repair by cloning
# The tree builder lets the first buffer under a clock gate drive up to 16
# leaf buffers, against the fanout limit of 8. Such a buffer is cloned on
# its own input net and its loads are split by position along the wider side
# of their box, so that no level is added. Under a gate the buffer becomes a
# sg13g2_buf_8, because two of them load the gate no more than the one
# sg13g2_buf_16 did.
set buffer_8 [[ord::get_db] findMaster sg13g2_buf_8]
set clone_index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set count [llength $loads]
  if {$count <= 8} continue

  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]

  set input_net [[$inst findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
    $inst swapMaster $buffer_8
  }
  lassign [$inst getLocation] inst_x inst_y
  for {set group 1} {$group < $groups} {incr group} {
    set clone [odb::dbInst_create $block [$inst getMaster] clkbuf_clone_$clone_index]
    set clone_net [odb::dbNet_create $block clk_clone_net_$clone_index]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm X] connect $clone_net
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    set members_count [llength $members]
    $clone setLocation [expr {($inst_x + $sum_x / $members_count) / 2}] [expr {($inst_y + $sum_y / $members_count) / 2}]
    $clone setPlacementStatus PLACED
    incr clone_index
  }
  puts "$name: $count loads split over $groups buffers"
}
estimate_parasitics -placement

# Leaves across a macro
# The tree builder clusters sinks by distance, so a leaf buffer can sit on
# the far side of an SRAM from its registers, and the net then detours round
# the macro (1.37 mm for four registers in the first routed run, 306 ps of
# clock slew at the typical corner). Such a leaf gets a sg13g2_buf_16 among
# its sinks.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set repeater_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  set sinks {}
  set trunk 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } else {
      lappend sinks $inst
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} { set trunk 1 }
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || $trunk} continue
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [$driver getLocation] driver_x driver_y
  set low_x [expr {min($driver_x, $centre_x)}]
  set high_x [expr {max($driver_x, $centre_x)}]
  set low_y [expr {min($driver_y, $centre_y)}]
  set high_y [expr {max($driver_y, $centre_y)}]
  set across 0
  foreach box $macro_boxes {
    if {$low_x < [$box xMax] && $high_x > [$box xMin] && $low_y < [$box yMax] && $high_y > [$box yMin]} {
      set across 1
      break
    }
  }
  set distance [expr {(abs($driver_x - $centre_x) + abs($driver_y - $centre_y)) / double($dbu)}]
  if {!$across || $distance < 150} continue
  set name leaf_repeater_$repeater_index
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_16 \
    -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  puts [format "%s: %s, %d sinks, driver %.0f um away" $name [$net getName] [llength $sinks] $distance]
  incr repeater_index
}
puts "Leaf repeaters: $repeater_index"
estimate_parasitics -placement

# Branch trim
# The tree builder balances the taps and the large gates only roughly, and
# whole channels come out up to 0.2 ns away from the register mean. A late
# branch loses one of its own delay buffers per 0.1 ns, an early tap or gate
# gets one sg13g2_buf_16 in front of it per 0.1 ns, counting from the mean
# of every clk_sample register.
proc branch_sinks {inst} {
  set sinks {}
  set pending {}
  foreach name {X GCLK} {
    set output [$inst findITerm $name]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next ""
      if {[string match sg13g2_buf_* $master] || [string match *lgcp* $master]} {
        foreach name {X GCLK} {
          set output [$load findITerm $name]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { set next [$output getNet] }
        }
      }
      if {$next ne ""} {
        if {$pin in {A CLK}} { lappend pending $next }
      } elseif {$pin in {CLK A_CLK A_BIST_CLK}} {
        lappend sinks "[$load getName]/$pin"
      }
    }
  }
  return $sinks
}

proc mean_latency {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $value] && $value < 1e6} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc clk_sample_gate {inst} {
  if {![string match *lgcp* [[$inst getMaster] getName]]} { return 0 }
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  return [expr {"clk_sample" in [lmap clock $clocks {get_name $clock}]}]
}

set register_pins [lmap pin [all_registers -clock_pins -clock clk_sample] {get_full_name $pin}]
set stage 0.10
set target [mean_latency $register_pins]
puts [format "Register mean %.3f ns" $target]

# Late branches
set removed {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_* [$inst getName]]} {
    set entry [$inst findITerm A]
  } elseif {[clk_sample_gate $inst]} {
    set entry [$inst findITerm CLK]
  } else {
    continue
  }
  set sinks [branch_sinks $inst]
  if {[llength $sinks] == 0} continue
  set mean [mean_latency $sinks]
  set stages [expr {int(($mean - $target) / $stage + 0.5)}]
  if {$stages <= 0} continue
  set chain {}
  set net [$entry getNet]
  while {[llength $chain] < $stages} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set up [$driver getInst]
    if {![string match delaybuf_* [$up getName]] || [llength [$net getITerms]] != 2} break
    lappend chain [$up getName]
    set net [[$up findITerm A] getNet]
  }
  puts [format "Late branch %s: %d sinks at %.3f ns, removing %s" [$inst getName] [llength $sinks] $mean $chain]
  lappend removed {*}$chain
}
if {[llength $removed]} {
  remove_buffers {*}$removed
  estimate_parasitics -placement
  set target [mean_latency $register_pins]
  puts [format "Register mean %.3f ns" $target]
}

# Early branches
# A gate inside a tap's branch moves with its tap and is left alone.
set trim_index 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_tap_* [$inst getName]]} {
    set entry [$inst findITerm A]
  } elseif {[clk_sample_gate $inst]} {
    set entry [$inst findITerm CLK]
  } else {
    continue
  }
  set driver [[$entry getNet] getFirstOutput]
  set inside_tap 0
  while {$driver ne "NULL"} {
    set up [$driver getInst]
    if {[string match clkbuf_tap_* [$up getName]]} { set inside_tap 1; break }
    set input [$up findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
  }
  if {$inside_tap} continue
  set sinks [branch_sinks $inst]
  if {[llength $sinks] == 0} continue
  set mean [mean_latency $sinks]
  set stages [expr {int(($target - $mean) / $stage + 0.5)}]
  if {$stages <= 0} continue
  puts [format "Early branch %s: %d sinks at %.3f ns, adding %d" [$inst getName] [llength $sinks] $mean $stages]
  lassign [$inst getLocation] x y
  set pin_name "[$inst getName]/[[$entry getMTerm] getName]"
  for {set i 1} {$i <= $stages} {incr i} {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin_name] \
      -location [list [expr {$x / double($dbu) - 6.0 * $i}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_trim_$trim_index -net_name clk_trim_$trim_index
    incr trim_index
  }
}
estimate_parasitics -placement
puts [format "Register mean %.3f ns" [mean_latency $register_pins]]
detailed_placement

# Port budgets follow the tree's mean arrival, so the constraints are read
# again now that the tree is built.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Setup and hold repair at both corners
# The SRAMs' registered inputs need 0.85 to 1.1 ns of hold at the slow corner
# and 0.35 to 0.48 ns at the fast one, which delay cells in the pin rows give.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 200
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 15
detailed_placement
check_placement -verbose
global_connect
require_supplies

save_stage 4_cts

# Reports
estimate_parasitics -placement
report_clock_latency -clocks clk_sample
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -scenes slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 3
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3
report_design_area
