Integration notes
=================

The zoom channelizer is placed as one flat hard block of 2,402.88 x
1,523.34 um. Its signals use Metal1 to Metal5, and its only supply pins are
six TopMetal2 taps per rail on its own ring. TopMetal1 and TopMetal2 inside
the outline carry the block's grid. Figures below come from the release 1.0
run on commit 773b672 (``runs/release_1_0_signed.rst``), which ended SIGNOFF
PASS.

Power grid
----------

The chip grid lands on three taps per rail on the north edge and three on
the south edge, at a sixth, a half and five sixths of the block's width.
Each tap is a 10 x 10 um pin on the TopMetal2 segment of the block's ring,
and the ring spreads the current into the core straps. Coordinates are
from the block's lower-left corner.

================  ==============================================================
Item              Value
================  ==============================================================
Die               2,402.88 x 1,523.34 um
Core              (30.24, 30.24) to (2,372.64, 1,493.10) um
Taps              10 x 10 um on TopMetal2, centres at x = 400.48, 1,201.44 and
                  2,002.40 um
VDD tap centres   y = 7.74 um (south) and 1,515.60 um (north)
VSS tap centres   y = 20.74 um (south) and 1,502.60 um (north)
Ring              TopMetal2 horizontal and TopMetal1 vertical, 10 um wide, 3 um
                  apart, 4.5 um outside the core, VDD outside. VDD spans
                  2.74 to 12.74 um and 1,510.60 to 1,520.60 um in y, VSS 15.74
                  to 25.74 um and 1,497.60 to 1,507.60 um
TopMetal1 straps  vertical, 10 um wide, 74 um pitch for each net. Centres from
                  x = 50.24 um for VSS (32 straps) and 87.24 um for VDD (31)
TopMetal2 straps  horizontal, 10 um wide, 74 um pitch for each net. Centres
                  from y = 50.24 um for VSS (20 straps) and 87.24 um for VDD (19)
Rails             Metal1, 0.44 um, on every row
Over the SRAMs    Metal5 horizontal straps, 2 um wide, across the macros'
                  Metal4 supply stripes. History SRAMs: 12 um pitch, VDD at 7,
                  19, 31, 43 and 55 um and VSS at 1 to 61 um (six) above the
                  macro's lower edge. Context and schedule SRAMs: 36 um pitch,
                  VDD at 28, 64 and 100 um, VSS at 10, 46 and 82 um
Vias              Metal1 rail to TopMetal1 strap: a stack of Via1 to TopVia1, at
                  most four cuts wide. TopMetal1 to TopMetal2: 5 x 5 TopVia2
                  at every crossing of one net. Metal4 stripe to Metal5
                  strap: 24 Via4 cuts. Metal5 strap to TopMetal1: 11 TopVia1
                  cuts
================  ==============================================================

Metal5 over the macros is shared with the signals that cross them, so the
straps are densest over the two history SRAMs, which are accessed every
cycle. The chip's straps should meet each tap from TopMetal2 or from a
TopVia2 array over it. The block takes the specification's whole 2% drop
limit from its taps inward, so the drop from the chip's supply to the taps
belongs to the chip's own budget.

The drop and current figures below come from sign-off's static drop
analysis of the release run's database (commit 773b672), fed only at
the six tap centres of each rail, and from ``make power-report``, which
scales that analysis by 1.25. The analysis is linear, so the drop and every
current at 1.25 times the workload's power are 1.25 times the analysed ones.

=====================================  ==============================  ===========================
Figure                                 Measured                        Limit
=====================================  ==============================  ===========================
Workload power (typical corner)        103.9 mW, 86.59 mA a rail
Static drop at the workload's power    VDD 4.49 mV, VSS 4.17 mV        1.6% (19.2 mV)
Static drop at 1.25 x that power       VDD 0.468% (5.613 mV), VSS      2% (24 mV)
                                       0.434% (5.214 mV)
Current of one tap at 1.25 x           15.2 to 21.4 mA                 (one sixth would be 18.0)
Worst strap current density at 1.25 x  28.9% of the DC limit (rail)    70%
Worst via current density at 1.25 x    6.7% (Via1 to Via4 stacks)      70%
=====================================  ==============================  ===========================

