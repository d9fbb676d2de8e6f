Routing with the channel-tap tree
=================================

Cause of the Metal5 shorts
--------------------------

The route of ``route_flow_018eb2a`` stalled at 45 to 49 Metal5 shorts. It
wrote no marker file, so that run's global-route database
(``5_1_global_route.odb``) was routed again for two iterations with the
marker file switched on (``detailed_route -droute_end_iter 1
-output_drc``, 8 threads, 19 minutes). Of its 3,132 markers, 124 were
Metal5 shorts. Most lay in the logic channels of the east column beside
the spine, where the router clears them in later iterations, but a group
lay inside the schedule SRAM's outline (x 1,868 to 2,051 um, y 847 to
940 um), between signal wires and the VDD macro straps::

  Short  net:VDD  net:u_cascade.u_context_swap.y_state[352]  1886.7350 865.2500  Metal5
  Short  net:net26684  net:VDD  2051.0800 865.2500  Metal5

``net26684`` runs from ``hold26693`` at (2,041, 813) um, below the SRAM, to
``_175414_`` at (2,040, 1,247) um, above ``u_ctx5``. Its global-route
guides start at y = 1,008 um, inside the blocked gap above the SRAM, where
hold repair had put the buffer before legalization moved it 200 um south
across the macro. The router, with guides that no longer reached the pin,
ran the net upright on Metal5 across the macro, where Metal1 to Metal4
are the macro's and Metal5 carries the horizontal supply straps. No
iteration can remove such a short.

The route step opened and closed incremental global routing with nothing
between (``global_route -start_incremental`` then ``-end_incremental``)
after ``detailed_placement``, so cells that legalization moved kept their
old guides. ``global_route.tcl`` (commit bffd5a8) now legalizes between
the two. A check of every Metal5 supply shape against every other one
found no pair of nets closer than 0.21 um, so the grid's own shapes were
not the cause.

Global route
------------

``make global-route`` (commit bffd5a8, 8 threads). The first session
routes and repairs setup; the second removes the rebuffer chains, routes
again, repairs hold and antennas. ``remove_buffers`` crashed in the
global router's net callback when run in the same session as global
routing (SIGSEGV in ``GlobalRouter::removeNet``), hence the two sessions::

  Metal2          248934        109634           44.04%             0 /  0 /  0
  Metal3          420302        189345           45.05%             0 /  0 /  0
  Metal4          603194        122351           20.28%             0 /  0 /  0
  Metal5          711236        133151           18.72%             0 /  0 /  0
  Total          1983666        554481           27.95%             0 /  0 /  0

===============================  ==========  ==========  ==========
Stage                            WNS (ns)    TNS (ns)    Hold (ns)
===============================  ==========  ==========  ==========
Tree, placement parasitics       +0.056      0           +0.031
Global route, before repair      -2.359      -121.7
After setup repair               -0.340      -82.5
After chains removed, rerouted   -0.445
After hold repair and antennas   -0.445      -11.86      -0.035
===============================  ==========  ==========  ==========

The worst path before repair ran from ``u_context_swap.step[2]`` through a
``nand3_1`` that drives 0.295 pF (slew 4.0 ns) into
``u_context_swap.y_state[126]``: at global-route parasitics the decode of
the swap step reaches the Y state registers in the east column over a
long detour. Repair buffered it. The worst endpoints after repair are
``u_cascade.u_nco_mixer.sin_high[23]`` (-0.445 ns), the
``scan_enable`` tree into SCE pins (-0.27 ns against the flow's 7.5 ns
pin bound, a flow-only bound, since sign-off holds ``scan_enable`` by case
analysis in ``func`` and times it at 40 ns in ``shift``) and
``u_halfband_y.pre_sum``. Hold repair added 82 buffers; 88 endpoints had
missed hold before it. Antenna repair found 239, then 108, 7, 4 and 0
violations.

Detailed route
--------------

``make route`` (commit bffd5a8's global route, 8 threads) placed filler and
routed in 30 min 45 s, to no marker at the seventh iteration::

  [INFO DRT-0199]   Number of violations = 16151.
  [INFO DRT-0199]   Number of violations = 3048.
  [INFO DRT-0199]   Number of violations = 2356.
  [INFO DRT-0199]   Number of violations = 82.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 4013943 um (Metal2 864,612, Metal3 1,325,714, Metal4 870,846, Metal5 952,769)
  [INFO ANT-0002] Found 17 net violations.
  [INFO ANT-0001] Found 21 pin violations.

The Metal5 shorts of the earlier route did not come back. Seventeen nets
broke the antenna rule on the routed wires; the ECO stage repairs them.

Extracted timing of the routed design
-------------------------------------

The ECO stage's first session extracted the routed database with the kit's
OpenRCX rules. At those parasitics (slow corner, before any repair)::

  worst slack max -1.523
  tns max -54.891
  worst slack min -0.118

Setup is far worse than at global route (-0.445 ns). The worst path
(``u_context_swap.step[2]`` to ``y_state[28]``) runs through a
``nand3_1`` at (1,935, 1,281) um in channel E1 whose single load, an
``o21ai_1`` at (1,933, 752) um, sits in channel E2. The schedule SRAM and
``u_ctx5`` lie between them across the whole east column, so the net
detours by the spine: 1,785 um of wire, 0.357 pF, 4.8 ns of slew, 3.6 ns
of delay. Global routing had seen it shorter and left it unbuffered.
Sizing alone (the ECO's first version) took the design to -0.78 ns; the
ECO now buffers slew and capacitance misses (``repair_design``) before it
sizes.

Congestion
----------

.. image:: route_taps_congestion.png
   :width: 600
   :alt: global-route usage per gcell, worst layer

Usage per 7.2 um gcell of the global route (``5_1_global_route.odb``),
worst layer, drawn by ``scripts/congestion_picture.py``. Usage counts the
tracks that the layer adjustments hold back, so 100% means no free track.
White to blue is up to 80%, yellow above 80%, orange above 90%, red above
100%; macros are grey. No gcell overflows. Metal2 and Metal3 carry the
load of the spine and of the pin-side channels (over 90% in 33% and 18%
of the gcells outside macros), while Metal4 and Metal5 stay above 90% in
only 3% and 2%.
