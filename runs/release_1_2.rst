Release 1.2: whole run of the mended RTL
========================================

Release 1.2 is release 1.1's function (``STATUS.FIFO_LEVEL`` and
``FIFO_PEAK``, its patch folded into ``rtl/`` and ``tb/`` at 25aadd9) with
two faults of the RTL mended at 2de73b4. Both change logic across the
data path and the crossing, so the release is a whole run of the flow on
the frozen outline and floorplan, not an ECO.

The faults
----------

**Filterbank window.** Branch ``p``, ``k`` frames back, was weighted with
prototype tap ``16k + p``. Its lag is ``16k + 15 - p``, so every 16-tap
block of the prototype was applied reversed in time, and a tone 3.2
channels out of the selected channel came out only 16 dB down. The mend
takes tap ``16k + 15 - p`` in ``zc_pfb``, the model and the specification.

======================================  =======================  =======================
Check                                   25aadd9                  2de73b4 and later
======================================  =======================  =======================
model, window two or more channels out  -16.6 dB, fails          -85.3 dB (limit -80)
model, worst channel through the FFT    -16.6 dB, fails          -71.8 dB (limit -60)
bench ``tone_retune``, case stopband    leak 1,564 of 9,904,     leak at most 2.0 of
                                        fails                    14,123 (-77.0 dB)
``make model-test``                     24 passed, 6 failed      30 passed
======================================  =======================  =======================

**Reset crossings.** Each reset reached the other domain's half of the
register handshake through a synchronizer that asserted asynchronously,
and cleared some registers of a decision there while others, cleared by the
other reset, sampled it at the same edge. We now clear each half with its
own domain's reset only. The fabric reset reaches the sample half only as
the request falling, and the sample half acts only on a request that it has
seen low since its own reset. The sample reset reaches the fabric half
through ``u_sample_reset_fabric`` and a two-flop synchronizer, and drops
the request at a ``clk_fabric`` edge. Zero-delay simulation cannot show the
fault, since no two registers see different values at one edge, so ``make
crossing-sweep`` synthesizes the crossing with the kit's typical cells,
writes SDF from OpenSTA and sweeps each reset in 5 ps steps across the
accept and response edges of a commit and a read in Icarus::

  25aadd9:  crossing sweep ... 4 of 11 sweeps passed
    fabric reset across commit_accept: FAIL, offsets -680 to -645 ps
      (busy set with no access started; every later side-S access hangs)
    sample reset across read_response: FAIL, offsets -660 to -595 ps
      (hreadyout high while the slave stays in WAIT; state register with no bit set)
  2de73b4:  crossing sweep of rtl: 11 of 11 sweeps passed

Icarus does not evaluate the kit's timing checks, so the sweep shows the
faults that path delays alone cause. Metastability, the clock-gate latch
case and the other corners are not simulated. The bench's ``reset_phases``
run now also drops each reset at every phase of a side-S access and of a
schedule write. It fails on 25aadd9 only through the changed release
window (reads in the fourth and fifth fabric cycle after the release), not
through the faults themselves.

First run
---------

``make signoff`` on the mended RTL (flow of 2de73b4, 14 threads, 1 h 43 min)::

  SIGNOFF FAIL zoom_channelizer (not signed off): 27 passed; failed: electrical, sdc, rebuilt, record
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ctx4.u_macro/A_DOUT[51] 64.4 fF (at most 64)
  fail input_delay/func: rst_fabric_n: no [[timing.port]] gives input_ns
  clk_sample skew over every sink                 0.756 ns  limit 0.600 ns  FAIL
  SRAM clock lead on the register mean            0.251 ns  limit 0.200 ns  FAIL

Setup (+0.044 ns) and hold (+0.051 ns) passed. ``rebuilt`` and ``record``
failed only because the views and figures were release 1.0's. Every other
own check passed.

Causes and fixes, all in the last ECO stage (``eco_last.tcl``, 2f505c1) or
the configuration:

