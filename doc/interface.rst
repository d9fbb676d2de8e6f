Zoom channelizer interface
==========================

The block has a sample input from the down-converter, a result stream to
the spectrometer, an AHB-Lite slave for control, and scan ports. This
document gives what is seen at each port and register, and the outcome
wherever two requests meet on one address or resource.

Ports
-----

==================  =====  =====  =============  ================================================================
Port                Dir    Bits   Clock          Meaning
==================  =====  =====  =============  ================================================================
``clk_sample``      in     1                     sample clock, 133 MHz
``clk_fabric``      in     1                     fabric clock, 50 MHz, asynchronous to ``clk_sample``
``rst_sample_n``    in     1      async          sample-domain reset, low active
``rst_fabric_n``    in     1      clk_fabric     AHB-Lite bus reset, low active, released synchronously
``ddc_valid``       in     1      clk_sample     a sample is offered
``ddc_pol``         in     1      clk_sample     polarization of the sample, 0 for X
``ddc_i``           in     10     clk_sample     in-phase part
``ddc_q``           in     10     clk_sample     quadrature part
``out_valid``       out    1      clk_sample     a result is offered
``out_data``        out    64     clk_sample     {Y.im, Y.re, X.im, X.re}, 16 bits each
``out_context``     out    6      clk_sample     context of the result
``out_ready``       in     1      clk_sample     the spectrometer takes the result
``ahb_hsel``        in     1      clk_fabric     AHB-Lite slave select
``ahb_haddr``       in     12     clk_fabric     byte address
``ahb_htrans``      in     2      clk_fabric     IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``      in     1      clk_fabric     write
``ahb_hsize``       in     3      clk_fabric     transfer size, only 2 (32 bits) is served
``ahb_hburst``      in     3      clk_fabric     not used by the slave
``ahb_hprot``       in     4      clk_fabric     not used by the slave
``ahb_hwdata``      in     32     clk_fabric     write data
``ahb_hready``      in     1      clk_fabric     bus ready
``ahb_hreadyout``   out    1      clk_fabric     slave ready
``ahb_hrdata``      out    32     clk_fabric     read data
``ahb_hresp``       out    1      clk_fabric     0 OKAY, 1 ERROR
``ahb_irq``         out    1      clk_fabric     interrupt, high active, level
``scan_enable``     in     1                     scan shift enable, also the clock gates' test enable
``scan_mode``       in     1                     scan mode, bypasses the reset synchronizers
``scan_in``         in     8                     chain inputs, 0 to 6 on clk_sample, 7 on clk_fabric
``scan_out``        out    8                     chain outputs
==================  =====  =====  =============  ================================================================

Every output is driven from a register, and no input reaches an output
without one.

Sample input
------------

A sample is taken in each ``clk_sample`` cycle with ``ddc_valid`` high.
The down-converter sends X and Y alternately, X first, one sample a cycle
at full rate. ``ddc_valid`` may be low for any number of cycles, and the
data path then simply waits. There is no ready signal: while the sample
domain is in reset or a BIST runs, samples are ignored and not counted. A
sample whose polarization breaks the alternation is dropped, counted in
``DROP_COUNT`` and flagged in ``STATUS.INPUT_DROP``.

Result stream
-------------

``out_valid``, ``out_data`` and ``out_context`` follow the usual
valid/ready rules. A result is transferred in a cycle with both
``out_valid`` and ``out_ready`` high. Once ``out_valid`` is high, it stays
high and ``out_data`` and ``out_context`` stay unchanged until the
transfer. ``out_valid`` may rise whether or not ``out_ready`` is high.

The results queue in a 4-entry FIFO. At the peak workload a result comes
every 256 cycles, and one a frame (32 cycles) is the most the cascade can
produce, which happens when many contexts with short dwells reach their
eighth sample in one pass of the schedule. A spectrometer that takes every
result within 32 cycles of its being offered never loses one. When a result comes
while all four entries are taken and none leaves in that cycle, the new
result is dropped whole, the queued ones are
kept unchanged and in order, ``OVERFLOW_COUNT`` counts it and
``STATUS.OVERFLOW`` is set, which can raise ``ahb_irq``.

AHB-Lite slave
--------------

The slave decodes 4 KB. Registers sit in the bottom 2 KB and the schedule
at 0x800, two 32-bit words an entry. Only 32-bit transfers (``hsize`` = 2)
at word addresses are served. Any other transfer, and any address in the
register half that holds no register, gets the two-cycle ERROR response
and changes nothing. ``htrans`` IDLE and BUSY get a zero-wait OKAY, and
``hburst`` and ``hprot`` are ignored. A transfer is taken when
``ahb_hsel``, ``ahb_hready`` and ``htrans[1]`` are high.

