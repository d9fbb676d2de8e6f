Design review
=============

The design review of the plan held it against the statement of work. Each
row is a case that the review worked through and showed to fail, with the
fix now in the specification and the test or run that covers it. Bench runs
are named by their ``+test`` plusarg. Rows C1 to C4 come from a second
reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Schedule {ctx 0, ch 15, dwell 1} then {ctx 1, ch 0, dwell 1, last}.
       Channel 0 leaves the bit-reversed FFT output before the next entry
       has been read, so context 1 gets the wrong channel in every slot.
     - high
     - Cascade frame n takes the pair latched from FFT frame n. The
       sequencer holds two entries of lookahead and gives channel select
       each frame's channel one frame ahead.
     - bench ``dwell1`` (dwell-1 slots alternating channels 0 and 15)
   * - R2
     - After a sample reset in mid-traffic the first three visits to each
       branch mix new samples with old history, which taints about nine
       results of every context that starts then.
     - high
     - A frames-since-restart count forces older history taps to zero on
       read. FFT feedback registers are reset. The first result after a
       reset is specified.
     - bench ``sample_reset`` (results checked from the first pair after
       the release); gate simulation from random starts
   * - R3
     - ``A_DIN`` hold at the slow corner is 0.99 to 1.09 ns against about
       0.45 ns of launch clock-to-output, so a launch register at the pin
       misses hold by about 0.76 ns on some 800 pins.
     - high
     - Hold budgeted at both corners. One or two delay cells per registered
       input in the pin row, tied bit masks, shared BIST nets delayed at
       their root, macro clock lead of at most 0.2 ns.
     - routed run's hold report at slow and fast, with the count and area
       of the delay cells (second whole sign-off run, ``signoff_second``:
       hold +0.135 ns slow, +0.064 ns typical and +0.015 ns fast in both
       modes, closest at ``u_pfb_hist_x`` ``A_WEN``, with 1,827 hold delay
       cells of 29,834 um2; the first run had +0.001 ns fast with 1,611; release 1.0 run, ``release_1_0``: hold +0.016 ns, and
       SRAM clock lead 0.044 ns at ``u_ctx2``; fourth whole run,
       ``signoff_fourth``: hold +0.143 ns slow, +0.083 typical and +0.025 fast
       in both modes, SRAM clock lead 0.053 ns; release run on 773b672,
       ``release_1_0_signed``, SIGNOFF PASS: hold +0.157 ns slow, +0.088
       typical and +0.047 fast, SRAM clock lead 0.054 ns)
   * - R4
     - The filterbank's 5.5k cells need 86,000 to 103,000 um2 against
       117,700 um2 in a 150 um channel, and with 40 um halos only
       55,000 um2 of rows remain.
     - medium
     - Channel heights derived from their cell area at no more than 55%
       after 20 um halos. W2 is about 260 um and the core about 3.1 mm2.
     - placed run's density map and global-route congestion by channel
       (run ``place_hb7``: no overflow, W2 and E2 full, the other channels
       lightly used; the channel-tap route, ``route_taps``, has no overflow
       and its congestion picture shows W2, E2 and the spine over 90% on
       Metal2 and Metal3; the floorplan with back-to-back macros at two halos and
       the height given to the pin-side channels, ``floorplan_gap``, read
       -0.591 ns against -0.411 at global route and was not kept)
   * - R5
     - A schedule write has raised its request when the sample reset
       falls, and the bus stalls for the whole reset. Or the fabric reset
       clears the held data after the sample side has seen the request,
       and entry 0 is written with zeros.
     - high
     - Each half is cleared by its own domain's reset. The sample reset
       reaches the fabric half through a reset synchronizer and a two-flop
       synchronizer, so it drops the request at a fabric edge, and the
       sample half follows the request level. Held data has no reset. The
       sample side acts only on a request that it has seen low since its
       own reset. A waiting access ends with ERROR when a sample reset
       begins.
     - bench ``reset_phases`` (each reset alone at each phase of a
       schedule write, and swept over the handshake), ``make
       crossing-sweep`` (each reset across the decision edges at gate
       level)
   * - R6
     - The fabric reset rises just after an edge and the master's write at
       the next edge is lost while a release synchronizer still holds the
       slave, yet the master sees OKAY.
     - high
     - ``rst_fabric_n`` is the AHB-Lite bus reset, released synchronously.
       The slave uses it directly and its release is timed like an input.
     - bench ``fabric_reset`` (a write and a read in the first cycle after
       the release); the removal check at the fabric registers is timed
       from the fabric clock's mean arrival, with the hold exception kept
       only into the sample domain's reset synchronizer (``constraints``,
       timed in ``release_1_0``)
   * - R7
     - Stop and BIST start written back to back reach the sample domain a
       few cycles apart, and ``A_MEN`` is high in the cycle before
       ``A_BIST_EN`` rises. After BIST, contexts resume from the march
       pattern and the schedule holds dwell-0 entries.
     - medium
     - The march controller holds every functional ``A_MEN`` low, keeps
       both enables low around each ``A_BIST_EN`` edge, drives
       ``A_BIST_EN`` from a register with a synchronous reset, and at the
       end restarts the data path.
     - bench ``bist``, with the assertion in the SRAM wrappers on every
       ``A_BIST_EN`` edge
   * - R8
     - Software writes only entry 3's upper word, and the commit takes the
       lower word left by a write to entry 7. A halfword write commits
       stale bytes.
     - medium
     - 32-bit accesses only, and a commit only when the same entry's lower
       word was written since the last commit and the dwell is not zero.
     - bench ``ahb`` (upper-only, halfword and dwell-0 commits expect
       ERROR and an unchanged entry)
   * - C1
     - With a unit-gain filterbank, constant I = Q = 511 in channel 0 reaches 32,704 in 16 bits, and a
       45 degree NCO phase gives 46,250 on one part, which wraps and
       enters the saved history.
     - high
     - Channel select keeps one bit of headroom when it rounds to 16 bits,
       and every narrowing saturates, the FFT twiddle included.
     - bench ``tone_retune`` (tone case) against the model; model test of every narrowing
   * - C2
     - 64 contexts with dwell 1 all reach their eighth sample in one pass
       and emit one result a frame, far more than the FIFO holds, with no
       rule for what is lost.
     - medium
     - The FIFO depth and the acceptance rate short dwells need are
       specified. On overflow the new result is dropped whole, queued data
       stays, and a sticky bit, a counter and the interrupt report it.
     - bench ``overflow``
   * - C3
     - Context 5 saved with word A and resumed 1,024 frames later with
       A + 2^21. The saved and the new word give phases half a turn apart,
       and the plan does not say which applies.
     - medium
     - The gap is advanced with the saved word, and the new word applies
       from the first frame of the new slot.
     - bench ``tone_retune`` (retune case) against the model; model test of the
       resume rule
   * - C4
     - Schedule writes during BIST are lost without ERROR. After BIST, a
       commit of entry 3 with the last flag clears the empty mark, and the
       sequencer runs entries 0 to 2 with dwell 0.
     - medium
     - Schedule accesses during BIST get ERROR. Entries are committed in
       order after each empty mark, and the sequencer never runs past the
       committed range.
     - bench ``empty_drop``
