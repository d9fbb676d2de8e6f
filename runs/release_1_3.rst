Release 1.3: supply ring for rule TM2.bR
========================================

Release 1.3 is release 1.2's RTL and floorplan with the supply ring drawn
again. The ring's TopMetal2 segments were 10 um wide and 3 um apart along
the whole north and south edges, which breaks rule TM2.bR of the SG13G2
Layout Rules (section 5.25 TopMetal2): 5.00 um between TopMetal2 lines
where at least one line is wider than 5.0 um and the parallel run is more
than 50.0 um. Sign-off's drc passed that layout.

The ring
--------

The specification's supply taps fix each rail's ring centre line (VDD at
7.74 um and VSS at 20.74 um from the south die edge, and as far below the
north one), so the two centre lines are 13 um apart. With 8 um rings the
gap is 5 um:

=================  ===========================  ===========================
Item               Release 1.2                  Release 1.3
=================  ===========================  ===========================
Ring width         10 um                        8 um
Gap between rails  3 um                         5 um
Core offset        4.5 um                       5.5 um
VDD, south         2.74 to 12.74 um             3.74 to 11.74 um
VSS, south         15.74 to 25.74 um            16.74 to 24.74 um
Tap pins           10 x 10 um                   8 x 8 um, same centres
=================  ===========================  ===========================

The vertical sides on TopMetal1 follow, though TopMetal1 has no such rule.
The straps, rails and macro grids are unchanged (``flow/zoom_channelizer/power.tcl``).

The check
---------

The kit's deck holds TM2.bR as a recommended rule, and sign-off's drc runs
the kit's deck, yet neither reports it here. Run alone on a written case
of three pairs of 300 um TopMetal2 lines (``tests/cases/kit_drc``), the
kit's topmetal2 table reports no TM2.bR marker even between the two 10 um
lines 3 um apart (``make tm2-kit-probe``)::

  layout_drc: the kit's tables topmetal2: 3 rules in the report, 0 markers

The project's deck ``rules/tm2_wide_space.drc`` measures space on
TopMetal2 alone and keeps each place under 5 um, over a run of more than
50 um, that touches a line wider than 5 um. Sign-off runs it through
``[decks] own`` (item ``own/tm2_wide_space``), and ``make tm2-wide-space``
runs it on one GDS. On the written case it finds exactly the pair that
breaks the rule and passes the 8 um lines 5 um apart and the 4 um lines
3 um apart (``make tm2-wide-space-bad``, in ``make ci``)::

  layout_drc:   TM2.bR: 1 at (150.00, 11.50)
  layout_drc: PASS: the bad case shows exactly {'TM2.bR': 1}

Release 1.2's GDS was not rebuilt to run the deck on it.

First run
---------

``make signoff SIGNOFF_ARGS=--record`` with the new ring (flow of 25d5b4f,
14 threads, 3 h 17 min)::

  SIGNOFF FAIL zoom_channelizer (not signed off): 27 passed; failed: clocks, electrical, rebuilt
  fail slew/func/typ_1p20V_25C: 165.9 ps (at most 150), u_cascade.u_context_swap.y_state[506]$_DFF_P_/CLK; 2 of 8020 pins over
  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_schedule.u_macro/A_REN 0.6017 ns (at most 0.5952)

``drc`` passed 4 of 4 items, ``own/tm2_wide_space`` among them, and
``make tm2-wide-space`` and the kit's topmetal2 table found no marker on
this GDS. ``rebuilt`` failed because the views were release 1.2's. Every
own check passed (clock insertion 2.717 ns, skew 0.502 ns, SRAM lead
0.132 ns, drop 0.485% at 1.25 times the workload's power, current density
39.1%).

The new ring moves no cell, but the router's result differs, and the
release's thin margins moved with it:

- The second ECO round puts a buffer at clock sinks far from their leaf
  driver, and the last ECO takes out such a buffer when its sinks arrive
  late. ``u_context_swap.y_state[506]`` and ``[507]`` sit beside the net
  that feeds their leaf driver, which stands 360 um away, so taking their
  buffer out left them at the end of that wire.
