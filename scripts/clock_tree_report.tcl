# Clock tree insertion delay, skew and macro lead at the slow corner
# Usage: CLOCK_ODB=4_cts.odb [CLOCK_SPEF=6_final.spef] openroad -exit scripts/clock_tree_report.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : ""}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$root/constraints/func.sdc"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads

set insertion_limit 3.0
set skew_limit 0.6
set lead_limit 0.2
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_clock_pins {A_CLK A_BIST_CLK}

proc give_up {message} {
  puts "FAIL: $message"
  puts "clock_tree_report: cannot measure"
  exit 1
}

foreach {what file} [list database $database SDC $sdc] {
  if {$file eq "" || ![file exists $file]} { give_up "no $what file '$file'" }
}
if {$spef ne "" && ![file exists $spef]} { give_up "no SPEF file '$spef'" }

# Slow corner only
read_db $database
define_corners slow
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Clocks, port drivers and case analysis from the functional constraints.
# The tree's latency is judged without the OCV derates, which sign-off
# applies to setup and hold instead.
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"

  # A clock net missing from the SPEF would be timed as a bare pin
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {[get_property $pin is_clock]} { lappend bare $name }
    } elseif {[get_ports -quiet $name] eq "" || $name in $clock_ports} {
      lappend bare $name
    }
  }
  if {[llength $bare]} { give_up "[llength $bare] clock drivers without parasitics in $spef, such as [lrange $bare 0 2]" }
} else {
  source $root/flow/lib/platform.tcl
  set_layer_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate (project layer RC)"
}

set block [ord::get_db_block]
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} { incr clock_buffers }
}
if {$clock_buffers == 0} { give_up "no clock buffers in $database: the tree is not built" }

# Active edge of each clock pin, from its cell's Liberty arcs
# A pin without arcs of its own (the SRAM's A_BIST_CLK) takes the edge of the
# other clock pins of the same cell.
proc active_edge {pin} {
  global cell_edges
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set cell_name [get_name $cell]
  if {![info exists cell_edges($cell_name)]} {
    set cell_edges($cell_name) {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] ni {"Reg Clk to Q" "Latch En to Q" setup}} continue
      foreach arc [$arc_set timing_arcs] {
        dict set cell_edges($cell_name) [[$arc_set from] name] [$arc from_edge_name]
      }
    }
  }
  set name [get_property $pin lib_pin_name]
  if {[dict exists $cell_edges($cell_name) $name]} { return [dict get $cell_edges($cell_name) $name] }
  set edges [lsort -unique [dict values $cell_edges($cell_name)]]
  if {[llength $edges] == 1} { return $edges }
  return ""
}

# Latency of one sink, in ns from the clock's edge at the port
proc latency_of {pin clock} {
  set edge [active_edge $pin]
  if {$edge eq ""} { return "" }
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
  set edge_time [expr {[[sta::find_clock $clock] time $edge] * 1e9}]
  return [expr {$arrival - $edge_time}]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
  return $names
}

proc statistics {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [list [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}]]
}

# Sinks: register clock pins and every SRAM clock pin
set failures 0
set registers {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
  set clocks [clock_names $pin]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
  } else {
    foreach clock $clocks { dict lappend registers $clock $pin }
  }
}
if {[llength $unclocked]} {
  puts "FAIL: [llength $unclocked] register clock pins reached by no clock, such as [lrange $unclocked 0 2]"
  incr failures
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach name $macro_clock_pins {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {$pin eq ""} { give_up "[$inst getName] has no pin $name" }
    lappend macro_pins $pin
  }
}
if {[llength $macro_pins] != 2 * 11} {
  puts "FAIL: [llength $macro_pins] SRAM clock pins found, 22 expected"
  incr failures
}

