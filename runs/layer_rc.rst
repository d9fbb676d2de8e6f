Layer RC of the parasitic estimates
===================================

Cause
-----

The placement, clock-tree and global-route estimates used the platform's
stock layer RC, a correlation made on other designs. In the second whole
run (commit 0559632) global route read the nets of the worst setup paths
light, so neither ``repair_design`` nor setup repair buffered them. The
net of ``u_cascade.u_context_swap.y_state[55]``, a ``nand3_1`` driving
about 1.4 mm from channel E1 to E2, read 0.2415 pF at global route against
0.294 pF extracted, and its path -0.175 ns against -1.144 ns.

Against the extraction of that run's routed database, the stock values
put Metal2 to Metal5 resistance 1.4 to 5.8 times too high, via resistance
ten times too low (2 ohm for 20) and Metal5 capacitance at less than half.
Over the nets of 50 fF and more, global route estimated 0.756 of the
extracted capacitance.

Method
------

``scripts/layer_rc_fit.py`` reads a routed database and the OpenRCX SPEF of
that same database. For every routed signal net it adds up the centre-line
length of the wires on each metal and counts the vias on each cut layer.
It then fits, by least squares over all 63,765 signal nets, the extracted
total capacitance (coupling included) to the lengths and the summed
resistance to the lengths and via counts. The SPEF must name exactly the
routed nets of the database, or the script stops. Given the pre-ECO
database with sign-off's SPEF of the final one, it stops with
``72 SPEF nets have no routed wire in the database``. The run here used the
second run's pre-ECO routed database and the SPEF that ``eco.tcl``
extracted from it with the kit's rules::

  RC_FIT_ODB=build/zoom_channelizer/5_route.odb RC_FIT_SPEF=build/zoom_channelizer/5_2_eco.spef \
    openroad -python -no_init -exit -threads 1 scripts/layer_rc_fit.py

  capacitance: total model/extracted 0.9935, nets of 100 um and more: median error -0.0071, 95% within 0.4397
  resistance: total model/extracted 1.0002, nets of 100 um and more: median error -0.0007, 95% within 0.0047
  clock nets: capacitance model/extracted 1.0092

Resistance follows the kit exactly (0.44 ohm/um at the minimum width in
the extraction rules, 20 ohm a cut in the technology LEF). Capacitance is
right on average, but on single nets of 100 um and more it is off by up to
44% (95% of them), as the neighbours vary. The same fit on the final
database against sign-off's typical SPEF came within 2% on capacitance and
0.3% on resistance. No signal wire lies on Metal1 or the top metals, so
they get no value. The placement values are the layer values weighted by
each layer's share of routed signal and clock wire.
``set_layer_parasitics`` now sets these values itself.

==================  ===================  ===================  ===================  ===================
Layer               R stock (ohm/um)     R fitted (ohm/um)    C stock (fF/um)      C fitted (fF/um)
==================  ===================  ===================  ===================  ===================
Metal2              2.535                0.438                0.169                0.146
Metal3              1.543                0.440                0.183                0.159
Metal4              0.631                0.438                0.166                0.177
Metal5              0.684                0.440                0.086                0.192
Via1 to Via4        2.0 ohm a cut        20.04 to 20.11 ohm
Placement, signal   2.073                0.439                0.173                0.168
Placement, clock    2.486                0.440                0.145                0.159
==================  ===================  ===================  ===================  ===================

Before and after
----------------

``5_1_global_route.odb`` was routed again with the flow's layer
adjustments and estimated with ``estimate_parasitics -global_routing`` in
``func`` with the flow's constraints, once with the stock values and once
with the committed procedure loaded before routing. The reference is
``5_route.odb`` (the same netlist, routed) with the pre-ECO SPEF read at
both corners, as the ECO reads it. The stock session gave the run's own
figure for ``y_state[55]`` again (-0.175 ns)::

  stock, global route:      worst slack max -0.401   tns max -8.346
  fitted, global route:     worst slack max -1.169   tns max -14.730
  extracted, pre-ECO SPEF:  worst slack max -1.144   tns max -6.735

