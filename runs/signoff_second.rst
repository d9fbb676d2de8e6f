Second whole sign-off run
=========================

``make signoff SIGNOFF_ARGS=--record`` on commit 0559632: the fixes that the
first run's reports called for (``signoff_first.rst``), a new route from the
floorplan on, its ECO, and every check in both modes at every corner. The
flow ran at 8 threads in a fresh build folder from the synthesized netlist
(identical input, content stamps), took 159 min to GDS, and the folder was
then put in place of the first run's without rebuilding.

What changed since the first run
--------------------------------

- Every port budget counts from the registers' mean clock arrival, the scan
  ports' and the shift mode's too (commit eaeefcf).
- ``repair_design`` at global-route parasitics before setup repair, and in
  the ECO (158 buffers on 150 nets at global route in this run).
- A ``sg13g2_buf_16`` among the registers of every clock leaf driven from
  across a macro (16 leaves).
- Crossing entries, ``ahb_htrans[0]`` listed as unread (06741ca), and the
  kit's extra DRC rules left out as at a release (9789a67).

Verdict
-------

::

  SIGNOFF FAIL zoom_channelizer (not signed off): 22 passed; failed: structure,
  crossings, antenna, slack, clocks, sdc; open: electrical; not applicable:
  frozen, rebuilt, levels, faults, record
  figures: ... cell_area_um2=1.1174e+06 wire_length_um=4.0216e+06
  power_mw=103.69 period_ns=7.518 setup_slack_ns=-0.59139 hold_slack_ns=0.014922

