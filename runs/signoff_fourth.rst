Fourth whole sign-off run
=========================

``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=14`` on the flow of
commit 187cf11 (the reworked second ECO round, ``eco_round2_rework.rst``),
in a checkout whose build was made on this machine from synthesis to GDS
by ``make final views`` with the same committed files. The run renewed
``runs/signoff.csv`` (committed in 773b672) and then ran every own check
on the same database. The whole target took 45 min 52 s: sign-off's
checks about 22 minutes after the views (drc 1,285 s and lvs 1,260 s
running side by side), then the own checks.

Verdict
-------

::

  SIGNOFF OPEN zoom_channelizer (not signed off): 29 passed; open: electrical;
  not applicable: frozen, levels, faults, record
  figures: cell_area_um2=1.1205e+06 wire_length_um=3.9868e+06 power_mw=103.9
  setup_slack_ns=0.006222 hold_slack_ns=0.025468 die_aspect=1.5774

Only ``electrical`` failed, and only on its open row:

::

  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
  u_cascade.u_context_swap.y_state[509]$_DFF_P_/Q 325.4 fF (at most 300),
  u_cascade.u_context_swap.y_state[571]$_DFF_P_/Q 313.3 fF (at most 300)

(the same in ``shift``). The three nets were within the limit on the
extraction that the second round read and came out over it after its
reroute. The stage ``eco-last`` (commit 773b672) treats them.

=============================  =============================================  ==========================
Check                          Fourth run                                     Third run
=============================  =============================================  ==========================
setup, ``func``, slow          +0.006 ns (``u_halfband_y.product[0][64]``)    -0.674 ns, 22 endpoints
setup, ``func``, typ / fast    +1.833 / +2.716 ns                             not changed
hold, both modes               +0.143 slow, +0.083 typical, +0.025 fast       +0.016 fast
                               (``bist_addr[6]`` SCD)
clock-pin slew, typical        90.4 ps (``u_ctx1.macro_wdata[56]``), 0 of     195.65 ps on 3 pins
                               8,015 over
port skew, ``clk_sample``      0.251 ns slow (at most 0.5)
electrical, slow               slew clean (``A_REN`` 0.589 ns against         10 slew, 46 capacitance
                               0.595); 3 capacitance misses
electrical, typ / fast         clean (``A_ADDR[1]`` 0.403 / 0.324 ns)         ``A_BIST_MEN`` over
antenna, drc, lvs, routing     clean; lvs compared 143,822 instances,         clean
                               66,007 nets, 212 ports
ir, workload power             VDD 0.374% (4.49 mV), VSS 0.348% (4.17 mV)
power, typical                 103.9 mW                                       103.0 mW
coverage, mutants              98.38% lines, 97.20% branches; 28 of 30 and
                               18 of 20 caught
gatesim                        24 of 24 (synthesized and final netlists)
goals                          6 of 6 (die 3.6604 mm2, aspect 1.5774)
=============================  =============================================  ==========================

Own checks
----------

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
own-scan               8 passed, 0 failed; 8,015 scan flops, all on a traced chain
own-reset-rtl          8 passed, 0 failed
own-reset-netlist      8 passed, 0 failed
own-clock              PASS: insertion 2.717 ns max (limit 3.0); skew 0.588 ns
                       (limit 0.6); SRAM lead 0.053 ns (limit 0.2);
                       ``clk_fabric`` skew 0.187 ns (not judged)
own-current            PASS: worst 28.9% of the DC limit (VDD Metal1) at 1.25x;
                       vias at most 6.7%, TopMetal2 7.6%
own-power              PASS: drop at 1.25x 5.611 mV (0.468%) VDD and 5.214 mV
                       (0.434%) VSS against 2%; the six VDD taps carry 14.2% to
                       19.8% each, the VSS taps 14.0% to 19.4%
own-bist               PASS: march on all eleven macros, BIST_RESULT 0x000; with
                       a stuck bit planted in ``u_ctx5``'s model copy
                       (``u_ctx5:167:41:1``), BIST_RESULT 0x080 as expected
own-utilization        PASS: 53.041% (53.0 +/- 0.5), core aspect 1.601
=====================  ==========================================================

What changed
------------

The second ECO round (``eco_round2_rework.rst``) now splits every net
that the extraction shows over a limit and puts a strong buffer at each
weak driver of one, buffers the SRAM outputs over their 0.06 pF, takes the
series leaf buffer out ahead of the late leaf repeaters and delays the
earliest sinks. Sign-off's slack equals the stage's own figure
(+0.006 ns both), where in the third run sign-off read -0.674 ns against
the stage's +0.015 ns: the stage now times what it changed on an
extraction of the rerouted result.

Layout
------

.. image:: signoff_fourth_layout.png
   :width: 600
   :alt: 6_final of the fourth run: macros grey, cells blue, buffers orange, wires faint

The final database of this run: macro columns grey, cells blue, buffers
orange, signal wires faint by layer.
