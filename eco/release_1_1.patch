diff -ruN a/rtl/zc_output_fifo.sv b/rtl/zc_output_fifo.sv
--- a/rtl/zc_output_fifo.sv
+++ b/rtl/zc_output_fifo.sv
@@ -2,7 +2,9 @@
 // Entry 0 is the output register itself, and a transfer moves every entry
 // down by one, so the stream ports come straight from flip-flops and stay
 // still while the spectrometer stalls. A result that finds all four entries
-// taken, with no transfer in the same cycle, is dropped and reported.
+// taken, with no transfer in the same cycle, is dropped and reported. The
+// FIFO also reports how many results it holds and the highest such count
+// since the last clear.
 module zc_output_fifo (
   input  logic        clk,
   input  logic        rst_n,
@@ -17,7 +19,11 @@
   output logic [5:0]  out_context,
   input  logic        out_ready,
 
-  output logic        overflow
+  output logic        overflow,
+
+  input  logic        clear_peak,
+  output logic [2:0]  level,
+  output logic [2:0]  peak
 );
 
   localparam int DEPTH = 4;
@@ -31,6 +37,7 @@
   logic             pop;
   logic             push;
   logic [DEPTH-1:0] shifted;
+  logic [DEPTH-1:0] peak_occupied;
 
   // A result that finds no free entry after the shift is simply not stored
   assign pop = occupied[0] & out_ready;
@@ -49,6 +56,23 @@
     end
   end
 
+  // Level and peak
+  // The peak is kept as a thermometer code too, so the highest level is the
+  // OR of every level since the clear. A clear takes the level of its own
+  // cycle's update as the first level after it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      peak_occupied <= '0;
+    end else if (clear_peak) begin
+      peak_occupied <= occupied_next;
+    end else begin
+      peak_occupied <= peak_occupied | occupied_next;
+    end
+  end
+
+  assign level = {occupied[3], occupied[1] & ~occupied[3], (occupied[0] & ~occupied[1]) | (occupied[2] & ~occupied[3])};
+  assign peak = {peak_occupied[3], peak_occupied[1] & ~peak_occupied[3], (peak_occupied[0] & ~peak_occupied[1]) | (peak_occupied[2] & ~peak_occupied[3])};
+
   // Entries
   // The new result goes to the first entry that is free after the shift.
   for (genvar k = 0; k < DEPTH; k++) begin : g_entry
diff -ruN a/rtl/zc_sample_control.sv b/rtl/zc_sample_control.sv
--- a/rtl/zc_sample_control.sv
+++ b/rtl/zc_sample_control.sv
@@ -35,6 +35,9 @@
 
   input  logic        overflow_event,
   input  logic        drop_event,
+  input  logic [2:0]  fifo_level,
+  input  logic [2:0]  fifo_peak,
+  output logic        clear_status,
 
   input  logic        bist_busy,
   input  logic        bist_done,
@@ -65,7 +68,6 @@
   logic        want_clear_status;
   logic        run_seen;
   logic        command_error;
-  logic        clear_status;
   logic [15:0] overflow_count;
   logic [15:0] drop_count;
   logic        host_upper;
@@ -98,8 +100,8 @@
   end
 
   // Register values
-  assign status_value = {22'd0, sticky_drop, sticky_overflow, 3'd0, |bist_result, sticky_bist_done,
-                         bist_busy, schedule_empty, sequencer_running};
+  assign status_value = {16'd0, fifo_peak, fifo_level, sticky_drop, sticky_overflow, 3'd0, |bist_result,
+                         sticky_bist_done, bist_busy, schedule_empty, sequencer_running};
 
   always_comb begin
     case (offset)
diff -ruN a/rtl/zoom_channelizer.sv b/rtl/zoom_channelizer.sv
--- a/rtl/zoom_channelizer.sv
+++ b/rtl/zoom_channelizer.sv
@@ -123,6 +123,9 @@
   logic [7:0][63:0] ctx_wdata;
   logic [7:0][63:0] ctx_rdata;
   logic        overflow;
+  logic        clear_status;
+  logic [2:0]  fifo_level;
+  logic [2:0]  fifo_peak;
 
   // March
   logic        bist_start;
@@ -369,7 +372,10 @@
     .out_data       (out_data),
     .out_context    (out_context),
     .out_ready      (out_ready),
-    .overflow       (overflow)
+    .overflow       (overflow),
+    .clear_peak     (clear_status),
+    .level          (fifo_level),
+    .peak           (fifo_peak)
   );
 
   // March controller
@@ -424,6 +430,9 @@
     .host_rdata        (host_rdata),
     .overflow_event    (overflow),
     .drop_event        (drop_pulse),
+    .fifo_level        (fifo_level),
+    .fifo_peak         (fifo_peak),
+    .clear_status      (clear_status),
     .bist_busy         (bist_busy),
     .bist_done         (bist_done),
     .bist_result       (bist_result),
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,6 +40,51 @@
 ``BENCH FAIL``, and every wait on the design has its own bound. A case file
 that is missing or shorter than its ``params.hex`` says fails the run.
 
