Drop and current density at the stated load, second whole run
==============================================================

The specification limits the static drop to 2% per rail and the current
density to 70% of the DC limit in every supply strap and via, both at 1.25
times the peak workload's power and with the chip grid landing only on the
six TopMetal2 taps of each rail. Until now sign-off's ir check had fed the
grid over the block's pins, and no report gave the drop at 1.25 times the
power or the current of each tap. This record gives the first report at
that load with the taps named as the only sources, on the second whole
run's database (commit 0559632).

What was run
------------

``signoff run signoff/zoom_channelizer.toml --only lock,goals,ir --out
build/signoff/lockgoals`` reran the workload's power and the drop analysis
on ``build/zoom_channelizer/6_final.odb``, with the six taps of each rail in
``[power] sources`` of the limits::

  PASS  ir           2 of 2 items passed, 441 s
          note: static, with ideal supplies: VSS at the 6 points of power.sources; VDD at the 6 points of power.sources
  drop/VDD  0.34708 % (at most 1.6), 4.16 mV at clkbuf_leaf_23_clk_sample_tap_west_2_regs (647.28, 669.567)
  drop/VSS  0.33725 % (at most 1.6), 4.05 mV at u_pfb.u_mac_q.low_pair[0][6]$_DFF_P__21012 (602.365, 672.975)

The goals check of that run errored because ``--only`` left out the checks
that measure its figures, and that error says nothing about the grid.
``make power-report RUN=build/signoff/lockgoals CHECKS_THREADS=2`` then
read its ``ir/`` and ``power/`` folders and the database. The drop analysis
gives every instance a fixed current at the nominal supply, so it is
linear, and the report scales its result by 1.25 instead of running it
again at a higher power.

Results
-------

======================================  ==================================  ===========  =======
Figure at 1.25 x the workload           Measured                            Limit        Verdict
======================================  ==================================  ===========  =======
Load                                    129.62 mW (1.25 x 103.69 mW)
Static drop, VDD                        5.206 mV, 0.434%                    2%           pass
Static drop, VSS                        5.059 mV, 0.422%                    2%           pass
Worst strap, Metal1 rail                31.3% of the DC limit (VDD)         70%          pass
Worst strap, Metal5 over the SRAMs      9.3% (VDD, over ``u_ctx4``)         70%          pass
Worst strap, TopMetal1 / TopMetal2      3.7% / 7.7% (VSS)                   70%          pass
Worst via, Via1 to Via4                 6.1% (VSS rail stack, 4 cuts)       70%          pass
Worst via, TopVia1 / TopVia2            5.0% (VDD) / 2.2%                   70%          pass
Tap currents, VDD                       15.29 to 21.12 mA (14.2 to 19.6%)
Tap currents, VSS                       15.16 to 21.19 mA (14.0 to 19.6%)
======================================  ==================================  ===========  =======

::

  net  supply V  power mW  drop mV  log mV  x1.25 mV  x1.25 %  limit %  worst point (um)
  VDD     1.200    104.00    4.165    4.16     5.206    0.434     2.00  (652.8, 669.06) outside the macros  PASS
  VSS     1.200    104.00    4.047    4.05     5.059    0.422     2.00  (616.08, 672.84) outside the macros  PASS
  VDD    TopMetal2 (400.48, 1515.6)      yes     yes     1   16.586    20.733  19.2%
  VDD   TopMetal2 (1201.44, 1515.6)      yes     yes     1   16.894    21.117  19.6%
  VDD      TopMetal2 (2002.4, 7.74)      yes     yes     2   12.228    15.285  14.2%
  VDD  taps carry 86.410 mA of the 86.411 mA load (instance table over supply), within 1%  PASS
  VSS  taps carry 86.411 mA of the 86.411 mA load (instance table over supply), within 1%  PASS
  overall    worst   31.3% of the DC limit (VDD Metal1), limit 70%  PASS
  power_report: PASS

Every one of the twelve sources lies on its rail's TopMetal2 ring segment
and on the block pin there, and the currents leaving the taps add up to
the load within 0.01%. The three north taps of each rail carry 54% of its
current. The worst drop on both rails is in channel W2, beside the
filterbank, and the whole map below stays within 0.86 to 4.17 mV at the
workload's power.

.. image:: power_second_drop.png
   :width: 600
   :alt: static drop on VDD at the workload's power, from the six taps

VDD drop at the workload's own power, blue at 0 mV, yellow at 2.08 mV and
red at 4.17 mV (at 1.25 times the power every value is 1.25 times
larger). White squares hold no point of the analysis, which lists supply
terminals, so the macros show white.

What the figures rest on
------------------------

The power check ran at the typical corner only, with the kit's typical
SRAM Liberty. The SRAMs draw 10.71 mW (10.3%), 10.68 mW of it in the two
history SRAMs, by that Liberty's energy per access, and their current
enters at the macros' abstract supply pins. So every figure here is an
estimate in that respect, and the drop and density inside the macros are
not analysed at all. The Metal1 pin shapes of the cells reach 52.9% of the
Metal1 limit. They belong to the cells and are listed but not judged.

``make power-report-bad`` passed on copies of this run: a missing VSS
voltage file, a garbled VDD voltage, a VDD source moved to y = 40 um (off
the ring), a VDD point 30 mV low and a TopMetal2 segment at 1 A each made
the report fail with the expected line. The release run will replace these
figures.
