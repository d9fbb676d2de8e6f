Release 1.1: census of the ECO's database, a fourth attempt, and both releases from one commit
==============================================================================================

Release 1.1's held-route ECO (``runs/release_1_1_held_route.rst``) met
every check but its own goal ``nets_rerouted``, which read 67 against the
plan's 66. This record compares the two final databases object by object,
keeps release 1.0's metal fill in a fourth attempt, and settles the goal.

The build folder was empty at the start, so release 1.0 was first rebuilt
by ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=14`` in a clean
clone of commit 6a7ab45 (run ``releases_clean_6a7ab45``). Its final
database fed the census below, and its verdict was::

  SIGNOFF PASS zoom_channelizer: 31 passed; not applicable: frozen, levels, faults

with ``record`` passing 18 of 18, and every own check it reached passing
(scan 8/8 through 8,015 flops, reset 8/8 on RTL and netlist, insertion
2.717 ns, skew 0.588 ns, lead 0.054 ns, current density 28.9%). That run
was stopped in release 1.1's views once commit 88a6ed0 changed the ECO.

What frozen reports
-------------------

Attempt 3's ECO stages (``make eco-synth eco-final FLOW_THREADS=7`` on
that release 1.0 database), then ``signoff run
signoff/zoom_channelizer_1_1.toml --only frozen,goals -v --out
build/signoff/frozen_census``::

  PASS  frozen       7 of 7 items passed, 95 s
          pass ports: 0 changes
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes
          pass placement: 0 changes
          pass clock_tree: 0 changes
          pass listed: 0 frozen.except names that match no change
          note: clock_tree: frozen.except allows 4 changes
          pass cells_added: 29 (at most 29)
          fail nets_rerouted: 67 (at most 66)

