# zoom_channelizer: release 1.1, FIFO_LEVEL and FIFO_PEAK in STATUS, as an
# ECO on release 1.0's routed database
#
# The functional change follows the patched RTL (eco/release_1_1.patch). No
# start cell is moved, removed or resized. The new cells go to free sites
# next to the logic they join, and only the nets that they touch are routed
# again. Phases, chosen by FLOW_PHASE:
#   cells   adds and connects the cells of the plan to 5_4_eco.odb, places
#           them, routes the touched nets globally: 6_1_eco_placed.odb;
#           scripts/eco_clear_pin_access.py then moves a new cell whose pins
#           the held wiring leaves no way to: 6_1_eco_cells.odb
#   route   after the touched nets were routed in a held copy and spliced
#           back (eco/eco.mk: scripts/eco_hold_nets.py,
#           eco_release_1_1_scratch.tcl, scripts/eco_splice_wires.py):
#           antenna check and filler: 6_2_eco_route.odb
#   final   after release 1.0's fill was copied where the new wiring
#           leaves it room (scripts/eco_keep_fill.py): 6_final.odb and
#           6_final.def
# eco_release_1_1_check.tcl reports on the routed result.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]

set phase $::env(FLOW_PHASE)
set out $::env(FLOW_OUT)
set release_1_0 $::env(ECO_START)

# Queries
proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {point} {
  return [format "%.2f,%.2f" [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
}

# Nets below a root through buffers only, so that every one carries the
# root's polarity
proc buffered_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
      lappend queue [net_of [$iterm getInst] X]
    }
  }
  return $found
}

# Nearest net with room under the fanout limit among those that drive pin
# on some cell
set fanout_limit 8
proc nearest_with_room {nets pin point} {
  global fanout_limit
  set best ""
  set best_distance 0
  foreach net $nets {
    if {[load_count $net] >= $fanout_limit} continue
    set serves 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin} { set serves 1 }
    }
    if {!$serves} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set d [distance [centre $driver] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} { error "no net with room drives a $pin pin" }
  return $best
}

# Edits
set touched_nets {}
proc touch {net} {
  global touched_nets
  if {$net ni $touched_nets} { lappend touched_nets $net }
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} { error "name $name is taken" }
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

# A new cell at a point, with its pins on the given nets
set new_cells {}
proc add_cell {name master point pins} {
  global new_cells
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} { error "name $name is taken" }
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $block $lib_master $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$master has no pin $pin" }
    $iterm connect $net
    touch $net
  }
  odb::dbBoolProperty_create $inst eco_added 1
  lappend new_cells $inst
  return $inst
}

proc offset {point dx dy} {
  return [list [expr {[lindex $point 0] + round($dx * 1000)}] [expr {[lindex $point 1] + round($dy * 1000)}]]
}

proc report_plan {} {
  global new_cells touched_nets
  set counts {}
  foreach inst $new_cells { dict incr counts [[$inst getMaster] getName] }
  puts "ECO plan: [llength $new_cells] cells added ($counts), [llength $touched_nets] nets touched"
  foreach inst $new_cells { puts "  [$inst getName] [[$inst getMaster] getName] at [um [centre $inst]]" }
}

