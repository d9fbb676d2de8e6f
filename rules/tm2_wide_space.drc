# TopMetal2 space beside wide lines: rule TM2.bR of the SG13G2 Layout Rules,
# section 5.25 TopMetal2: 5.00 um between TopMetal2 lines where at least one
# line is wider than 5.0 um and the parallel run is more than 50.0 um; not
# checked within IND regions (Note 1).
#
# Sign-off runs this deck through [decks] own (items own/tm2_wide_space/RULE).
# The kit's deck holds the same rule, but its separation check between
# TopMetal2 and the wide lines drawn on TopMetal2 itself finds nothing in
# KLayout 0.30.8, even between two 10 um lines 3 um apart over 300 um (the
# case of tests/cases/kit_drc), so this deck measures space on TopMetal2
# alone and keeps the places that touch a wide line.
#
#   klayout -b -r rules/tm2_wide_space.drc -rd input=GDS -rd top_cell=TOP -rd report=OUT.lyrdb

source($input, $top_cell)
report("TopMetal2 space beside wide lines (TM2.bR)", $report)

topmetal2 = input(134, 0)
inductor = input(27, 0)
wide = topmetal2.not(inductor).sized(-2.5.um).sized(2.5.um)
near = topmetal2.space(5.0.um, projection_limits(50.001.um, nil))
near.polygons(0.001.um).interacting(wide).not(inductor).output("TM2.bR",
  "TM2.bR: min. space of TopMetal2 lines 5.00 um where one line is wider than 5.0 um over a parallel run of more than 50.0 um")