+Output FIFO fields
+------------------
+
+``STATUS.FIFO_LEVEL`` and ``STATUS.FIFO_PEAK`` are checked against a count of
+queued results that the bench keeps from the ports. A result that reaches an
+empty FIFO shows as ``out_valid`` rising, and every transfer shows at the
+stream port. A result that arrives behind others cannot be seen. The two runs
+that test the fields play case ``overflow``, whose results come in bursts of
+64, one a frame, so within a burst the bench expects each result 32 cycles
+after the one before. A result seen anywhere else fails the run, and in every
+cycle ``out_valid`` must be high exactly when the count is not zero. The
+overflow rule decides which results the count drops.
+
+The bench also knows the cycle in which the sample side takes each register
+access. The fabric side launches the request two fabric edges after the
+address phase, and the sample side takes the access three sample edges after
+the first one that sees the request. This holds when the previous access to
+the sample side ended at least two fabric cycles before the address phase and
+no reset came within 20 fabric cycles, which is true of every access that the
+bench makes on its own. Both clocks run on fixed grids, and at 7.518 ns and
+20 ns their rising edges never coincide, so the take follows exactly from the
+bus timing. The bench checks both grids at every edge.
+
+A ``STATUS`` read that can be placed in this way, in any run, must return the
+count in its take cycle (before that cycle's result and transfer) and the
+highest count after any clock since the last sample reset or
+``CLEAR_STATUS``. A clear restarts that maximum from the count after its own
+cycle. A ``STATUS`` read that cannot be placed (one pipelined behind another
+access, or one close to a reset) must match some cycle between its address
+phase and its answer. A ``CLEAR_STATUS`` that cannot be placed fails the run,
+because the peak would be unknown from then on.
+
+Two timing rules are tested only by accesses in the right cycle, so the runs
+aim a clear at the cycle of a result and a read at the cycle after one. A
+fabric cycle is 2.66 sample cycles, so an access reaches only some cycles,
+and results 32 cycles apart drift against that pattern slowly enough that one
+offset can stay out of reach for about 20 results in a row. Each attempt
+therefore aims whichever kind can land first. In ``overflow`` the
+spectrometer is held for 40 cycles before the aimed result, which then takes
+the level to 2 for one cycle. A peak that loses the result of the clear cycle
+reads 1 instead of 2, and so does a peak that lags the level by a cycle on a
+read in the cycle after the result. The bench keeps the peak of each of these
+two faulty designs, and ``overflow`` requires a read on which each differs
+from the reference.
+
 Runs
 ----
 
@@ -75,14 +120,28 @@
                                     ERROR in the first fabric cycle after a sample reset ends. A fabric reset
                                     swept across a START_BIST made with ``RUN`` set: ERROR when answered, and
                                     the march never starts.
-``+test=backpressure +seed=7``      Case ``overflow`` (one result a frame) with ``out_ready`` low for 1 to 48     stream rules
-                                    cycles and high for 4 to 11, which never overflows the FIFO. Every
-                                    result, stable data while stalled, no overflow.
-``+test=overflow``                  Case ``overflow`` with a spectrometer that takes one result every 100         overflow rule
-                                    cycles. Received results are an in-order subsequence of the case, the
+``+test=backpressure +seed=7``      Case ``overflow`` (one result a frame) with ``out_ready`` low for 1 to 48     stream rules,
+                                    cycles and high for 4 to 11, which never overflows the FIFO. Every            FIFO fields
+                                    result, stable data while stalled, no overflow. ``STATUS`` is read through
+                                    the burst, with three clears aimed at the cycle of a result and three
+                                    reads at the cycle after one. At least one of each must land, and the
+                                    reads must include a level of 2 or more and a peak above the level. After
+                                    the drain a sample reset takes a non-zero ``FIFO_PEAK`` to 0.
+``+test=overflow``                  Case ``overflow`` with a spectrometer that takes one result every 100         overflow rule,
+                                    cycles. Received results are an in-order subsequence of the case, the         FIFO fields
                                     number missing equals ``OVERFLOW_COUNT``, queued results stay unchanged,
                                     ``STATUS.OVERFLOW`` and ``ahb_irq`` follow the sticky bit and its enable,
-                                    and ``CLEAR_STATUS`` clears both.
+                                    and ``CLEAR_STATUS`` clears both. The results that the bench's count drops
+                                    are exactly the missing ones. ``STATUS`` is read throughout: every level
+                                    from 0 to 4 while the burst fills the FIFO, 3 to 1 while the same
+                                    spectrometer drains it, ``FIFO_PEAK`` 4 until ``CLEAR_STATUS`` and 0
+                                    after it. The samples are then played again, and the contexts emit again
+                                    eight passes later. With ``out_ready`` low the FIFO fills, and a clear
+                                    leaves level and peak at 4. With ``out_ready`` high, clears and reads are
+                                    aimed at results held back as described above, until three of each land.
+                                    At least one of each must, with a read that tells each faulty peak from
+                                    the reference. A sample reset with the FIFO full then reads level and
+                                    peak 0.
 ``+test=switch``                    Case ``switch``: schedule B committed during the first slot of the pass       schedule writes while
                                     that starts at frame S, every result.                                         running
 ``+test=bist``                      ``RUN`` cleared and ``START_BIST`` written back to back in mid-traffic.       R7
@@ -116,7 +175,7 @@
 ``make bench`` builds the bench with Verilator in ``build/bench`` and runs
 every run, with a line for each. The list in ``tb/bench.mk`` must match
 ``bench.plusargs`` in ``design.json``, which is what sign-off runs. The
-twelve runs take about 5 s together. The workload run measured 256 cycles
+twelve runs take about 6 s together. The workload run measured 256 cycles
 between results and no lost result.
 
 Checking the checks
@@ -141,6 +200,34 @@
 in ``ahb`` and the START_BIST sweep of ``reset_phases`` failed when the
 bench left ``RUN`` clear for them.
 
+The FIFO field checks were seen to fail on copies of the patched design,
+each with one fault, and on copies of the bench with one of its own models
+changed. Every copy failed at least one of ``overflow`` and
+``backpressure``:
+
+=====================================================  ===========================================================
+Fault                                                  Runs that failed, and the check that failed first
+=====================================================  ===========================================================
+peak not restarted by ``CLEAR_STATUS``                 both, also ``bist`` and ``empty_drop``: read after a clear
+peak kept through a sample reset                       both, also ``sample_reset``, ``tone_retune`` and
+                                                       ``empty_drop``: read after the reset
+level read one high                                    all twelve: first ``STATUS`` read
+level read as 3 when the FIFO is full                  ``overflow``: reads while the FIFO is full
+level taken after the cycle's result and transfer      both: reads in the cycle of a result or a transfer
+peak loses the result of the clear cycle               both: read after a clear in the cycle of a result
+peak follows the level one cycle late                  ``overflow``: read in the cycle after a held-back result
+result lost when the last entry leaves                 ``backpressure``: no result where the burst expects one
+result dropped at a full FIFO despite a transfer       ``overflow``: reads, the count's drops against
+                                                       ``OVERFLOW_COUNT``, and the received results
+bench: take placed one cycle late                      both: placed reads
+bench: results expected every 31 cycles                both: reads and the burst check
+bench: clock grids 1 ps off                            all twelve: edge check
+bench: every read judged by its window, with the       all twelve: window check
+level read one high
+bench: clears and reads aimed 16 cycles off            both: no aimed access in the cycle it needs
+bench: spectrometer always ready in the first burst    ``overflow``: levels while filling and draining
+=====================================================  ===========================================================
+
 Limits
 ------
 
@@ -157,6 +244,13 @@
 ``CLEAR_CONTEXTS`` command's effect on results are not checked. The
 back-pressure run uses one seed.
 
+The placement of register takes rests on the crossing's structure as
+described above, so a change to the crossing's latency fails every placed
+read until the bench follows it. The burst expectation fits case
+``overflow`` only. The other runs keep ``out_ready`` high, so every result
+is seen there. With seed 7 the back-pressure run reads levels of 0 to 2 only,
+and only ``overflow`` requires reads that tell the two timing rules apart.
+
 Some changes to the design cannot be seen at the ports, and the sign-off
 mutant run of the default draw keeps them as survivors:
 
diff -ruN a/tb/zc_tb_pkg.sv b/tb/zc_tb_pkg.sv
--- a/tb/zc_tb_pkg.sv
+++ b/tb/zc_tb_pkg.sv
@@ -29,6 +29,8 @@
   localparam int STATUS_BIST_FAIL      = 4;
   localparam int STATUS_OVERFLOW       = 8;
   localparam int STATUS_INPUT_DROP     = 9;
+  localparam int STATUS_FIFO_LEVEL     = 10;
+  localparam int STATUS_FIFO_PEAK      = 13;
 
   localparam logic [31:0] COMMAND_START_BIST     = 32'h1;
   localparam logic [31:0] COMMAND_CLEAR_CONTEXTS = 32'h2;
diff -ruN a/tb/zoom_channelizer_tb.sv b/tb/zoom_channelizer_tb.sv
--- a/tb/zoom_channelizer_tb.sv
+++ b/tb/zoom_channelizer_tb.sv
@@ -13,20 +13,30 @@
   // against each other through every run.
   real sample_period_ns;
   real fabric_period_ns;
+  real fabric_offset_ns;
   logic clk_sample;
   logic clk_fabric;
+  longint sample_first_ps;
+  longint sample_period_ps;
+  longint fabric_first_ps;
+  longint fabric_period_ps;
 
   initial begin
     if (!$value$plusargs("period_ns=%f", sample_period_ns))
       sample_period_ns = 7.518;
+    sample_period_ps = longint'(sample_period_ns * 1000.0);
+    sample_first_ps = longint'(sample_period_ns * 500.0);
     clk_sample = 1'b0;
     forever #(sample_period_ns / 2.0) clk_sample = ~clk_sample;
   end
 
   initial begin
     fabric_period_ns = 20.0;
+    fabric_offset_ns = 3.3;
+    fabric_period_ps = longint'(fabric_period_ns * 1000.0);
+    fabric_first_ps = longint'((fabric_offset_ns + fabric_period_ns / 2.0) * 1000.0);
     clk_fabric = 1'b0;
-    #3.3;
+    #(fabric_offset_ns);
     forever #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;
   end
 
@@ -146,11 +156,12 @@
   task automatic finish_run();
     int total_checks;
     int total_errors;
-    total_checks = checks + u_sink.hold_checks + u_sink.reset_checks + u_ahb.protocol_checks;
-    total_errors = errors + u_sink.hold_errors + u_sink.reset_errors + u_ahb.protocol_errors;
-    $display("SUMMARY test=%s checks=%0d failed=%0d results=%0d stall_cycles=%0d held_checks=%0d bus_checks=%0d",
+    total_checks = checks + u_sink.hold_checks + u_sink.reset_checks + u_ahb.protocol_checks + fifo_checks;
+    total_errors = errors + u_sink.hold_errors + u_sink.reset_errors + u_ahb.protocol_errors + fifo_errors;
+    $display("SUMMARY test=%s checks=%0d failed=%0d results=%0d stall_cycles=%0d held_checks=%0d bus_checks=%0d %s",
              test_name, total_checks, total_errors, u_sink.got_count, u_sink.stall_cycles,
-             u_sink.hold_checks, u_ahb.protocol_checks);
+             u_sink.hold_checks, u_ahb.protocol_checks,
+             $sformatf("fifo_reads=%0d same_cycle_clears=%0d", status_reads, same_cycle_clears));
     if (total_errors == 0 && checks > 0)
       $display("BENCH PASS");
     else if (total_errors == 0)
@@ -699,6 +710,486 @@
                       u_sink.got[base + k][63:0], case_expected[k][69:64], case_expected[k][63:0]));
   endtask
 
