Third whole sign-off run
========================

``signoff run signoff/zoom_channelizer.toml --record`` on commit 980e667,
in a clean checkout whose flow databases came from ``make final`` on the
same flow, RTL and constraints (commits 5651c1b and a14268e; the content
stamps matched). The synthesized netlist is byte-identical to the second
run's. This run renewed ``runs/signoff.csv``. The release run that should
follow it (``--release``, which refuses ``--record``) was not run, and the
project's own checks were not run on this database either: they were
stopped when the combined attempt ended with SIGNOFF ERROR.

Verdict
-------

::

  SIGNOFF FAIL zoom_channelizer (not signed off): 26 passed; failed: antenna,
  clocks; open: slack, electrical
  figures: cell_area_um2=1.1149e+06 wire_length_um=3.989e+06 power_mw=103.01
  setup_slack_ns=-0.67389 hold_slack_ns=0.016387 die_aspect=1.5774

=============  ===================================================  ======================
Check          Third run                                            Second run
=============  ===================================================  ======================
setup, slow    -0.674 ns, 22 endpoints, TNS -7.885 ns                -0.591 ns, 13, -2.257
hold           +0.016 ns                                            +0.015 ns
electrical     10 slew and 46 capacitance misses at slow; SRAM      85 and 136; A_ADDR
               ``A_ADDR`` slew clean, ``A_BIST_MEN`` 0.481 ns       0.588 ns typical
               against 0.476 at typical
antenna        clean; failed only on the stale pending row          one net, ratio 399
clocks         clock-pin slew 195.65 ps against 150 at typical on   pass
               3 of 8,015 pins
rebuilt        4 of 4 (abstract and Liberty equal the built ones)   not configured
goals          6 of 6 (outline area and aspect, workload)           not configured
=============  ===================================================  ======================

The global route of this run read -0.461 ns and TNS -2.547 ns with the
fitted layer RC, and the ECO, now reading the extraction at sign-off's
corner scaling, started from -0.287 ns and ended at +0.015 ns on the
parasitics of unchanged nets. Sign-off's extraction of the rerouted design
still reads -0.674 ns on the swap step's paths to the Y state words, so
those nets still differ between the ECO's view and sign-off's. The SRAM pin
drivers cleared the address slew misses, and the antenna rounds cleared
the antenna check. The clock-pin slew miss is new and was not diagnosed.
