Second ECO round on the extracted first round
=============================================

``make eco-extracted FLOW_THREADS=14`` (script
``flow/zoom_channelizer/eco_extracted.tcl``, landed with this record) on a
copy of the third whole run's databases (flow of a14268e), so every stage
up to ``5_2_eco.odb`` is that run's own. The stage took 33 minutes. No
sign-off run has been made on its result: the figures below are the
stage's own static timing on its own extraction, and they are not
sign-off's. The release run (``runs/release_1_0.rst``) was made on the third
run's database, before this stage landed.

Cause
-----

In the third whole run the first ECO round ended at +0.015 ns on its own
figures and sign-off read -0.674 ns. Sign-off's worst path
(``step[2]`` to ``y_state[70]``) runs through buffers that the first
round's ``repair_design`` inserted and sized on Steiner estimates:
``fanout25702`` (``sg13g2_buf_1``) drives 186.8 fF at 1.18 ns of slew and
takes 1.06 ns, and ``_143822_`` (``nand3_1``) drives 105 fF at 1.43 ns.
Their routed nets were never extracted before the round ended. The
first round's slews at the routed database equal sign-off's (2.86 ns at
``_144128_/B1`` in both), so the extraction method agrees; only the
unextracted new nets differ.

The clock-pin slew miss has a plain cause too. Four registers of the gated
Y-state trees (``y_state[227]``, ``[228]``, ``[229]``, ``[239]``) lie 314 to
350 um from the leaf buffer that drives them, with the rest of each leaf's
sinks beside the buffer: 237 fF of wire on the ``y_state[239]`` leaf.

``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` are still shared by the
two SRAMs of each face-to-face pair: the placement stage gives a driver of
its own only to the functional address and control pins.

Fix
---

The new stage extracts the first round's routed result as sign-off does
(nominal rules, C_UNIT 1.12 at slow and 0.88 at fast) and then, on those
parasitics:

- gives the register clock pins more than 150 um from their leaf buffer a
  ``sg13g2_buf_8`` at their centroid, one per leaf net (33 buffers for 70
  sinks);
- gives every address and control pin that two SRAMs still share, the BIST
  ones included, a ``sg13g2_buf_4`` at the pin (35);
- runs ``repair_design`` (4 buffers, 129 nets), setup repair by sizing and
  pin swaps (12 cells sized up, 2 swaps) and hold repair (8 buffers);
- reroutes only the nets whose pins changed or moved, with antenna rounds
  (2 rounds, 0 violations left), and places filler again.

A third session extracts the result again and reports on it.

Figures
-------

The functional mode's constraints (``constraints/func.sdc``, scan controls
held), read on the stage's extraction of each database:

=====================================  ============================  ===========================
Figure                                 Third run (sign-off)          After the second round
=====================================  ============================  ===========================
setup, ``clk_sample``, slow            -0.674 ns, 22 endpoints       +0.053 ns, 0 endpoints
hold, fast                             +0.016 ns                     -0.005 ns (``u_ctx1.macro_wdata[56]``
                                                                     SCD, a sink behind a new
                                                                     clock buffer)
slew misses at slow                    10 (worst 2.858 ns)           5 (``_144128_/B1`` 2.97 ns)
capacitance misses at slow             46 (worst 358.9 fF)           not fewer: ``y_state[250]`` Q
                                                                     still 0.36 pF
clock sinks over 150 um from a leaf    70                            14; worst clock-pin slew
                                                                     0.146 ns at slow
=====================================  ============================  ===========================

The left column is sign-off's, on the final database with fill; the right
is the stage's own, on ``5_3_eco.odb`` without fill. The two are not the
same measurement, and only a whole sign-off run on the new stage decides.
With the scan controls free, as the flow reads them, the stage also
reports the scan enable's paths to the clock gates' SCE pins (-3.072 ns
through ``sg13g2_buf_1`` fanout buffers); the ``shift`` mode, in which
sign-off times them, passed in the third run.

Open after this round
---------------------

- ``repair_design`` reported 116 capacitance misses and repaired 129 nets,
  but the Y-state registers' Q nets across the east column still carry
  0.36 pF: the repaired nets were not all rerouted, since only nets on
  changed or moved cells lose their wires. The next step is to buffer
  those nets explicitly and reroute them.
- One hold miss of 5 ps at fast behind a far-sink clock buffer.
- ``_144128_``/``_144126_`` slew rose from 2.858 to 2.97 ns.

Layout
------

.. image:: eco_round2_layout.png
   :width: 600
   :alt: 5_3_eco.odb: macros grey, cells blue, buffers orange

``5_3_eco.odb``: the two macro columns, the spine and the channels; the
layout is the third run's apart from the new buffers.
