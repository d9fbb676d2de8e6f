Integration notes
=================

The zoom channelizer is placed as one flat hard block of 2,402.88 x
1,523.34 um. Its signals use Metal1 to Metal5, and its only supply pins are
six TopMetal2 taps per rail on its own ring. TopMetal1 and TopMetal2 inside
the outline carry the block's grid. Figures below come from release 1.3's
run (``runs/release_1_3.rst``).

Power grid
----------

The chip grid lands on three taps per rail on the north edge and three on
the south edge, at a sixth, a half and five sixths of the block's width.
Each tap is an 8 x 8 um pin on the TopMetal2 segment of the block's ring,
and the ring spreads the current into the core straps. Coordinates are
from the block's lower-left corner.

================  ==============================================================
Item              Value
================  ==============================================================
Die               2,402.88 x 1,523.34 um
Core              (30.24, 30.24) to (2,372.64, 1,493.10) um
Taps              8 x 8 um on TopMetal2, centres at x = 400.48, 1,201.44 and
                  2,002.40 um
VDD tap centres   y = 7.74 um (south) and 1,515.60 um (north)
VSS tap centres   y = 20.74 um (south) and 1,502.60 um (north)
Ring              TopMetal2 horizontal and TopMetal1 vertical, 8 um wide, 5 um
                  apart (rule TM2.bR of the SG13G2 Layout Rules), 5.5 um
                  outside the core, VDD outside. VDD spans 3.74 to 11.74 um
                  and 1,511.60 to 1,519.60 um in y, VSS 16.74 to 24.74 um and
                  1,498.60 to 1,506.60 um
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
analysis of release 1.3's database, fed only at
the six tap centres of each rail, and from ``make power-report``, which
scales that analysis by 1.25. The analysis is linear, so the drop and every
current at 1.25 times the workload's power are 1.25 times the analysed ones.

=====================================  ==============================  ===========================
Figure                                 Measured                        Limit
=====================================  ==============================  ===========================
Workload power (typical corner)        108.1 mW, 90.11 mA a rail
Static drop at the workload's power    VDD 4.66 mV, VSS 4.55 mV        1.6% (19.2 mV)
Static drop at 1.25 x that power       VDD 0.485% (5.821 mV), VSS      2% (24 mV)
                                       0.474% (5.683 mV)
Current of one tap at 1.25 x           15.7 to 22.5 mA                 (one sixth would be 18.8)
Worst strap current density at 1.25 x  39.1% of the DC limit (rail)    70%
Worst via current density at 1.25 x    6.7% (Via1 to Via4 stacks)      70%
=====================================  ==============================  ===========================

The six taps of a rail share its current unevenly, from 13.9 to 20.0%
each on VDD and 14.1 to 19.5% on VSS, and the three north taps carry 54%
of each rail's current. The worst drop lies outside the macros, at
(857.52, 729.54) um on VDD and (381.36, 672.84) um on VSS. These figures are estimates in two respects. Power was analysed at
the typical corner only, and 9.9% of it (almost all in the two history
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

The sample clock reaches the registers from 2.237 to 2.722 ns at the slow
corner with extracted parasitics, with a mean of 2.347 ns, which is the
arrival that the neighbours balance against. The insertion delay of
2.722 ns is within the 3.0 ns limit, the skew over every sink is 0.507 ns
against 0.6 ns, and the SRAM clock pins lead the register mean by at most
0.132 ns against 0.2 ns. ``make clock-check`` measures all three on the
final database. The fabric clock has 0.179 ns of skew over its 184
registers (0.946 to 1.125 ns, mean 1.029 ns) and is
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

Releases
--------

Release 1.3 is release 1.2 with the supply ring redrawn: 8 um wide with
5 um between the rails (rule TM2.bR), on the same centre lines. The tap
pins are 8 x 8 um on the same centres, and the abstract's TopMetal1 and
TopMetal2 obstructions follow the ring; pins, outline and signal
obstructions are unchanged. The chip team takes again the abstract, the
GDS and the three timing models, whose entries moved by the reroute (no
model was compared with release 1.2's here).

Release 1.2 is a whole run of the flow on release 1.0's outline and
floorplan, with release 1.1's ``STATUS`` fields and the mended filterbank
window and reset crossings. The ports, pins, pin order, outline and
obstructions are unchanged, so the abstract in ``views/`` is byte-identical
to that of releases 1.0 and 1.1. The chip team takes again the GDS and the
three timing models. Against release 1.0's models (commit a18c248), the
largest changes are at the AHB port, whose registers now lie elsewhere:

=======  =======================================  ==================================================
Corner   Largest change of a delay                Largest change of a constraint
=======  =======================================  ==================================================
slow     ``ahb_hrdata[6]`` rise, 2.641 to 1.850 ns  ``ahb_haddr[7]`` rise setup, 2.455 to 4.099 ns
typical  ``ahb_hrdata[6]`` rise, 1.617 to 1.166 ns  ``ahb_haddr[7]`` rise setup, 1.403 to 2.327 ns
fast     ``ahb_hrdata[6]`` rise, 1.049 to 0.786 ns  ``ahb_haddr[7]`` rise setup, 0.798 to 1.390 ns
=======  =======================================  ==================================================

Every input stays within its 9.0 ns budget (sign-off's ``sdc`` and
``slack`` checks), but a chip that met timing on the earlier models must be
timed again on these. Release 1.1's ECO views stay in ``views/release_1_1``
as delivered.