The verbose run names no net. Its folder holds the start and final DEFs
and netlists that the check writes (``frozen/start.def``, ``final.def``,
``start.v``, ``final.v``) and a text listing of instances, pins, layers and
vias. ``scripts/compare_frozen_files.py`` (new: each DEF section, each
NETS statement, and each netlist net's connections) on that folder::

  DEF BLOCKAGES: 15 and 15 entries, same
  DEF COMPONENTS: 143818 and 143812 entries, differs
  DEF FILLS: 210720 and 210592 entries, differs
  DEF NETS: 66017 and 66046 entries, differs
  DEF NONDEFAULTRULES: 61 and 61 entries, same
  DEF PINS: 212 and 212 entries, same
  DEF SPECIALNETS: 2 and 2 entries, same
  DEF VIAS: 8 and 8 entries, same
  DEF outside the sections: same
  DEF nets: 0 in start.def only, 29 in final.def only, 37 in both with another statement
  netlist nets with other connections: 66
  nets found by one comparison and not the other: none
  nets found that the touched list does not name: 0

(the touched list being the census's ``nets_touched_by_eco`` line below).
(The script stops with ``compare_frozen_files: no /tmp/start.def`` on a
folder without the files.) A DEF prints the supply nets' pins as
``( * VDD )``, leaves out guides and most flags, and holds fill as
one section, so the census below reads the databases themselves.

The census
----------

``make eco-census`` runs ``scripts/db_census.py`` in OpenROAD's Python on
``build/zoom_channelizer/6_final.odb`` and the ECO's ``6_final.odb``. By
name it compares every net, signal and supply alike (instance and port
pins; the wire's segments, vias and patches, and its raw encoding where
the shapes agree; special wires with each box's layer, shape type and
direction; type, wire type, source, non-default rule; the flags special,
do-not-touch, wire-ordered, disconnected, connected by abutment, wild
connected, wire altered, weight and crosstalk class; global-route guides;
parasitic records), every instance (master, site, orientation, status,
source, do-not-touch, halo, group, region), every port and its pin shapes,
every fill shape by layer, blockages, obstructions, rows, track grids,
block vias, non-default rules, regions, groups, modules, die and core. It
prints each class with its count and names, and fails on a class whose
count differs from ``eco/release_1_1_census.toml`` or on a changed class
that the file does not name. The ECO's own mark of its touched nets
(``eco_touched``) is compared with the nets found changed. Both databases
load and compare in under a minute.

On attempt 3's database, against the final plan::

  census fill_added 202 (plan 0) MISS
  census fill_added.Metal2 7 (plan -) MISS (not in the plan)
  census fill_added.Metal3 12 (plan -) MISS (not in the plan)
  census fill_added.Metal4 62 (plan -) MISS (not in the plan)
  census fill_added.Metal5 121 (plan -) MISS (not in the plan)
  census fill_removed 330 (plan 171) MISS
  census fill_removed.Metal3 37 (plan 31) MISS
  census fill_removed.Metal4 137 (plan 76) MISS
  census fill_removed.Metal5 146 (plan 54) MISS
  db_census: FAIL: 9 classes differ from the plan: ...

and every other class as the plan states: 29 nets new, 37 signal nets with
new pins and new wiring (and new guides), no signal net changed that the
ECO did not touch and no touched net unchanged, ``VDD`` and ``VSS`` with
the supply pins of the cells added and removed and nothing else, 29 plan
cells and 4 diodes added, 63 fillers out, 24 in and 18 re-tiled, and no
logic cell, port, blockage, row, track, via or rule changed.

The final stage of attempt 3 had laid the metal fill anew over the whole
design (``density_fill``), and the fill then changed well away from the
new wiring: the picture ``runs/release_1_1_census_attempt3.png``
(``scripts/census_picture.py``) shows fill taken out (black) and laid
(green) in whole patches, some of them far from any new wire (red). That
is a change that the ECO need not make.

.. image:: release_1_1_census_attempt3.png
   :width: 700
   :alt: attempt 3: new wiring in red, old wiring pale blue, fill out black, fill in green, cells orange

Fourth attempt: release 1.0's fill kept
---------------------------------------

Commit 88a6ed0 replaces the ECO's fill step. ``scripts/eco_keep_fill.py``
copies release 1.0's fill shape by shape into the routed ECO database, less
each shape within its layer's ``space_to_non_fill`` (1.0 um, the flow
platform's fill rules) of a touched net's new wire, patch or via
enclosure, or on Metal1 of an added cell. Nothing is laid anywhere, so the
places that the 37 nets' old wiring left stay empty. The cells and route
stages ran again, since the ECO script that holds all three phases
changed; the census of attempt 3's final database against attempt 4's
finds no difference but the fill (202 shapes of attempt 3's fill out and
159 of release 1.0's back)::

  eco_keep_fill: Metal1: 13983 kept, 0 dropped beside new wiring
  eco_keep_fill: Metal2: 28970 kept, 10 dropped beside new wiring
  eco_keep_fill: Metal3: 27487 kept, 31 dropped beside new wiring
  eco_keep_fill: Metal4: 54482 kept, 76 dropped beside new wiring
  eco_keep_fill: Metal5: 85627 kept, 54 dropped beside new wiring
  eco_keep_fill: 210549 of 210720 fill shapes kept, 2760 new shapes (33 added cells), no fill laid elsewhere

``make eco-census`` then passes::

  db_census: PASS: 77 classes as the plan states

and ``--only frozen,goals --out build/signoff/frozen_a4``::

  PASS  frozen       7 of 7 items passed, 77 s
          fail nets_rerouted: 67 (at most 66)

``compare_frozen_files.py`` on that run's folder gives the same lines as
above but for ``DEF FILLS: 210720 and 210549 entries, differs``.

.. image:: release_1_1_census.png
   :width: 700
   :alt: attempt 4: new wiring in red, old wiring pale blue, fill taken out in black beside it

Settled as a tool row
---------------------

The census reads every object of both databases and finds 66 nets routed
again (29 new, 37 with new pins, each of them marked touched by the ECO
and no other), the two supply nets changed only by the supply pins of the
cells added and removed, with their special wiring unchanged, and fill
taken out beside the new wiring. It finds no 67th net; the DEFs and
netlists that ``frozen`` itself writes differ in the same 66 nets alone.
``frozen`` counts 67 whether the fill is laid anew (attempt 3) or kept
(attempt 4). The row in ``signoff/pending`` now reads ``tool:``, gives
these figures and names ``make eco-census`` as the check that stands in
for the goal. How ``frozen`` counts was not probed: nothing was planted
into a database to see what it counts.

The census is seen to refuse a bad database. ``make
eco-census-bad-input`` puts one antenna diode more (``eco_plant_bad.py``,
kind ``extra_diode``) on the first untouched routed signal net of the
final database and runs the census on that copy::

  census nets_changed_not_touched 1 (plan 0) MISS: net9858
  census insts_only_final.sg13g2_antennanp 5 (plan 4) MISS
  db_census: FAIL: 5 classes differ from the plan: insts_only_final insts_only_final.sg13g2_antennanp nets_changed_not_touched signal_nets_changed signal_nets_pins_changed
  eco-census-bad-input: the extra diode was refused

The specification's release 1.1 section now lists every change of the
layout with its count and census line (section "What the ECO changes in
the layout").

Sign-off of the fourth attempt
------------------------------

``signoff run`` cannot take ``--release`` and ``--record`` together
("CI and releases compare figures with the record; write it in a run of
your own"), so the record was renewed in a run of its own on attempt 4's
database, ``signoff run signoff/zoom_channelizer_1_1.toml --record``::

  SIGNOFF OPEN zoom_channelizer_1_1 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

``goals`` is open on ``nets_rerouted`` alone, as the pending row states,
and ``record`` wrote the release 1.1 rows of ``runs/signoff.csv``: setup
+0.045151 ns, hold +0.046511 ns, power 103.944 mW, cell area 1.1213e6 um2,
wire length 3.99862e6 um (the first ECO's rows had hold +0.009238 ns).
Hold by corner: +0.157 ns slow, +0.088 ns typical, +0.047 ns fast, on
release 1.0's paths; ``A_REN`` slew 0.5893 ns against 0.5952. ``drc``
(590 rules) passed with the kept fill, as did
``antenna``, ``lvs``, ``ir`` (0.374% VDD, 0.348% VSS) and ``frozen``.
The views that ``make eco-views`` builds from this database are
byte-identical to ``views/release_1_1``.

Both releases from one clean commit
-----------------------------------

A first clean run from commit 88a6ed0 was stopped 25 minutes in, in
release 1.0's global routing, because the renewed record rows of
``runs/signoff.csv`` (an input of ``record``) landed after it, in commit
a507799; it does not count. A clean clone of a507799, with an empty build
folder and nothing between it and the run's end that changed an input,
then ran ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=14`` from start
to end in 2 h 11 min (run ``releases_one_commit``). Release 1.0::

  SIGNOFF PASS zoom_channelizer: 31 passed; not applicable: frozen, levels, faults

with setup +0.044785 ns, hold +0.157/+0.088/+0.047 ns (slow, typical,
fast), ``record`` 18 of 18, mutants 28 of 30 and 18 of 20, coverage
98.381% and 97.204%, ``A_REN`` slew 0.5891 ns against 0.5952. Its
``6_final.def`` is byte-identical to that of the clean run of 6a7ab45, and
its abstract and Liberty to ``views/``. Every own check passed: scan 8/8
through 8,015 flops, reset 8/8 on RTL and netlist, insertion 2.717 ns, skew
0.588 ns, lead 0.054 ns, drop 0.468% (VDD) and 0.434% (VSS) at 1.25x,
current density 28.9%, BIST clean and with the planted fault, utilization
53.041%. Release 1.1::

  SIGNOFF FAIL zoom_channelizer_1_1 (not signed off): 31 passed; failed: goals; not applicable: levels, faults

``goals`` fails on ``nets_rerouted`` 67 alone, the ``tool:`` row, which a
``--release`` run does not let stand open. Setup +0.045151 ns, hold
+0.157/+0.088/+0.047 ns (fast +0.046511), ``record`` 18 of 18 against the
renewed rows, mutants 27 of 30 and 18 of 20, ``A_REN`` slew 0.5893 ns. Its
``6_final.def`` is byte-identical to attempt 4's at 7 threads, and its
views to ``views/release_1_1``. Every own check passed (scan 8/8 through
8,019 flops, reset 8/8 on the patched RTL and the netlist, clock figures
as release 1.0's, drop 0.468%/0.435%, current density 28.9%, BIST clean and
0x080 with the planted fault, utilization), and the census::

  db_census: PASS: 77 classes as the plan states

``make`` exited 2 on release 1.1's verdict alone.

Other runs on attempt 4's database: the kit's extra DRC rules
(``signoff run signoff/zoom_channelizer_extra_rules.toml --only drc -D
flow=build/release_1_1/zoom_channelizer``) passed, 3 of 3 items, 1,958 s.
``make antenna-strict`` on release 1.0's rebuilt GDS reports the same three
gates as before (six gate shapes, cumulative ratios 223.3, 214.7 and 207.4
against 200), inside ``u_schedule.u_macro`` and ``u_ctx7.u_macro``.
Release 1.1's fourth-attempt GDS was not run through it: that is not
measured, and rests on the reasoning that the ECO's nets reach neither
SRAM and fill joins no net.
