Scan shift with SDF on the final netlist
========================================

The scan shift simulation was run with back-annotated delays on the final
netlist of the second whole sign-off run (commit 0559632), written from
``6_final.odb`` by ``make scan-netlist``. The SDF comes from OpenSTA
(``tests/scan/write_sdf.tcl``), which reads that netlist, the corner's
Liberty (kit cells and the two SRAM views) and sign-off's extracted SPEF of
the same database. Both domains shift at 25 MHz (40 ns). The release
netlist will be run by the same targets::

  make scan-sim-sdf NETLIST=build/scan/zoom_channelizer_6_final.v CORNER=slow
  make scan-sim-sdf NETLIST=build/scan/zoom_channelizer_6_final.v CORNER=fast
  make scan-sim-sdf-bad NETLIST=build/scan/zoom_channelizer_6_final.v CORNER=slow

=======  ==================================  ===================================  =====================
Corner   Cells                               SRAM views                           SPEF
=======  ==================================  ===================================  =====================
slow     ``sg13g2_stdcell_slow_1p08V_125C``  ``*_slow_1p08V_125C``                ``slow_1p08V_125C``
fast     ``sg13g2_stdcell_fast_1p32V_m40C``  ``*_fast_1p32V_m55C``                ``fast_1p32V_m40C``
=======  ==================================  ===================================  =====================

The kit has no fast SRAM view at -40 C, so the -55 C one is used. The SRAMs
are not on any chain. The SDF is written without the modes' OCV derating,
because Icarus takes one value of each triplet (the typical one, which
``write_sdf -include_typ`` fills).

What the simulation checks is unchanged: every chain is traced from
``scan_in`` to ``scan_out``, a random pattern is shifted through all eight
at once, and each must come out intact after exactly its length in shift
edges, with no X after the chain has filled. With SDF the script also
requires that ``scan_out`` moves at least 0.5 ns after the clock edge, so an
annotation that silently did nothing cannot pass, and it fails on any SDF
message from the simulator.

Annotating with Icarus
----------------------

The kit's cell models carry specify paths with zero delays, which the SDF
overrides (``iverilog -gspecify -ginterconnect``). Three things in Icarus
shaped the run:

- Icarus reads every dot of an SDF path as a level of hierarchy, even an
  escaped one, so none of the 17,226 flat instances named like
  ``u_ctx0.u_macro`` could be found. The script renames them in a copy of
  the netlist and in the SDF.
- Icarus finds every SDF path by a linear search of the flat top's
  instances. A first run with the whole SDF (140,021 nets, 57,283 cells) had
  read about half of the nets after 17 min and was stopped. The SDF is
  now cut to the cells and nets that a scan bit or a shift clock passes
  (chain flops, the buffers between them, the clock trees and clock gates):
  10,252 cells and 18,275 nets. With ``scan_enable`` high no other cell can
  reach a scan flop's data or clock, so nothing that bears on the shift is
  left out.
- Icarus checks no timing (``TIMINGCHECK not supported``), so the 8,052
  timing-check blocks are dropped from the copy. A setup or hold miss shows
  only as wrong data at ``scan_out``. It also ignores ``ifnone`` on
  edge-sensitive paths, which removes the unconditional clock-to-Q paths
  of the scan flops. The conditional ones with ``SCE`` high remain and
  carry clock-to-Q in shift.

Results
-------

=================  ============  ==========================================  ===============================
Run                Chains        ``scan_out`` after the clock edge, at most  Time
=================  ============  ==========================================  ===============================
slow, SDF          8 of 8 pass   4.167 ns (``clk_sample``), 2.522 ns         1,684 s (26 s SDF, about 17 min
                                 (``clk_fabric``)                            annotation, 9 min simulation)
fast, SDF          8 of 8 pass   1.698 ns, 0.996 ns                          1,689 s
no delays          8 of 8 pass   not measured (0.1 ns register delay)        204 s
=================  ============  ==========================================  ===============================