================================================  ==========  ===============  ================
Endpoint (``u_cascade.``)                         Extracted   Global, stock    Global, fitted
================================================  ==========  ===============  ================
``u_context_swap.y_state[55]``                    -1.144      -0.175           -1.169
``u_context_swap.y_state[45]``                    -1.004      +1.300           +0.720
``u_context_swap.y_state[227]``                   -0.637      +1.109           +0.271
``u_context_swap.y_state[230]``                   -0.593      +1.244           +0.618
``u_context_swap.y_state[9]``                     -0.565      +1.576           +0.130
``u_context_swap.y_state[2]``                     -0.482      +1.787           +1.290
``u_context_swap.y_state[3]``                     -0.354      +1.071           +0.032
``u_context_swap.y_state[44]``                    -0.339      +0.138           -0.235
``u_context_swap.y_state[62]``                    -0.295      +1.309           +0.147
``u_context_swap.y_state[123]``                   -0.231      +0.961           +0.142
``u_context_swap.y_state[235]``                   -0.191      +1.270           +0.407
``u_context_swap.y_state[415]``                   -0.186      +0.859           +0.253
``u_context_swap.y_state[229]``                   -0.172      +1.261           +0.607
``u_context_swap.y_state[1]``                     -0.136      +1.582           +1.046
``u_context_swap.y_state[10]``                    -0.065      +1.557           +1.100
``u_context_swap.y_state[6]``                     -0.057      +1.111           -0.316
``u_halfband_y.g_multiplier[0].partial[32]``      -0.037      +0.152           -0.359
``u_context_swap.y_state[410]``                   -0.035      +0.516           +0.605
``u_halfband_y.pre_sum[0][15]``                   -0.007      +0.181           -0.327
``u_context_swap.y_state[218]``                   +0.009      +0.722           +0.638
Mean error on these 20                                        +1.303           +0.606
Within 0.1 ns                                                 0                1
================================================  ==========  ===============  ================

==================================================  ==========  ===============  ================
Estimated over extracted capacitance                 Nets        Global, stock    Global, fitted
==================================================  ==========  ===============  ================
Every net                                            65,891      1.083            1.148
Nets of 50 fF and more extracted                     2,681       0.756            1.009
Nets on the 20 worst extracted paths                 98          0.660            0.835
==================================================  ==========  ===============  ================

The fitted values halve the error on the worst paths and take away the bias
of long nets, but the goal of tracking the extracted slack within 0.1 ns
is not reached. What is left is not a layer value. The same
one-layer-at-a-time estimates give each net's global-route length by
layer: over all nets of 300 um and more the detailed route is within 2%
of the global route on every layer, but ten of the 25 nets over 100 fF on
the worst paths are routed 1.26 to 1.75 times longer than the global
route, mostly on Metal5 round the east column (``_048506_``: 727 um
between its pins, 753 um at global route, 1,244 um routed). Short nets go the other way, 1.48 times longer at global route,
mostly on Metal2, which is why the total over every net reads 15% heavy.
The fitted estimate is pessimistic elsewhere: at the 20 worst
global-route endpoints it reads 0.71 ns below the extraction on average,
and 16 of them have positive extracted slack. The scan-enable pins of
``u_halfband_y`` read -0.458 ns against +0.372 ns: their path is a chain of
fifteen buffers and delay cells, and global route puts 15 to 57% too much
on each of its nets.

Sign-off's corners
------------------

Sign-off extracts the slow corner at 1.12 times the nominal capacitance
and the fast at 0.88 (``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its SPEFs),
while the ECO reads the nominal SPEF at both corners. Scaled the same way,
the pre-ECO database reads -1.847 ns (TNS -27.5 ns, 56 endpoints) instead
of -1.144 ns. Capacitance scaled by 1.12 at slow in the estimates as well
gave 398 failing endpoints at global route against 56, because of the
short nets' excess, so the committed values are nominal.

Not checked
-----------

The flow was not run again with the new values, so their effect on
placement, the clock tree, repair and the routed result is not known.
Global route reads the layer RC itself: loaded before routing, the fitted
values changed the global route of 198 nets by more than 1 fF (the
``y_state[55]`` net among them, 0.274 pF with the stock route and 0.306 pF
with its own). At placement parasitics on ``4_cts.odb`` the worst slack moves from
+0.056 to +0.078 ns and the latest clock arrival (rising) from 2.873 to
2.568 ns, so the branch trim of ``clock.tcl``, tuned on the stock
values, will see other figures. ``scripts/clock_tree_report.tcl`` still
sources the platform values for its placement estimate. Hold and the fast
corner were not compared, and the fit rests on one routed database.