# Cells phase
if {$phase eq "cells"} {
  load_stage $release_1_0
  set ::clock_tree_built 1
  set_signal_layers
  set block [ord::get_db_block]

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
  }

  # Global routing follows every edit from here on. A net made before the
  # incremental start gets no guide unless one of its cells moves later.
  remove_fillers
  global_route -start_incremental

  # Occupancy of the output FIFO
  # Bit 0 of the thermometer code is out_valid's register. Each register's
  # D net is the occupancy after the clock (occupied_next in the RTL).
  set occupancy_flops [list {out_valid$_DFF_PN0_} {u_output_fifo.occupied\[1\]$_DFF_PN0_} \
    {u_output_fifo.occupied\[2\]$_DFF_PN0_} {u_output_fifo.occupied\[3\]$_DFF_PN0_}]
  set occupied {}
  set occupied_next {}
  foreach name $occupancy_flops {
    set inst [inst_of $name]
    lappend occupied [net_of $inst Q]
    lappend occupied_next [net_of $inst D]
  }
  set fifo_point [centre [inst_of [lindex $occupancy_flops 3]]]

  # CLEAR_STATUS
  # The sticky overflow flag loads the overflow event alone while the clear
  # is high. Its next-state gate (o21ai) takes the clear on A2, from a NOR3
  # through buffers. An OR3 of the same three inputs is its complement.
  set sticky_next [driver_of [net_of [inst_of {u_sample_control.sticky_overflow$_DFF_PN0_}] D]]
  if {[[$sticky_next getMaster] getName] ne "sg13g2_o21ai_1"} { error "sticky overflow's next state is not an o21ai" }
  set clear_gate [driver_of [net_of $sticky_next A2]]
  while {[string match sg13g2_buf_* [[$clear_gate getMaster] getName]]} {
    set clear_gate [driver_of [net_of $clear_gate A]]
  }
  if {![string match sg13g2_nor3_* [[$clear_gate getMaster] getName]]} { error "the clear comes from [[$clear_gate getMaster] getName], not a NOR3" }
  set clear_inputs [list [net_of $clear_gate A] [net_of $clear_gate B] [net_of $clear_gate C]]
  puts "ECO plan: CLEAR_STATUS is [[net_of $clear_gate Y] getName] from [$clear_gate getName]"

  # STATUS read
  # The read data register loads its new word through the old D net in the
  # cycle of a non-schedule access. STATUS bits 15 to 10 read 0 in release
  # 1.0, so each new field bit is ORed into its bit's next state with the
  # decode of a STATUS access (offset 0x003 of the sample side).
  set address {}
  lappend address [net_of [inst_of {u_sample_control.upper_word$_DFF_P_}] Q]
  foreach bit {1 2 3 4 5 6 7 8} {
    lappend address [net_of [inst_of "access_address\\\[$bit\\\]\$_DFF_P_"] Q]
  }
  lappend address [net_of [inst_of {u_sample_control.schedule_access$_DFF_P_}] Q]
  set access_valid [net_of [inst_of {access_valid$_DFF_PN0_}] Q]
  set read_flops {}
  foreach bit {10 11 12 13 14 15} {
    lappend read_flops [inst_of "access_rdata\\\[$bit\\\]\$_DFFE_PP_"]
  }
  set address_point [centre [inst_of {access_valid$_DFF_PN0_}]]

  # Complement of the clear, driven east to the peak registers
  set clear_point [centre $clear_gate]
  set not_clear [new_net eco_not_clear_status]
  add_cell eco_not_clear_status_gate sg13g2_or3_2 [offset $clear_point 3 0] \
    [list A [lindex $clear_inputs 0] B [lindex $clear_inputs 1] C [lindex $clear_inputs 2] X $not_clear]

  # Peak registers
  # Named as synthesis names them, so that equivalence pairs them by name:
  # peak_occupied[3] is the register behind fifo_peak[2].
  set peak_names [list {u_output_fifo.peak_occupied\[0\]} {u_output_fifo.peak_occupied\[1\]} \
    {u_output_fifo.peak_occupied\[2\]} {fifo_peak\[2\]}]
  set peak {}
  set peak_next {}
  foreach index {0 1 2 3} {
    lappend peak [new_net [lindex $peak_names $index]]
    lappend peak_next [new_net "eco_peak_next\\\[$index\\\]"]
  }

  # Candidates for the clock, reset and scan enable of the peak registers:
  # the leaves of the clk_sample tree (below its port through buffers, so no
  # gated branch), the sample reset tree below the occupancy registers' root,
  # and the scan enable tree.
  set clock_leaves [buffered_nets [[$block findBTerm clk_sample] getNet]]
  set reset_root [net_of [inst_of [lindex $occupancy_flops 3]] RESET_B]
  while {[string match sg13g2_buf_* [[[driver_of $reset_root] getMaster] getName]]} {
    set reset_root [net_of [driver_of $reset_root] A]
  }
  set reset_nets [buffered_nets $reset_root]
  set scan_enable_nets [buffered_nets [[$block findBTerm scan_enable] getNet]]

  # The peak registers join occupied[3]'s chain after it
  set chain_from [lindex $occupied 3]
  set chain_next ""
  foreach iterm [$chain_from getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      if {$chain_next ne ""} { error "[$chain_from getName] feeds two scan inputs" }
      set chain_next $iterm
    }
  }
  if {$chain_next eq ""} { error "occupied\[3\] is the end of its chain" }

  set peak_flops {}
  foreach index {0 1 2 3} {
    set point [offset $fifo_point [expr {-12.0 + 8.0 * $index}] -8]
    set flop_name "[lindex $peak_names $index]\$_DFF_PN0_"
    lappend peak_flops [add_cell $flop_name sg13g2_sdfrbpq_1 $point \
      [list D [lindex $peak_next $index] Q [lindex $peak $index]]]

    # Next state: the level after the clock, or above it the peak, unless cleared
    add_cell "eco_peak_next_${index}_gate" sg13g2_a21o_1 [offset $point 0 4] \
      [list A1 [lindex $peak $index] A2 $not_clear B1 [lindex $occupied_next $index] X [lindex $peak_next $index]]
  }

  # Counts of a thermometer code, driven west to the read data register
  # bit 0: code[0] & ~code[1] | code[2] & ~code[3]; bit 1: code[1] & ~code[3];
  # bit 2: code[3]
  proc add_count {name code point} {
    set low [new_net "eco_${name}_0_low"]
    set high [new_net "eco_${name}_0_high"]
    set count [list [new_net "eco_${name}_0"] [new_net "eco_${name}_1"] [new_net "eco_${name}_2"]]
    add_cell "eco_${name}_0_low_gate" sg13g2_nor2b_1 $point [list A [lindex $code 1] B_N [lindex $code 0] Y $low]
    add_cell "eco_${name}_0_high_gate" sg13g2_nor2b_1 [offset $point 4 0] [list A [lindex $code 3] B_N [lindex $code 2] Y $high]
    add_cell "eco_${name}_0_gate" sg13g2_or2_2 [offset $point 8 0] [list A $low B $high X [lindex $count 0]]
    add_cell "eco_${name}_1_gate" sg13g2_nor2b_2 [offset $point 12 0] [list A [lindex $code 3] B_N [lindex $code 1] Y [lindex $count 1]]
    add_cell "eco_${name}_2_gate" sg13g2_buf_2 [offset $point 16 0] [list A [lindex $code 3] X [lindex $count 2]]
    return $count
  }
  set fields [concat [add_count fifo_level $occupied [offset $fifo_point -12 8]] \
    [add_count fifo_peak $peak [offset $fifo_point -12 12]]]

  # Decode of a STATUS access: valid, address bits 9 to 2 low, 1 and 0 high
  set upper [new_net eco_status_read_upper]
  set lower [new_net eco_status_read_lower]
  set select [new_net eco_status_read_select]
  set status_read [new_net eco_status_read]
  add_cell eco_status_read_upper_gate sg13g2_nor4_1 $address_point \
    [list A [lindex $address 9] B [lindex $address 8] C [lindex $address 7] D [lindex $address 6] Y $upper]
  add_cell eco_status_read_lower_gate sg13g2_nor4_1 [offset $address_point 4 0] \
    [list A [lindex $address 5] B [lindex $address 4] C [lindex $address 3] D [lindex $address 2] Y $lower]
  add_cell eco_status_read_select_gate sg13g2_and3_1 [offset $address_point 8 0] \
    [list A [lindex $address 1] B [lindex $address 0] C $access_valid X $select]
  add_cell eco_status_read_gate sg13g2_and3_2 [offset $address_point 12 0] \
    [list A $upper B $lower C $select X $status_read]

  # STATUS bits 15 to 10 into the read data register
  foreach bit {10 11 12 13 14 15} flop $read_flops field $fields {
    set d_pin [$flop findITerm D]
    set old_next [$d_pin getNet]
    set new_next [new_net "eco_read_next\\\[$bit\\\]"]
    touch $old_next
    $d_pin disconnect
    $d_pin connect $new_next
    add_cell "eco_read_next_${bit}_gate" sg13g2_a21o_1 [offset [centre $flop] 0 4] \
      [list A1 $status_read A2 $field B1 $old_next X $new_next]
  }

  report_plan

  # Placement
  # Only the new cells move: every start cell is locked around the legalizer.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Clock, reset, scan enable and scan order of the placed peak registers
  # Each register takes the net with room under the fanout limit whose
  # driver is nearest, and the chain visits them nearest first from
  # occupied[3].
  set scan_data $chain_from
  set scan_point [centre [inst_of [lindex $occupancy_flops 3]]]
  set waiting $peak_flops
  while {[llength $waiting]} {
    set next [lindex $waiting 0]
    foreach flop $waiting {
      if {[distance [centre $flop] $scan_point] < [distance [centre $next] $scan_point]} { set next $flop }
    }
    set waiting [lsearch -all -inline -not -exact $waiting $next]
    set point [centre $next]
    set clock [nearest_with_room $clock_leaves CLK $point]
    set reset [nearest_with_room $reset_nets RESET_B $point]
    set scan_enable [nearest_with_room $scan_enable_nets SCE $point]
    foreach {pin net} [list CLK $clock RESET_B $reset SCE $scan_enable SCD $scan_data] {
      [$next findITerm $pin] connect $net
      touch $net
    }
    puts "ECO plan: [$next getName] at [um $point]: clock [$clock getName] (driver at [um [centre [driver_of $clock]]]),\
      reset [$reset getName], scan enable [$scan_enable getName], scan in [$scan_data getName]"
    set scan_data [net_of $next Q]
    set scan_point $point
  }
  touch [$chain_next getNet]
  $chain_next disconnect
  $chain_next connect $scan_data
  touch $scan_data
  puts "ECO plan: the chain goes on at [[$chain_next getInst] getName]"
  global_route -end_incremental
  check_placement

  # Every start cell where it was
  set moved 0
  foreach inst $locked {
    if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 1]} { incr moved }
  }
  if {$moved} { error "$moved start cells moved" }
  foreach inst $new_cells { puts "ECO placed: [$inst getName] at [um [centre $inst]] [$inst getOrient]" }

  # Wires of every touched net go, so that detailed routing takes them anew
  set unguided {}
  foreach net $touched_nets {
    if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
  }
  if {[llength $unguided]} { error "touched nets without a global route: $unguided" }
  set cleared 0
  foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    odb::dbBoolProperty_create $net eco_touched 1
  }
  puts "ECO: wires removed from $cleared of [llength $touched_nets] touched nets"
  global_connect
  require_supplies placed
  save_stage 6_1_eco_placed
  exit
}

proc touched_nets_of_database {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} { lappend nets $net }
  }
  return $nets
}

# Route phase
# The touched nets' wiring comes from the held copy, in which the routers
# could route nothing else (6_2_eco_spliced.odb). The antenna rule is checked
# again on the whole database, and filler goes back.
if {$phase eq "route"} {
  load_stage $out/6_2_eco_spliced.odb
  set ::clock_tree_built 1
  set_signal_layers
  puts "ECO: [llength [touched_nets_of_database]] touched nets routed"
  if {[check_antennas]} { error "antenna violations in the spliced database" }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  require_supplies
  save_stage 6_2_eco_route
  exit
}

# Final phase
# Release 1.0's metal fill is kept wherever the new cells and wires leave
# it room (scripts/eco_keep_fill.py: 6_2_eco_filled.odb), so fill changes
# only beside the new wiring and nowhere is laid anew.
if {$phase eq "final"} {
  read_db $out/6_2_eco_filled.odb
  global_connect
  save_stage 6_final
  write_def $out/6_final.def
  exit
}

error "unknown FLOW_PHASE $phase"
