Reference model
===============

The reference model (``model/zc_model.py``) computes, from a stream of input
samples and a schedule, every result that the block puts on its output
stream. It follows the specification's Data path, The frame and the slot
schedule, and Context state and the swap sections step by step, in exact
integer arithmetic with Python integers, so it is bit-exact by
construction and has no notion of cycles. The testbench takes its expected
results from the cases that the model writes, and never from the RTL.

The coefficients come from ``zc_coef_pkg`` itself. The model parses
``rtl/zc_coef_pkg.sv`` when it is imported and fails if a table is missing
or has the wrong length, so the RTL and the model always read the same
numbers. The package is written by ``model/coefficients.py``, and a model
test regenerates it to check that it is current.

How the model runs
------------------

``zc_model.run()`` takes the samples as ``(pol, i, q)`` in arrival order
and applies the drop rule first. It then works one frame of 32 positions at
a time: the filterbank with its history words and age count, the FFT in
its five steps, channel select, and, when the frame lies in a slot, the
NCO, the mixer and the two cascades of three halfband stages. A partial
frame at the end of the input is left unprocessed, as it would be still in
the pipeline.

The sequencer hands out slots from frame ``F0``. At the start of a slot the
context is loaded, either as zero state (never saved since the restart) or
from the 32 words that its last save wrote. The save and the load go
through the same packing into context SRAM words that the specification
gives, so the model also checks that this layout holds the whole state. On
the load the saved phase is advanced over the gap with the saved frequency
word. At the end of the slot's last frame the state is packed again with
the stamp of the following frame.

A stop and a later start can be given as a pair of frame numbers. From the
stop frame no slot runs, and a slot still in progress is saved with the
stop frame as its stamp. From the start frame the sequencer begins again at
entry 0, with the contexts kept.

Besides the results, the model returns the number of drops, a count of
the clamps taken at each narrowing (``pfb``, ``twiddle``, ``channel``,
``mixer``, ``hb1`` to ``hb3``), the NCO phase used in every frame of every
slot, and the coarse pair of every frame. ``taps`` selects
``HB_TAPS`` (11 or 7). The cases are made at 11.

Conventions of the model
------------------------

A few points are fixed by the model where the specification leaves a
choice open:

- Coarse channel ``c`` is DFT bin ``c``, so channel select takes FFT output
  position ``bitrev4(c)``. Channels 0 and 15 are at positions 0 and 15.
- Schedule B is a set of entries, each replacing the committed entry of the
  same number. An entry is taken from schedule B when the sequencer reads
  it at frame ``S + 8`` or later, and from schedule A when it reads it at
  frame ``S`` or earlier. A read in between is refused, because it would
  depend on when the testbench's commit lands. ``S`` must be the first
  frame of a pass.
- Frames are counted in positions, so dropped samples take none. A case
  holds the results of every frame ``n`` with ``32n + 95`` below the number
  of positions.

Which clamps can engage
-----------------------

Full-scale uniform noise takes the filterbank clamp a few times in each of
the longer cases. The twiddle clamp is taken by a constructed FFT input in
the tests, and whether filterbank outputs can take it has not been
checked. Three clamps can never engage from the block's input. An
18-bit FFT value rounds to at most 16,384 in magnitude at channel select,
the mixer output then stays within 23,170 at every table phase, and the
first halfband stage, whose coefficient magnitudes sum to 1.257 at 11 taps,
stays within 29,132. Stages 2 and 3 could pass 32,767 only for input
patterns that the earlier stages hardly pass, and the model has not shown
whether they can. The model applies every clamp all the same, and its
tests drive each one with a constructed input.

In the ``tone`` case the coarse pair is 15,679 on both parts from frame 3
on, and the mixer gives at most 22,173, so no clamp is taken. Without the
headroom bit the pair would be 31,359 and the mixer would reach 44,347.

Case files
----------

