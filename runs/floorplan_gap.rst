Back-to-back macro groups, freed height to the pin-side channels
================================================================

In the floorplan of the second whole run (commit 0559632) each macro
column keeps two gaps between its groups, where two macros stand back to
back. They are 149.51 um high, (1,462.86 - 603.84 - 560) / 2 um of core
height that the macros and channels leave over, and 784.48 um wide. The
four hold no cell and no useful wire, 0.469 mm2 or 13.7% of the 3.427 mm2
core. The pin-side channels W1, W3, E1 and E3, where the swap buses
converge, are 150 um between macro edges (110 um of rows after the halos),
and a third of the gcells on Metal2 are over 90% at global route. We tried
giving them that height.

Change
------

``floorplan.tcl`` set the gap to two halos (40 um) instead of deriving
it. No row fits there, and every Metal5 strap of the macro grids lies
inside its macro (all 76 checked in the experiment's floorplan), so the
grid needs nothing between the macros. The supply pins ``VSS!`` and
``VDDARRAY!`` reach the back edge on Metal4 and end up 40 um apart. The
height that the west column then leaves, 219.02 um, went in equal shares
to W1 and W3, and E1 and E3 grew by the same 109.51 um. E2, the filling
channel, kept its 269.94 um. Outline, W2, pins and ``power.tcl`` were
unchanged. ``u_ctx1`` and ``u_ctx5`` moved down from y = 1,105.54 to
996.03 um and ``u_ctx2`` and ``u_ctx6`` up from 299.02 to 408.53 um. The
other macros stayed in place.

===========================  =========================  =========================
Item                         Second whole run           Experiment
===========================  =========================  =========================
Gap between groups           149.51 um                  40.00 um
W1, W3, E1, E3               150.00 um                  259.51 um
Blocked gap area             0.469 mm2 (13.7%)          0.126 mm2 (3.7%)
===========================  =========================  =========================

``scripts/check_floorplan.tcl`` needed no change. It passed on the
experiment's floorplan and global placement ("check_floorplan: all
targets met"), and ``make floorplan-check-bad`` still failed the broken
copy with 33 failures, among them "u_ctx1 is R0, planned MX".

Run
---

The floorplan experiment on the frozen netlist took the ``1_synth.v`` of
the second whole run (same SHA-256) to global route at 4 threads. The
floorplan, placement and clock tree ran with the scripts of commit
0559632 and the floorplan change, as the content stamps show, in 19
minutes. The working tree's flow scripts changed while the run went on
(fitted layer RC in commit 66ea1b7, and a larger antenna margin), and the
first global-route stage picked that up, so its result is not compared.
The global-route stage was run again on the experiment's ``4_cts.odb``
from an exported copy of commit 0559632 with the new ``floorplan.tcl``,
by the two commands of ``flow/flow.mk`` (27 minutes). The second whole
run's figures come from its own logs and database.

Results at global route
-----------------------

==============================================  ====================  ====================
Figure (slow corner, global-route parasitics)   Second whole run      Experiment
==============================================  ====================  ====================
WNS before repair                               -2.045 ns             -1.354 ns
Slew and capacitance misses before repair       124 and 29            126 and 55
WNS after setup repair                          -0.336 ns             -0.555 ns
WNS after the chains are removed                -0.411 ns             -0.590 ns
WNS, end of the stage                           -0.411 ns             -0.591 ns
TNS, end of the stage                           -9.671 ns             -13.728 ns
Hold, end of the stage                          +0.031 ns             +0.030 ns
Overflow                                        0                     0
Metal2 and Metal3 usage                         43.97% and 44.49%     45.26% and 46.55%
Wire length (global route)                      5,132,894 um          5,157,655 um
Gcells over 90%, Metal2 and Metal3              32.58% and 17.75%     32.10% and 17.94%
==============================================  ====================  ====================

The end of the stage in the second whole run (``5_1_global_route.log``)::

  Total          1983666        554626           27.96%             0 /  0 /  0
  worst slack max -0.411
  tns max -9.671
  worst slack min 0.031

and in the experiment::

  Total          1986916        557783           28.07%             0 /  0 /  0
  worst slack max -0.591
  tns max -13.728
  worst slack min 0.030

The worst endpoints are the NCO's sine and cosine registers in both
(``u_nco_mixer.sin_high[23]`` at -0.411 ns, ``sin_high[22]`` at
-0.591 ns).

Gcells over 90% by channel, their share of the region and their count
(``5_1_global_route.odb``, outside the macros):

=======  ===============  ===============  ===============  ===============
Region   Metal2 before    Metal2 after     Metal3 before    Metal3 after
=======  ===============  ===============  ===============  ===============
W1       26.8% (636)      19.1% (779)      14.1% (334)      9.4% (381)
W2       45.9% (1,868)    46.5% (1,890)    23.6% (959)      22.0% (895)
W3       15.8% (376)      10.5% (426)      17.5% (415)      7.2% (291)
E1       22.1% (520)      16.1% (651)      18.0% (423)      8.4% (340)
E2       47.7% (1,977)    46.3% (1,917)    32.6% (1,353)    38.1% (1,578)
E3       39.9% (938)      26.4% (1,065)    35.5% (836)      20.3% (820)
Spine    44.1% (10,041)   40.8% (9,291)    21.5% (4,910)    21.1% (4,810)
=======  ===============  ===============  ===============  ===============

The placer used the new room. At the clock tree W1 held 71,097 um2 of
cells against 49,557, E1 48,063 against 33,889 and E3 70,401 against
57,370, and the spine 629,943 against 673,879. The hot share of each
pin-side channel fell, but the channel doubled, and the number of hot
Metal2 gcells rose in all four. The congestion sits along the macros' pin
edges, where the buses come in, and does not thin out with the channel's
height. Over the whole core the shares stayed within half a point.

Setup got worse. Before repair the experiment was better by 0.7 ns, but
``repair_design`` found nearly twice as many capacitance misses, and after
repair WNS was 0.18 ns and TNS 4 ns worse. With the cells spread over the
larger channels the nets are longer (0.5% more wire), and one run on each
side does not tell how much of the difference is placement noise.

The Y state registers did better. Their slack was read after routing each
database again with the stage's settings, since a session keeps no
routes. That route reads a little differently from the stage's own
(-0.401 ns and TNS -8.346 ns for the second whole run, -0.703 ns and
-12.134 ns for the experiment):

=====================================================  ====================  ====================
Endpoints (re-routed, global-route parasitics)         Second whole run      Experiment
=====================================================  ====================  ====================
Y state registers below zero, of 576                   1                     0
Worst Y state register                                 -0.175 ns             +0.347 ns
                                                       ``y_state[55]``       ``y_state[58]``
The second whole run's 13 sign-off setup misses        12 met                all 13 met
                                                       worst -0.175 ns       worst +0.111 ns
=====================================================  ====================  ====================

``y_state[55]`` went from -0.175 to +1.425 ns. At sign-off those 13
misses are six Y state registers and seven other endpoints (three
``u_halfband_y`` registers launched from ``y_state[433]``, two of its
clock-gate enables, two ``u_ctx0`` write-data registers). Global routing reads these paths light, so the gain says
nothing certain about the extracted slack.

Pictures
--------

.. image:: floorplan_gap_layout_before.png
   :width: 400
   :alt: second whole run at global route: macros grey, cells blue, buffers orange

.. image:: floorplan_gap_layout_after.png
   :width: 400
   :alt: experiment at global route: macros grey, cells blue, buffers orange

.. image:: floorplan_gap_congestion_before.png
   :width: 400
   :alt: second whole run, global-route usage per gcell, worst layer

.. image:: floorplan_gap_congestion_after.png
   :width: 400
   :alt: experiment, global-route usage per gcell, worst layer

Placement and worst-layer usage at global route, before and after, drawn
by ``scripts/layout_picture.py`` and ``scripts/congestion_picture.py``
(orange above 90%).

Outcome
-------

The experiment's floorplan is not kept. It relieved the Y state paths
at global route, but left the congestion where it was and gave worse
setup overall (WNS -0.591 against -0.411 ns, TNS -13.7 against
-9.7 ns). ``floorplan.tcl`` stays as in commit 0559632.

Not checked
-----------

The experiment stopped at global route. Detailed routing, extracted
timing, the clock figures after routing, DRC between back-to-back macros
40 um apart, and the drop with the moved macros were not run. Each side
was run once, so placement noise is not known.
