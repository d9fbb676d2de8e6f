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

RTL change after the freeze
---------------------------

The second whole sign-off run (``signoff_second.rst``) called for two
changes to the frozen RTL.

Its 13 setup misses at the slow corner all end on Y delay-line words
(``u_context_swap.y_state[*]``) and start at ``u_context_swap.step[2]``.
The swap-shift decode sat in one place and drove the word multiplexers and
clock-gate enables of both halfbands, 1.8 mm apart across the SRAM columns.
The context swap now decodes the shifts from the sequence's next step, and
each halfband registers its own copy beside its delay lines, so the shifts
reach the words in the same cycle as before. Its SRAM ``A_ADDR`` slew misses
come from the eight context SRAMs, which get one request, so synthesis had
merged their launch registers for address, ``A_MEN``, ``A_WEN`` and
``A_REN`` into one set that drove all eight macros. Those registers, and the
halfbands' shift registers, now carry ``keep``, which Yosys's merge of equal
cells honours, so every macro has launch registers of its own.

In the synthesized netlist of the changed RTL every ``A_ADDR``, ``A_MEN``,
``A_WEN`` and ``A_REN`` pin of the eleven macros is driven by a register
that drives no other macro, and each halfband's shift registers reach only
its own 576 delay-line flops and 9 clock gates. ``A_DIN`` was already
unshared and is unchanged. The filterbank SRAMs' two top address bits and the
unused data bits of the filterbank and schedule words stay tied to constants.

======================================  ================  ================
Synthesized netlist                     Frozen RTL        Changed RTL
======================================  ================  ================
Registers                               8,015             8,103
Logic cells (buffers and ties aside)    46,831            47,023
Cells                                   107,578           107,345
Chip area, macros included (um2)        2,218,417         2,223,374
Launch registers shared by macros       11 (8 macros)     0
======================================  ================  ================

The 88 added registers are 77 launch registers and 7 capture enables of the
context SRAMs (which had also been merged) and 4 shift registers. With this
RTL, sign-off's function group passes: bench, coverage, and mutants (27 of
30 and 18 of 20, the same survivors as before). So do the model tests, the
four-state reset simulation of the RTL and the bench on the synthesized
netlist (gatesim's 12 runs from three random starts and from all ones).
Equivalence, the final-netlist half of gatesim and the timing and slew
figures need a routed database of this RTL, which has not been built yet.