- The flow's own extraction gave ``A_DOUT[51]`` 64.4 fF as well, but
  ``report_check_types -violators`` leaves macro output pins out, so the
  last ECO never saw it. The stage now reads the worst-pin list and puts a
  buffer at every SRAM output within 1 fF of its limit (four nets).
- The second round's far-sink clock buffers left the Y-state registers
  behind them up to 0.65 ns after the earliest register, and the schedule
  SRAM's BIST clock pin had no register trim. The stage takes out each far
  buffer whose sinks arrive more than 0.53 ns after the earliest register
  (three) and gives ``u_schedule.u_macro/A_BIST_CLK`` two ``sg13g2_buf_4``.
- ``rst_fabric_n`` now clears fabric registers only and is timed like an
  AHB input, so the configuration gives it that budget in both modes.

Second run
----------

``make final`` from ``5_3_eco.odb``, ``make views views-commit`` and
``make signoff SIGNOFF_ARGS=--record``::

  SIGNOFF FAIL zoom_channelizer (not signed off): 29 passed; failed: lock; not applicable: frozen, levels, faults, record
  fail against: 1 files that are not locked set timing.port.against

``lock`` refused the ``against`` key of the new port budget, which only the
locked limits may set. With it dropped (d0f4d79), ``lock`` and ``sdc`` pass
in a run of their own. Every other check passed, and so did every own
check.

==================================  =============================  =============================
Figure                              First run                      Second run
==================================  =============================  =============================
setup, ``func``, slow               +0.044489 ns                   +0.044479 ns
hold, fast                          +0.051212 ns                   +0.051586 ns
capacitance, slow                   64.4 fF of 64 (``u_ctx4``)     61.47 fF of 64 (``u_ctx4``
                                                                   ``A_DOUT[49]``)
own clock skew, every sink          0.756 ns                       0.526 ns
SRAM clock lead                     0.251 ns                       0.132 ns
clock-pin slew, typical             not read                       139.22 ps of 150
power, typical                      108.12 mW                      108.13 mW
drop at 1.25x, VDD                  not read                       0.460%
current density at 1.25x            not read                       39.0% (VSS Metal1)
mutants                             27 of 30, 19 of 20             27 of 30, 19 of 20
==================================  =============================  =============================

Clock-pin slew rose from release 1.0's 90.32 ps to 139.22 ps at a Y-state
register whose far buffer was taken out. It is within the 150 ps limit
with 11 ps to spare.

Clean checkout
--------------

A clean clone of d0f4d79 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release FLOW_THREADS=14`` from synthesis to the last own
check in 1 h 47 min, and ``make`` exited 0::

  SIGNOFF PASS zoom_channelizer: 31 passed; not applicable: frozen, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=1.1363e+06 wire_length_um=4.0459e+06 power_mw=108.13
  setup_slack_ns=0.044479 hold_slack_ns=0.051586 ...
  clk_sample skew over every sink                 0.526 ns  limit 0.600 ns  PASS
  SRAM clock lead on the register mean            0.132 ns  limit 0.200 ns  PASS

Its ``6_final.def``, abstract and three Liberty views are byte-identical
to the second run's. Every own check passed: scan through 8 of 8 chains
(8,020 flops), the four-state reset on the RTL and the final netlist, the
clock check above, drop 0.460% (VDD) and current density 39.0% at 1.25
times the workload's power, the BIST march clean and with its planted
fault, and utilization (53.06%).

``make antenna-strict`` on the second run's GDS, which is the same layout,
fails on two gate shapes at a cumulative ratio of 200.4 against 200, at
(616.6, 662.2) um; release 1.0's worst was 223.3.

Not run or not checked
----------------------

- The kit's extra DRC rules, which the release run leaves out, passed on
  the second run's GDS in a run of their own (``drc_extra_rules.rst``).
- Power, drop and current density are judged at the typical corner only.
- Three mutants survive: a stuck valid bit of the first FFT stage, a
  stuck bit in the phase advance's multiplier and the scan-mode bypass of
  ``u_sample_reset_fabric`` (its reset port stuck low), which no bench run
  exercises, since the bench never sets ``scan_mode``.
