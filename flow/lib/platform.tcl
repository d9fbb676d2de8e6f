# IHP SG13G2 libraries, corners and layer settings for OpenROAD sessions

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $flow_threads

# Corners
# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C, and
# the two are paired as one fast corner. The SRAM views come from the kit:
# the platform's copies give A_DOUT a max_capacitance of 6.4e-14 pF, which
# stops the resizer (RSZ-0169).
set corner_libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]

proc read_libraries {macros} {
  global platform_dir sram_dir corner_libs
  define_corners {*}[dict keys $corner_libs]
  dict for {corner names} $corner_libs {
    lassign $names cells macro_suffix
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    foreach macro $macros {
      read_liberty -corner $corner $sram_dir/lib/${macro}_$macro_suffix.lib
    }
  }
}

proc read_physical {macros} {
  global platform_dir
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Layer RC of the placement, clock-tree and global-route estimates
# scripts/layer_rc_fit.py fitted these to OpenRCX on the routed database of
# the second whole run (commit 0559632, 5_route.odb with the SPEF that
# eco.tcl extracts from it): least squares of each signal net's extracted
# capacitance and resistance on its routed length by layer and its vias.
# Units are kohm and pF per um and kohm per via. The platform's own values
# had resistance up to 5.8 times too high, vias ten times too low and Metal5
# capacitance at less than half, and read long nets a quarter light.
# Nothing routes on Metal1 or the top metals, so they get no value.
proc set_layer_parasitics {} {
  # Metal2 to Metal5, fitted at the rules' nominal corner
  set_layer_rc -layer Metal2 -resistance 4.3845e-04 -capacitance 1.4573e-04
  set_layer_rc -layer Metal3 -resistance 4.4043e-04 -capacitance 1.5855e-04
  set_layer_rc -layer Metal4 -resistance 4.3776e-04 -capacitance 1.7726e-04
  set_layer_rc -layer Metal5 -resistance 4.3995e-04 -capacitance 1.9151e-04

  # Via1 to Via4, fitted (single cuts, 20 ohm in the technology LEF)
  set_layer_rc -via Via1 -resistance 2.0084e-02
  set_layer_rc -via Via2 -resistance 2.0066e-02
  set_layer_rc -via Via3 -resistance 2.0037e-02
  set_layer_rc -via Via4 -resistance 2.0113e-02

  # Placement: the fitted layers weighted by their share of routed wire
  set_wire_rc -signal -resistance 4.3929e-04 -capacitance 1.6843e-04
  set_wire_rc -clock -resistance 4.3954e-04 -capacitance 1.5905e-04
}

# Signal layers
proc set_signal_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Tracks on the cells' own grid
# The platform's track file misses the site grid on Metal1 to Metal5, which
# slows detailed routing, so those layers get 0.48 um in x and 0.42 um in y.
proc make_signal_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Constraints
# The flow reads the functional SDC with the scan controls free.
proc read_flow_constraints {} {
  set ::flow_scan_free 1
  read_sdc $::env(FLOW_SDC)
}

proc load_stage {database} {
  global block_macros
  read_db $database
  read_libraries $block_macros
  set_layer_parasitics
  read_flow_constraints
}

proc save_stage {name} {
  write_db $::env(FLOW_OUT)/$name.odb
}

# Rebuffer chains
# repair_timing can string dozens of rebuffer cells in series on one net and
# then give up on that path. Every rebuffer cell driven by another one is
# taken out again. remove_buffers strips every buffer when given no names, so
# it runs only with a list.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName]
        break
      }
    }
  }
  puts "Rebuffer cells in chains: [llength $chained]"
  if {[llength $chained]} { remove_buffers {*}$chained }
}

# Output of a report command as a string
proc capture {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}