Registers of the fabric domain answer with no wait state. Registers that
live in the sample domain, and the schedule, are reached through a
handshake across the domains, which adds six to nine wait states
(``ahb_hreadyout`` low) at the rated clocks. While the sample
domain is in reset, such an access gets ERROR, and so does one that is
still waiting when a sample reset begins.

Registers
~~~~~~~~~

==========  ===================  ======  =====  ==================================================================
Offset      Name                 Access  Side   Contents
==========  ===================  ======  =====  ==================================================================
0x000       ``ID``               RO      F      0x5A43_0001
0x004       ``CTRL``             RW      F      bit 0 ``RUN``
0x008       ``COMMAND``          WO      S      bit 0 ``START_BIST``, bit 1 ``CLEAR_CONTEXTS``, bit 2 ``CLEAR_STATUS``; reads 0
0x00C       ``STATUS``           RO      S      see below
0x010       ``BIST_RESULT``      RO      S      bits 10:0, a fail bit for each macro
0x014       ``OVERFLOW_COUNT``   RO      S      bits 15:0, results dropped at the FIFO, saturating
0x018       ``DROP_COUNT``       RO      S      bits 15:0, input samples dropped, saturating
0x01C       ``SCHEDULE_COUNT``   RO      S      bits 8:0, committed entries since the empty mark was set
0x020       ``IRQ_ENABLE``       RW      F      bit 0 overflow, bit 1 input drop, bit 2 BIST done
0x024       ``FRAME_COUNT``      RO      S      coarse pairs delivered to the cascade since the last restart
==========  ===================  ======  =====  ==================================================================

Side F registers are reset by ``rst_fabric_n``, side S registers by the
sample reset. Writes to read-only registers are ignored with OKAY, which
for a side-S register holds while the sample domain is out of reset. Bits
not listed read 0.

``STATUS`` bits: 0 ``RUNNING`` (from the sequencer's first entry fetch to
the save of a stop), 1
``SCHEDULE_EMPTY``, 2 ``BIST_BUSY``, 3 ``BIST_DONE`` (sticky), 4
``BIST_FAIL`` (some macro failed in the last run), 8 ``OVERFLOW`` (sticky),
9 ``INPUT_DROP`` (sticky). ``COMMAND.CLEAR_STATUS`` clears the sticky bits
and both counters. An overflow or a drop in the clear's own cycle counts
after the clear.

From release 1.1, ``STATUS`` also reports the output FIFO's occupancy. In
release 1.0 these bits read 0.

=====  ==============  ============================================================================
Bits   Field           Contents
=====  ==============  ============================================================================
12:10  ``FIFO_LEVEL``  results queued in the output FIFO (0 to 4), in the cycle in which the sample
                       domain takes the read
15:13  ``FIFO_PEAK``   the highest ``FIFO_LEVEL`` since the last sample reset or
                       ``COMMAND.CLEAR_STATUS``
=====  ==============  ============================================================================

``FIFO_PEAK`` counts every cycle's occupancy, not only those that were
read, so a read never shows it below ``FIFO_LEVEL``. ``CLEAR_STATUS`` sets
it to the level that the FIFO holds after the clear's own cycle: a result
pushed in that cycle counts after the clear, as an overflow in that cycle
counts in ``OVERFLOW_COUNT``. A sample reset clears it to 0 with the FIFO.

``BIST_RESULT`` bits: 0 ``u_pfb_hist_x``, 1 ``u_pfb_hist_y``, 2 to 9
``u_ctx0`` to ``u_ctx7``, 10 ``u_schedule``.

``ahb_irq`` is high while a sticky bit of ``STATUS`` (OVERFLOW,
INPUT_DROP, BIST_DONE) is set and its bit in ``IRQ_ENABLE`` is set. The
sticky bits reach the fabric domain through two-flop synchronizers, so
``ahb_irq`` changes at the third or fourth ``clk_fabric`` edge after a sticky
bit changes.

``COMMAND`` performs the bits written as 1, in the order CLEAR_STATUS,
CLEAR_CONTEXTS, START_BIST. START_BIST meets an ERROR condition when
``RUN`` is set or a BIST already runs. CLEAR_CONTEXTS meets one when
``RUN`` is set, the sequencer is still in a slot, or the cascade still
holds a context. If any bit written as 1 meets its condition, the whole
write gets ERROR and no bit acts. ``RUN`` counts as set when it was set as
the request was made or is still set in the sample domain. With ``RUN`` clear and
the sequencer still finishing its slot, START_BIST is accepted and the
march waits until the slot has been saved. A BIST runs from the acceptance
of START_BIST to its end, so ``RUN`` set in the meantime starts nothing.