The six taps of a rail share its current unevenly, from 14.2 to 19.8%
each on VDD and 14.0 to 19.4% on VSS, and the three north taps carry 54%
of each rail's current. The worst drop lies in the spine, at
(835.68, 873.18) um on VDD and (445.92, 763.56) um on VSS, outside the
macros. These figures are estimates in two respects. Power was analysed at
the typical corner only, and 10.3% of it (almost all in the two history
SRAMs) comes from the kit's typical SRAM Liberty. The SRAM current enters
at the macros' abstract supply pins, so the drop inside the macros is not
included.

Pins
----

Every signal pin sits on the edge facing its neighbour. Pins are on Metal2
on the north and south edges and on Metal3 on the west and east edges.

=====  ====================================================  ======================  =====
Edge   Pins                                                  Span (um)               Count
=====  ====================================================  ======================  =====
West   ``ddc_i``, ``ddc_pol``, ``ddc_q``, ``ddc_valid``      y = 656.9 to 866.9      22
East   ``out_context``, ``out_data``, ``out_ready``,         y = 588.8 to 815.6      72
       ``out_valid``
North  ``ahb_*``, ``clk_fabric``, ``clk_sample``,            x = 837.6 to 1,562.9    98
       ``rst_fabric_n``, ``rst_sample_n`` (clocks and
       resets at x = 1,193.8 to 1,209.1)
South  ``scan_enable``, ``scan_in``, ``scan_mode``,          x = 1,173.1 to 1,229.8  18
       ``scan_out``
=====  ====================================================  ======================  =====

Clocks and port budgets
-----------------------

The port budgets count from the mean clock arrival at the block's
registers, because the down-converter and the spectrometer balance their
trees at the block's insertion delay. The budgets assume that an
``sg13g2_buf_4`` drives each input and that each output drives 20 fF.

================  =========================================  ============  =========================
Interface         Ports                                      Clock         Budget outside the block
================  =========================================  ============  =========================
Down-converter    ``ddc_*``                                  clk_sample    input 3.7 ns
Output stream     ``out_valid``, ``out_data``,               clk_sample    output 3.0 ns
                  ``out_context``
Output stream     ``out_ready``                              clk_sample    input 3.0 ns
AHB-Lite          ``ahb_*``                                  clk_fabric    9.0 ns each way
Scan (``shift``)  ``scan_in[6:0]``, ``scan_out[6:0]``         clk_sample    10.0 ns each way at 25 MHz
Scan (``shift``)  ``scan_in[7]``, ``scan_out[7]``            clk_fabric    10.0 ns each way at 25 MHz
================  =========================================  ============  =========================

In the release run the sample clock reaches the registers from 2.129 to
2.717 ns at the slow corner with extracted parasitics, with a mean of
2.257 ns, which is the arrival that the neighbours balance against. The
insertion delay of 2.717 ns is within the 3.0 ns limit, the skew over
every sink is 0.588 ns against 0.6 ns, and the SRAM clock pins lead the
register mean by at most 0.054 ns against 0.2 ns. ``make clock-check``
measures all three on the final database. The fabric clock has 0.187 ns
of skew over its 182 registers (1.036 to 1.223 ns, mean 1.083 ns) and is
asynchronous to the sample clock. Every crossing inside the block has its
own synchronizer or handshake.

Resets
------

``rst_sample_n`` may be asserted and released at any time, because it is
synchronized inside the block. ``rst_fabric_n`` is the AHB-Lite bus reset
and must be released synchronously to ``clk_fabric``, since the slave uses
it directly. The two resets are independent: either may be asserted alone,
and the block gives ERROR to an AHB access that needs the sample domain
while that domain is in reset. In ``scan_mode`` both reset ports reach
their flip-flops directly, so the tester owns them.

Registers
---------

The register map, the schedule window at 0x800 and the outcome of
accesses that meet on one resource are given in the interface document
(Zoom channelizer interface, sections Registers, Schedule window, and
Crossings and resets).

Hand-off views
--------------

``make views`` builds every view from the final database into
``build/views``, and ``make views-read`` reads them back in fresh OpenROAD
and OpenSTA sessions. ``make views-commit`` copies the abstract and the
three timing models into ``views/`` in the repository.

=================================  ==========================================  =====================
View                               File                                        Target
=================================  ==========================================  =====================
Layout                             ``zoom_channelizer.gds``                    ``make views``
Abstract                           ``zoom_channelizer.lef``                    ``make views``
Timing model, slow, typ and fast   ``zoom_channelizer_slow.lib`` and so on     ``make views``
Netlist                            ``zoom_channelizer.v``                      ``make views``
Parasitics for each corner         ``zoom_channelizer_slow.spef`` and so on    ``make views``
Constraints for each mode          ``zoom_channelizer_func.sdc``,              ``make views``
                                   ``zoom_channelizer_shift.sdc``
