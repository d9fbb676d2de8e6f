# zoom_channelizer: timing repair on the routed design (ECO)
#
# Two sessions. The first extracts the routed database with the kit's
# OpenRCX rules and writes build/.../5_2_eco_<corner>.spef; it saves no
# database, since extraction drops the detailed router's patches. The second
# reads the routed database and those parasitics, repairs setup and then
# hold at both corners, legalizes only new and resized cells, reroutes the
# nets whose pins changed or moved and writes 5_2_eco.odb.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
source [file join [file dirname [info script]] .. lib route.tcl]
source [file join [file dirname [info script]] .. lib clock_trim.tcl]

set phase [expr {[info exists ::env(FLOW_PHASE)] ? $::env(FLOW_PHASE) : "extract"}]
set spef_base $::env(FLOW_OUT)/5_2_eco

load_stage $::env(FLOW_OUT)/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_signal_layers

if {$phase eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_base.spef

  # Corner SPEFs
  # Sign-off extracts once at the rules' nominal corner and scales every
  # capacitance by 1.12 at the slow corner and 0.88 at the fast one through
  # the SPEF's C_UNIT. Read at nominal, the slow corner came out 0.7 ns
  # better here than at sign-off in the second whole run.
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $spef_base.spef]
    set out [open ${spef_base}_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        puts $out "*C_UNIT $scale PF"
        break
      }
      puts $out $line
    }
    if {[eof $in]} { error "no C_UNIT line in $spef_base.spef" }
    fcopy $in $out
    close $in
    close $out
  }
  exit
}

foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner ${spef_base}_$corner.spef
}
puts "ECO: before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3

# Unchanged cells stay put: only new and resized cells may move.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# Clock branches that the extracted tree shows early take delay buffers
# first, so that setup and hold repair see the trimmed tree.
trim_early_clock_branches 0.15 0.09 1
# Slew and capacitance first: the routed design has weak gates that drive
# nets detoured round the macros (a nand3_1 on 1.8 mm of wire from channel
# E1 to E2, 4.8 ns of slew, in the first routed run), which only buffering
# mends. repair_design buffers them with its own Steiner estimates.
repair_design -slew_margin 10 -cap_margin 10

# Setup by sizing and pin swaps only: rebuffering looks for each net's
# global route, which the routed database doesn't keep (RSZ-0074), and
# mixing placement estimates with the extracted parasitics is refused
# (EST-0104). Hold buffers are placed with the extracted parasitics.
repair_timing -setup -setup_margin 0.02 -max_passes 20 -skip_buffer_removal -sequence "sizeup,swap"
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
puts "ECO: wires removed from $touched nets"
route_with_antenna_rounds $::env(FLOW_OUT)/5_2_eco_drc.rpt 3

# Filler last, as the stock flow places it after routing, so that diodes
# find room. An antenna round has placed filler already, so it is taken out
# first.
remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
require_supplies

save_stage 5_2_eco
puts "ECO: after repair, at the same parasitics for unchanged nets"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