- ``u_schedule.u_macro/A_REN`` is driven by an ``sg13g2_buf_1`` 220 um
  away. The last ECO's own reroute took its slew from 0.521 to 0.602 ns.

Last ECO
--------

Three changes of ``eco_last.tcl``, each run from ``5_3_eco.odb`` to
the stage's own extraction:

===========  ==================================================  =========================================
Commit       Change                                              The stage's check
===========  ==================================================  =========================================
3d53e44      late far buffers fed from the net one level up      A_REN 0.60 ns (limit 0.60), y_state[170]
             where its driver is within 150 um; SRAM inputs      Q 0.3027 pF (0.300)
             within 0.04 ns of the slew limit driven harder
uncommitted  margins of 0.1 ns and 0.01 pF; a buffer at the      u_ctx3 A_BIST_ADDR[6] 0.5998 ns (0.5952)
             driver of nets near their limit
79f570f      an SRAM input near its limit gets a buffer at its   no slew or capacitance over a limit;
             pin, not at the driver                              setup +0.059, hold +0.024 ns
===========  ==================================================  =========================================

In the last, the two far buffers are fed one level up (their drivers 54
and 128 um away), 6 small drivers are resized, 6 SRAM inputs get an
``sg13g2_buf_4`` at the pin and 4 register outputs an ``sg13g2_buf_8`` at
the driver.

Signed-off run
--------------

``make final views`` from ``5_3_eco.odb`` with the last ECO of 79f570f,
``make views-commit``, then ``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=14``::

  SIGNOFF PASS zoom_channelizer: 30 passed; not applicable: frozen, levels, faults, record
  PASS  rebuilt      4 of 4 items passed
  PASS  drc          4 of 4 items passed, 1614 s      (own/tm2_wide_space: 1 rules ran)
  setup +0.058807 ns (u_cascade.u_halfband_x.product[0][3] to result_data[0])
  hold  +0.10012 slow, +0.073866 typical, +0.024443 fast ns
  clock-pin slew 98.624 ps (at most 150); worst SRAM output 61.47 fF (at most 64)
  power 108.14 mW; drop 0.388% VDD, 0.379% VSS

Every own check passed: scan through 8 of 8 chains (8,020 flops), the
four-state reset on the RTL and the final netlist, clock insertion
2.722 ns, skew 0.507 ns and SRAM lead 0.132 ns, drop 0.485% (VDD) and
0.474% (VSS) and current density 39.1% (VSS Metal1) at 1.25 times the
workload's power, taps 15.7 to 22.5 mA at 1.25 times, the BIST march clean
and with its planted fault, and utilization (53.06%).

==================================  ===========================  ===========================
Figure                              Release 1.2                  Release 1.3
==================================  ===========================  ===========================
setup, ``func``, slow               +0.044 ns                    +0.059 ns
hold, fast                          +0.052 ns                    +0.024 ns
clock-pin slew, typical             139.22 ps                    98.62 ps
clock insertion, skew, SRAM lead    2.742, 0.526, 0.132 ns       2.722, 0.507, 0.132 ns
drop at 1.25x, VDD                  0.460%                       0.485%
current density at 1.25x            39.0%                        39.1%
power, typical                      108.13 mW                    108.14 mW
==================================  ===========================  ===========================

The narrower ring raises the drop at 1.25 times the workload's power from
0.460 to 0.485%, against 2%.

.. image:: release_1_3_layout.png
   :width: 600
   :alt: routed design of release 1.3: macros grey, cells blue, buffers orange, signal wires faint by layer

The routed design (``scripts/layout_picture.py`` with ``wires=1`` on
``6_final.def``).

Not run or not checked
----------------------

- No clean checkout has repeated the signed-off run with ``--release``,
  so ``record`` wrote the figures and compared none.
- The kit's extra DRC rules ran in a run of their own and passed (862
  rules, ``drc_extra_rules.rst``).
- ``make antenna-strict`` was not run on release 1.3's GDS.
- Release 1.2's GDS was not rebuilt to show the project's TM2.bR deck
  failing on the old ring; the written case stands in.
