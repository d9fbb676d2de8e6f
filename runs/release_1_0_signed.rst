Release 1.0: second release run, SIGNOFF PASS
=============================================

``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=14`` in a clean checkout
of commit 773b672, whose build folder held the databases that ``make final
views`` had made from the same committed files (synthesis to
``5_3_eco.odb`` as in the fourth whole run, then the new ``eco-last``
stage, fill and GDS; the content stamps matched, so no stage ran again).
The target rebuilt the hand-off views, ran sign-off with the release bars
and then every own check on the same database. The first release run
(``release_1_0.rst``, commit 05528ed) ended SIGNOFF FAIL; this one
supersedes it.

Last ECO stage
--------------

The fourth whole run (``signoff_fourth.rst``) failed only on three
capacitance misses at slow. ``make eco-last`` (``flow/zoom_channelizer/eco_last.tcl``)
read the second round's check extraction of ``5_3_eco.odb``, found the
same three nets (3 violation lines), split each and put a
``sg13g2_buf_8`` at its driver, as the second round does::

  Split u_cascade.u_context_swap.y_state\[509\]: 2 of 5 loads, farthest 522 um
  Split u_cascade.u_context_swap.y_state\[571\]: 1 of 3 loads, farthest 587 um
  Split net12468: 1 of 1 loads, farthest 741 um
  Overloaded nets: 0 SRAM outputs buffered, 3 nets split, 3 driver buffers

then sized 4 cells up, swapped pins on one, inserted 6 hold buffers and
rerouted to 0 detailed-route violations (about 15 minutes at 8 threads
with its check session). On its own extraction, with ``constraints/func.sdc``
and the scan controls held: setup +0.045 ns, hold +0.051 ns, no slew or
capacitance miss.

Verdict
-------

::

  SIGNOFF PASS zoom_channelizer: 31 passed; not applicable: frozen, levels, faults
  figures: cell_area_um2=1.1207e+06 wire_length_um=3.9869e+06 power_mw=103.91
  setup_slack_ns=0.044785 hold_slack_ns=0.046599 die_aspect=1.5774

``record`` compared 18 figures with ``runs/signoff.csv`` of the fourth run
and found each within its bar (setup +0.0448 against +0.0062 recorded,
within 0.15 ns). ``rebuilt`` found the committed abstract and Liberty equal
to the ones the run built. ``faults`` is not applicable: the configuration
lists no project fault.

Figures
-------

==================================  ===========================================================
Figure                              Release run
==================================  ===========================================================
setup, ``func``, slow               +0.045 ns (``g_multiplier[1].partial[4]`` to
                                    ``u_halfband_y.product[0][64]``); typical +1.833, fast +2.716
hold, ``func`` and ``shift``        +0.157 ns slow, +0.088 typical, +0.047 fast
                                    (``scan_in[7]`` to ``u_ahb_slave.lower_data[23]`` SCD)
clock-pin slew, typical             90.32 ps (``u_ctx1.macro_wdata[56]``), 0 of 8,015 over
port skew, ``clk_sample``, slow     0.251 ns against 0.5; ``clk_fabric`` 0.140 ns against 0.6
electrical, slow                    0 over; worst slew ``u_schedule`` ``A_REN`` 0.589 ns against
                                    0.595, worst capacitance ``u_ctx2`` ``A_DOUT[26]``
                                    63.3 fF against 64
electrical, typical and fast        0 over; ``u_ctx5`` ``A_ADDR[1]`` 0.409 and 0.329 ns
antenna, routing                    0 nets over; 0 opens, shorts and rule violations
drc                                 590 KLayout rules, clean
lvs                                 143,818 instances, 66,019 nets and 212 ports compared, clean
power, typical, workload            103.91 mW (SRAMs 10.71 mW, clock 38.81 mW)
ir, workload power                  VDD 0.374% (4.49 mV), VSS 0.348% (4.17 mV), against 1.6%
coverage                            98.38% lines, 97.20% branches
mutants                             27 of 30 and 18 of 20 caught
gatesim                             24 of 24 (synthesized and final netlists)
goals                               die 3,660,403 um2, aspect 1.5774; workload 256 cycles, 0 lost
cells                               46,831 logic cells, 8,015 registers; 65,450 placed cells,
                                    1,120,735 um2 (60.1% of the core with the macros)
==================================  ===========================================================

Own checks
----------

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
own-scan               8 passed, 0 failed; 8,015 scan flops, all on a traced chain
own-reset-rtl          8 passed, 0 failed (``out_data`` is not reset: reported,
                       not checked)
own-reset-netlist      8 passed, 0 failed
own-clock              PASS: insertion 2.717 ns max (limit 3.0), 2.129 ns min,
                       mean 2.257 ns; skew 0.588 ns (limit 0.6); SRAM lead
                       0.054 ns (limit 0.2); ``clk_fabric`` 1.036 to 1.223 ns,
                       skew 0.187 ns (not judged)