Schedule window
~~~~~~~~~~~~~~~

Entry ``e`` (0 to 255) has its lower word at ``0x800 + 8e`` and its upper
word at ``0x804 + 8e``.

=======  ======  ==================================
Word     Bits    Field
=======  ======  ==================================
lower    31:0    frequency word
upper    15:0    dwell, in frames
upper    19:16   coarse channel
upper    25:20   context
upper    31      last entry
=======  ======  ==================================

Bits 30:26 of the upper word are ignored on writes and read 0. A write of
the lower word is held in the fabric domain. A write of the upper word
commits the whole entry into the schedule SRAM, and answers OKAY only when
all of these hold:

- the lower word of the same entry was written since the last commit,
- the dwell is not zero,
- no BIST runs, and the sample domain is out of reset,
- ``e`` is at most ``SCHEDULE_COUNT``, so entries are filled in order from
  0 after each empty mark.

Otherwise the commit gets ERROR and the entry is unchanged. Every write of
an upper word that passes the size and alignment check uses up the held
lower word, whatever its outcome. A commit of
entry ``SCHEDULE_COUNT`` raises the count by one. The schedule is marked
empty after a sample reset and after BIST, and the mark is cleared by the
first commit of an entry with the last flag. The sequencer never runs past
entry ``SCHEDULE_COUNT - 1``.

A read of either word returns the committed entry. Reads of entries at or
above ``SCHEDULE_COUNT`` return whatever the memory holds, and a read while
a BIST runs gets ERROR. Reads and
commits wait for the sequencer, which has priority on the SRAM. A commit to
an entry that the sequencer has already read into its lookahead is used
from the next pass.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Every access to a side-S register or the schedule, except a write of a
lower word, is one four-phase handshake from the fabric side (request) to the sample side (acknowledge),
with the address, write data and kind held in registers that have no
reset. The sample side copies the held access when it accepts the request,
and returns read data and an error flag, held while the acknowledge is
high. ``CTRL.RUN`` reaches the sample domain through a two-flop
synchronizer, and ``ahb_irq`` is formed in the fabric domain from
``IRQ_ENABLE`` and the synchronized sticky bits. Errors found in the
fabric domain (size, alignment, unmapped address) give the two ERROR
cycles at once. Errors found by the sample side, and those of a sample
reset, add one wait cycle before them.

Each half of the handshake is cleared by the reset of its own domain only.
The fabric reset reaches the sample side only through the request, which
it drops. The sample side then finishes an access that it has accepted,
but does not acknowledge it. After its own reset the sample side accepts a
request only once it has seen the request low, so a request left up from
before that reset is never acted on. The sample reset reaches the fabric
side through a reset synchronizer and a two-flop synchronizer, whose output
drops the request at a ``clk_fabric`` edge and ends a waiting access with
ERROR.

=========================================================  ============================================================
Event                                                      Outcome
=========================================================  ============================================================
sample reset before the sample side accepts the request    the access gets ERROR, nothing is done
sample reset after the sample side has accepted it         the access gets ERROR, or OKAY in the window given below; a
                                                           commit may have been written, but the reset marks the
                                                           schedule empty, so it is not used
sample reset while no access waits                         the next access that needs the sample side gets ERROR until
                                                           the fabric side has seen the release (five fabric cycles)
fabric reset before the sample side accepts the request    nothing is done
fabric reset after the sample side has accepted it         the access is done exactly once, with the held address and
                                                           data; the result is not returned
fabric reset at any phase                                  the first access after the reset is served normally, also
                                                           one that needs the sample side
=========================================================  ============================================================

An AHB transfer in the first cycle after ``rst_fabric_n`` rises is taken
and answered. A transfer that needs the sample side and is taken in the
first five fabric cycles after ``rst_sample_n`` rises gets ERROR, and one
taken from the seventh cycle on is served normally. An access that ends in
the first four fabric cycles after ``rst_sample_n`` falls, or that is
taken in the sixth fabric cycle after it rises, may get OKAY or ERROR.
These cycles are counted at the ``clk_fabric`` edges that the registers
see, the first being the first edge after the reset edge. Registers of the
fabric domain answer normally at any time outside a fabric reset.

Scan
----

In ``scan_mode`` the reset synchronizers pass the reset ports straight
through. With ``scan_enable`` high the chains shift, ``scan_in[k]`` to
``scan_out[k]``, at up to 25 MHz on both clocks, and every clock gate is
open.
