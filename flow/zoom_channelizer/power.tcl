# zoom_channelizer: power grid and supply taps

# Sizing
# Load: 100 mW assumed until the workload is measured, 83 mA a rail at 1.2 V,
# 104 mA at 1.25 times that. Six taps a rail carry 17 mA each at 1.25x.
# Drop budget: 1.6% of 1.2 V is 19 mV a rail at the workload's own power.
#
# TopMetal1 (vertical) and TopMetal2 (horizontal) straps are 10 um wide at a
# 74 um pitch for each net: 0.155 and 0.107 ohm a square as sheets. A tap feeds
# a quarter-edge cell of about 740 x 700 um with 14 mA. Spreading from a
# 10 um tap into that sheet costs about 2 mV, the run along TopMetal1 to the
# middle of the core about 1 mV, rails under 0.3 mV, so about 3.5 mV (0.3%)
# against 19 mV. That estimate leaves out the via stacks and the macro grids,
# so the drop analysis at the measured power decides. The pitch is not closed
# further without it because every
# TopMetal1 crossing of a Metal1 rail drops a via stack through Metal2 to
# Metal5. The straps also keep TopMetal1 and TopMetal2 at 27%, above their
# 25% minimum density, without fill.
#
# Current density at 1.25x, against 70% of the technology's DC limit: the
# TopMetal2 ring beside a tap carries 8.5 mA each way on 8 um (1.06 mA/um
# against 11.2), a TopMetal1 strap at most one tap's 17 mA (1.7 mA/um against
# 10.5). A rail's via stack carries about 0.015 mA, so four cuts across
# (0.4 mA a cut, 0.28 allowed) are plenty and leave the Metal2 to Metal5
# tracks under the strap free.
#
# Macros: their VDD!, VDDARRAY! and VSS! pins are Metal4 stripes about
# 11 um apart, which the stock grid never reaches. Metal5 straps 2 um wide
# cross them. Over the history SRAMs (one access every cycle, a few mA each)
# the pitch is 12 um, five pairs on 64 um. Over the context and schedule
# SRAMs (eight accesses a slot) it is 36 um, three pairs on 119 um, because
# Metal5 also carries the buses that cross the macros. Offsets put a VDD
# strap across both the VDD! and the VDDARRAY! stripes in R0 and in MX.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE
# Ring: the specification's supply taps put each rail's ring centre line
# 13 um from the other's (7.74 and 20.74 um from the south die edge, 7.74 and
# 20.74 um below the north one). The kit's rule TM2.bR wants 5 um beside a
# TopMetal2 line wider than 5 um over a run of more than 50 um, so the rings
# are 8 um wide with 5 um between them; the core offset of 5.5 um keeps the
# centre lines on the taps.
set ring_width 8.0
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings 5.0 -core_offsets 5.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 74.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 74.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grids
define_pdn_grid -name history_sram -voltage_domains CORE -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist
add_pdn_stripe -grid history_sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid history_sram -layers {Metal4 Metal5}
add_pdn_connect -grid history_sram -layers {Metal5 TopMetal1}

define_pdn_grid -name context_sram -voltage_domains CORE -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist
add_pdn_stripe -grid context_sram -layer Metal5 -width 2.0 -pitch 36.0 -offset 11.0
add_pdn_connect -grid context_sram -layers {Metal4 Metal5}
add_pdn_connect -grid context_sram -layers {Metal5 TopMetal1}

pdngen

# Supply taps
# Each rail gets three TopMetal2 pins on its north ring segment and three on
# its south one, at a sixth, a half and five sixths of the block's width.
# Each pin is a square of the ring's width.
set tap_width $ring_width
proc ring_segment {net side} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set die_width [[$block getDieArea] dx]
  set best {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia] || [$box getDX] < 0.9 * $die_width} continue
      set y [$box yMin]
      if {$best eq "" || ($side eq "north" && $y > [$best yMin]) || ($side eq "south" && $y < [$best yMin])} {
        set best $box
      }
    }
  }
  if {$best eq ""} { error "no TopMetal2 ring segment of $net on the $side side" }
  return $best
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [[$block getDieArea] dx]
set half_tap [expr {round($tap_width * $dbu / 2)}]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  $supply setSpecial
  set bterm [odb::dbBTerm_create $supply $net]
  $bterm setIoType INOUT
  $bterm setSigType [$supply getSigType]
  foreach side {north south} {
    set segment [ring_segment $net $side]
    foreach fraction {1 3 5} {
      set x [expr {round($die_width * $fraction / 6.0 / 10) * 10}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$segment getTechLayer] [expr {$x - $half_tap}] [$segment yMin] [expr {$x + $half_tap}] [$segment yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

require_supplies floorplan
