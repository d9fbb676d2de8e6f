SRAM BIST on the final netlist
==============================

The march controller was run on the final netlist of the second whole
sign-off run (commit 0559632), written from ``6_final.odb`` by ``make
scan-netlist`` as ``build/scan/zoom_channelizer_6_final.v``. The release
netlist will be run by the same two targets::

  make bist-sim NETLIST=build/scan/zoom_channelizer_6_final.v
  make bist-sim-fault NETLIST=build/scan/zoom_channelizer_6_final.v

The bench (``tests/bist/bist_tb.sv``) drives the block at its ports only.
It releases both resets, reads ``ID``, ``STATUS`` and ``BIST_RESULT``,
enables the BIST-done interrupt, writes ``COMMAND.START_BIST`` with ``RUN``
clear and polls ``STATUS`` every 20 fabric cycles until ``BIST_DONE``. It
then checks ``BIST_RESULT`` against the expected bits, ``BIST_FAIL``,
``BIST_BUSY`` and the empty mark, and counts the BIST writes and reads at
the pins of each of the eleven macros. March C- gives 1,280 of each on a
256-word macro and 320 on a 64-word one. The sample clock runs at 7.518 ns
and the fabric clock at 20 ns.

``scripts/bist_sim.py`` builds the run with Icarus from the netlist, the
kit's cell models and the kit's SRAM models (FUNCTIONAL, no delays). As in
the scan simulation, the cell models are copied at run time with 0.1 ns on
every register output, so that zero-delay clock buffers cannot race a
capture against its launch.

The fault run
-------------

A march that has never failed proves little, so ``bist-sim-fault`` plants
one stuck cell. The script copies the kit's SRAM core model into the run
folder, forces the chosen bit on every write of the chosen word, and lets
only the instance whose path names the chosen wrapper keep the fault, since
all nine 256-word macros share one module. The kit's files and the wrappers
(``sram_64x64``, ``sram_256x64``) are not changed. The default fault is
word 167, bit 41 of ``u_ctx5`` stuck at 1, and the run passes only when
``BIST_RESULT`` is exactly 0x080 (bit 7), the model copy reports the fault
in one instance only, and ``STATUS.BIST_FAIL`` is set.

Results
-------

====================  ===========  ===========  ===============  ======================  ======
Run                   BIST_RESULT  STATUS       Macros           START_BIST to done      Time
====================  ===========  ===========  ===============  ======================  ======
``bist-sim``          0x000        0x0000000a   11, full march   2,572 sample cycles     23 s
                                                                 (19.34 us)
``bist-sim-fault``    0x080        0x0000001a   11, full march   2,572 sample cycles     25 s
====================  ===========  ===========  ===============  ======================  ======

Both results are the expected ones. ``STATUS`` 0x0a is ``BIST_DONE``
with the schedule marked empty, and the fault run adds ``BIST_FAIL``
(0x1a). The done time is taken at the rise of ``ahb_irq``, which follows
``BIST_DONE`` through the fabric domain's synchronizers. The march itself
takes 2,560 cycles. Each run took about 8 s to compile and 15 s to
simulate.

From the logs::

  START_BIST accepted at 1073.3 ns
  BIST_DONE seen at 20973.3 ns after 34 polls
  ahb_irq rose 2572 sample cycles after START_BIST (19340.1 ns)
  STATUS 0x0000000a
  BIST_RESULT 0x000 expected 0x000
  macro u_pfb_hist_x bit  0:  320 BIST writes,  320 reads, result 0
  macro u_ctx0       bit  2: 1280 BIST writes, 1280 reads, result 0
  macro u_schedule   bit 10: 1280 BIST writes, 1280 reads, result 0
  BIST SIM PASS
  bist_sim: PASS, expected BIST_RESULT 0x000

  STUCK BIT bist_tb.dut.u_ctx5.u_macro.i_SRAM_1P_behavioral_bm_bist.stuck_select address 167 bit 41 at 1
  STATUS 0x0000001a
  BIST_RESULT 0x080 expected 0x080
  macro u_ctx5       bit  7: 1280 BIST writes, 1280 reads, result 1
  bist_sim: PASS, expected BIST_RESULT 0x080

Two more faults were run with the script directly, outside the targets:
``u_pfb_hist_y`` word 37 bit 3 stuck at 0 gave ``BIST_RESULT 0x002
expected 0x002``, and ``u_schedule`` word 255 bit 63 stuck at 0 gave ``0x400
expected 0x400``.

What was not checked
--------------------

The run has no delays: neither SDF nor the macros' access times are
simulated, and the SRAM model is the kit's behavioural one. Only stuck cells
were planted, no coupling or address faults. The bench does not check the
quiet cycles around each ``A_BIST_EN`` edge, nor a BIST started while the
data path runs. Both are checked by the testbench's ``bist`` run, which
sign-off repeats on the final netlist. The release netlist has not been run
yet.