structure, crossings, clocks and sdc failed only on rows of
``signoff/pending`` under which nothing failed any more ("nothing fails
under the pending row ...: remove the row"): every one of their own items
passed. Those rows are gone. What still fails in the design is setup in
``func`` at the slow corner, one antenna net and electrical, which is
listed; the three now stand in ``signoff/pending`` with this run's
figures. The run took 26 min of sign-off checks, drc 1,564 s without the
extra rules.

Results by check
----------------

=============  =======================================================================================
Check          Result
=============  =======================================================================================
slack          setup -0.591 ns, ``func``, slow, 13 endpoints (first run -1.050 ns, 41); every hold, output
               and shift item passes
electrical     85 slew and 136 capacitance misses at slow (347 and 176 in the first run); worst
               ``_143324_/B1`` 4.343 ns against 2.507, ``place10911/X`` 396 fF against 300; SRAM
               ``A_ADDR`` slew 0.588 ns against 0.476 at typical (17 pins) and 0.393 against 0.38 at fast
               (1 pin)
antenna        ``net13415`` on Metal3 at ``u_ctx7.u_port.u_capture_gate.u_cell/GATE``, ratio 398.7
               against 200
clocks         every item passes, clock-pin slew included
sdc            23 of 23 items of the design pass
crossings      8 of 8 items of the design pass
structure      7 of 7 items of the design pass
drc, lvs       pass (main rules; the extra rules are left out as at a release)
routing        no marker, no open, no short; 4,021,600 um of signal wire
power, ir      103.7 mW; drop 4.17 mV (0.35%) on VDD and 4.05 mV (0.34%) on VSS
gatesim        24 of 24: every bench run on the synthesized and final netlists, BIST included
=============  =======================================================================================

Worst paths
-----------

==========  ===============  =================  ==========  ====================================================================
Mode        Corner           Check              Slack (ns)  Path
==========  ===============  =================  ==========  ====================================================================
func        slow             setup              -0.591      ``u_context_swap.step[2]`` to ``u_context_swap.y_state[123]``
func        typ              setup              +1.842      ``out_ready`` to ``u_sample_control.overflow_count[13]``
func        fast             setup              +2.716      same
func        slow             output setup       +2.347      ``u_halfband_y.product_load`` to ``scan_out[6]``
func        slow             hold               +0.135      ``ctx_rdata[169]`` to ``u_context_swap.x_state[169]``
func        typ              hold               +0.064      same
func        fast             hold               +0.015      ``u_pfb_hist_x.macro_wen`` to ``u_pfb_hist_x.u_macro/A_WEN``
shift       slow             setup              +4.661      ``rst_sample_n`` to ``bist_en``
shift       slow             hold               +0.136      as in ``func``
shift       fast             hold               +0.015      as in ``func``
==========  ===============  =================  ==========  ====================================================================

Thirteen of 17,695 endpoints miss setup in ``func`` at the slow corner,
by 2.257 ns in all: six Y state registers of the context swap and two
write-data registers of ``u_ctx0`` behind the swap step's decode, three Y
halfband registers launched from ``y_state[433]`` and two Y halfband
clock-gate enables. The worst path is the one of the first run: the swap step's decode in the spine, a
``nand3_1`` next-state gate in channel E1 beside ``u_ctx4`` and
``u_ctx5``, and its register in E2 below the schedule SRAM, with both
macros spanning the whole east column between them. Global routing gives
that net the right detour by the spine, but its parasitics read it light
(0.2415 pF at global route against 0.294 pF extracted for the net of
``y_state[55]``, and -0.175 ns against -1.144 ns on its path), so neither
``repair_design`` nor setup repair buffered it there, and the ECO, which
only sizes for setup, cannot. Hold is met at every corner in both modes
with 1,827 hold delay cells (29,834 um2).

Pictures
--------

.. image:: signoff_second_layout.png
   :width: 600
   :alt: routed design: macros grey, cells blue, buffers orange, signal wires faint by layer

.. image:: signoff_second_congestion.png
   :width: 600
   :alt: global-route usage per gcell, worst layer

.. image:: signoff_second_drop.png
   :width: 600
   :alt: static drop on VDD at the workload's power

The routed design, the congestion of its global route (no overflow; over
90% in 33% of the gcells on Metal2 and 18% on Metal3) and the drop on
VDD, worst 4.17 mV at (653, 669) um in channel W2, drawn by the scripts
of ``scripts/``.

Own checks
----------

========================================  ===============================================  =======
Check                                     Result                                           Verdict
========================================  ===============================================  =======
Scan shift, final netlist                 8 chains (7 x 1,119 and 182 flops), 0 X          pass
Four-state reset, RTL and final netlist   every control output known 4 cycles after        pass
                                          release (``out_data`` not reset, reported)
Clock insertion, ``clk_sample``, slow     2.600 ns (limit 3.0)                             pass
Clock skew over every sink, slow          0.634 ns (limit 0.6)                             fail
SRAM clock lead on the register mean      0.231 ns at ``u_ctx2`` (limit 0.2)               fail
Current density at 1.25 x the workload    31.3% of the DC limit, VDD Metal1 rail            pass
Utilization and aspect at the floorplan   53.041%, 1.601                                   pass
========================================  ===============================================  =======

The clock figures use sign-off's extracted slow-corner SPEF. Registers
arrive from 1.966 to 2.600 ns (mean 2.333), the SRAM clock pins from 2.101
(``u_ctx2``) to 2.509 ns (``u_ctx1``), so the macros both lead and lag the
register mean by up to about 0.23 ns; the skew was 0.604 ns in the first
run, and the leaf repeaters added about 0.03 ns. ``clk_fabric`` has
0.115 ns of skew over its 182 registers.

Plan for closure, by class
--------------------------

- **Setup and electrical.** The remaining misses are nets that global
  routing reads light. A flow-only ``set_max_transition 1.0`` at global
  route, tried on this run's tree, buffered 807 nets (+0.8% area) and
  gave -0.435 ns and TNS -8.6 ns at global route (against -0.411 ns and
  -9.67 ns here); it was stopped before detailed routing for want of time,
  so its effect on the extracted paths is not known. The other courses
  are rebuffering in the ECO from the extracted parasitics, or placing the
  Y state registers' next-state gates with their registers.
- **SRAM address slew.** The address nets of a face-to-face pair share one
  driver; a buffer for each macro's pins, or ``repair_design`` with the
  typical corner loaded, is the next step.
- **Antenna.** The ECO's third round left one net; a fourth round or a diode
  placed by hand at ``u_ctx7.u_port.u_capture_gate``.
- **Clock skew and SRAM lead**, if the own check still fails: the branch
  trim of ``clock.tcl`` works on placement parasitics, so its target needs
  the routed figures.