``model/make_cases.py`` writes one folder under ``tests/cases/`` for each
case, and ``tests/cases/README.rst`` says what each one is for. Every file
holds one hex value a line with no comments, so ``$readmemh`` reads it.

==================  ======  ==================================================================
File                Digits  Contents of each line
==================  ======  ==================================================================
``params.hex``      8       N samples, E entries, R results, ``F0``, ``S``, lines of schedule B
``samples.hex``     6       bit 20 ``ddc_pol``, bits 19:10 ``ddc_q``, bits 9:0 ``ddc_i``
``schedule.hex``    16      ``{upper word, lower word}`` of the entry's AHB image
``schedule_b.hex``  18      ``{entry[7:0], upper word, lower word}``
``expected.hex``    18      ``{2'b00, out_context[5:0], out_data[63:0]}`` in output order
==================  ======  ==================================================================

Samples and results are two's complement in their fields. Every case
starts from a restart with the schedule committed and ``RUN`` set before
the first sample. The testbench must see at least the R results, equal and
in order. Results after them come from frames whose pair may not yet have
reached the cascade, and are only counted.

In ``switch`` the two entries of schedule B must be committed while frames
``S`` to ``S + 7`` run (frame 384 to 391). They are read at frames 448 and
512 and first run at frames 576 and 640. In ``drop`` the extra X samples
follow the X samples at positions 3,210 and 9,662, where a Y is due, so
both are dropped and the results equal those of ``short``.

In ``stopband`` the slots on channel 0 carry the Y tone in band and the X
tone 3.2 channels away, and the slots on channel 3 the other way round. Each
context's first slot (8 results) holds the cascade's settling. From its
second slot on, the model gives an in-band tone of 14,123 to 14,130 and a
leak of at most 2.0 (77 dB down).

The stimulus is deterministic. Noise is drawn 10 bits at a time from
Python's ``random.Random`` with a fixed seed for each case, and the tones
are made with the NCO table, so a case is the same on every machine. To
regenerate every case and its README::

    python3 model/make_cases.py

Tests
-----

``make model-test`` runs the model's unit tests (``model/test_model.py``,
plain ``unittest``) and prints the count passed and failed on its last
line.

=====================================  =====================================================================
Test group                             What it checks
=====================================  =====================================================================
FFT                                    4,000 random vectors against ``numpy.fft`` divided by 16, within an
                                       error interval propagated through the five steps, and the mean error
                                       at each position against the bias of the floors. A tone in each bin
                                       lands at ``bitrev4(c)``, alone and through the filterbank
Filterbank                             the DC gain of every branch in frames 0 to 5, and that arbitrary old
                                       history memory gives the same outputs as zero history. An impulse at
                                       each lag is weighted with the prototype tap of that lag, and every
                                       channel's impulse response through the FFT is at least 60 dB down two
                                       or more channels from its centre
Halfband                               DC gain of exactly one at 7 and 11 taps, and at least 34 dB (11
                                       taps) or 32 dB (7 taps) of rejection from 0.4 to 0.5 of the input rate
NCO and mixer                          the table against the sine in every quadrant, and the direction of
                                       the shift
Resume                                 phases of a context visited with gaps against a continuous
                                       accumulator, across a stop and a start, after a retune, over the
                                       wrap at 2^32 and over gaps beyond 16 bits
Saturation                             a constructed input that takes each clamp, and the ``tone`` case
                                       with and without the headroom bit
Context, schedule, drop                packing round trip, wrap at the last flag or the count, schedule B
                                       read times, and the drop rule
Cases and coefficients                 the package and every case regenerated and compared byte for byte,
                                       file formats and result counts, and the leak in ``stopband``
=====================================  =====================================================================

The FFT bound over inputs of up to 2^16 is at most 2.95 LSB on either part
(the propagated interval). The largest error that the test's 4,000 vectors
give is 2.18 LSB.

The window that the filterbank applies is at least 85.3 dB down two or more
channels from its centre. Through the FFT the worst channel (channel 2) is
71.8 dB down, limited by the FFT's rounding.
