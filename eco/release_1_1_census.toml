# Release 1.1: every change of the ECO's final database against release
# 1.0's, as the specification's release 1.1 section lists it ("What the ECO
# changes in the layout"). scripts/db_census.py (make eco-census) counts each
# class and fails on any class whose count differs from this table, and on
# any class not named here that it finds changed. A class not named here
# must count 0.
[count]
# Cells: the 29 of the plan's table, the antenna diodes that the routers'
# antenna round put on the new nets, and the filler cells that give way
# where they go. A filler that keeps its name but not its master or site is
# counted as changed. No logic cell, tap or tie cell is moved or removed.
insts_only_final = 57
"insts_only_final.sg13g2_sdfrbpq_1" = 4
"insts_only_final.sg13g2_a21o_1" = 10
"insts_only_final.sg13g2_nor2b_1" = 4
"insts_only_final.sg13g2_nor2b_2" = 2
"insts_only_final.sg13g2_or2_2" = 2
"insts_only_final.sg13g2_buf_2" = 2
"insts_only_final.sg13g2_nor4_1" = 2
"insts_only_final.sg13g2_and3_1" = 1
"insts_only_final.sg13g2_and3_2" = 1
"insts_only_final.sg13g2_or3_2" = 1
"insts_only_final.sg13g2_antennanp" = 4
"insts_only_final.sg13g2_fill_1" = 7
"insts_only_final.sg13g2_fill_2" = 10
"insts_only_final.sg13g2_fill_4" = 4
"insts_only_final.sg13g2_fill_8" = 3
insts_only_start = 63
"insts_only_start.sg13g2_fill_1" = 14
"insts_only_start.sg13g2_fill_2" = 10
"insts_only_start.sg13g2_fill_4" = 15
"insts_only_start.sg13g2_fill_8" = 24
insts_changed_fillers = 18
insts_changed = 0

# Nets: the 29 new nets and the 37 existing nets that gain or lose a pin,
# each of them routed again, and no other; the ECO's own mark of the nets it
# touched names the same 66
nets_only_final = 29
signal_nets_pins_changed = 37
signal_nets_wire_changed = 37
signal_nets_guides_changed = 37
signal_nets_changed = 37
nets_touched_by_eco = 66
nets_changed_not_touched = 0
nets_touched_not_changed = 0

# Supplies: VDD and VSS take the supply pins of the 57 cells added and give
# up those of the 63 fillers removed; their special wiring is unchanged
supply_nets_pins_changed = 2
"supply_pins_gained_added_cells.VDD" = 57
"supply_pins_gained_added_cells.VSS" = 57
"supply_pins_lost_removed_cells.VDD" = 63
"supply_pins_lost_removed_cells.VSS" = 63
"supply_pins_gained_kept_cells.VDD" = 0
"supply_pins_gained_kept_cells.VSS" = 0
"supply_pins_lost_kept_cells.VDD" = 0
"supply_pins_lost_kept_cells.VSS" = 0
supply_nets_special_wiring_changed = 0

# Metal fill: release 1.0's, less the shapes that lie within the fill rules'
# spacing of the new wiring; none is added
fill_removed = 171
"fill_removed.Metal2" = 10
"fill_removed.Metal3" = 31
"fill_removed.Metal4" = 76
"fill_removed.Metal5" = 54
fill_added = 0
