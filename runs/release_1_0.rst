Release 1.0 run
===============

This first release run was superseded by the second, on commit 773b672,
which ended SIGNOFF PASS (``release_1_0_signed.rst``).

``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=14`` in a clean
checkout of commit 05528ed, its ``build/`` linked to the third whole run's
build folder (``signoff_third.rst``; flow of a14268e). The content stamps
matched, so ``make`` reused every flow database, rebuilt the hand-off views,
ran sign-off and then every own check. The run took 44 minutes 51 seconds.
It was made on the third run's database because the second ECO round
(``eco_round2.rst``) landed after it and has had no sign-off run.

Verdict
-------

Release 1.0 is **not signed off**::

  SIGNOFF FAIL zoom_channelizer (not signed off): 28 passed; failed: slack,
  clocks, electrical; not applicable: frozen, levels, faults
  figures: bench_output_interval_cycles=256 bench_lost_samples=0
  synth_cells=1.0758e+05 die_area_um2=3.6604e+06 core_area_um2=3.4266e+06
  cell_area_um2=1.1149e+06 wire_length_um=3.989e+06 power_mw=103.01
  period_ns=7.518 setup_slack_ns=-0.67389 hold_slack_ns=0.016387
  timed_endpoints=38726 exceptions=12 excepted_endpoints=3615
  max_delays_ns=7.5 die_aspect=1.5774

``record`` passed 18 of 18 (every figure equals ``runs/signoff.csv``),
``rebuilt`` 4 of 4 (the rebuilt abstract and Liberty equal ``views/``),
``goals`` 6 of 6 and ``antenna`` 1 of 1. Sign-off listed nothing as not run.

Misses, each with its figure
----------------------------

============  =====================================================================
Check         Miss
============  =====================================================================
slack         setup, ``func``, slow: -0.674 ns, 22 of 17,695 endpoints, TNS
              -7.885 ns; ``step[2]`` to ``y_state[70]``
clocks        clock-pin slew at typical 195.65 ps against 150 on 3 of 8,015 pins
              (``y_state[239]``), both modes
electrical    slow: 10 slew misses (``_144128_/B1`` 2.858 ns against 2.507) and
              46 capacitance misses (``y_state[250]`` Q 358.9 fF against 300);
              typical: ``A_BIST_MEN`` of ``u_ctx4``/``u_ctx5`` 0.4811 ns against
              0.476 and 8 capacitance misses; fast: ``A_BIST_MEN`` 0.3838 ns
              against 0.38
own clock     skew over every ``clk_sample`` sink 0.765 ns against 0.6 (slow,
              sign-off's extraction)
============  =====================================================================

The causes, and the second ECO round that addresses them, are in
``eco_round2.rst``.

Own checks
----------

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
own-scan               8 passed, 0 failed; 8,015 scan flops, all on a traced chain
own-reset-rtl          8 passed, 0 failed
own-reset-netlist      8 passed, 0 failed
own-clock              FAIL: insertion 2.778 ns max (limit 3.0, pass); skew
                       0.765 ns (limit 0.6, fail); SRAM lead 0.044 ns at
                       ``u_ctx2`` ``A_CLK`` (limit 0.2, pass); ``clk_fabric``
                       skew 0.092 ns (not judged)
own-current            PASS: worst 29.2% of the DC limit (VDD Metal1) at 1.25x
own-power              PASS: drop at 1.25x 5.604 mV (0.467%) VDD and 5.194 mV
                       (0.433%) VSS against 2%; VDD taps carry 85.842 mA of
                       85.842 mA, 14.2% to 19.7% each
own-bist               PASS: march on all eleven macros, BIST_RESULT 0x000; with
                       the stuck bit planted in ``u_ctx5``'s model copy,
                       BIST_RESULT 0x080 as expected
own-utilization        PASS: 53.041% (53.0 +/- 0.5), core aspect 1.601
=====================  ==========================================================

``make signoff`` therefore exited with an error (``own-clock``).

Not run
-------

- The SDF-annotated scan shift (``make scan-sim-sdf``) and ``make
  views-read`` are not part of ``make signoff`` and were not run on this
  run's database; ``scan_sdf.rst`` holds the last annotated runs.
- No sign-off run has been made on the second ECO round.

Pictures
--------

.. image:: release_1_0_layout.png
   :width: 600
   :alt: release database: macros grey, cells blue, buffers orange, wires faint

.. image:: release_1_0_drop.png
   :width: 400
   :alt: VDD drop at the workload's power, fed from the six taps
