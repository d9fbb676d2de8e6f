# Clock trim on extracted parasitics

# Latency of a clock pin at its active edge, in ns, or "" where none
proc clock_pin_latency {pin} {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set edge rise
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] eq "Reg Clk to Q" && [[$arc_set from] name] eq [get_property $pin lib_pin_name]} {
      set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      break
    }
  }
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
  return $arrival
}

# Clock input of a tree instance: A of a buffer, CLK of a clock gate
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# The branch trim of the tree stage works on placement parasitics, and the
# routed tree comes out with whole branches up to 0.3 ns before the register
# mean (the west taps) while a few SRAM clock pins lead by more than the
# 0.2 ns allowed. Every sink's latency is summed into each instance of the
# tree above it. The branches nearest the root whose sinks arrive on average
# more than threshold ns early, and whose latest sink stays clear of the
# latest in the design, get a chain of sg13g2_buf_4 in front of them, one per
# step ns of earliness.
proc trim_early_clock_branches {threshold step apply} {
  set block [ord::get_db_block]
  set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

  # Latencies of every clk_sample sink
  set sinks {}
  set register_total 0.0
  set register_count 0
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    if {"clk_sample" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set latency [clock_pin_latency $pin]
    if {$latency eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    lappend sinks [list $iterm $latency]
    set latest [expr {max($latest, $latency)}]
    if {[[[$iterm getInst] getMaster] getName] ni $macros} {
      set register_total [expr {$register_total + $latency}]
      incr register_count
    }
  }
  set mean [expr {$register_total / $register_count}]
  puts [format "Clock trim: %d clk_sample sinks, register mean %.3f ns, latest %.3f ns" [llength $sinks] $mean $latest]

  # Each sink into every tree instance above it; a macro pin is its own branch
  set branches {}
  set parent {}
  foreach entry $sinks {
    lassign $entry iterm latency
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $macros} {
      set key "pin:[$inst getName]/[[$iterm getMTerm] getName]"
      dict lappend branches $key $latency
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} { dict set parent $key [[$driver getInst] getName] }
      set iterm [clock_input $inst]
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set tree_inst [$driver getInst]
      dict lappend branches [$tree_inst getName] $latency
      set input [clock_input $tree_inst]
      if {$input eq "NULL"} break
      set net [$input getNet]
      set upper [$net getFirstOutput]
      if {$upper ne "NULL"} { dict set parent [$tree_inst getName] [[$upper getInst] getName] }
    }
  }

  # Early branches, nearest the root first
  set chosen {}
  dict for {name latencies} $branches {
    set branch_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set branch_latest [tcl::mathfunc::max {*}$latencies]
    set stages [expr {int(($mean - $branch_mean) / $step)}]
    if {$mean - $branch_mean < $threshold || $stages < 1} continue
    while {$stages > 0 && $branch_latest + $stages * $step > $latest - $step / 2} { incr stages -1 }
    if {$stages < 1} continue
    dict set chosen $name [list $stages $branch_mean [llength $latencies]]
  }
  set index 0
  dict for {name entry} $chosen {
    set above $name
    set covered 0
    while {[dict exists $parent $above]} {
      set above [dict get $parent $above]
      if {[dict exists $chosen $above]} { set covered 1; break }
    }
    if {$covered} continue
    lassign $entry stages branch_mean count
    if {[string match pin:* $name]} {
      # Both clock pins of the macro, where they share a net
      set pin [string range $name 4 end]
      set macro [$block findInst [file dirname $pin]]
      set net [[$macro findITerm [file tail $pin]] getNet]
      set load {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $macro} { lappend load "[$macro getName]/[[$iterm getMTerm] getName]" }
      }
    } else {
      set load [list "$name/[[[clock_input [$block findInst $name]] getMTerm] getName]"]
    }
    puts [format "Clock trim: %s, %d sinks at %.3f ns, %d buffers" $load $count $branch_mean $stages]
    for {set stage 0} {$stage < $stages} {incr stage} {
      if {$apply} {
        insert_buffer -load_pins $load -buffer_cell sg13g2_buf_4 \
          -buffer_name clkbuf_trim_late_$index -net_name clk_trim_late_$index
      }
      incr index
    }
  }
  puts "Clock trim: $index buffers"
}