Every chain came out after exactly its length: seven chains of 1,119 flops
on ``clk_sample`` and one of 182 on ``clk_fabric``, with 1,219 and 282
bits checked and no X. The run without delays (``scan_shift_sim.py``
without ``--sdf``, in its own folder) was repeated to check that the bench's
new clock-period and SDF inputs left it as it was. It still runs the fabric
clock at 52 ns.

From the logs::

  Found 8 unannotated drivers.
  Found 0 partially unannotated drivers.
  wrote build/test_dev/scan_sdf/slow.sdf
  Scan flops: 8015, on a traced chain: 8015
  SDF build/test_dev/scan_sdf/slow.sdf: 10252 of 57283 cells and 18275 of 140021 nets on the shift
    paths kept, 17226 instances renamed, 8052 timing-check blocks dropped
  scan_out after the clock edge: up to 4.167 ns (clk_sample), 2.522 ns (clk_fabric)
  chain 0 on clk_sample: pass, 1119 flops, last u_pfb_hist_y.macro_ren$_DFF_PN0_, shift latency
    1119 edges of clk_sample, 1219 bits checked, 0 X
  ...
  chain 7 on clk_fabric: pass, 182 flops, last u_sample_reset_fabric.stage2$_DFF_PN0_, shift latency
    182 edges of clk_fabric, 282 bits checked, 0 X
  8 passed, 0 failed

  scan_out after the clock edge: up to 1.698 ns (clk_sample), 0.996 ns (clk_fabric)   (fast)
  8 passed, 0 failed

The eight unannotated drivers are the unused inputs ``ahb_hburst[2:0]``,
``ahb_hprot[3:0]`` and ``ahb_htrans[0]``, which have no load.

Bad input
---------

``scan-sim-sdf-bad`` delays the first scan-data net of the SDF (the first
``INTERCONNECT`` to an ``SCD`` pin) to 50 ns, more than a shift period, and
must see that chain fail in simulation while it still traces.

At the slow corner the late net was the one from ``access_address[1]`` to
``u_schedule.macro_wdata[30]`` on chain 5. That chain failed and the other
seven passed, so the target passed (1,608 s)::

  late: (INTERCONNECT access_address\[1\]\$_DFF_P_.Q u_schedule\.macro_wdata\[30\]\$_DFF_P_.SCD
        (50.0:50.0:50.0) (50.0:50.0:50.0))
  chain 5 on clk_sample: FAIL, 1119 flops, last u_cascade.u_context_swap.context_valid[32]$_DFFE_PN0P_,
    pattern not found at scan_out[5], 1219 bits checked, 0 X
  7 passed, 1 failed

What was not checked
--------------------

No timing check runs, and the delays are one corner's typical value
without OCV. The resets, ``scan_enable`` and ``scan_mode`` are held static,
so their paths are not timed, and the functional logic has no delays,
which does not matter in shift. The bad input was run at the slow corner
only. A run takes about 28 min, two thirds of it annotation. The release
netlist was run at the slow corner; see below.

Bad input on the release netlist
--------------------------------

``make scan-sim-sdf-bad NETLIST=build/scan/zoom_channelizer_6_final.v
CORNER=slow`` on the release 1.0 netlist (the scan netlist of release 1.0's
6_final.odb, commit 773b672's flow) with SDF from that run's slow SPEF. The
first scan-data net of the SDF was now the one from ``access_address[1]``
to ``host_wdata[28]``. Chain 5 failed and the other seven passed, so the
target passed, in 33 min::

  late: (INTERCONNECT access_address\[1\]\$_DFF_P_.Q host_wdata\[28\]\$_DFFE_PP_.SCD
        (50.0:50.0:50.0) (50.0:50.0:50.0))
  chain 5 on clk_sample: FAIL, 1119 flops, last u_cascade.u_context_swap.restore_active$_DFFE_PN0P_,
    pattern not found at scan_out[5], 1219 bits checked, 0 X
  7 passed, 1 failed
