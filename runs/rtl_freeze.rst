RTL freeze and fixed outline
============================

The RTL is frozen as it stands since commit c48c20a (the pipelining that
placement called for): ``rtl/`` and ``design.json`` are unchanged since
then, with ``HB_TAPS`` = 7 as the top's default. From here an RTL change
needs a reason from a report, a review or a failing test, and its commit
names that reason.

What the RTL was held to before the freeze
------------------------------------------

- Sign-off's function group on this RTL (``make signoff-function``, which
  now includes coverage): lock, design, bench, coverage and mutants pass;
  ``bench_output_interval_cycles`` = 256, ``bench_lost_samples`` = 0;
  coverage 98.4% of lines and 97.4% of branches; mutants 27 of 30 and 18 of
  20. The coverage check took 40 s in that run.
- Placement at 7.518 ns (run ``place_hb7``): WNS +0.057 ns, TNS 0. The
  nearest paths are the mixer's 16 x 8 partial products
  (``u_nco_mixer.sin_high``), the phase-advance products and the
  ``scan_enable`` tree.
- Global route after the channel-tap clock tree (commit bffd5a8): WNS
  -0.445 ns, TNS -11.86 ns after repair. The worst endpoints are the same
  mixer products, the ``scan_enable`` tree into clock-gate and flop SCE
  pins (a flow-only bound; sign-off holds ``scan_enable`` by case analysis
  in ``func``) and ``u_halfband_y.pre_sum``. Global-route parasitics read
  setup worse than extracted ones, so these figures did not call for
  another RTL change; the routed, extracted run decides whether one is
  needed, and such a change would cite that run.

Fixed outline
-------------

The floorplan sized its core from the scan netlist's own cell area. It now
uses the measured area of the frozen RTL's scan netlist, set in
``flow/flow.mk`` as ``FLOW_CELL_AREA`` = 877,914 um2 (the floorplan log's
``Floorplan: cells 877914 um2``). With 939,603 um2 of macros at 53% in
1.6:1 that gives:

==============  ==================  ==================  ==============
Outline         Width (um)          Height (um)         Area (mm2)
==============  ==================  ==================  ==============
Core            2,342.40            1,462.86            3.427
Die             2,402.88            1,523.34            3.660
==============  ==================  ==================  ==============

The floorplan stage run with the fixed figure wrote a database identical,
byte for byte, to the one sized from the netlist (same SHA-256), so every
placed and routed result from commit 23e89f8 onwards already has this
outline. The specification's outline section states the same figures.

RTL change tried after the freeze, and withdrawn
------------------------------------------------

The second whole sign-off run's 13 setup misses start at the context
swap's step counter and end on the Y delay-line words, through one shift
decode that drives the word multiplexers and clock-gate enables of both
halfbands, 1.8 mm apart. Its SRAM ``A_ADDR`` slew misses come from launch
registers that synthesis had merged, so that one register drove the same
pin of all eight context SRAMs. A change to the RTL registered the decode
in each halfband from the sequence's next step and kept every macro's
launch registers apart. Bench, coverage, mutants and the bench on the
synthesized netlist passed with it.

The flow then ran to global route on the changed RTL with everything else
as in the second run. The Y state paths were gone, but the whole flat
design is mapped again by ABC, which now built the 32-bit frame counter's
incrementer as a chain of 30 ``nor2``/``inv`` stages (7.1 ns from its
first register) and made the halfband output adder about 0.5 ns slower:

==============================  ======================  ======================
Global route, slow corner       Frozen RTL (second run) Changed RTL
==============================  ======================  ======================
Worst setup slack               -0.411 ns               -0.879 ns
Setup TNS                       -9.67 ns                -61.1 ns
Worst endpoints                 Y state words           ``frame_count[31]``,
                                                        ``result_data[*]``
Overflow                        0                       0
==============================  ======================  ======================

The change is withdrawn and the RTL stays as frozen. The two faults it
addressed are taken up in the flow: the layer RC of the estimates now
follows the extraction, so that global-route repair buffers the detoured
shift nets, and every SRAM's address and control pins get a buffer of
their own at the pin row after placement.
