# Read-back of the hand-off views in a fresh session
# Usage: VIEWS_TECH_LEF=tech.lef VIEWS_LEF=block.lef VIEWS_LIBS="slow.lib typ.lib fast.lib" openroad -exit scripts/read_views.tcl
#        VIEWS_LIBS="slow.lib typ.lib fast.lib" sta -exit scripts/read_views.tcl

proc give_up {message} {
  puts "read_views: FAIL $message"
  exit 1
}

set libraries $::env(VIEWS_LIBS)
set corners [lmap library $libraries { lindex [regexp -inline {_([a-z]+)\.lib$} $library] 1 }]
if {"" in $corners} { give_up "every Liberty file must end in _CORNER.lib: $libraries" }
set block_name zoom_channelizer
set probe_ports {ddc_valid ddc_pol out_valid out_ready ahb_hsel ahb_hwrite ahb_hreadyout}

# Abstract, in OpenROAD only
if {[info commands read_lef] ne ""} {
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $::env(VIEWS_LEF)
  set master [[ord::get_db] findMaster $block_name]
  if {$master eq "NULL"} { give_up "no macro $block_name in $::env(VIEWS_LEF)" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts "read_views: abstract $block_name [$master getType], [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

  set edge_counts {}
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {!$supply} { lappend signal_pins $name }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
        if {$supply} {
          lappend supply_shapes($name) "$layer ([join $rect {, }])"
          continue
        }
        if {[$box xMin] == 0} {
          set edge west
        } elseif {[$box xMax] == $width} {
          set edge east
        } elseif {[$box yMin] == 0} {
          set edge south
        } elseif {[$box yMax] == $height} {
          set edge north
        } else {
          give_up "pin $name is not on an edge"
        }
        dict incr edge_counts "$edge $layer"
      }
    }
  }
  puts "read_views: signal pins [llength $signal_pins]"
  foreach key [lsort [dict keys $edge_counts]] { puts "read_views: pins $key [dict get $edge_counts $key]" }
  foreach net [lsort [array names supply_shapes]] {
    set mterm [$master findMTerm $net]
    puts "read_views: supply $net [$mterm getSigType], [llength $supply_shapes($net)] shapes"
    foreach shape $supply_shapes($net) { puts "read_views:   $shape" }
  }
  set obstructions {}
  foreach box [$master getObstructions] { dict incr obstructions [[$box getTechLayer] getName] }
  foreach layer [lsort [dict keys $obstructions]] { puts "read_views: obstructions $layer [dict get $obstructions $layer]" }

  # Every signal pin of the abstract must be a port of each Liberty cell
  foreach library $libraries corner $corners {
    read_liberty $library
    set ports [lmap port [get_lib_pins ${block_name}_$corner/$block_name/*] { $port name }]
    set missing [lmap name $signal_pins { if {$name in $ports} continue; set name }]
    if {[llength $missing]} { give_up "$library lacks [llength $missing] pins of the abstract: [lrange $missing 0 9]" }
    puts "read_views: $library has every signal pin of the abstract"
  }
  exit
}

# Timing arcs, in OpenSTA
# A one-instance netlist links the model, so that report_edges gives each
# arc's value at every corner.
define_corners {*}$corners
foreach library $libraries corner $corners { read_liberty -corner $corner $library }
set cell [get_lib_cells -quiet ${block_name}_[lindex $corners 0]/$block_name]
if {$cell eq ""} { give_up "no cell $block_name in [lindex $libraries 0]" }

set arc_counts {}
foreach arc_set [$cell timing_arc_sets] { dict incr arc_counts [$arc_set role] }
dict for {role count} $arc_counts { puts "read_views: arc sets, $role: $count" }

set netlist [file tempfile netlist_path .v]
set wired [concat clk_sample clk_fabric $probe_ports]
set outputs {out_valid ahb_hreadyout}
set inputs [lmap port $wired { if {$port in $outputs} continue; set port }]
puts $netlist "module views_top ([join $wired {, }]);"
puts $netlist "  input [join $inputs {, }];"
puts $netlist "  output [join $outputs {, }];"
puts $netlist "  $block_name u_block ([join [lmap port $wired { string cat .$port ( $port ) }] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $netlist_path
file delete $netlist_path
link_design views_top

puts "read_views: arc values in ns, min:max at [join $corners {, }]"
foreach port [concat clk_sample $probe_ports] {
  set found 0
  foreach clock {clk_sample clk_fabric} {
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from eq "NULL" || [$from name] ne $clock || [[$arc_set to] name] ne $port} continue
      set found 1
      sta::redirect_string_begin
      report_edges -from u_block/$clock -to u_block/$port
      foreach line [split [string trim [sta::redirect_string_end]] \n] {
        puts "read_views: $line"
      }
      break
    }
  }
  if {$port eq "clk_sample"} {
    foreach arc_set [$cell timing_arc_sets] {
      if {[[$arc_set to] name] eq "clk_sample" && [string match "*clock tree path" [$arc_set role]]} { set found 1 }
    }
  }
  if {!$found} { give_up "no arc at $port" }
}

# Insertion delay of clk_sample, from the clock tree path arcs
# report_clock_latency gives the first corner's alone with several loaded.
create_clock -name clk_sample -period 7.518 [get_ports clk_sample]
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_clock_latency -include_internal_latency
set report [sta::redirect_string_end]
if {![regexp {rise -> rise.*?internal clock latency\s*\n-+\s*\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $report -> early late]} {
  give_up "no insertion delay of clk_sample in:\n$report"
}
puts "read_views: clk_sample insertion delay at [lindex $corners 0], rise: $early min, $late max"
