Release 1.1: FIFO level and peak as an ECO
===========================================

Release 1.1 adds ``STATUS.FIFO_LEVEL`` and ``STATUS.FIFO_PEAK`` to release
1.0 as an ECO on its routed database (``build/zoom_channelizer/5_4_eco.odb``,
built by the frozen flow of commit 773b672 at 14 threads). The RTL and bench
change is ``eco/release_1_1.patch``. The ECO stages are
``flow/zoom_channelizer/eco_release_1_1.tcl`` (cells, route, final), and
sign-off runs on ``signoff/zoom_channelizer_1_1.toml``. The plan is the
specification's section on release 1.1::

  make eco-synth eco-final eco-check
  make eco-signoff SIGNOFF_ARGS=--record

Plan against result
-------------------

=====================  ==========  ==========================================================
Figure (``frozen``)    Plan        Result
=====================  ==========  ==========================================================
cells_added            29          29
cells_resized          1           1 (``place12797``)
cells_moved            0           0
cells_removed          0           0
nets_rerouted          68          168, over the goal (``signoff/pending``)
=====================  ==========  ==========================================================

The 29 cells are those of the plan, by master: 4 ``sdfrbpq_1``, 10
``a21o_1``, 4 ``nor2b_1``, 2 ``or2_2``, 2 ``nor2b_2``, 2 ``buf_2``, 2
``nor4_1``, ``and3_1``, ``and3_2`` and ``or3_2``. The route's antenna
round also placed two ``sg13g2_antennanp`` diodes after the first detailed
route, and the second route left no antenna violation.
``frozen`` does not count them among the cells added, and it does not count
filler cells either: every filler was taken out for the ECO and put back
afterwards, and ``placement`` still read 0 changes. No start cell moved.

The peak registers did not fit beside the FIFO's occupancy registers, where
every site is taken, and the legalizer put them 55 to 245 um west of it, at
(2245, 777), (2178, 709), (2120, 765) and (2086, 762) um. Each took the
nearest ``clk_sample`` leaf with room after placement:
``clk_sink_trim_2425858`` (the occupancy registers' own leaf, 4 loads
before), ``clk_sink_trim_1825852`` and ``clk_sink_trim_2125855`` (two).
They reset from ``net11063`` and ``net11060`` of the sample reset tree and
follow ``occupied[3]`` on its chain, in order of distance, so that chain's
next register, ``u_output_fifo.entry[116]``, now follows ``fifo_peak[2]``.

Rerouted nets
-------------

The ECO takes the wires off the 68 nets it touches and routes only those
again, but OpenROAD's detailed router also rewires nets around them, so
``frozen`` counts 168 nets rerouted against the plan's 68. Comparing the
start and final DEFs that ``frozen`` writes, 29 nets are new, 37 existing
nets gained a pin, and 103 have the same pins and new wiring. Two of those
103 are the resized buffer's nets. The other 101 are nets that the ECO did
not touch: 50 of them are clock nets, and 32 lie wholly away from the ECO's
cells (west of x = 1,300 um or outside y = 600 to 1,350 um), for
example ``clknet_0_clk_sample_tap_west_0_regs`` at (243, 1295) um. The guides of
six of them, compared on a trial's cells-stage database, were the same as
in release 1.0, so the router rewired them on its own. Clock insertion, skew and SRAM lead came out the same as in
release 1.0 to the picosecond. Holding those nets would take routing the ECO's nets in a copy
in which every other net is a special net and splicing the result back,
which was not tried, so the goal stays open with its figure.

Trials
------

Three trials of the stages came before the run recorded here, all on the
same start database. They found four faults, which the script now handles:

- The first ECO netlist failed to load in sign-off's equivalence check,
  because Yosys refuses a cell and a net of one name (``eco_fifo_level_0``).
  New cells now carry a ``_gate`` suffix, and the script stops on any name
  that is taken. Equivalence then passed on the cells stage's database
  (``equiv`` 6 of 6, 54 s) before any routing.
- The route stage placed filler a second time over the filler of its last
  antenna round (DPL-0033, 78,313 overlaps). Filler is now taken out before
  it is placed again.
- The first whole sign-off run of an ECO result (``--record``, 29 min) found
  ``eco_read_next[10]`` open in ``routing``, ``lvs`` and ``parasitics``. The
  net had no global route: it was made before ``global_route
  -start_incremental``, and in a database loaded from disk the incremental
  router routes only nets that change after the start. The incremental start
  now comes before every edit, and the script stops if a touched net has no
  guide.
- The same run found ``u_schedule.u_macro/A_REN`` at 0.5977 ns of slew
  against 0.5952 ns at the slow corner (0.589 ns in release 1.0). Its net
  kept its wires, but its wire capacitance rose from 65.1 to 66.2 fF, from
  new wires routed beside it. Its driver ``place12797``
  (``sg13g2_buf_1``) is now a ``sg13g2_buf_2`` in the same place. Apart from
  these and the goal on rerouted nets (169 then), that run passed 26 checks, ``drc``, ``rtl``, ``gatesim``,
  ``frozen``, ``slack`` and ``clocks`` among them, with setup +0.045 ns and
  hold +0.047 ns.

Sign-off
--------