own-current            PASS: worst 28.9% of the DC limit (VDD Metal1 strap) at
                       1.25x; Via1 to Via4 6.7%, Metal5 9.4%, TopVia1 5.0%,
                       TopMetal1 3.7%, TopVia2 2.2%, TopMetal2 7.6%
own-power              PASS: drop at 1.25x 5.613 mV (0.468%) VDD and 5.214 mV
                       (0.434%) VSS against 2%; the six VDD taps carry 86.593 mA
                       of the 86.592 mA load, 14.2% to 19.8% each (15.3 to
                       21.4 mA at 1.25x), the VSS taps 14.0% to 19.4%
own-bist               PASS: march on all eleven macros, BIST_RESULT 0x000; with
                       a stuck bit planted in a copy of ``u_ctx5``'s model
                       (``u_ctx5:167:41:1``), BIST_RESULT 0x080, that macro
                       alone, as expected
own-utilization        PASS: 53.041% (53.0 +/- 0.5), core aspect 1.601
=====================  ==========================================================

The whole target took 49 min 4 s, and both sign-off and every own check
passed, so ``make signoff`` succeeded.

Hand-off views read back
------------------------

``make views-read`` on this run's views (the abstract and the three
Liberty files that ``make views`` wrote at the start of the run), in
fresh OpenROAD and OpenSTA sessions:

- abstract ``zoom_channelizer`` BLOCK, 2,402.88 x 1,523.34 um, 210 signal
  pins: west 22 and east 72 on Metal3, north 98 and south 18 on Metal2;
- supply pins: VDD (POWER) and VSS (GROUND), six 10 x 10 um TopMetal2
  shapes each, at x = 395.48, 1,196.44 and 1,997.40 um (lower-left
  corners), VDD at y = 2.74 and 1,510.60 um, VSS at 15.74 and 1,497.60 um;
- obstructions: one over the block on each of Metal1 to Metal5, 67 on
  TopMetal1 and 55 on TopMetal2 where the block's own grid lies;
- each Liberty file has every signal pin of the abstract; 86 setup, 83
  hold and 114 clock-to-output arc sets; for example, min:max at slow,
  typical and fast: ``ddc_valid`` setup -1.00, -0.70, -0.52 ns and hold
  1.08, 0.74, 0.55 ns (rise); ``out_valid`` clock-to-output 2.94, 1.88,
  1.29 ns (rise); ``ahb_hsel`` setup 3.55, 1.97, 1.15 ns; the slow
  Liberty's ``clk_sample`` insertion 2.13 ns min and 2.72 ns max.

Scan shift with SDF
-------------------

``make scan-sim-sdf`` at both corners on this run's final netlist (written
from ``6_final.odb`` as ``make scan-netlist`` writes it) with SDF from
sign-off's extracted SPEF of the same run (a copy of its
``parasitics`` folder taken once the run had written it), both domains at
25 MHz::

  make scan-sim-sdf NETLIST=.../zoom_channelizer_6_final.v CORNER=slow PARASITICS=...
  make scan-sim-sdf NETLIST=.../zoom_channelizer_6_final.v CORNER=fast PARASITICS=...

========  =============  ==========================================  =========
Corner    Chains         ``scan_out`` after the clock edge, latest   Time
========  =============  ==========================================  =========
slow      8 of 8 pass    3.718 ns (``clk_sample``), 2.772 ns          32 min 16 s
                         (``clk_fabric``)
fast      8 of 8 pass    1.589 ns (``clk_sample``), 1.094 ns          32 min 22 s
                         (``clk_fabric``)
========  =============  ==========================================  =========

Each chain came out intact after exactly its length in shift edges
(1,119 flops on each of chains 0 to 6, 182 on chain 7), with no X once
filled. The SDF writer found 8 unannotated drivers at each corner, as in
``scan_sdf.rst``; the simulation kept 10,447 of 57,329 cells on the shift
paths. ``scan-sim-sdf-bad`` was not run again on this netlist.

Not run
-------

- The stricter antenna deck and the kit's extra DRC rules were not run on
  this database; sign-off's antenna and drc checks passed.
- Power and drop rest on the typical corner only, and the SRAMs' share
  (10.3%) on the kit's typical SRAM Liberty; the drop inside the macros
  is not analysed.

Pictures
--------

.. image:: release_1_0_signed_layout.png
   :width: 600
   :alt: release database: macros grey, cells blue, buffers orange, wires faint

The release database: macro columns grey, cells blue, buffers orange,
signal wires faint by layer.

.. image:: release_1_0_signed_drop.png
   :width: 600
   :alt: static drop on VDD at the workload's power, fed from the six taps

Static drop on VDD at the workload's power (``make power-report``), fed
only from the six TopMetal2 taps: worst in the spine and channel W2.