# Registers behind clock gates, traced through the tree's buffers
set gated 0
set gates 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  incr gates
  set pending [list [$output getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set output [$load findITerm X]
      if {[string match {sg13g2_buf_*} [[$load getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr gated
      }
    }
  }
}

puts "clock_tree_report: $database"
puts "corner slow_1p08V_125C, parasitics from $parasitics, propagated clocks, no derates"
puts [format "%d clock buffers, %d clock gates driving %d registers" $clock_buffers $gates $gated]

# clk_sample, judged
if {![dict exists $registers clk_sample]} { give_up "no register is clocked by clk_sample" }
set register_latency {}
set missing {}
foreach pin [dict get $registers clk_sample] {
  set latency [latency_of $pin clk_sample]
  if {$latency eq ""} { lappend missing [get_full_name $pin]; continue }
  lappend register_latency [list $latency [get_full_name $pin]]
}
set macro_latency {}
foreach pin $macro_pins {
  if {"clk_sample" ni [clock_names $pin]} { lappend missing [get_full_name $pin]; continue }
  set latency [latency_of $pin clk_sample]
  if {$latency eq ""} { lappend missing [get_full_name $pin]; continue }
  lappend macro_latency [list $latency [get_full_name $pin]]
}
if {[llength $missing]} {
  puts "FAIL: no clk_sample latency at [llength $missing] sinks, such as [lrange $missing 0 2]"
  incr failures
}
if {[llength $register_latency] == 0 || [llength $macro_latency] == 0} { give_up "no clk_sample latency measured" }

set all_latency [concat $register_latency $macro_latency]
lassign [statistics [lmap entry $all_latency {lindex $entry 0}]] latest earliest mean
lassign [statistics [lmap entry $register_latency {lindex $entry 0}]] register_latest register_earliest register_mean
lassign [statistics [lmap entry $macro_latency {lindex $entry 0}]] macro_latest macro_earliest macro_mean
set latest_pin [lindex [lsort -real -index 0 -decreasing $all_latency] 0 1]
set earliest_pin [lindex [lsort -real -index 0 $all_latency] 0 1]
set skew [expr {$latest - $earliest}]
set lead [expr {$register_mean - $macro_earliest}]

puts ""
puts "clk_sample sinks: [llength $register_latency] registers, [llength $macro_latency] SRAM clock pins"
puts [format "%-28s %8s %8s %8s" "insertion delay (ns)" max min mean]
puts [format "%-28s %8.3f %8.3f %8.3f" "every sink" $latest $earliest $mean]
puts [format "%-28s %8.3f %8.3f %8.3f" "registers" $register_latest $register_earliest $register_mean]
puts [format "%-28s %8.3f %8.3f %8.3f" "SRAM clock pins" $macro_latest $macro_earliest $macro_mean]
puts "latest sink $latest_pin, earliest sink $earliest_pin"
puts ""
puts [format "%-34s %8s %8s" "SRAM clock pin" "ns" "lead"]
foreach entry [lsort -index 1 $macro_latency] {
  lassign $entry latency name
  puts [format "%-34s %8.3f %8.3f" $name $latency [expr {$register_mean - $latency}]]
}
puts ""

proc judge {what value limit} {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr ::failures }
  puts [format "%-44s %8.3f ns  limit %.3f ns  %s" $what $value $limit $verdict]
}
judge "clk_sample insertion delay, max" $latest $insertion_limit
judge "clk_sample skew over every sink" $skew $skew_limit
judge "SRAM clock lead on the register mean" $lead $lead_limit

# clk_fabric, for information
if {[dict exists $registers clk_fabric]} {
  set fabric_latency {}
  foreach pin [dict get $registers clk_fabric] {
    set latency [latency_of $pin clk_fabric]
    if {$latency ne ""} { lappend fabric_latency $latency }
  }
  if {[llength $fabric_latency]} {
    lassign [statistics $fabric_latency] fabric_latest fabric_earliest fabric_mean
    puts [format "clk_fabric (not judged): %d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f" \
      [llength $fabric_latency] $fabric_earliest $fabric_latest $fabric_mean [expr {$fabric_latest - $fabric_earliest}]]
  }
}

if {$failures} {
  puts "clock_tree_report: FAIL ($failures)"
  exit 1
}
puts "clock_tree_report: PASS"