+  // Output FIFO reference
+  // The bench counts the results queued in the FIFO from the stream port.
+  // A result that lands in an empty FIFO shows as out_valid rising, and every
+  // transfer shows at the port. A result that lands behind others cannot be
+  // seen, so inside a burst of results that come one a frame (burst_results
+  // set by the run) each is expected 32 cycles after the last. In every
+  // cycle out_valid must agree with the count.
+  localparam int BURST_PERIOD = 32;
+  localparam int HISTORY = 256;
+
+  longint sample_cycle;
+  int     fifo_level;
+  bit     last_pop;
+  int     fifo_peak;
+  int     fifo_peak_lost;
+  int     fifo_peak_before;
+  int     fifo_checks;
+  int     fifo_errors;
+  int     pushes;
+  int     drops;
+  int     burst_results;
+  int     burst_left;
+  longint burst_next;
+  int     burst_dropped[$];
+  longint clear_take;
+  int     same_cycle_clears;
+  longint read_take;
+  bit     read_taken;
+  int     status_level;
+  int     status_peak;
+  bit     status_on_push;
+  bit     status_new_high;
+  int     reads_after_push;
+  int     history_level [HISTORY];
+  int     history_peak [HISTORY];
+
+  initial begin
+    sample_cycle = 0;
+    fifo_level = 0;
+    last_pop = 1'b0;
+    fifo_peak = 0;
+    fifo_peak_lost = 0;
+    fifo_peak_before = 0;
+    fifo_checks = 0;
+    fifo_errors = 0;
+    pushes = 0;
+    drops = 0;
+    burst_results = 0;
+    burst_left = 0;
+    burst_next = 0;
+    clear_take = -1;
+    same_cycle_clears = 0;
+    read_take = -1;
+    read_taken = 1'b0;
+    status_level = 0;
+    status_peak = 0;
+    status_on_push = 1'b0;
+    status_new_high = 1'b0;
+    reads_after_push = 0;
+  end
+
+  task automatic fifo_fail(input string message);
+    fifo_errors++;
+    if (fifo_errors <= 20)
+      $display("BENCH FAIL fifo at %0d ns: %s", $time, message);
+  endtask
+
+  // Clock edges
+  // Edge n of the sample clock is at sample_first_ps + n * sample_period_ps.
+  // $realtime goes through a real variable, because Verilator reads it as
+  // whole nanoseconds inside a cast.
+  function automatic longint now_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return longint'(now_ns * 1000.0);
+  endfunction
+
+  function automatic longint first_edge_after(input longint time_ps);
+    if (time_ps < sample_first_ps)
+      return 0;
+    return (time_ps - sample_first_ps) / sample_period_ps + 1;
+  endfunction
+
+  // Take of a register access
+  // The fabric side launches the request two fabric edges after the address
+  // phase, if the previous access has finished two fabric cycles before it,
+  // and the sample side takes the access three sample edges after the first
+  // one that sees the request.
+  function automatic longint take_cycle(input longint address_ps);
+    return first_edge_after(address_ps + 2 * fabric_period_ps) + 3;
+  endfunction
+
+  always @(posedge clk_sample)
+    sample_cycle <= sample_cycle + 1;
+
+  // Count and peak, one cycle behind
+  // At edge n the bench settles cycle n-1: whether a result came, the level
+  // in cycle n and the peak that a take in cycle n reads. Two more peaks are
+  // kept for designs that break a timing rule, so that a run can tell whether
+  // a read tested it: fifo_peak_lost loses the result of a clear cycle, and
+  // fifo_peak_before follows the level before each edge.
+  always @(posedge clk_sample or negedge rst_sample_n) begin
+    if (!rst_sample_n) begin
+      history_level[sample_cycle % HISTORY] = 0;
+      history_peak[sample_cycle % HISTORY] = 0;
+      fifo_level = 0;
+      last_pop = 1'b0;
+      fifo_peak = 0;
+      fifo_peak_lost = 0;
+      fifo_peak_before = 0;
+      burst_left = 0;
+      clear_take = -1;
+      read_take = -1;
+    end else begin
+      longint n;
+      int base;
+      bit expected;
+      bit push;
+      bit stored;
+      int level;
+      n = sample_cycle;
+      if (now_ps() != sample_first_ps + n * sample_period_ps)
+        fifo_fail($sformatf("sample edge %0d at %0d ps, expected at %0d ps", n, now_ps(),
+                            sample_first_ps + n * sample_period_ps));
+
+      base = fifo_level - int'(last_pop);
+      expected = burst_left > 0 && burst_next == n - 1;
+      if (base == 0) begin
+        push = out_valid;
+        if (burst_left > 0 && push && !expected)
+          fifo_fail($sformatf("result in cycle %0d, the burst expects the next one in cycle %0d", n - 1, burst_next));
+        if (burst_left > 0 && !push && expected)
+          fifo_fail($sformatf("no result in cycle %0d, where the burst expects one", n - 1));
+        if (push && burst_left == 0 && burst_results > 0) begin
+          burst_left = burst_results;
+          burst_next = n - 1;
+          burst_dropped.delete();
+        end
+      end else begin
+        push = expected;
+      end
+      stored = push && !(fifo_level == 4 && !last_pop);
+      if (push && burst_left > 0 && burst_next == n - 1) begin
+        if (!stored)
+          burst_dropped.push_back(burst_results - burst_left);
+        burst_left--;
+        burst_next += BURST_PERIOD;
+      end
+      if (push)
+        pushes++;
+      if (push && !stored)
+        drops++;
+      level = base + int'(stored);
+
+      fifo_checks++;
+      if (out_valid != (level != 0))
+        fifo_fail($sformatf("out_valid is %0d with %0d results queued in the reference", out_valid, level));
+
+      if (clear_take == n - 1) begin
+        fifo_peak = level;
+        fifo_peak_lost = base;
+        fifo_peak_before = level;
+        if (stored)
+          same_cycle_clears++;
+      end else begin
+        fifo_peak = level > fifo_peak ? level : fifo_peak;
+        fifo_peak_lost = level > fifo_peak_lost ? level : fifo_peak_lost;
+        fifo_peak_before = fifo_level > fifo_peak_before ? fifo_level : fifo_peak_before;
+      end
+
+      if (read_take == n) begin
+        read_taken = 1'b1;
+        status_level = level;
+        status_peak = fifo_peak;
+        status_on_push = fifo_peak != fifo_peak_lost;
+        status_new_high = level > fifo_peak_before;
+        if (stored)
+          reads_after_push++;
+      end
+
+      history_level[n % HISTORY] = level;
+      history_peak[n % HISTORY] = fifo_peak;
+      fifo_level = level;
+      last_pop = out_valid && out_ready;
+    end
+  end
+
+  // Register accesses at the bus
+  // An access that crosses to the sample side and starts at least two fabric
+  // cycles after the last one finished, and well clear of any reset, is
+  // placed exactly. A STATUS read must then return the level and peak of its
+  // take. Any other STATUS read answered OKAY must match some cycle between
+  // its address phase and its answer. A CLEAR_STATUS that cannot be placed
+  // fails the run, because the peak would be unknown from then on.
+  localparam int ACCESS_OTHER   = 0;
+  localparam int ACCESS_CROSS   = 1;
+  localparam int ACCESS_STATUS  = 2;
+  localparam int ACCESS_COMMAND = 3;
+
+  int         bus_kind;
+  bit         bus_data_phase;
+  bit         bus_write_data;
+  bit         bus_placed;
+  longint     bus_address_ps;
+  longint     bus_take;
+  longint     cross_end_ps;
+  longint     reset_ps;
+  longint     last_clear_take;
+  int         status_reads;
+  int         placed_reads;
+  logic [4:0] levels_read;
+  int         peak_above_reads;
+  int         push_rule_reads;
+  int         new_high_reads;
+
+  initial begin
+    bus_kind = ACCESS_OTHER;
+    bus_data_phase = 1'b0;
+    bus_write_data = 1'b0;
+    bus_placed = 1'b0;
+    bus_address_ps = 0;
+    bus_take = -1;
+    cross_end_ps = 0;
+    reset_ps = 0;
+    last_clear_take = -1;
+    status_reads = 0;
+    placed_reads = 0;
+    levels_read = '0;
+    peak_above_reads = 0;
+    push_rule_reads = 0;
+    new_high_reads = 0;
+  end
+
+  always @(rst_sample_n or rst_fabric_n)
+    reset_ps = now_ps();
+
+  function automatic bit crosses(input logic [11:0] addr);
+    return addr[11] || (addr[10:2] >= 9'h002 && addr[10:2] <= 9'h007) || addr[10:2] == 9'h009;
+  endfunction
+
+  task automatic check_status_read();
+    logic [2:0] level;
+    logic [2:0] peak;
+    level = ahb_hrdata[STATUS_FIFO_LEVEL +: 3];
+    peak = ahb_hrdata[STATUS_FIFO_PEAK +: 3];
+    fifo_checks++;
+    status_reads++;
+    if (bus_placed) begin
+      placed_reads++;
+      if (!read_taken) begin
+        fifo_fail($sformatf("STATUS read answered before its take in cycle %0d", bus_take));
+      end else begin
+        if (level != 3'(status_level) || peak != 3'(status_peak))
+          fifo_fail($sformatf("STATUS 0x%08h taken in cycle %0d gives level %0d and peak %0d, expected %0d and %0d",
+                              ahb_hrdata, bus_take, level, peak, status_level, status_peak));
+        levels_read[status_level] = 1'b1;
+        if (status_peak > status_level)
+          peak_above_reads++;
+        if (status_on_push)
+          push_rule_reads++;
+        if (status_new_high)
+          new_high_reads++;
+      end
+    end else begin
+      longint first;
+      longint last;
+      bit found;
+      first = first_edge_after(bus_address_ps);
+      last = first_edge_after(now_ps()) - 1;
+      found = 1'b0;
+      if (last - first >= HISTORY - 8)
+        fifo_fail("STATUS read too long to judge");
+      for (longint k = first; k <= last; k++)
+        if (history_level[k % HISTORY] == int'(level) && history_peak[k % HISTORY] == int'(peak))
+          found = 1'b1;
+      if (!found)
+        fifo_fail($sformatf("STATUS 0x%08h gives FIFO_LEVEL %0d and FIFO_PEAK %0d, held in no cycle %0d to %0d",
+                            ahb_hrdata, level, peak, first, last));
+    end
+  endtask
+
+  always @(posedge clk_fabric or negedge rst_fabric_n) begin
+    if (!rst_fabric_n) begin
+      bus_data_phase = 1'b0;
+      bus_write_data = 1'b0;
+    end else begin
+      longint edge_ps;
+      edge_ps = now_ps();
+      if (edge_ps != fabric_first_ps + (edge_ps - fabric_first_ps) / fabric_period_ps * fabric_period_ps)
+        fifo_fail($sformatf("fabric edge at %0d ps is off its grid", edge_ps));
+
+      // Write data of a COMMAND write, one edge after its address phase
+      if (bus_write_data) begin
+        bus_write_data = 1'b0;
+        if (ahb_hwdata[2]) begin
+          if (bus_placed) begin
+            clear_take = bus_take;
+            last_clear_take = bus_take;
+          end else begin
+            fifo_fail("CLEAR_STATUS written where the bench cannot place its take");
+          end
+        end
+      end
+
+      if (ahb_hready) begin
+        if (bus_data_phase) begin
+          if (bus_kind != ACCESS_OTHER)
+            cross_end_ps = edge_ps;
+          if (bus_kind == ACCESS_STATUS && !ahb_hresp)
+            check_status_read();
+        end
+
+        bus_data_phase = ahb_hsel && ahb_htrans[1];
+        bus_kind = ACCESS_OTHER;
+        if (bus_data_phase && ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00 && crosses(ahb_haddr)) begin
+          bus_kind = ACCESS_CROSS;
+          if (!ahb_hwrite && ahb_haddr == REG_STATUS)
+            bus_kind = ACCESS_STATUS;
+          if (ahb_hwrite && ahb_haddr == REG_COMMAND)
+            bus_kind = ACCESS_COMMAND;
+        end
+        bus_address_ps = edge_ps;
+        bus_placed = bus_kind != ACCESS_OTHER && edge_ps - cross_end_ps >= 2 * fabric_period_ps &&
+                     edge_ps - reset_ps >= 20 * fabric_period_ps;
+        bus_take = bus_placed ? take_cycle(edge_ps) : -1;
+        bus_write_data = bus_kind == ACCESS_COMMAND;
+        if (bus_kind == ACCESS_STATUS) begin
+          read_taken = 1'b0;
+          read_take = bus_take;
+        end
+      end
+    end
+  end
+
+  task automatic clear_read_record();
+    levels_read = '0;
+    peak_above_reads = 0;
+    push_rule_reads = 0;
+    new_high_reads = 0;
+  endtask
+
+  task automatic expect_fifo(input int level, input int peak, input string what);
+    read_value(REG_STATUS, 32'h0000_FC00, 32'((peak << 3) | level) << STATUS_FIFO_LEVEL,
+               $sformatf("%s, FIFO_LEVEL %0d and FIFO_PEAK %0d", what, level, peak));
+  endtask
+
+  // Bounded waits on the reference
+  task automatic wait_fifo_level(input int level, input int max_cycles, input string what);
+    int cycles;
+    cycles = 0;
+    while (fifo_level != level && cycles < max_cycles) begin
+      @(posedge clk_sample);
+      cycles++;
+    end
+    #1;
+    check(fifo_level == level, $sformatf("%s: FIFO never held %0d results in %0d cycles", what, level, cycles));
+  endtask
+
+  task automatic wait_push(input int count, input int max_cycles, output bit seen);
+    int cycles;
+    cycles = 0;
+    while (pushes == count && cycles < max_cycles) begin
+      @(posedge clk_sample);
+      cycles++;
+    end
+    #1;
+    seen = pushes != count;
+  endtask
+
+  // Wait to just after sample edge n, in time to set out_ready for cycle n+1
+  task automatic after_edge(input longint n);
+    while (sample_cycle <= n) begin
+      @(posedge clk_sample);
+      #0.5;
+    end
+  endtask
+
+  // Accesses aimed at one cycle
+  // The bench issues right after a fabric edge, so the address phase is on
+  // the next one. An access can land only on some cycles, because a fabric
+  // cycle is 2.66 sample cycles, and results 32 cycles apart drift against
+  // that pattern by only 0.03 of a fabric cycle each. A given offset from the
+  // results can therefore be out of reach for some 20 results in a row.
+  function automatic longint take_of_issue(input longint issue_ps);
+    return take_cycle(issue_ps + fabric_period_ps);
+  endfunction
+
+  function automatic bit can_land(input longint target, input longint from_ps);
+    longint issue_ps;
+    issue_ps = fabric_first_ps + ((from_ps - fabric_first_ps) / fabric_period_ps + 1) * fabric_period_ps;
+    while (take_of_issue(issue_ps) < target)
+      issue_ps += fabric_period_ps;
+    return take_of_issue(issue_ps) == target;
+  endfunction
+
+  // First result of the burst, at least lead cycles from now, that an access
+  // can land on with an offset
+  function automatic longint landing_result(input int offset, input int lead);
+    for (int k = 0; k < burst_left; k++) begin
+      longint target;
+      target = burst_next + BURST_PERIOD * k;
+      if (target - sample_cycle >= lead && can_land(target + offset, now_ps() + 2 * fabric_period_ps))
+        return target;
+    end
+    return -1;
+  endfunction
+
+  task automatic aim_access(input longint target, input bit read, input string what);
+    ahb_transfer_t list[$];
+    longint issue_ps;
+    do begin
+      @(posedge clk_fabric);
+      #1;
+      issue_ps = now_ps() - 1000;
+    end while (take_of_issue(issue_ps) < target ||
+               issue_ps + fabric_period_ps - cross_end_ps < 2 * fabric_period_ps);
+    check(take_of_issue(issue_ps) == target, $sformatf("%s: no fabric edge lands on cycle %0d", what, target));
+    if (read)
+      list.push_back(ahb_transfer(REG_STATUS, 1'b0, 32'h0));
+    else
+      list.push_back(ahb_transfer(REG_COMMAND, 1'b1, COMMAND_CLEAR_STATUS));
+    bus_run(list);
+    check(list[0].done && list[0].resp == 1'b0, $sformatf("%s: aimed access not answered OKAY", what));
+    check((read ? read_take : last_clear_take) == target,
+          $sformatf("%s: access placed in cycle %0d, aimed at %0d", what, read ? read_take : last_clear_take, target));
+  endtask
+
+  // Clears and reads aimed at results
+  // Each attempt clears the peak and then aims either a clear at the cycle
+  // of a result or a read at the cycle after one, whichever still needs a
+  // hit and can land first. A clear is followed by a plain read. With hold
+  // set, out_ready is low from 40 cycles before the result until its cycle,
+  // so the result before it waits in the FIFO and this one takes the level
+  // to 2 for one cycle.
+  task automatic aim_at_results(input bit hold, input int attempts, input int hits_wanted, input string what);
+    int clears_before;
+    int reads_before;
+    int made;
+    bit done;
+    clears_before = same_cycle_clears;
+    reads_before = reads_after_push;
+    made = 0;
+    done = 1'b0;
+    while (!done && made < attempts) begin
+      longint clear_target;
+      longint read_target;
+      longint target;
+      bit read;
+      write_expect(REG_COMMAND, COMMAND_CLEAR_STATUS, 1'b0, {what, ", CLEAR_STATUS before an aimed access"});
+      fabric_cycles(3);
+      clear_target = same_cycle_clears - clears_before < hits_wanted ? landing_result(0, hold ? 48 : 16) : -1;
+      read_target = reads_after_push - reads_before < hits_wanted ? landing_result(1, hold ? 48 : 16) : -1;
+      read = clear_target < 0 || (read_target >= 0 && read_target < clear_target);
+      target = read ? read_target : clear_target;
+      done = target < 0;
+      if (!done) begin
+        if (hold) begin
+          fork
+            begin
+              after_edge(target - 40);
+              u_sink.set_ready(u_sink.READY_NEVER, 0, 0, 0);
+              after_edge(target);
+              u_sink.set_ready(u_sink.READY_ALWAYS, 0, 0, 0);
+            end
+          join_none
+        end
+        aim_access(target + int'(read), read, what);
+        after_edge(target + 8);
+        if (!read) begin
+          logic [31:0] status;
+          fabric_cycles(3);
+          read_status(status);
+        end
+        made++;
+      end
+    end
+    $display("NOTE %s: %0d aimed accesses, %0d clears in the cycle of a result, %0d reads in the cycle after one",
+             what, made, same_cycle_clears - clears_before, reads_after_push - reads_before);
+  endtask
+
   // Run dispatch
   bit dispatched;
 
@@ -1248,41 +1739,91 @@
 
   // Run 6: random back-pressure on the densest stream
   task automatic test_backpressure();
+    logic [31:0] status;
+    bit seen;
     watchdog_us = 2000;
     power_on();
     load_case("overflow");
+    burst_results = case_results;
     u_sink.set_ready(u_sink.READY_BURST, 0, 0, seed);
-    play_case(1'b0);
+    start_case_background(1'b0);
+    expect_fifo(0, 0, "back-pressure, before any result");
+
+    // FIFO fields while the stalls fill and drain it
+    // Plain reads through the first part of the burst, then clears and reads
+    // aimed at results, then plain reads until the samples end.
+    wait_push(0, case_samples, seen);
+    check(seen, "back-pressure: no result reached the FIFO");
+    clear_read_record();
+    while (pushes < case_results / 4 && u_driver.busy != 0)
+      read_status(status);
+    aim_at_results(1'b0, 12, 3, "back-pressure");
+    while (u_driver.busy != 0)
+      read_status(status);
+    check(same_cycle_clears > 0, "back-pressure: no CLEAR_STATUS was taken in the cycle of a result");
+    check(reads_after_push > 0, "back-pressure: no STATUS read was taken in the cycle after a result");
+    check(levels_read[4:2] != 3'b000, $sformatf("back-pressure: reads saw levels %b only", levels_read));
+    check(peak_above_reads > 0, "back-pressure: no read found FIFO_PEAK above FIFO_LEVEL");
+    $display("NOTE back-pressure: %0d STATUS reads, %0d placed, levels %b, %0d with the peak above the level",
+             status_reads, placed_reads, levels_read, peak_above_reads);
+
     drain(0, "back-pressure");
     compare_exact(0, "back-pressure");
     expect_clean_counters("back-pressure");
     read_value(REG_STATUS, 32'h300, 32'h0, "back-pressure, no sticky error");
     check(u_sink.stall_cycles > 100 && u_sink.hold_checks > 100,
           $sformatf("back-pressure: only %0d stalled cycles", u_sink.stall_cycles));
+    check(drops == 0, $sformatf("back-pressure: the reference dropped %0d results", drops));
+
+    // Sample reset clears the peak
+    read_status(status);
+    check(status[STATUS_FIFO_PEAK +: 3] != 3'd0, "back-pressure: FIFO_PEAK already 0 before the sample reset");
+    sample_restart();
+    expect_fifo(0, 0, "back-pressure, after the sample reset");
   endtask
 
   // Run 7: overflow with a slow spectrometer
   task automatic test_overflow();
     logic [31:0] overflow_count;
+    logic [31:0] status;
     int matched;
     int received;
+    int reads;
+    int position;
+    bit replay;
     watchdog_us = 2000;
     power_on();
     load_case("overflow");
+    burst_results = case_results;
     write_expect(REG_IRQ_ENABLE, 32'h1, 1'b0, "overflow, IRQ_ENABLE");
     commit_case_schedule();
     set_run(1'b1);
     settle();
     expect_irq(1'b0, "overflow, before any result");
+    expect_fifo(0, 0, "overflow, before any result");
     u_sink.set_ready(u_sink.READY_EVERY, 0, 100, 0);
     fork
       u_driver.play(0, case_samples);
     join_none
     #1;
 
-    // Ready again before the frames the case does not list, so that only
-    // listed results can be dropped
-    wait_fed(case_samples - 128);
+    // FIFO fields while the burst fills the FIFO
+    clear_read_record();
+    while (u_driver.fed < case_samples - 128 && u_driver.busy != 0)
+      read_status(status);
+    check(levels_read == 5'b11111, $sformatf("overflow: reads while filling saw levels %b", levels_read));
+
+    // Drain at the same pace once the listed frames end
+    // No other frame emits until eight passes later, so only listed results
+    // can be dropped.
+    clear_read_record();
+    reads = 0;
+    do begin
+      read_status(status);
+      reads++;
+    end while (status[STATUS_FIFO_LEVEL +: 3] != 3'd0 && reads < 200);
+    check(levels_read[3:1] == 3'b111, $sformatf("overflow: reads while draining saw levels %b", levels_read));
+    check(status[STATUS_FIFO_LEVEL +: 6] == 6'b100_000, $sformatf("overflow: STATUS 0x%08h after the drain", status));
     u_sink.set_ready(u_sink.READY_ALWAYS, 0, 0, 0);
     wait_fed(case_samples);
     sample_cycles(1024);
@@ -1298,6 +1839,20 @@
     $display("NOTE overflow: %0d received, %0d of %0d listed results, OVERFLOW_COUNT %0d", received, matched,
              case_results, overflow_count);
 
+    // The reference drops exactly the results that are missing
+    check(burst_dropped.size() == int'(overflow_count),
+          $sformatf("overflow: the reference dropped %0d results, OVERFLOW_COUNT %0d", burst_dropped.size(),
+                    overflow_count));
+    position = 0;
+    for (int k = 0; k < case_results; k++) begin
+      if (k inside {burst_dropped}) begin
+        continue;
+      end
+      check(position < received && u_sink.got[position] == expected_word(k),
+            $sformatf("overflow: received result %0d is not result %0d, the next one kept", position, k));
+      position++;
+    end
+
     // Sticky status and interrupt
     expect_status_bit(STATUS_OVERFLOW, 1'b1, "overflow, STATUS.OVERFLOW");
     expect_status_bit(STATUS_INPUT_DROP, 1'b0, "overflow, STATUS.INPUT_DROP");
@@ -1307,10 +1862,50 @@
     write_expect(REG_IRQ_ENABLE, 32'h1, 1'b0, "overflow, IRQ_ENABLE");
     expect_irq(1'b1, "overflow, enabled again");
     expect_status_bit(STATUS_OVERFLOW, 1'b1, "overflow, STATUS.OVERFLOW stays");
+    expect_fifo(0, 4, "overflow, before CLEAR_STATUS");
     write_expect(REG_COMMAND, COMMAND_CLEAR_STATUS, 1'b0, "overflow, CLEAR_STATUS");
     expect_irq(1'b0, "overflow, after CLEAR_STATUS");
     expect_status_bit(STATUS_OVERFLOW, 1'b0, "overflow, STATUS.OVERFLOW cleared");
     read_value(REG_OVERFLOW_COUNT, 32'hFFFF_FFFF, 32'h0, "overflow, OVERFLOW_COUNT cleared");
+    expect_fifo(0, 0, "overflow, after CLEAR_STATUS");
+
+    // Second burst
+    // The samples are played again, and every context emits once more eight
+    // passes after the first burst. Nothing is compared with the case here.
+    replay = 1'b1;
+    u_sink.set_ready(u_sink.READY_NEVER, 0, 0, 0);
+    fork
+      for (int k = 0; k < 3 && replay; k++)
+        u_driver.play(0, case_samples);
+    join_none
+    #1;
+    wait_fifo_level(4, 3 * case_samples, "overflow, second burst with the spectrometer stalled");
+    sample_cycles(40);
+    write_expect(REG_COMMAND, COMMAND_CLEAR_STATUS, 1'b0, "overflow, CLEAR_STATUS with the FIFO full");
+    expect_fifo(4, 4, "overflow, CLEAR_STATUS with the FIFO full");
+
+    // Clears and reads aimed at results
+    // Held back by the spectrometer, a result takes the level to 2 for one
+    // cycle. A peak that lost the result of a clear cycle then reads 1, and
+    // so does a peak that lags the level on a read in the cycle after it.
+    u_sink.set_ready(u_sink.READY_ALWAYS, 0, 0, 0);
+    clear_read_record();
+    aim_at_results(1'b1, 12, 3, "overflow");
+    check(same_cycle_clears > 0, "overflow: no CLEAR_STATUS was taken in the cycle of a result");
+    check(push_rule_reads > 0, "overflow: no read depended on the result of a clear cycle");
+    check(reads_after_push > 0, "overflow: no STATUS read was taken in the cycle after a result");
+    check(new_high_reads > 0, "overflow: no read found a level above every earlier one since the clear");
+    $display("NOTE overflow: %0d STATUS reads, %0d placed, %0d on a clear-cycle result, %0d at a new high",
+             status_reads, placed_reads, push_rule_reads, new_high_reads);
+
+    // Sample reset with the FIFO full
+    u_sink.set_ready(u_sink.READY_NEVER, 0, 0, 0);
+    wait_fifo_level(4, 3 * case_samples, "overflow, FIFO full again");
+    expect_fifo(4, 4, "overflow, FIFO full before the sample reset");
+    replay = 1'b0;
+    u_driver.abort = 1'b1;
+    sample_restart();
+    expect_fifo(0, 0, "overflow, after the sample reset");
   endtask
 
   // Run 8: schedule B committed while the pass that starts at frame S runs
