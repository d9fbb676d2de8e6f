First whole sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` ran on the flow of commit 5cf93ae
(the RTL frozen at c48c20a, the channel-tap tree, the route of
``route_taps.rst`` and its ECO), with every check of
``signoff/zoom_channelizer.toml`` in both modes at every corner, then the
project's own checks. The stages before the ECO were taken from the build
cache by their content stamps; they had been built from the same committed
files. The run used 8 threads for the flow.

Verdict
-------

::

  SIGNOFF FAIL zoom_channelizer (not signed off): 23 passed; failed: structure,
  crossings, slack, clocks, electrical, sdc; not applicable: frozen, rebuilt,
  levels, faults, record
  figures: ... synth_cells=1.0758e+05 die_area_um2=3.6604e+06
  core_area_um2=3.4266e+06 cell_area_um2=1.1101e+06 wire_length_um=4.0139e+06
  power_mw=103.43 period_ns=7.518 setup_slack_ns=-1.0496 hold_slack_ns=-1.71

The run took 84 min 42 s, 75 min of it in drc (4,474 s, with the kit's
extra rules). drc, lvs and routing passed. ``make signoff`` then ran the
own checks, of which two failed.

Checks that failed
------------------

The tool's own lines, shortened where they list many pins:

::

  FAIL  structure    6 of 7 items passed
        fail unread_input: 1 unread inputs not listed under [[allow]]: ahb_htrans[0]
  FAIL  electrical   7 of 19 items passed
        fail slew/func/slow_1p08V_125C: 347 pins over; worst _142839_/B1 5.406 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 176 pins over; worst u_cascade.u_context_swap.y_state[356]$_DFF_P_/Q 401.9 fF (at most 300)
        fail slew/func/typ_1p20V_25C: 111 pins over; worst u_ctx2.u_macro/A_DIN[21] 1.034 ns (at most 0.476)
        fail slew/func/fast_1p32V_m40C: 48 pins over; worst u_ctx4.u_macro/A_BIST_WEN 0.7303 ns (at most 0.38)
        fail capacitance/func/fast_1p32V_m40C: 11 pins over; worst u_ctx1.u_macro/A_DOUT[46] 103.8 fF (at most 64)
        (the same six items again in shift)
  FAIL  slack        34 of 39 items passed
        fail setup/func/slow_1p08V_125C: -1.0496 ns, step[2] to y_state[24]; 41 of 17695 endpoints miss, by 14.57 ns in all
        fail output_setup/func/slow_1p08V_125C: -0.49469 ns, u_halfband_y.product_load to scan_out[6]
        fail hold/shift/slow_1p08V_125C: -1.71 ns, out_ready to out_valid; 360 of 17611 endpoints miss
        fail hold/shift/typ_1p20V_25C: -1.1484 ns; 365 endpoints miss
        fail hold/shift/fast_1p32V_m40C: -0.83588 ns; 370 endpoints miss
  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 188 crossings with no [[crossing]] entry
  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 306.48 ps (at most 150), u_cascade.u_context_swap.y_state[495]$_DFF_P_/CLK; 14 of 8015 pins over
        fail slew/shift/typ_1p20V_25C: the same
  FAIL  sdc          19 of 23 items passed
        fail input_delay/func: scan_in[0] ... [-2.344, 0.6562] ns against the mean clock arrival (min at most 0, max at least 3)
        fail output_delay/func: scan_out[0] ... [2.344, 5.344] ns against the mean clock arrival
        fail input_delay/shift: ahb_haddr[0] ... [-1.047, 7.953] ns; ddc_i[0] ... [-2.344, 1.356] ns; ...
        fail output_delay/shift: ahb_hrdata[0] ... [1.047, 10.05] ns; out_context[0] ... [2.344, 5.344] ns; ...

Checks that passed include lock, design, bench (``bench_output_interval_cycles``
= 256, ``bench_lost_samples`` = 0), coverage, mutants, gatesim (every
bench run on the synthesized and on the final netlist, from three random
starts and from all ones, which includes the SRAM BIST run ``bist``),
size, equiv, rtl, placement, macros, grid, antenna, routing (no router
marker, no open or short), lvs, power, ir, parasitics, corners,
constrained and exceptions.

Worst paths
-----------

Worst slack of each kind, mode and corner (sign-off's ``sta.tsv``):

==========  ===============  =================  ==========  ====================================================================
Mode        Corner           Check              Slack (ns)  Path
==========  ===============  =================  ==========  ====================================================================
func        slow             setup              -1.050      ``u_context_swap.step[2]`` to ``u_context_swap.y_state[24]``
func        typ              setup              +1.900      ``out_ready`` to ``u_sample_control.overflow_count[13]``
func        fast             setup              +2.762      ``out_ready`` to ``u_sample_control.overflow_count[13]``
func        slow             output setup       -0.495      ``u_halfband_y.product_load`` to ``scan_out[6]``
func        slow             hold               +0.095      ``u_ctx3.macro_wdata[27]`` to ``u_ctx3.u_macro/A_DIN[27]``
func        typ              hold               +0.040      same
func        fast             hold               +0.001      same
shift       slow             hold               -1.710      ``out_ready`` to ``out_valid``
shift       typ              hold               -1.148      same
shift       fast             hold               -0.836      same
shift       slow             setup              +4.363      ``access_rdata[11]`` to ``ahb_hrdata[11]``
==========  ===============  =================  ==========  ====================================================================

In ``func`` at the slow corner 41 of 17,695 endpoints miss setup, all in
the Y state registers of the context swap, whose next-state gates sit in
channel E1 and drive registers in E2 over nets that detour round the
schedule SRAM and ``u_ctx5``. Hold in ``func`` is met at every corner
with 1,611 hold delay cells (26,307 um2), the SRAM data inputs being the
closest.

Pictures
--------

.. image:: signoff_first_layout.png
   :width: 600
   :alt: routed design: macros grey, cells blue, buffers orange, signal wires faint by layer

.. image:: signoff_first_drop.png
   :width: 600
   :alt: static drop on VDD at the workload's power

The routed design (``scripts/layout_picture.py`` with ``wires=1`` on
``6_final.def``) and the drop on VDD (``scripts/drop_picture.py`` on
sign-off's ``ir/VDD.voltage.csv``): the worst static drop is 4.16 mV on VDD (0.35% of 1.2 V, at (649, 775) um
in channel W2) and 3.96 mV on VSS, against 1.6%, at the workload's
103.4 mW, fed at the twelve TopMetal2 taps. The congestion picture of this
route is in ``route_taps.rst``.

Own checks
----------

========================================  ===============================================  =======
Check                                     Result                                           Verdict
========================================  ===============================================  =======
Scan shift, final netlist                 8 chains (7 x 1,119 and 182 flops), 0 X          pass
Four-state reset, RTL                     every control output known 4 cycles after        pass
                                          release (``out_data`` not reset, reported)
Four-state reset, final netlist           the same                                         pass
Clock insertion, ``clk_sample``, slow     2.661 ns (limit 3.0)                             pass
Clock skew over every sink, slow          0.604 ns (limit 0.6)                             fail
SRAM clock lead on the register mean      0.227 ns at ``u_schedule`` (limit 0.2)           fail
Current density at 1.25 x the workload    could not match 41 TopVia1 segments              fail
Utilization and aspect at the floorplan   53.041%, 1.601                                   pass
========================================  ===============================================  =======

The clock figures use sign-off's extracted slow-corner SPEF, propagated
clocks and no derates; ``clk_fabric`` (182 registers) has 0.060 ns of
skew. The current-density script failed because the drop analysis puts a
via's two nodes on each layer's own grid, so the middle of 41 TopVia1
segments over the schedule SRAM fell in the search bucket next to their
via array's. The script now searches the neighbouring buckets too; run
again on this run's files it matched every segment and found the worst
at 31.3% of the DC limit (VDD Metal1 rail), every via under 6.1% and
every strap above Metal1 under 9.3%, against 70%.

Plan for closure, by class
--------------------------

- **Port budgets (sdc) and shift hold.** The scan ports in ``func`` and every
  port in ``shift`` were timed from the clock at the pin, so after the tree
  their budgets missed by the insertion delay (1.05 ns in the fabric
  domain, 2.34 ns in the sample domain) and hold in ``shift`` missed by up
  to 1.71 ns. Every port now counts from the mean arrival (commit
  eaeefcf); sdc, constrained and exceptions on this routed design with the
  new files passed.
- **Setup and electrical.** Weak gates on nets detoured round the macro
  columns: repair_design at global-route parasitics (eaeefcf) and in the
  ECO. The SRAM pins' own limits (input slew 0.38 ns at fast, 0.476 ns
  at typical; ``A_DOUT`` 64 fF) are held by the same repair at the loaded
  corners.
- **Clock slew.** Leaves driven across a macro get a repeater among their
  sinks (eaeefcf).
- **Structure and crossings.** ``ahb_htrans[0]`` is listed as unread, and
  the crossings have their entries (crossings passed 8 of 8 on this
  design with them).
- **record.** This run wrote ``runs/signoff.csv``.
