Second ECO round reworked: net splits, driver buffers and clock skew
====================================================================

``make eco-extracted`` (``flow/zoom_channelizer/eco_extracted.tcl``, landed
with this record) on a flow rebuilt from synthesis on this machine with
the committed flow (``make final FLOW_THREADS=14`` up to ``5_2_eco.odb``,
commit d7f588c; 1 h 40 min to that point). Four versions of the stage ran
on copies of the same ``5_2_eco.odb`` and its extraction, two at a time at
seven or eight threads, and the last one (D) is the committed script. The
figures below are each version's own: ``5_3_eco.odb`` extracted again by
the stage's check session (OpenRCX, nominal rules, C_UNIT 1.12 at slow
and 0.88 at fast), timed with ``constraints/func.sdc`` (scan controls
held) and read by the project's clock check (``scripts/clock_tree_report.tcl``,
slow, no derates). They are not sign-off's; the whole run on D is in
``signoff_fourth.rst``.

Causes
------

The release run (``release_1_0.rst``) left four misses. Their causes, read
on this build:

- **Capacitance and slew.** Every output of the kit's cells has the
  library's default limit of 0.3 pF, whatever its drive, so repair by
  sizing mends no capacitance miss, and ``repair_design``, which buffers on
  its own Steiner estimate, left the nets that the extraction shows over
  it: 52 violation lines on 51 nets at slow before the round, the Y-state
  registers' Q nets across the east column, a ``nand3_1`` (``_144126_``)
  on 0.24 pF to ``_144128_``, and twelve SRAM ``A_DOUT`` pins over their
  0.06 pF.
- **Skew.** On this stage's extraction the ``clk_sample`` sinks arrive from
  2.114 to 2.917 ns (5% late derate): 2,985 of 7,844 sinks lie before
  2.3 ns and only 41 after 2.7 ns. The late tail is the Y-state registers
  of the halfband's gated trees behind the tree stage's leaf repeaters, each
  fed over 310 to 570 um by a leaf buffer that drives nothing but the
  repeater (0.12 to 0.15 ns each). The earliest sinks are single registers
  on the FFT and filterbank gated trees.

Versions
--------

All four keep the round's earlier steps: far clock sinks (over 150 um from
their leaf buffer) get a ``sg13g2_buf_8`` per leaf net, shared SRAM
address and control pins a ``sg13g2_buf_4`` each, then ``repair_design``,
setup repair by sizing and swaps, hold repair and the reroute.

==  ===============================================================================
A   overloaded nets split: one ``sg13g2_buf_4`` half way between the driver
    and the centroid of its far loads; hold margin 0.05 ns (was 0.03)
B   A, and skew: the series leaf buffer ahead of each leaf repeater whose
    sinks lie over 0.57 ns after the earliest is taken out (11), and the
    sinks still before the new latest minus 0.57 ns get ``sg13g2_buf_4``
    chains (21 buffers)
C   B, with the split buffer a ``sg13g2_buf_8``, a ``sg13g2_buf_8`` at every
    overloaded cell output, and a ``sg13g2_buf_2`` at each overloaded SRAM
    output (12 outputs, 35 splits, 39 driver buffers)
D   C, with the early-sink trim aimed at 0.53 ns (707 sinks on 120 tree
    nets, 128 buffers)
==  ===============================================================================

A first try of B took the leaf buffers out with ``remove_buffers``, which
stopped inside the incremental global route (GRT-0703) and found the
escaped names of ten of the eleven buffers not at all; the script now moves
the repeater onto the leaf buffer's input net and deletes the buffer in
the database.

Figures
-------

=================================  ==============  ==============  ==============  ==============
Figure (own extraction)            A               B               C               D
=================================  ==============  ==============  ==============  ==============
setup, ``func``, slow              -0.100 ns       +0.055 ns       +0.054 ns       +0.006 ns
hold, ``func``, worst corner       +0.017 ns       +0.020 ns       +0.019 ns       +0.025 ns
slew misses, slow                  3 (3.18 ns)     1 (0.60/0.60)   1 (0.60/0.60)   0
capacitance misses, slow           14              17              4               3 (0.33 pF)
clock skew, every sink             not read        0.600 ns        0.621 ns        0.588 ns
clock insertion, max               not read        2.699 ns        2.720 ns        2.717 ns
SRAM clock lead                    not read        0.043 ns        0.042 ns        0.053 ns
far clock sinks over 150 um        14              14              14              14
=================================  ==============  ==============  ==============  ==============

A's worst path shows why the split alone failed: ``step[2]`` to
``y_state[161]``, where ``_144126_`` (``nand3_1``) drives 0.236 pF at
3.18 ns of slew to the split buffer and takes 2.575 ns. The split buffer
went half way by distance, but the route detours round the macro, so the
weak driver kept most of the wire. C's driver buffers take those nets
off the weak gates. B's skew of 0.600 ns sat on the limit because the
far-sink buffers made the latest Y-state register (``y_state[239]``)
about 0.06 ns later than the latencies taken before them predicted; D's
wider trim leaves 0.012 ns of margin. D's worst setup path is
``u_halfband_y.product[0][64]`` at +0.006 ns.

D's round: 11 leaf buffers out, 128 trim buffers, 32 far-sink buffers, 35
SRAM pin drivers, 12 SRAM output buffers, 35 splits and 39 driver buffers,
then ``repair_design`` (3 buffers, 91 nets), 8 cells sized up and 60 hold
buffers; 23 antenna diodes, and detailed routing ended at 0 violations.
The stage's count of wires removed by script reads 0 in every version,
as in the first round: the nets that the edits touched had no wire left
at that point, and the router routed them.

Open after this round
---------------------

- Three capacitance misses at slow remain on D's own extraction:
  ``y_state[509]`` Q 0.33 pF, ``y_state[571]`` Q 0.31 pF and
  ``place12468`` 0.30 pF. Those nets were within the limit on the
  extraction that the round read and came out over it after the reroute;
  a round repairs only what its input shows.
- Setup margin at +0.006 ns is thin.