``make eco-signoff SIGNOFF_ARGS=--record`` on commit 4b4f072's scripts (the
ECO script has since changed in its header comment only), with
the ECO stages run from release 1.0's database at 14 threads (cells 2 min,
route 18 min, final and GDS 1 min), ended::

  FAIL  goals        10 of 11 items passed, 0 s
          fail nets_rerouted: 168 (at most 68)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL zoom_channelizer_1_1 (not signed off): 30 passed; failed: goals; not applicable: levels, faults, record

The sign-off run took 25 min. ``frozen`` passed all seven items (ports, pins, pin
order, outline, placement, clock tree apart from the four new sinks, and
the exception list), ``equiv`` held the ECO'd netlist to the resynthesized
patched RTL (6 of 6), ``rtl`` to the patched RTL itself, and ``gatesim`` ran
the patched bench on both netlists (24 of 24). The goal was listed in
``signoff/pending`` after that run, and a run of ``frozen`` and ``goals``
alone then read it as open::

  fail nets_rerouted: 168 (at most 68) [open: 168 against the plan's 68: ...]

No whole run has been made with the row in place. Release 1.1 is not
signed off.

=============================================  ===============  ===============
Figure (sign-off)                              Release 1.0      Release 1.1
=============================================  ===============  ===============
setup, ``func``, slow                          +0.045 ns        +0.045 ns
hold, ``func`` and ``shift``, slow             +0.157 ns        +0.157 ns
hold, ``func`` and ``shift``, typical          +0.088 ns        +0.077 ns
hold, ``func`` and ``shift``, fast             +0.047 ns        +0.009 ns
worst slew against its limit, slow             0.589 of 0.595   0.581 of 0.595
worst capacitance against its limit, slow      63.3 of 64 fF    63.3 of 64 fF
clock-pin slew, typical                        90.32 ps         90.32 ps
power at the workload, typical                 103.91 mW        103.94 mW
static IR drop, VDD                            0.374%           0.374%
logic cells (``size``)                         46,831           46,959
scan flip-flops                                8,015            8,019
=============================================  ===============  ===============

The worst setup path is release 1.0's (``u_halfband_y.product[0][64]``),
and the new endpoints have 0.84 ns or more at slow (``make eco-check``).
The worst hold at typical and fast is now the schedule SRAM's read enable,
``u_schedule.macro_ren`` to ``A_REN`` through the resized buffer: the
``buf_2`` that cured the slew is faster, which took that path's fast hold
to +0.009 ns. It passes, but it is the thinnest margin of the release.

Own checks
----------

All on release 1.1's database, in the same make target (43 min with the
sign-off run and the views):

===================================  ======================================================  ======
Check                                Figure                                                  Result
===================================  ======================================================  ======
scan shift, every chain              8 of 8, 8,019 flops; chain 6 has 1,123                  pass
reset, four-state, patched RTL       8 of 8                                                  pass
reset, four-state, final netlist     8 of 8                                                  pass
clock tree, slow                     insertion 2.717 ns, skew 0.588, SRAM lead 0.054         pass
drop at 1.25x, six taps              VDD 0.468%, VSS 0.435%; taps 14.0 to 19.8% each         pass
current density at 1.25x             28.9% of the DC limit (VDD Metal1)                      pass
BIST march, clean and planted fault  ``BIST_RESULT`` 0x000, and 0x080 with ``u_ctx5`` stuck  pass
utilization at the floorplan         53.041% (release 1.0's floorplan)                       pass
===================================  ======================================================  ======

The four-state run on the patched RTL first failed to start, because the
script read a design description's paths from its own folder, while
sign-off reads them from the project's root; the script now does the same,
and the run was repeated alone with 8 of 8.

Extra DRC rules and views
-------------------------

``signoff run signoff/zoom_channelizer_extra_rules.toml -D
flow=build/release_1_1/zoom_channelizer --only drc`` ran the kit's extra
rules on release 1.1's GDS and passed in 53 min, with 862 rules and no
marker (``runs/drc_extra_rules.rst``). The sign-off run's own drc, which
leaves them out, also passed.

``make eco-views`` wrote the abstract, and it is byte-identical to release
1.0's. ``make eco-views-compare`` found every pin and arc in both releases'
Liberty, with the largest changes in the FIFO's own port paths:
``out_valid``'s clock-to-output rose by 70 ps at slow (3.046 to 3.117 ns),
41 ps at typical and 25 ps at fast, and ``out_ready``'s hold constraint fell
by 111 ps at slow. Pin capacitances moved by less than 0.1 fF.

The neighbourhood
-----------------

.. image:: release_1_1_eco.png
   :width: 700
   :alt: the ECO's cells in red and their nets' wires by layer

The new cells in red, the wires of every net that reaches them in colour
by layer (Metal2 blue, Metal3 green, Metal4 orange, Metal5 purple), other
cells pale, and macros as plain areas. The peak registers and counts sit
at the east end, beside the output FIFO, the decode and the read-data
gates at the west end, beside the sample side's registers, and the six
count nets and the clear run 1.1 mm between them.

Release 1.0 after the change
----------------------------

On the same build folder after the release 1.1 commits, ``make final``
recomputed the content stamps of every release 1.0 stage, found each equal
to its inputs and ran no tool, and ``make views`` rebuilt release 1.0's
views from its database, which ``rebuilt`` held equal to the committed
ones (4 of 4). A whole ``make signoff`` from a clean checkout was not run
after the change.

Not checked
-----------

Power, drop and current density rest on the typical corner only, as in
release 1.0. The ECO's neighbours were rewired by the router, and only the
sign-off checks on the whole database stand behind them; no check of the
project compares their delays with release 1.0's.