Scan shift with SDF, netlist       ``build/scan/sdf``                          ``make scan-sim-sdf``
SRAM BIST, netlist                 ``build/bist``                              ``make bist-sim``
Drop and current density report    ``build/checks/power``                      ``make power-report``
=================================  ==========================================  =====================

The timing models are written by OpenROAD's ``write_timing_model``, one
corner in a session of its own, because with several corners loaded the
fast model took the slow corner's clock-to-output. Each session extracts
the final database with OpenRCX and the kit's rules, scales the
capacitance by 1.12 at slow and 0.88 at fast as sign-off does, and reads
the functional SDC with the tree built, so the port arcs follow the final
parasitics and the budgets above. The models carry no on-chip variation
derate, and the scan ports have no arcs, since the functional mode holds
scan off.

The abstract obstructs Metal1 to Metal5 over the whole block and every
shape of the block's own TopMetal1 and TopMetal2 (ring, straps and taps).
The block fills only Metal1 to Metal5, so the chip can route over it on
TopMetal1 between the vertical straps and on TopMetal2 between the
horizontal ones: with a strap of each net every 74 um, 27 um channels
remain between neighbouring straps on both layers. The chip's own fill of
the top metals must keep out of the taps.

Release 1.1
-----------

Release 1.1 adds ``STATUS.FIFO_LEVEL`` and ``STATUS.FIFO_PEAK`` (interface
document, section Registers) as an ECO on release 1.0's routed database.
No start cell moved, and the ports, pins, pin order, outline and
obstructions are those of release 1.0, so the abstract is unchanged: the
LEF that ``make eco-views`` writes is byte-identical to release 1.0's. The
chip team takes again only the GDS and the three timing models, which
``make eco-views`` writes into ``build/release_1_1/views`` and
``views/release_1_1`` keeps, with the netlist and each corner's SPEF.

Release 1.1 is not signed off: sign-off's count of rerouted nets reads 67
against the plan's 66, and that goal stays open as a ``tool:`` row of
``signoff/pending``, with the project's census of both databases standing
in for it (``runs/release_1_1_census.rst``, clean-checkout run of both
releases on commit a507799). The census finds 66 nets
routed again, each of them one that the ECO touched, ``VDD`` and ``VSS``
changed only by the supply pins of the cells added and removed, and 171
fill shapes taken out beside the new wiring. Its ECO routes the nets it
touches with every other net held where release 1.0 routed it, so no wire
of release 1.0 outside those 66 nets moved, and its buffer on the schedule
SRAM's ``A_REN`` is release 1.0's. The GDS keeps release 1.0's metal fill
but for those 171 shapes; no fill is laid anew.

The timing models of ``views/release_1_1`` (rebuilt from that route)
moved by at most 66 ps in a delay and 291 ps in a constraint. ``make
eco-views-compare`` pairs every table of the two releases' models and
prints the largest change of each kind:

=======  =====================================  ===============================================
Corner   Largest change of a delay              Largest change of a constraint
=======  =====================================  ===============================================
slow     ``out_valid`` rise, 3.046 to 3.112 ns  ``ahb_hwdata[10]`` fall setup, 1.972 to 2.263 ns
typical  ``out_valid`` rise, 1.947 to 1.986 ns  ``ahb_hwdata[10]`` fall setup, 1.117 to 1.279 ns
fast     ``out_valid`` rise, 1.411 to 1.435 ns  ``ahb_hwdata[10]`` fall setup, 0.625 to 0.715 ns
=======  =====================================  ===============================================

``out_valid``'s register now also drives the new count gates.
``ahb_hwdata[10]``'s setup grew because a new count net,
``eco_fifo_level_2``, runs 175 um on Metal4 on the track beside the
225 um net that a ``sg13g2_nor4_1`` drives on that input's worst path to
``ahb_hresp``'s register (``_150867_``): the net's load rose from 44 to
58 fF at slow and that gate's delay from 1.003 to 1.260 ns. The path
keeps 6.78 ns of slack against the block's own input budget. Pin
capacitances moved by less than 0.1 fF. A chip that met timing on release
1.0's models should be timed again on release 1.1's, with ``out_valid``'s
clock-to-output 66 ps later and ``ahb_hwdata[10]``'s setup 0.29 ns longer
at the slow corner.
