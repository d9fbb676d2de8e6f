`timescale 1ns/1ps

// Self-checking top-level testbench of the zoom channelizer
module zoom_channelizer_tb;
  import zc_tb_pkg::*;

  localparam int SAMPLES_MAX = 1 << 20;
  localparam int RESULTS_MAX = 16384;
  localparam int ENTRIES = 256;

  // Clocks
  // The fabric clock starts at an odd offset so that the two edges drift
  // against each other through every run.
  real sample_period_ns;
  real fabric_period_ns;
  real fabric_offset_ns;
  logic clk_sample;
  logic clk_fabric;
  longint sample_first_ps;
  longint sample_period_ps;
  longint fabric_first_ps;
  longint fabric_period_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", sample_period_ns))
      sample_period_ns = 7.518;
    sample_period_ps = longint'(sample_period_ns * 1000.0);
    sample_first_ps = longint'(sample_period_ns * 500.0);
    clk_sample = 1'b0;
    forever #(sample_period_ns / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    fabric_period_ns = 20.0;
    fabric_offset_ns = 3.3;
    fabric_period_ps = longint'(fabric_period_ns * 1000.0);
    fabric_first_ps = longint'((fabric_offset_ns + fabric_period_ns / 2.0) * 1000.0);
    clk_fabric = 1'b0;
    #(fabric_offset_ns);
    forever #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;
  end

  // Design and bench models
  logic        rst_sample_n;
  logic        rst_fabric_n;
  logic        ddc_valid;
  logic        ddc_pol;
  logic [9:0]  ddc_i;
  logic [9:0]  ddc_q;
  logic        out_valid;
  logic [63:0] out_data;
  logic [5:0]  out_context;
  logic        out_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        scan_enable;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  zoom_channelizer dut (
    .clk_sample    (clk_sample),
    .clk_fabric    (clk_fabric),
    .rst_sample_n  (rst_sample_n),
    .rst_fabric_n  (rst_fabric_n),
    .ddc_valid     (ddc_valid),
    .ddc_pol       (ddc_pol),
    .ddc_i         (ddc_i),
    .ddc_q         (ddc_q),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_context   (out_context),
    .out_ready     (out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  zc_sample_driver #(.SAMPLES_MAX(SAMPLES_MAX)) u_driver (
    .clk       (clk_sample),
    .ddc_valid (ddc_valid),
    .ddc_pol   (ddc_pol),
    .ddc_i     (ddc_i),
    .ddc_q     (ddc_q)
  );

  zc_stream_sink #(.RESULTS_MAX(RESULTS_MAX)) u_sink (
    .clk         (clk_sample),
    .rst_n       (rst_sample_n),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_context (out_context),
    .out_ready   (out_ready)
  );

  zc_ahb_master u_ahb (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // Run bookkeeping
  string test_name;
  int checks;
  int errors;
  int seed;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s at %0d ns: %s", test_name, $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  task automatic finish_run();
    int total_checks;
    int total_errors;
    total_checks = checks + u_sink.hold_checks + u_sink.reset_checks + u_ahb.protocol_checks + fifo_checks;
    total_errors = errors + u_sink.hold_errors + u_sink.reset_errors + u_ahb.protocol_errors + fifo_errors;
    $display("SUMMARY test=%s checks=%0d failed=%0d results=%0d stall_cycles=%0d held_checks=%0d bus_checks=%0d %s",
             test_name, total_checks, total_errors, u_sink.got_count, u_sink.stall_cycles,
             u_sink.hold_checks, u_ahb.protocol_checks,
             $sformatf("fifo_reads=%0d same_cycle_clears=%0d", status_reads, same_cycle_clears));
    if (total_errors == 0 && checks > 0)
      $display("BENCH PASS");
    else if (total_errors == 0)
      $display("BENCH FAIL %s: no check was made", test_name);
    else
      $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, total_errors, total_checks);
    $finish;

    // The caller must not go on within this time step, or its next line would
    // follow the verdict.
    forever #1000;
  endtask

  // Watchdog
  // Every wait in the bench has its own bound as well. This one catches a
  // hang in a place that has none.
  longint watchdog_us;

  initial begin
    watchdog_us = 2000;
    #1;
    while ($time < watchdog_us * 1000)
      #1000;
    errors++;
    $display("BENCH FAIL %s: watchdog expired at %0d ns", test_name, $time);
    $finish;
  end

  // Clock-aligned waits
  task automatic sample_cycles(input int count);
    repeat (count) @(posedge clk_sample);
    #1;
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
    #1;
  endtask

  // Bus operations
  // Every register and schedule access of a test is carried out by one
  // process. Verilator inlines every task, so a direct call would put a copy
  // of the access and its checks at each of several hundred call sites.
  typedef enum int {
    OP_ACCESS,
    OP_WRITE,
    OP_READ,
    OP_READ_VALUE,
    OP_COMMIT,
    OP_READ_ENTRY,
    OP_EXPECT_ENTRY,
    OP_WAIT_STATUS
  } bus_op_t;

  bus_op_t     op_kind;
  bit          op_start;
  logic [11:0] op_addr;
  logic        op_write;
  logic [31:0] op_data;
  logic [2:0]  op_size;
  logic        op_error;
  logic [31:0] op_mask;
  logic [63:0] op_word;
  int          op_count;
  string       op_what;
  logic [31:0] op_rdata;
  logic        op_resp;

  task automatic bus_run(ref ahb_transfer_t list[$]);
    u_ahb.pending = list;
    u_ahb.start = 1'b1;
    wait (!u_ahb.start);
    list = u_ahb.pending;
  endtask

  task automatic bus_op(input bus_op_t kind);
    op_kind = kind;
    op_start = 1'b1;
    wait (!op_start);
  endtask

  task automatic serve_access();
    ahb_transfer_t list[$];
    ahb_transfer_t t;
    t = ahb_transfer(op_addr, op_write, op_data);
    t.size = op_size;
    list.push_back(t);
    u_ahb.align();
    bus_run(list);
    op_rdata = list[0].rdata;
    op_resp = list[0].resp;
    if (!list[0].done)
      fail($sformatf("%s: transfer to 0x%03h was not answered", op_what, op_addr));
  endtask

  task automatic serve_expect_response();
    check(op_resp == op_error, $sformatf("%s: %s 0x%03h answered %s, expected %s", op_what,
                                         op_write ? "write to" : "read of", op_addr, op_resp ? "ERROR" : "OKAY",
                                         op_error ? "ERROR" : "OKAY"));
  endtask

  task automatic serve_read_entry();
    logic [31:0] lower;
    op_write = 1'b0;
    op_size = 3'd2;
    op_error = 1'b0;
    op_addr = entry_lower(op_count);
    serve_access();
    serve_expect_response();
    lower = op_rdata;
    op_addr = entry_upper(op_count);
    serve_access();
    serve_expect_response();
    op_word = {op_rdata, lower};
  endtask

  initial begin
    op_start = 1'b0;
    forever begin
      wait (op_start);
      case (op_kind)
        OP_ACCESS: serve_access();
        OP_WRITE, OP_READ: begin
          op_size = 3'd2;
          serve_access();
          serve_expect_response();
        end
        OP_READ_VALUE: begin
          op_write = 1'b0;
          op_size = 3'd2;
          op_error = 1'b0;
          serve_access();
          serve_expect_response();
          check((op_rdata & op_mask) == (op_data & op_mask),
                $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", op_what, op_addr, op_rdata,
                          op_data, op_mask));
        end
        OP_COMMIT: begin
          logic error;
          error = op_error;
          op_write = 1'b1;
          op_size = 3'd2;
          op_error = 1'b0;
          op_addr = entry_lower(op_count);
          op_data = op_word[31:0];
          serve_access();
          serve_expect_response();
          op_error = error;
          op_addr = entry_upper(op_count);
          op_data = op_word[63:32];
          serve_access();
          serve_expect_response();
        end
        OP_READ_ENTRY: serve_read_entry();
        OP_EXPECT_ENTRY: begin
          logic [63:0] word;
          word = op_word & 64'h83FF_FFFF_FFFF_FFFF;
          serve_read_entry();
          check(op_word == word, $sformatf("%s: entry %0d holds %h, expected %h", op_what, op_count, op_word,
                                           word));
        end
        OP_WAIT_STATUS: begin
          int reads;
          int bit_index;
          logic value;
          bit_index = int'(op_mask);
          value = op_data[0];
          reads = 0;
          op_write = 1'b0;
          op_size = 3'd2;
          op_error = 1'b0;
          op_addr = REG_STATUS;
          do begin
            serve_access();
            serve_expect_response();
            reads++;
          end while (op_rdata[bit_index] != value && reads < op_count);
          check(op_rdata[bit_index] == value, $sformatf("%s: STATUS bit %0d not %0d after %0d reads", op_what,
                                                        bit_index, value, reads));
        end
        default: fail("unknown bus operation");
      endcase
      op_start = 1'b0;
    end
  end

  task automatic bus_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic resp);
    op_addr = addr;
    op_write = write;
    op_data = wdata;
    op_size = size;
    op_what = "access";
    bus_op(OP_ACCESS);
    rdata = op_rdata;
    resp = op_resp;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic error,
                              input string what);
    op_addr = addr;
    op_write = 1'b1;
    op_data = data;
    op_error = error;
    op_what = what;
    bus_op(OP_WRITE);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic error, output logic [31:0] data,
                             input string what);
    op_addr = addr;
    op_write = 1'b0;
    op_data = 32'h0;
    op_error = error;
    op_what = what;
    bus_op(OP_READ);
    data = op_rdata;
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    read_expect(addr, 1'b0, data, "register read");
  endtask

  task automatic read_value(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    op_addr = addr;
    op_mask = mask;
    op_data = value;
    op_what = what;
    bus_op(OP_READ_VALUE);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_expect(REG_STATUS, 1'b0, status, "STATUS read");
  endtask

  task automatic set_run(input logic run);
    write_expect(REG_CTRL, {31'd0, run}, 1'b0, "CTRL write");
  endtask

  // Schedule access
  task automatic commit_entry(input int entry, input logic [63:0] word, input logic error, input string what);
    op_count = entry;
    op_word = word;
    op_error = error;
    op_what = $sformatf("%s, entry %0d", what, entry);
    bus_op(OP_COMMIT);
  endtask

  task automatic read_entry(input int entry, output logic [63:0] word);
    op_count = entry;
    op_what = $sformatf("read of entry %0d", entry);
    bus_op(OP_READ_ENTRY);
    word = op_word;
  endtask

  task automatic expect_entry(input int entry, input logic [63:0] word, input string what);
    op_count = entry;
    op_word = word;
    op_what = what;
    bus_op(OP_EXPECT_ENTRY);
  endtask

  task automatic expect_schedule_count(input int count, input string what);
    read_value(REG_SCHEDULE_COUNT, 32'h1FF, 32'(count), {what, ", SCHEDULE_COUNT"});
  endtask

  task automatic expect_status_bit(input int bit_index, input logic value, input string what);
    read_value(REG_STATUS, 32'h1 << bit_index, {31'd0, value} << bit_index, what);
  endtask

  // Waits on the design, each with a bound
  task automatic wait_status(input int bit_index, input logic value, input int max_reads, input string what);
    op_mask = 32'(bit_index);
    op_data = {31'd0, value};
    op_count = max_reads;
    op_what = what;
    bus_op(OP_WAIT_STATUS);
  endtask

  task automatic wait_results(input int count, input int max_cycles, input string what);
    int cycles;
    cycles = 0;
    while (u_sink.got_count < count && cycles < max_cycles) begin
      @(posedge clk_sample);
      cycles++;
    end
    #1;
    check(u_sink.got_count >= count, $sformatf("%s: %0d results after %0d cycles, expected at least %0d", what,
                                              u_sink.got_count, cycles, count));
  endtask

  task automatic wait_fed(input int count);
    while (u_driver.fed < count && u_driver.busy != 0)
      @(posedge clk_sample);
    #1;
  endtask

  task automatic expect_irq(input logic value, input string what);
    // The sticky bits reach the fabric domain through two flops, so the
    // interrupt may follow a change by up to three fabric cycles.
    fabric_cycles(4);
    check(ahb_irq == value, $sformatf("%s: ahb_irq is %0d, expected %0d", what, ahb_irq, value));
  endtask

  // Resets
  // rst_fabric_n is the bus reset and is released 1 ns after a fabric edge,
  // like any other AHB input. rst_sample_n is released at an arbitrary time.
  task automatic power_on();
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    u_driver.stop();
    #200.7;
    rst_sample_n = 1'b1;
    @(posedge clk_fabric);
    #1;
    rst_fabric_n = 1'b1;
    fabric_cycles(8);
    read_value(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after power-on");
  endtask

  task automatic sample_restart();
    @(posedge clk_sample);
    #2.1;
    rst_sample_n = 1'b0;
    sample_cycles(12);
    #1.7;
    rst_sample_n = 1'b1;
    fabric_cycles(8);
  endtask

  task automatic fabric_reset_assert();
    rst_fabric_n = 1'b0;
  endtask

  task automatic fabric_reset_release();
    @(posedge clk_fabric);
    #1;
    rst_fabric_n = 1'b1;
  endtask

  // Test cases from the reference model
  string case_name;
  logic [31:0] case_params [8];
  logic [63:0] case_schedule [ENTRIES];
  logic [71:0] case_schedule_b [ENTRIES];
  logic [71:0] case_expected [RESULTS_MAX];
  int case_samples;
  int case_entries;
  int case_results;
  int case_f0;
  int case_switch_frame;
  int case_b_lines;

  task automatic read_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    check(handle != 0, $sformatf("case file %s cannot be read", path));
    if (handle != 0)
      $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    int errors_before;
    errors_before = errors;
    folder = {"tests/cases/", name};
    read_check({folder, "/params.hex"});
    read_check({folder, "/samples.hex"});
    read_check({folder, "/schedule.hex"});
    read_check({folder, "/expected.hex"});
    case_name = name;
    for (int k = 0; k < 8; k++)
      case_params[k] = 32'hFFFF_FFFF;
    $readmemh({folder, "/params.hex"}, case_params, 0, 5);
    case_samples = int'(case_params[0]);
    case_entries = int'(case_params[1]);
    case_results = int'(case_params[2]);
    case_f0 = int'(case_params[3]);
    case_switch_frame = int'(case_params[4]);
    case_b_lines = int'(case_params[5]);

    check(case_params[5] != 32'hFFFF_FFFF, $sformatf("case %s: params.hex has fewer than six lines", name));
    check(case_samples > 0 && case_samples <= SAMPLES_MAX, $sformatf("case %s: %0d samples", name, case_samples));
    check(case_entries > 0 && case_entries <= ENTRIES, $sformatf("case %s: %0d entries", name, case_entries));
    check(case_results > 0 && case_results <= RESULTS_MAX, $sformatf("case %s: %0d results", name, case_results));
    check(case_f0 >= 0 && 32 * case_f0 < case_samples, $sformatf("case %s: F0 = %0d", name, case_f0));
    check(case_b_lines >= 0 && case_b_lines <= ENTRIES, $sformatf("case %s: %0d lines of schedule B", name,
                                                                 case_b_lines));
    if (errors != errors_before)
      finish_run();

    // Every array is filled with a word no file line can hold, so that a
    // short file is caught.
    u_driver.load({folder, "/samples.hex"}, case_samples);
    check(u_driver.samples[case_samples - 1][21] == 1'b0, $sformatf("case %s: samples.hex too short", name));
    for (int k = 0; k < ENTRIES; k++) begin
      case_schedule[k] = '1;
      case_schedule_b[k] = '1;
    end
    $readmemh({folder, "/schedule.hex"}, case_schedule, 0, case_entries - 1);
    check(case_schedule[case_entries - 1] != '1, $sformatf("case %s: schedule.hex too short", name));
    if (case_b_lines > 0) begin
      read_check({folder, "/schedule_b.hex"});
      $readmemh({folder, "/schedule_b.hex"}, case_schedule_b, 0, case_b_lines - 1);
      check(case_schedule_b[case_b_lines - 1] != '1, $sformatf("case %s: schedule_b.hex too short", name));
    end
    for (int k = 0; k < case_results; k++)
      case_expected[k] = '1;
    $readmemh({folder, "/expected.hex"}, case_expected, 0, case_results - 1);
    check(case_expected[case_results - 1][71:70] == 2'b00, $sformatf("case %s: expected.hex too short", name));
    $display("CASE %s samples=%0d entries=%0d results=%0d F0=%0d S=%0d B=%0d", name, case_samples, case_entries,
             case_results, case_f0, case_switch_frame, case_b_lines);
  endtask

  task automatic commit_case_schedule();
    for (int e = 0; e < case_entries; e++)
      commit_entry(e, case_schedule[e], 1'b0, {"schedule of ", case_name});
    expect_schedule_count(case_entries, {"schedule of ", case_name});
  endtask

  // Settle after the sequencer is made ready
  // RUN and the schedule cross through synchronizers. A STATUS read takes a
  // full handshake, and the wait after it covers the sequencer's first
  // lookahead reads and the load of the first context.
  task automatic settle();
    expect_status_bit(STATUS_SCHEDULE_EMPTY, 1'b0, {"schedule of ", case_name, " committed"});
    fabric_cycles(16);
  endtask

  // Standard start of a case
  // The sample side is fresh from a restart. With run_set the RUN bit is
  // already set, so the commit of the last entry makes the sequencer ready.
  task automatic play_case(input bit run_set);
    int early;
    early = 32 * case_f0;
    if (early == 0) begin
      commit_case_schedule();
      if (!run_set)
        set_run(1'b1);
      settle();
      u_driver.play(0, case_samples);
    end else begin
      if (!run_set)
        commit_case_schedule();
      u_driver.play(0, early);
      sample_cycles(4);
      if (run_set)
        commit_case_schedule();
      else
        set_run(1'b1);
      settle();
      u_driver.play(early, case_samples - early);
    end
  endtask

  task automatic start_case_background(input bit run_set);
    check(case_f0 == 0, $sformatf("case %s: a background start needs F0 = 0", case_name));
    commit_case_schedule();
    if (!run_set)
      set_run(1'b1);
    settle();
    fork
      u_driver.play(0, case_samples);
    join_none
    #1;
  endtask

  // Drain time after the last sample
  // Results of frames the case does not list may still come; they are
  // counted, not compared.
  task automatic drain(input int base, input string what);
    wait_results(base + case_results, 8192, what);
    sample_cycles(512);
  endtask

  // Comparison against expected.hex
  int compare_first_bad;

  function automatic logic [69:0] expected_word(input int index);
    return case_expected[index][69:0];
  endfunction

  task automatic compare_exact(input int base, input string what);
    int bad;
    bad = 0;
    compare_first_bad = -1;
    for (int k = 0; k < case_results; k++) begin
      logic [69:0] word;
      checks++;
      word = (base + k < u_sink.got_count) ? u_sink.got[base + k] : 70'h0;
      if (base + k >= u_sink.got_count || word != expected_word(k)) begin
        bad++;
        if (compare_first_bad < 0)
          compare_first_bad = k;
        if (bad <= 8) begin
          if (base + k >= u_sink.got_count)
            fail($sformatf("%s: result %0d missing", what, k));
          else
            fail($sformatf("%s: result %0d is ctx %0d %h, expected ctx %0d %h", what, k, word[69:64],
                           word[63:0], case_expected[k][69:64], case_expected[k][63:0]));
        end else begin
          errors++;
        end
      end
    end
    $display("COMPARE %s: %0d of %0d results equal, %0d received after the listed ones", what,
             case_results - bad, case_results, u_sink.got_count - base > case_results ?
             u_sink.got_count - base - case_results : 0);
  endtask

  // In-order subsequence: every received result equals the next expected one
  // at or after the previous match. Returns the number matched.
  task automatic compare_subsequence(input int base, input int last, output int matched, input string what);
    int position;
    matched = 0;
    position = 0;
    for (int k = base; k < last; k++) begin
      int found;
      found = -1;
      for (int j = position; j < case_results && found < 0; j++)
        if (u_sink.got[k] == expected_word(j))
          found = j;
      checks++;
      if (found < 0) begin
        if (position < case_results)
          fail($sformatf("%s: received result %0d (ctx %0d %h) is not among the expected ones from %0d on", what,
                         k - base, u_sink.got[k][69:64], u_sink.got[k][63:0], position));
        position = case_results;
      end else begin
        matched++;
        position = found + 1;
      end
    end
  endtask

  // Received results from base to the end are the first ones of the case
  task automatic compare_prefix(input int base, input string what);
    int count;
    count = u_sink.got_count - base;
    check(count <= case_results, $sformatf("%s: %0d results, more than the %0d listed", what, count,
                                          case_results));
    for (int k = 0; k < count && k < case_results; k++)
      check(u_sink.got[base + k] == expected_word(k),
            $sformatf("%s: result %0d is ctx %0d %h, expected ctx %0d %h", what, k, u_sink.got[base + k][69:64],
                      u_sink.got[base + k][63:0], case_expected[k][69:64], case_expected[k][63:0]));
  endtask

  // Output FIFO reference
  // The bench counts the results queued in the FIFO from the stream port.
  // A result that lands in an empty FIFO shows as out_valid rising, and every
  // transfer shows at the port. A result that lands behind others cannot be
  // seen, so inside a burst of results that come one a frame (burst_results
  // set by the run) each is expected 32 cycles after the last. In every
  // cycle out_valid must agree with the count.
  localparam int BURST_PERIOD = 32;
  localparam int HISTORY = 256;

  longint sample_cycle;
  int     fifo_level;
  bit     last_pop;
  int     fifo_peak;
  int     fifo_peak_lost;
  int     fifo_peak_before;
  int     fifo_checks;
  int     fifo_errors;
  int     pushes;
  int     drops;
  int     burst_results;
  int     burst_left;
  longint burst_next;
  int     burst_dropped[$];
  longint clear_take;
  int     same_cycle_clears;
  longint read_take;
  bit     read_taken;
  int     status_level;
  int     status_peak;
  bit     status_on_push;
  bit     status_new_high;
  int     reads_after_push;
  int     history_level [HISTORY];
  int     history_peak [HISTORY];

  initial begin
    sample_cycle = 0;
    fifo_level = 0;
    last_pop = 1'b0;
    fifo_peak = 0;
    fifo_peak_lost = 0;
    fifo_peak_before = 0;
    fifo_checks = 0;
    fifo_errors = 0;
    pushes = 0;
    drops = 0;
    burst_results = 0;
    burst_left = 0;
    burst_next = 0;
    clear_take = -1;
    same_cycle_clears = 0;
    read_take = -1;
    read_taken = 1'b0;
    status_level = 0;
    status_peak = 0;
    status_on_push = 1'b0;
    status_new_high = 1'b0;
    reads_after_push = 0;
  end

  task automatic fifo_fail(input string message);
    fifo_errors++;
    if (fifo_errors <= 20)
      $display("BENCH FAIL fifo at %0d ns: %s", $time, message);
  endtask

  // Clock edges
  // Edge n of the sample clock is at sample_first_ps + n * sample_period_ps.
  // $realtime goes through a real variable, because Verilator reads it as
  // whole nanoseconds inside a cast.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint first_edge_after(input longint time_ps);
    if (time_ps < sample_first_ps)
      return 0;
    return (time_ps - sample_first_ps) / sample_period_ps + 1;
  endfunction

  // Take of a register access
  // The fabric side launches the request two fabric edges after the address
  // phase, if the previous access has finished two fabric cycles before it,
  // and the sample side takes the access three sample edges after the first
  // one that sees the request.
  function automatic longint take_cycle(input longint address_ps);
    return first_edge_after(address_ps + 2 * fabric_period_ps) + 3;
  endfunction

  always @(posedge clk_sample)
    sample_cycle <= sample_cycle + 1;

  // Count and peak, one cycle behind
  // At edge n the bench settles cycle n-1: whether a result came, the level
  // in cycle n and the peak that a take in cycle n reads. Two more peaks are
  // kept for designs that break a timing rule, so that a run can tell whether
  // a read tested it: fifo_peak_lost loses the result of a clear cycle, and
  // fifo_peak_before follows the level before each edge.
  always @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      history_level[sample_cycle % HISTORY] = 0;
      history_peak[sample_cycle % HISTORY] = 0;
      fifo_level = 0;
      last_pop = 1'b0;
      fifo_peak = 0;
      fifo_peak_lost = 0;
      fifo_peak_before = 0;
      burst_left = 0;
      clear_take = -1;
      read_take = -1;
    end else begin
      longint n;
      int base;
      bit expected;
      bit push;
      bit stored;
      int level;
      n = sample_cycle;
      if (now_ps() != sample_first_ps + n * sample_period_ps)
        fifo_fail($sformatf("sample edge %0d at %0d ps, expected at %0d ps", n, now_ps(),
                            sample_first_ps + n * sample_period_ps));

      base = fifo_level - int'(last_pop);
      expected = burst_left > 0 && burst_next == n - 1;
      if (base == 0) begin
        push = out_valid;
        if (burst_left > 0 && push && !expected)
          fifo_fail($sformatf("result in cycle %0d, the burst expects the next one in cycle %0d", n - 1, burst_next));
        if (burst_left > 0 && !push && expected)
          fifo_fail($sformatf("no result in cycle %0d, where the burst expects one", n - 1));
        if (push && burst_left == 0 && burst_results > 0) begin
          burst_left = burst_results;
          burst_next = n - 1;
          burst_dropped.delete();
        end
      end else begin
        push = expected;
      end
      stored = push && !(fifo_level == 4 && !last_pop);
      if (push && burst_left > 0 && burst_next == n - 1) begin
        if (!stored)
          burst_dropped.push_back(burst_results - burst_left);
        burst_left--;
        burst_next += BURST_PERIOD;
      end
      if (push)
        pushes++;
      if (push && !stored)
        drops++;
      level = base + int'(stored);

      fifo_checks++;
      if (out_valid != (level != 0))
        fifo_fail($sformatf("out_valid is %0d with %0d results queued in the reference", out_valid, level));

      if (clear_take == n - 1) begin
        fifo_peak = level;
        fifo_peak_lost = base;
        fifo_peak_before = level;
        if (stored)
          same_cycle_clears++;
      end else begin
        fifo_peak = level > fifo_peak ? level : fifo_peak;
        fifo_peak_lost = level > fifo_peak_lost ? level : fifo_peak_lost;
        fifo_peak_before = fifo_level > fifo_peak_before ? fifo_level : fifo_peak_before;
      end

      if (read_take == n) begin
        read_taken = 1'b1;
        status_level = level;
        status_peak = fifo_peak;
        status_on_push = fifo_peak != fifo_peak_lost;
        status_new_high = level > fifo_peak_before;
        if (stored)
          reads_after_push++;
      end

      history_level[n % HISTORY] = level;
      history_peak[n % HISTORY] = fifo_peak;
      fifo_level = level;
      last_pop = out_valid && out_ready;
    end
  end

  // Register accesses at the bus
  // An access that crosses to the sample side and starts at least two fabric
  // cycles after the last one finished, and well clear of any reset, is
  // placed exactly. A STATUS read must then return the level and peak of its
  // take. Any other STATUS read answered OKAY must match some cycle between
  // its address phase and its answer. A CLEAR_STATUS that cannot be placed
  // fails the run, because the peak would be unknown from then on.
  localparam int ACCESS_OTHER   = 0;
  localparam int ACCESS_CROSS   = 1;
  localparam int ACCESS_STATUS  = 2;
  localparam int ACCESS_COMMAND = 3;

  int         bus_kind;
  bit         bus_data_phase;
  bit         bus_write_data;
  bit         bus_placed;
  longint     bus_address_ps;
  longint     bus_take;
  longint     cross_end_ps;
  longint     reset_ps;
  longint     last_clear_take;
  int         status_reads;
  int         placed_reads;
  logic [4:0] levels_read;
  int         peak_above_reads;
  int         push_rule_reads;
  int         new_high_reads;

  initial begin
    bus_kind = ACCESS_OTHER;
    bus_data_phase = 1'b0;
    bus_write_data = 1'b0;
    bus_placed = 1'b0;
    bus_address_ps = 0;
    bus_take = -1;
    cross_end_ps = 0;
    reset_ps = 0;
    last_clear_take = -1;
    status_reads = 0;
    placed_reads = 0;
    levels_read = '0;
    peak_above_reads = 0;
    push_rule_reads = 0;
    new_high_reads = 0;
  end

  always @(rst_sample_n or rst_fabric_n)
    reset_ps = now_ps();

  function automatic bit crosses(input logic [11:0] addr);
    return addr[11] || (addr[10:2] >= 9'h002 && addr[10:2] <= 9'h007) || addr[10:2] == 9'h009;
  endfunction

  task automatic check_status_read();
    logic [2:0] level;
    logic [2:0] peak;
    level = ahb_hrdata[STATUS_FIFO_LEVEL +: 3];
    peak = ahb_hrdata[STATUS_FIFO_PEAK +: 3];
    fifo_checks++;
    status_reads++;
    if (bus_placed) begin
      placed_reads++;
      if (!read_taken) begin
        fifo_fail($sformatf("STATUS read answered before its take in cycle %0d", bus_take));
      end else begin
        if (level != 3'(status_level) || peak != 3'(status_peak))
          fifo_fail($sformatf("STATUS 0x%08h taken in cycle %0d gives level %0d and peak %0d, expected %0d and %0d",
                              ahb_hrdata, bus_take, level, peak, status_level, status_peak));
        levels_read[status_level] = 1'b1;
        if (status_peak > status_level)
          peak_above_reads++;
        if (status_on_push)
          push_rule_reads++;
        if (status_new_high)
          new_high_reads++;
      end
    end else begin
      longint first;
      longint last;
      bit found;
      first = first_edge_after(bus_address_ps);
      last = first_edge_after(now_ps()) - 1;
      found = 1'b0;
      if (last - first >= HISTORY - 8)
        fifo_fail("STATUS read too long to judge");
      for (longint k = first; k <= last; k++)
        if (history_level[k % HISTORY] == int'(level) && history_peak[k % HISTORY] == int'(peak))
          found = 1'b1;
      if (!found)
        fifo_fail($sformatf("STATUS 0x%08h gives FIFO_LEVEL %0d and FIFO_PEAK %0d, held in no cycle %0d to %0d",
                            ahb_hrdata, level, peak, first, last));
    end
  endtask

  always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      bus_data_phase = 1'b0;
      bus_write_data = 1'b0;
    end else begin
      longint edge_ps;
      edge_ps = now_ps();
      if (edge_ps != fabric_first_ps + (edge_ps - fabric_first_ps) / fabric_period_ps * fabric_period_ps)
        fifo_fail($sformatf("fabric edge at %0d ps is off its grid", edge_ps));

      // Write data of a COMMAND write, one edge after its address phase
      if (bus_write_data) begin
        bus_write_data = 1'b0;
        if (ahb_hwdata[2]) begin
          if (bus_placed) begin
            clear_take = bus_take;
            last_clear_take = bus_take;
          end else begin
            fifo_fail("CLEAR_STATUS written where the bench cannot place its take");
          end
        end
      end

      if (ahb_hready) begin
        if (bus_data_phase) begin
          if (bus_kind != ACCESS_OTHER)
            cross_end_ps = edge_ps;
          if (bus_kind == ACCESS_STATUS && !ahb_hresp)
            check_status_read();
        end

        bus_data_phase = ahb_hsel && ahb_htrans[1];
        bus_kind = ACCESS_OTHER;
        if (bus_data_phase && ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00 && crosses(ahb_haddr)) begin
          bus_kind = ACCESS_CROSS;
          if (!ahb_hwrite && ahb_haddr == REG_STATUS)
            bus_kind = ACCESS_STATUS;
          if (ahb_hwrite && ahb_haddr == REG_COMMAND)
            bus_kind = ACCESS_COMMAND;
        end
        bus_address_ps = edge_ps;
        bus_placed = bus_kind != ACCESS_OTHER && edge_ps - cross_end_ps >= 2 * fabric_period_ps &&
                     edge_ps - reset_ps >= 20 * fabric_period_ps;
        bus_take = bus_placed ? take_cycle(edge_ps) : -1;
        bus_write_data = bus_kind == ACCESS_COMMAND;
        if (bus_kind == ACCESS_STATUS) begin
          read_taken = 1'b0;
          read_take = bus_take;
        end
      end
    end
  end

  task automatic clear_read_record();
    levels_read = '0;
    peak_above_reads = 0;
    push_rule_reads = 0;
    new_high_reads = 0;
  endtask

  task automatic expect_fifo(input int level, input int peak, input string what);
    read_value(REG_STATUS, 32'h0000_FC00, 32'((peak << 3) | level) << STATUS_FIFO_LEVEL,
               $sformatf("%s, FIFO_LEVEL %0d and FIFO_PEAK %0d", what, level, peak));
  endtask

  // Bounded waits on the reference
  task automatic wait_fifo_level(input int level, input int max_cycles, input string what);
    int cycles;
    cycles = 0;
    while (fifo_level != level && cycles < max_cycles) begin
      @(posedge clk_sample);
      cycles++;
    end
    #1;
    check(fifo_level == level, $sformatf("%s: FIFO never held %0d results in %0d cycles", what, level, cycles));
  endtask

  task automatic wait_push(input int count, input int max_cycles, output bit seen);
    int cycles;
    cycles = 0;
    while (pushes == count && cycles < max_cycles) begin
      @(posedge clk_sample);
      cycles++;
    end
    #1;
    seen = pushes != count;
  endtask

  // Wait to just after sample edge n, in time to set out_ready for cycle n+1
  task automatic after_edge(input longint n);
    while (sample_cycle <= n) begin
      @(posedge clk_sample);
      #0.5;
    end
  endtask

  // Accesses aimed at one cycle
  // The bench issues right after a fabric edge, so the address phase is on
  // the next one. An access can land only on some cycles, because a fabric
  // cycle is 2.66 sample cycles, and results 32 cycles apart drift against
  // that pattern by only 0.03 of a fabric cycle each. A given offset from the
  // results can therefore be out of reach for some 20 results in a row.
  function automatic longint take_of_issue(input longint issue_ps);
    return take_cycle(issue_ps + fabric_period_ps);
  endfunction

  function automatic bit can_land(input longint target, input longint from_ps);
    longint issue_ps;
    issue_ps = fabric_first_ps + ((from_ps - fabric_first_ps) / fabric_period_ps + 1) * fabric_period_ps;
    while (take_of_issue(issue_ps) < target)
      issue_ps += fabric_period_ps;
    return take_of_issue(issue_ps) == target;
  endfunction

  // First result of the burst, at least lead cycles from now, that an access
  // can land on with an offset
  function automatic longint landing_result(input int offset, input int lead);
    for (int k = 0; k < burst_left; k++) begin
      longint target;
      target = burst_next + BURST_PERIOD * k;
      if (target - sample_cycle >= lead && can_land(target + offset, now_ps() + 2 * fabric_period_ps))
        return target;
    end
    return -1;
  endfunction

  task automatic aim_access(input longint target, input bit read, input string what);
    ahb_transfer_t list[$];
    longint issue_ps;
    do begin
      @(posedge clk_fabric);
      #1;
      issue_ps = now_ps() - 1000;
    end while (take_of_issue(issue_ps) < target ||
               issue_ps + fabric_period_ps - cross_end_ps < 2 * fabric_period_ps);
    check(take_of_issue(issue_ps) == target, $sformatf("%s: no fabric edge lands on cycle %0d", what, target));
    if (read)
      list.push_back(ahb_transfer(REG_STATUS, 1'b0, 32'h0));
    else
      list.push_back(ahb_transfer(REG_COMMAND, 1'b1, COMMAND_CLEAR_STATUS));
    bus_run(list);
    check(list[0].done && list[0].resp == 1'b0, $sformatf("%s: aimed access not answered OKAY", what));
    check((read ? read_take : last_clear_take) == target,
          $sformatf("%s: access placed in cycle %0d, aimed at %0d", what, read ? read_take : last_clear_take, target));
  endtask

  // Clears and reads aimed at results
  // Each attempt clears the peak and then aims either a clear at the cycle
  // of a result or a read at the cycle after one, whichever still needs a
  // hit and can land first. A clear is followed by a plain read. With hold
  // set, out_ready is low from 40 cycles before the result until its cycle,
  // so the result before it waits in the FIFO and this one takes the level
  // to 2 for one cycle.
  task automatic aim_at_results(input bit hold, input int attempts, input int hits_wanted, input string what);
    int clears_before;
    int reads_before;
    int made;
    bit done;
    clears_before = same_cycle_clears;
    reads_before = reads_after_push;
    made = 0;
    done = 1'b0;
    while (!done && made < attempts) begin
      longint clear_target;
      longint read_target;
      longint target;
      bit read;
      write_expect(REG_COMMAND, COMMAND_CLEAR_STATUS, 1'b0, {what, ", CLEAR_STATUS before an aimed access"});
      fabric_cycles(3);
      clear_target = same_cycle_clears - clears_before < hits_wanted ? landing_result(0, hold ? 48 : 16) : -1;
      read_target = reads_after_push - reads_before < hits_wanted ? landing_result(1, hold ? 48 : 16) : -1;
      read = clear_target < 0 || (read_target >= 0 && read_target < clear_target);
      target = read ? read_target : clear_target;
      done = target < 0;
      if (!done) begin
        if (hold) begin
          fork
            begin
              after_edge(target - 40);
              u_sink.set_ready(u_sink.READY_NEVER, 0, 0, 0);
              after_edge(target);
              u_sink.set_ready(u_sink.READY_ALWAYS, 0, 0, 0);
            end
          join_none
        end
        aim_access(target + int'(read), read, what);
        after_edge(target + 8);
        if (!read) begin
          logic [31:0] status;
          fabric_cycles(3);
          read_status(status);
        end
        made++;
      end
    end
    $display("NOTE %s: %0d aimed accesses, %0d clears in the cycle of a result, %0d reads in the cycle after one",
             what, made, same_cycle_clears - clears_before, reads_after_push - reads_before);
  endtask

  // Run dispatch
  bit dispatched;

  initial begin
    dispatched = 1'b0;
    checks = 0;
    errors = 0;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", sample_period_ns))
      sample_period_ns = 7.518;
    $display("RUN test=%s seed=%0d clk_sample %0.3f ns clk_fabric %0.3f ns", test_name, seed, sample_period_ns,
             20.0);

    dispatched = 1'b1;
    if (!(test_name inside {"workload", "dwell1", "sample_reset", "fabric_reset", "reset_phases", "backpressure", "overflow", "switch", "bist", "ahb", "tone_retune", "empty_drop"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // One process for each run, so that each stays a coroutine of moderate size
  initial begin
    wait (dispatched);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (dispatched);
    if (test_name == "dwell1") begin
      test_dwell1();
      finish_run();
    end
  end

  initial begin
    wait (dispatched);
    if (test_name == "sample_reset") begin
      test_sample_reset();
      finish_run();
    end
  end

  initial begin
    wait (dispatched);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_run();
    end
  end

  initial begin
    wait (dispatched);
    if (test_name == "reset_phases") begin
      test_reset_phases();
      test_reset_race();
      finish_run();
    end
  end

  initial begin
    wait (dispatched);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (dispatched);
    if (test_name == "overflow") begin
      test_overflow();
      finish_run();
    end
  end

  initial begin
    wait (dispatched);
    if (test_name == "switch") begin
      test_switch();
      finish_run();
    end
  end

  initial begin
    wait (dispatched);
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin
    wait (dispatched);
    if (test_name == "ahb") begin
      test_ahb();
      finish_run();
    end
  end

  initial begin
    wait (dispatched);
    if (test_name == "tone_retune") begin
      test_tone_retune();
      finish_run();
    end
  end

  initial begin
    wait (dispatched);
    if (test_name == "empty_drop") begin
      test_empty_drop();
      finish_run();
    end
  end

  // Count of expected results found in order among the received ones
  function automatic int matched_in_order(input int base);
    int position;
    int matched;
    position = base;
    matched = 0;
    for (int j = 0; j < case_results; j++) begin
      int found;
      found = -1;
      for (int k = position; k < u_sink.got_count && k < RESULTS_MAX && found < 0; k++)
        if (u_sink.got[k] == expected_word(j))
          found = k;
      if (found >= 0) begin
        matched++;
        position = found + 1;
      end
    end
    return matched;
  endfunction

  task automatic expect_clean_counters(input string what);
    read_value(REG_OVERFLOW_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ", OVERFLOW_COUNT"});
    read_value(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ", DROP_COUNT"});
  endtask

  // Run 1: peak workload, throughput and activity for power
  task automatic test_workload();
    logic [31:0] overflow_count;
    logic [31:0] drop_count;
    logic [31:0] status;
    logic [31:0] frame_count;
    int matched;
    int count;
    longint span;
    watchdog_us = 2000;
    power_on();
    load_case("workload");
    play_case(1'b0);
    drain(0, "workload");
    compare_exact(0, "workload");

    read_reg(REG_OVERFLOW_COUNT, overflow_count);
    read_reg(REG_DROP_COUNT, drop_count);
    read_status(status);
    read_reg(REG_FRAME_COUNT, frame_count);
    check(overflow_count == 0, $sformatf("workload: OVERFLOW_COUNT %0d", overflow_count));
    check(drop_count == 0, $sformatf("workload: DROP_COUNT %0d", drop_count));
    check(status[STATUS_OVERFLOW] == 1'b0 && status[STATUS_INPUT_DROP] == 1'b0,
          $sformatf("workload: STATUS 0x%08h has a sticky error bit", status));
    check(int'(frame_count) >= (case_samples - 96) / 32 - 1 && int'(frame_count) <= case_samples / 32 + 1,
          $sformatf("workload: FRAME_COUNT %0d after %0d samples", frame_count, case_samples));

    count = u_sink.got_count;
    check(count >= 2, "workload: fewer than two results, no interval");
    span = count >= 2 ? u_sink.got_cycle[count - 1] - u_sink.got_cycle[0] : 0;
    matched = matched_in_order(0);
    $display("FIGURE output_interval_cycles %0d", count >= 2 ? int'((span + (count - 1) / 2) / (count - 1)) : 0);
    $display("FIGURE lost_samples %0d", (case_results - matched) + int'(overflow_count[15:0]) +
             int'(drop_count[15:0]));
  endtask

  // Run 2: dwell-1 slots on channels 0 and 15 back to back
  task automatic test_dwell1();
    int reads;
    watchdog_us = 2000;
    power_on();
    load_case("dwell1");
    start_case_background(1'b0);

    // Schedule reads while the slots run
    // A host read goes through the same capture register as the sequencer's
    // own fetches, and the entries alternate between channels 0 and 15, so a
    // read that leaked into the lookahead would move a slot to the wrong
    // channel.
    reads = 0;
    while (u_driver.busy != 0) begin
      expect_entry(reads % case_entries, case_schedule[reads % case_entries], "dwell1, schedule read while running");
      reads++;
    end
    check(reads > 200, $sformatf("dwell1: only %0d schedule reads while the case played", reads));
    $display("NOTE dwell1: %0d schedule reads while running", reads);
    drain(0, "dwell1");
    compare_exact(0, "dwell1");
    expect_clean_counters("dwell1");
  endtask

  // Run 3: sample reset alone in mid-traffic
  task automatic test_sample_reset();
    ahb_transfer_t list[$];
    logic [31:0] data;
    int count_at_reset;
    int base;
    watchdog_us = 2000;
    power_on();
    load_case("workload");
    start_case_background(1'b0);
    wait_results(3, 20000, "sample reset, traffic before the reset");

    // Reset between two sample edges while samples keep coming
    @(posedge clk_sample);
    #2.3;
    rst_sample_n = 1'b0;
    count_at_reset = u_sink.got_count;
    compare_prefix(0, "sample reset, results before the reset");

    read_expect(REG_STATUS, 1'b1, data, "STATUS during the sample reset");
    read_expect(entry_upper(0), 1'b1, data, "schedule read during the sample reset");
    read_value(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL during the sample reset");
    read_value(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during the sample reset");
    sample_cycles(20);
    check(u_driver.busy != 0, "sample reset: samples stopped before the release");
    u_driver.abort = 1'b1;
    sample_cycles(3);
    check(u_sink.got_count == count_at_reset, "sample reset: a result came out during the reset");

    // Release, then a sample-side and a fabric access in the first cycles
    @(posedge clk_fabric);
    #5;
    rst_sample_n = 1'b1;
    list.push_back(ahb_transfer(REG_STATUS, 1'b0, 32'h0));
    list.push_back(ahb_transfer(REG_CTRL, 1'b0, 32'h0));
    bus_run(list);
    check(list[0].done && list[0].resp == 1'b1, "STATUS read in the first cycle after the sample reset not ERROR");
    check(list[1].done && list[1].resp == 1'b0 && list[1].rdata == 32'h1,
          $sformatf("CTRL read right after the sample reset: done %0d resp %0d data 0x%08h", list[1].done,
                    list[1].resp, list[1].rdata));

    // Restart state
    fabric_cycles(6);
    read_value(REG_STATUS, 32'h0000_031F, 32'h0000_0002, "STATUS after the sample reset");
    expect_schedule_count(0, "after the sample reset");
    read_value(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, "FRAME_COUNT after the sample reset");
    expect_clean_counters("after the sample reset");
    check(u_sink.got_count == count_at_reset, "sample reset: a result came out after the release with no schedule");

    // Fresh case from the first result
    load_case("short");
    base = u_sink.got_count;
    play_case(1'b1);
    drain(base, "short after the sample reset");
    compare_exact(base, "short after the sample reset");
  endtask

  // Run 4: fabric reset alone in mid-traffic
  task automatic test_fabric_reset();
    ahb_transfer_t list[$];
    logic [31:0] frame_before;
    logic [31:0] frame_after;
    logic [31:0] frame_later;
    logic [63:0] stored;
    int stopped_count;
    int first_after_restart;
    watchdog_us = 2000;
    power_on();
    load_case("workload");
    write_expect(REG_IRQ_ENABLE, 32'h7, 1'b0, "IRQ_ENABLE before the fabric reset");
    start_case_background(1'b0);
    wait_results(3, 20000, "fabric reset, traffic before the reset");
    read_reg(REG_FRAME_COUNT, frame_before);

    // First reset: a write, then a read, from the first cycle after the release
    #3.1;
    fabric_reset_assert();
    fabric_cycles(3);
    fabric_reset_release();
    list.push_back(ahb_transfer(REG_IRQ_ENABLE, 1'b1, 32'h5));
    list.push_back(ahb_transfer(REG_IRQ_ENABLE, 1'b0, 32'h0));
    list.push_back(ahb_transfer(REG_CTRL, 1'b0, 32'h0));
    bus_run(list);
    check(list[0].done && list[0].resp == 1'b0 && list[0].waits == 0,
          "write in the first cycle after the fabric reset not taken with a zero-wait OKAY");
    check(list[1].done && list[1].resp == 1'b0 && list[1].rdata == 32'h5,
          $sformatf("IRQ_ENABLE read after the fabric reset: resp %0d data 0x%08h", list[1].resp, list[1].rdata));
    check(list[2].done && list[2].resp == 1'b0 && list[2].rdata == 32'h0,
          $sformatf("CTRL after the fabric reset reads 0x%08h, RUN must fall", list[2].rdata));

    // The sequencer stops after the frame in progress and the stream drains
    wait_status(STATUS_RUNNING, 1'b0, 200, "fabric reset, sequencer stop");
    sample_cycles(64);
    stopped_count = u_sink.got_count;
    compare_prefix(0, "fabric reset, results up to the stop");
    sample_cycles(1024);
    check(u_sink.got_count == stopped_count, $sformatf("fabric reset: %0d results after the stop",
                                                       u_sink.got_count - stopped_count));

    // Second reset: a sample-side read, then a write, from the first cycle
    #7.7;
    fabric_reset_assert();
    fabric_cycles(2);
    fabric_reset_release();
    list.delete();
    list.push_back(ahb_transfer(REG_SCHEDULE_COUNT, 1'b0, 32'h0));
    list.push_back(ahb_transfer(REG_IRQ_ENABLE, 1'b1, 32'h2));
    list.push_back(ahb_transfer(REG_STATUS, 1'b0, 32'h0));
    list.push_back(ahb_transfer(REG_IRQ_ENABLE, 1'b0, 32'h0));
    bus_run(list);
    check(list[0].done && list[0].resp == 1'b0 && list[0].rdata == 32'(case_entries),
          $sformatf("SCHEDULE_COUNT read in the first cycle after the fabric reset: resp %0d data 0x%08h",
                    list[0].resp, list[0].rdata));
    check(list[1].done && list[1].resp == 1'b0, "write right after the fabric reset not OKAY");
    check(list[2].done && list[2].resp == 1'b0 && (list[2].rdata & 32'h0000_0017) == 32'h0,
          $sformatf("STATUS after the fabric reset 0x%08h: schedule kept and no slot running", list[2].rdata));
    check(list[3].done && list[3].resp == 1'b0 && list[3].rdata == 32'h2,
          $sformatf("IRQ_ENABLE after the second fabric reset reads 0x%08h", list[3].rdata));

    // Data path and schedule kept
    expect_schedule_count(case_entries, "after the fabric reset");
    for (int e = 0; e < case_entries; e++)
      expect_entry(e, case_schedule[e], "schedule kept through the fabric reset");
    read_reg(REG_FRAME_COUNT, frame_after);
    check(frame_after >= frame_before, $sformatf("FRAME_COUNT went from %0d to %0d through the fabric reset",
                                                 frame_before, frame_after));
    sample_cycles(256);
    read_reg(REG_FRAME_COUNT, frame_later);
    check(frame_later > frame_after, $sformatf("FRAME_COUNT stands at %0d with samples flowing", frame_later));
    check(u_driver.busy != 0, "fabric reset: the case ran out of samples before the restart");

    // Restart from entry 0 with the contexts kept
    first_after_restart = u_sink.got_count;
    set_run(1'b1);
    wait_results(first_after_restart + 2, 4096, "fabric reset, results after RUN is set again");
    if (u_sink.got_count > first_after_restart)
      check(u_sink.got[first_after_restart][69:64] == case_schedule[0][57:52],
            $sformatf("first result after the restart has context %0d, entry 0 holds context %0d",
                      u_sink.got[first_after_restart][69:64], case_schedule[0][57:52]));
    u_driver.abort = 1'b1;
    sample_cycles(4);
  endtask

  // Run 5: each reset alone at each phase of a schedule commit
  logic [63:0] phase_base [4];

  task automatic phase_base_commit();
    for (int k = 0; k < 4; k++)
      commit_entry(k, phase_base[k], 1'b0, "reset phases, base schedule");
  endtask

  task automatic phase_base_check(input string what);
    for (int k = 0; k < 4; k++)
      expect_entry(k, phase_base[k], what);
  endtask

  task automatic test_reset_phases();
    ahb_transfer_t list[$];
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] after;
    logic [31:0] data;
    logic [31:0] count_first;
    realtime reset_time;
    realtime response_time;
    real delay;
    bit written;
    bit written_earlier;
    int entry;
    int trials_written;
    int trials_error;
    watchdog_us = 2000;
    power_on();
    for (int k = 0; k < 4; k++)
      phase_base[k] = {upper_word(10 + k, k + 1, 5 + k, k == 3), 32'h1234_0000 + 32'(k)};

    // Fabric reset across a START_BIST made with RUN set
    // The reset clears RUN, so the sample side may see RUN fall before it
    // acts on the command, which must still count RUN as set.
    trials_error = 0;
    for (int trial = 0; trial < 40; trial++) begin
      delay = 5.3 * trial;
      set_run(1'b1);
      list.delete();
      list.push_back(ahb_transfer(REG_COMMAND, 1'b1, COMMAND_START_BIST));
      u_ahb.align();
      fork
        bus_run(list);
        begin
          @(posedge clk_fabric);
          #(delay);
          fabric_reset_assert();
        end
      join
      fabric_cycles(1);
      fabric_reset_release();
      fabric_cycles(2);
      if (list[0].done)
        check(list[0].resp == 1'b1, $sformatf("fabric reset %0.1f ns into START_BIST with RUN set: OKAY", delay));
      if (list[0].done)
        trials_error++;
      read_value(REG_STATUS, 32'h1C, 32'h0, $sformatf("fabric reset %0.1f ns into START_BIST with RUN set", delay));
    end
    check(trials_error > 0 && trials_error < 40, $sformatf("START_BIST sweep: %0d of 40 commands answered before the reset",
                                                          trials_error));
    $display("NOTE reset phases: START_BIST sweep %0d of 40 answered before the fabric reset", trials_error);

    // Sample reset
    written_earlier = 1'b0;
    trials_written = 0;
    trials_error = 0;
    for (int trial = 0; trial < 44; trial++) begin
      delay = 4.7 * trial;
      word = {upper_word(20 + trial, trial % 16, 100 + trial, 1'b0), 32'hA500_0000 + 32'(trial)};
      phase_base_commit();
      read_entry(4, old_word);
      write_expect(entry_lower(4), word[31:0], 1'b0, "reset phases, lower word");
      list.delete();
      list.push_back(ahb_transfer(entry_upper(4), 1'b1, word[63:32]));
      u_ahb.align();
      fork
        begin
          bus_run(list);
          response_time = $realtime - 1.0;
        end
        begin
          @(posedge clk_fabric);
          #(delay);
          rst_sample_n = 1'b0;
          reset_time = $realtime;
        end
      join
      sample_cycles(6);
      #0.9;
      rst_sample_n = 1'b1;

      // Fabric side sees the release three cycles later
      read_expect(REG_STATUS, 1'b1, data, $sformatf("reset phases, first access after sample reset %0d", trial));
      fabric_cycles(4);

      check(list[0].done, $sformatf("sample reset %0d ns into a commit: no response", int'(delay)));
      if (reset_time < response_time - 60.0)
        check(list[0].resp == 1'b1, $sformatf("sample reset %0.1f ns into a commit, %0.1f ns before its response: OKAY",
                                              delay, response_time - reset_time));
      if (list[0].resp == 1'b1)
        trials_error++;

      read_value(REG_STATUS, 32'h2, 32'h2, "reset phases, schedule marked empty");
      expect_schedule_count(0, "reset phases, after the sample reset");
      read_entry(4, after);
      written = after == (word & 64'h83FF_FFFF_FFFF_FFFF);
      check(written || after == old_word, $sformatf("sample reset %0.1f ns into a commit: entry 4 holds %h", delay,
                                                  after));
      if (list[0].resp == 1'b0)
        check(written, $sformatf("sample reset %0.1f ns into a commit: OKAY but not written", delay));
      if (delay < 20.0)
        check(!written, $sformatf("sample reset %0.1f ns into a commit, before the request: entry written", delay));
      if (written_earlier)
        check(written, $sformatf("sample reset %0.1f ns into a commit: not written, an earlier reset was", delay));
      written_earlier = written_earlier || written;
      if (written)
        trials_written++;
      phase_base_check($sformatf("sample reset %0.1f ns into a commit", delay));
    end
    check(trials_written > 0 && trials_written < 44, $sformatf("sample reset sweep wrote %0d of 44 commits",
                                                               trials_written));
    check(trials_error > 0 && trials_error < 44, $sformatf("sample reset sweep: %0d of 44 commits got ERROR",
                                                           trials_error));

    // Fabric reset
    phase_base_commit();
    entry = 4;
    written_earlier = 1'b0;
    trials_written = 0;
    for (int trial = 0; trial < 40; trial++) begin
      delay = 3.3 * trial;
      word = {upper_word(30 + trial, (trial + 5) % 16, 200 + trial, 1'b0), 32'h5A00_0000 + 32'(trial)};
      read_entry(entry, old_word);
      write_expect(entry_lower(entry), word[31:0], 1'b0, "reset phases, lower word");
      list.delete();
      list.push_back(ahb_transfer(entry_upper(entry), 1'b1, word[63:32]));
      u_ahb.align();
      fork
        begin
          bus_run(list);
          response_time = $realtime - 1.0;
        end
        begin
          @(posedge clk_fabric);
          #(delay);
          fabric_reset_assert();
          reset_time = $realtime;
        end
      join
      fabric_cycles(1);
      fabric_reset_release();

      // First cycle after the release
      list.push_back(ahb_transfer(REG_SCHEDULE_COUNT, 1'b0, 32'h0));
      list.delete(0);
      bus_run(list);
      check(list[0].done && list[0].resp == 1'b0,
            $sformatf("fabric reset %0.1f ns into a commit: first access after the release not OKAY", delay));
      count_first = list[0].rdata;
      check(count_first == 32'(entry) || count_first == 32'(entry + 1),
            $sformatf("fabric reset %0.1f ns into a commit of entry %0d: SCHEDULE_COUNT %0d", delay, entry,
                      count_first));
      expect_schedule_count(int'(count_first), "fabric reset, count read again");
      read_entry(entry, after);
      written = count_first == 32'(entry + 1);
      if (written)
        check(after == (word & 64'h83FF_FFFF_FFFF_FFFF),
              $sformatf("fabric reset %0.1f ns into a commit: entry %0d holds %h, expected %h", delay, entry,
                        after, word));
      else
        check(after == old_word, $sformatf("fabric reset %0.1f ns into a commit, not done: entry %0d holds %h",
                                         delay, entry, after));
      if (reset_time > response_time)
        check(written, $sformatf("fabric reset after an OKAY commit: entry %0d not written", entry));
      if (delay < 20.0)
        check(!written, $sformatf("fabric reset %0.1f ns into a commit, before the request: entry written", delay));
      if (written_earlier)
        check(written, $sformatf("fabric reset %0.1f ns into a commit: not done, an earlier reset was", delay));
      written_earlier = written_earlier || written;
      if (written) begin
        trials_written++;
        entry++;
      end
      phase_base_check($sformatf("fabric reset %0.1f ns into a commit", delay));
    end
    check(trials_written > 0 && trials_written < 40, $sformatf("fabric reset sweep wrote %0d of 40 commits",
                                                               trials_written));
    $display("NOTE reset phases: sample reset sweep %0d errors, fabric reset sweep %0d commits done", trials_error,
             trials_written);
  endtask

  // Run 5, second part: each reset at every phase of a side-S access
  // Each reset falls at 120 instants 2.5 ns apart, from the address phase of
  // a STATUS read, a COMMAND write with no bit and a commit to 15 fabric
  // cycles later. After a sample reset a STATUS read is taken in one of the
  // first eight fabric cycles after the release, and after a fabric reset a
  // SCHEDULE_COUNT read in the first one. The windows checked are those of
  // the interface document: an OKAY may end at most RACE_OKAY_CYCLES fabric
  // cycles after rst_sample_n falls, and a transfer taken in fabric cycle
  // RACE_UNSURE_CYCLE after it rises may get either answer, those before it
  // ERROR and those after it OKAY. Here the last OKAY ends in the third
  // cycle after the fall. The fourth is allowed because in silicon the
  // acknowledge's synchronizer may still catch the acknowledge as the reset
  // clears it.
  localparam int RACE_STEPS = 120;
  localparam real RACE_STEP_NS = 2.5;
  localparam int RACE_OKAY_CYCLES = 4;
  localparam int RACE_UNSURE_CYCLE = 6;

  // The sample side takes a request at the first sample edge that sees it,
  // and the phase of that edge differs from one attempt to the next. So a
  // commit left undone by a reset may follow one done by an earlier reset,
  // but not by more than this.
  localparam real RACE_SAMPLE_SPREAD_NS = 10.0;

  // Fabric edges after from_ps up to and including to_ps
  function automatic int fabric_edges(input longint from_ps, input longint to_ps);
    return int'((to_ps - fabric_first_ps + fabric_period_ps) / fabric_period_ps
                - (from_ps - fabric_first_ps + fabric_period_ps) / fabric_period_ps);
  endfunction

  task automatic test_reset_race();
    ahb_transfer_t list[$];
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] after;
    logic [31:0] count_first;
    longint fall_ps;
    longint end_ps;
    longint rise_ps;
    longint drive_ps;
    real delay;
    int edges;
    int cycle;
    int entry;
    bit written;
    real written_first;
    int okay_last;
    int error_last;
    int probe_error [10];
    int probe_okay [10];
    int register_waits_min;
    int register_waits_max;
    int schedule_waits_min;
    int schedule_waits_max;
    int commit_waits_min;
    int commit_waits_max;
    int done_count;
    logic answer;

    // Wait states on an idle bus, the clocks at every phase
    register_waits_min = 1000;
    register_waits_max = 0;
    schedule_waits_min = 1000;
    schedule_waits_max = 0;
    commit_waits_min = 1000;
    commit_waits_max = 0;
    for (int k = 0; k < 40; k++) begin
      write_expect(entry_lower(0), 32'h0F0F_0000, 1'b0, "reset race, lower word");
      list.delete();
      list.push_back(ahb_transfer(entry_upper(0), 1'b1, upper_word(3, 2, 9, 1'b1)));
      u_ahb.align();
      bus_run(list);
      commit_waits_min = int'(list[0].waits) < commit_waits_min ? int'(list[0].waits) : commit_waits_min;
      commit_waits_max = int'(list[0].waits) > commit_waits_max ? int'(list[0].waits) : commit_waits_max;
      check(list[0].done && list[0].resp == 1'b0, "reset race, commit on an idle bus not OKAY");
      fabric_cycles(2 + k % 5);
      list.delete();
      list.push_back(ahb_transfer(REG_STATUS, 1'b0, 32'h0));
      u_ahb.align();
      bus_run(list);
      register_waits_min = int'(list[0].waits) < register_waits_min ? int'(list[0].waits) : register_waits_min;
      register_waits_max = int'(list[0].waits) > register_waits_max ? int'(list[0].waits) : register_waits_max;
      fabric_cycles(2 + k % 3);
      list.delete();
      list.push_back(ahb_transfer(entry_upper(0), 1'b0, 32'h0));
      u_ahb.align();
      bus_run(list);
      schedule_waits_min = int'(list[0].waits) < schedule_waits_min ? int'(list[0].waits) : schedule_waits_min;
      schedule_waits_max = int'(list[0].waits) > schedule_waits_max ? int'(list[0].waits) : schedule_waits_max;
      check(list[0].done && list[0].resp == 1'b0 && list[0].rdata == upper_word(3, 2, 9, 1'b1),
            $sformatf("reset race, schedule read 0x%08h", list[0].rdata));
      fabric_cycles(2 + k % 4);
    end
    $display("NOTE reset race: wait states on an idle bus, STATUS read %0d to %0d, schedule read %0d to %0d, commit %0d to %0d",
             register_waits_min, register_waits_max, schedule_waits_min, schedule_waits_max, commit_waits_min,
             commit_waits_max);
    check(register_waits_min >= 6 && schedule_waits_min >= 6 && commit_waits_min >= 6 && register_waits_max <= 9
          && schedule_waits_max <= 9 && commit_waits_max <= 9, "reset race: wait states outside six to nine");

    // Sample reset
    okay_last = -1;
    error_last = -1;
    for (int k = 0; k < 10; k++) begin
      probe_error[k] = 0;
      probe_okay[k] = 0;
    end
    for (int kind = 0; kind < 3; kind++) begin
      written_first = 1.0e6;
      read_entry(0, old_word);
      for (int step = 0; step < RACE_STEPS; step++) begin
        delay = RACE_STEP_NS * step + 0.7;
        word = {upper_word(step % 64, kind, step + 1, 1'b1), 32'hBEEF_0000 + 32'(step)};
        list.delete();
        if (kind == 0)
          list.push_back(ahb_transfer(REG_STATUS, 1'b0, 32'h0));
        if (kind == 1)
          list.push_back(ahb_transfer(REG_COMMAND, 1'b1, 32'h0));
        if (kind == 2) begin
          write_expect(entry_lower(0), word[31:0], 1'b0, "reset race, lower word");
          list.push_back(ahb_transfer(entry_upper(0), 1'b1, word[63:32]));
        end
        u_ahb.align();
        fork
          begin
            bus_run(list);
            end_ps = now_ps() - 1000;
          end
          begin
            #(delay);
            rst_sample_n = 1'b0;
            fall_ps = now_ps();
          end
        join

        // Answer against the instant of the fall
        answer = list[0].resp;
        edges = fabric_edges(fall_ps, end_ps);
        check(list[0].done, $sformatf("sample reset %0.1f ns into access %0d: no answer", delay, kind));
        if (end_ps > fall_ps && list[0].resp == 1'b0) begin
          okay_last = edges > okay_last ? edges : okay_last;
          check(edges <= RACE_OKAY_CYCLES, $sformatf("sample reset %0.1f ns into access %0d: OKAY %0d fabric cycles later",
                                                     delay, kind, edges));
        end
        if (end_ps > fall_ps && list[0].resp == 1'b1)
          error_last = edges > error_last ? edges : error_last;
        if (kind == 0 && list[0].resp == 1'b0)
          check((list[0].rdata & 32'h0000_001D) == 32'h0, $sformatf("sample reset race, STATUS 0x%08h", list[0].rdata));

        // Release at a varied phase, then a transfer in one of the first cycles
        sample_cycles(6);
        @(posedge clk_fabric);
        #(0.5 + 2.3 * (step % 8));
        rst_sample_n = 1'b1;
        rise_ps = now_ps();
        cycle = 1 + (step + 3 * kind) % 8;
        if (cycle > 1) begin
          repeat (cycle - 1) @(posedge clk_fabric);
          #1;
        end
        drive_ps = now_ps();
        cycle = fabric_edges(rise_ps, drive_ps) + 1;
        list.delete();
        list.push_back(ahb_transfer(REG_STATUS, 1'b0, 32'h0));
        bus_run(list);
        check(list[0].done, $sformatf("STATUS read in fabric cycle %0d after the sample reset: no answer", cycle));
        if (list[0].resp == 1'b1)
          probe_error[cycle]++;
        else
          probe_okay[cycle]++;
        if (cycle < RACE_UNSURE_CYCLE)
          check(list[0].resp == 1'b1, $sformatf("STATUS read in fabric cycle %0d after the sample reset: OKAY", cycle));
        if (cycle > RACE_UNSURE_CYCLE)
          check(list[0].resp == 1'b0, $sformatf("STATUS read in fabric cycle %0d after the sample reset: ERROR", cycle));

        // Restart state, and the commit done or not
        fabric_cycles(4);
        read_value(REG_STATUS, 32'h2, 32'h2, "reset race, schedule marked empty");
        if (kind == 2) begin
          read_entry(0, after);
          written = after == (word & 64'h83FF_FFFF_FFFF_FFFF);
          check(written || after == old_word, $sformatf("sample reset %0.1f ns into a commit: entry 0 holds %h",
                                                      delay, after));
          if (answer == 1'b0)
            check(written, $sformatf("sample reset %0.1f ns into a commit: OKAY but not written", delay));
          if (delay < 55.0)
            check(!written, $sformatf("sample reset %0.1f ns into a commit, before the request: written", delay));
          if (delay > written_first + RACE_SAMPLE_SPREAD_NS)
            check(written, $sformatf("sample reset %0.1f ns into a commit: not written, one at %0.1f ns was", delay,
                                     written_first));
          if (written && delay < written_first)
            written_first = delay;
          old_word = after;
        end
      end
      check(kind != 2 || written_first < 1.0e6, "reset race: no commit written in the sample reset sweep");
    end
    for (int k = 1; k <= 8; k++)
      $display("NOTE reset race: STATUS read taken in fabric cycle %0d after rst_sample_n rises: %0d ERROR, %0d OKAY",
               k, probe_error[k], probe_okay[k]);
    $display("NOTE reset race: after rst_sample_n falls, the last OKAY ends in fabric cycle %0d, the last ERROR in %0d",
             okay_last, error_last);
    check(okay_last > 0, "reset race: no OKAY ended after a sample reset fell");

    // Fabric reset
    commit_entry(0, {upper_word(3, 2, 9, 1'b1), 32'h0F0F_0000}, 1'b0, "reset race, entry 0 again");
    entry = 1;
    for (int kind = 0; kind < 3; kind++) begin
      written_first = 1.0e6;
      done_count = 0;
      for (int step = 0; step < RACE_STEPS; step++) begin
        delay = RACE_STEP_NS * step + 0.7;
        word = {upper_word(step % 64, kind + 4, step + 1, 1'b0), 32'h5EED_0000 + 32'(step)};
        list.delete();
        if (kind == 0)
          list.push_back(ahb_transfer(REG_STATUS, 1'b0, 32'h0));
        if (kind == 1)
          list.push_back(ahb_transfer(REG_COMMAND, 1'b1, 32'h0));
        if (kind == 2) begin
          read_entry(entry, old_word);
          write_expect(entry_lower(entry), word[31:0], 1'b0, "reset race, lower word");
          list.push_back(ahb_transfer(entry_upper(entry), 1'b1, word[63:32]));
        end
        u_ahb.align();
        end_ps = -1;
        fork
          begin
            bus_run(list);
            if (list[0].done)
              end_ps = now_ps() - 1000;
          end
          begin
            #(delay);
            fabric_reset_assert();
            fall_ps = now_ps();
          end
        join
        if (list[0].done)
          done_count++;
        answer = !(list[0].done && list[0].resp == 1'b0);
        fabric_cycles(1);
        fabric_reset_release();

        // A side-S read taken in the first cycle after the release
        list.delete();
        list.push_back(ahb_transfer(REG_SCHEDULE_COUNT, 1'b0, 32'h0));
        bus_run(list);
        check(list[0].done && list[0].resp == 1'b0,
              $sformatf("fabric reset %0.1f ns into access %0d: SCHEDULE_COUNT read in the first cycle after it not OKAY",
                        delay, kind));
        count_first = list[0].rdata;
        if (kind != 2)
          check(count_first == 32'(entry), $sformatf("fabric reset %0.1f ns into access %0d: SCHEDULE_COUNT %0d, expected %0d",
                                                     delay, kind, count_first, entry));
        if (kind == 2) begin
          check(count_first == 32'(entry) || count_first == 32'(entry + 1),
                $sformatf("fabric reset %0.1f ns into a commit of entry %0d: SCHEDULE_COUNT %0d", delay, entry,
                          count_first));
          written = count_first == 32'(entry + 1);
          read_entry(entry, after);
          if (written)
            check(after == (word & 64'h83FF_FFFF_FFFF_FFFF),
                  $sformatf("fabric reset %0.1f ns into a commit: entry %0d holds %h, expected %h", delay, entry,
                            after, word));
          else
            check(after == old_word, $sformatf("fabric reset %0.1f ns into a commit, not done: entry %0d holds %h",
                                             delay, entry, after));
          if (answer == 1'b0 && end_ps <= fall_ps)
            check(written, $sformatf("fabric reset %0.1f ns into a commit, after its OKAY: not written", delay));
          if (delay < 55.0)
            check(!written, $sformatf("fabric reset %0.1f ns into a commit, before the request: written", delay));
          if (delay > written_first + RACE_SAMPLE_SPREAD_NS)
            check(written, $sformatf("fabric reset %0.1f ns into a commit: not done, one at %0.1f ns was", delay,
                                     written_first));
          if (written && delay < written_first)
            written_first = delay;
          if (written)
            entry++;
        end
      end
      check(done_count > 0 && done_count < RACE_STEPS,
            $sformatf("reset race: %0d of %0d accesses of kind %0d answered before the fabric reset", done_count,
                      RACE_STEPS, kind));
    end
    expect_schedule_count(entry, "reset race, end");
  endtask

  // Run 6: random back-pressure on the densest stream
  task automatic test_backpressure();
    logic [31:0] status;
    bit seen;
    watchdog_us = 2000;
    power_on();
    load_case("overflow");
    burst_results = case_results;
    u_sink.set_ready(u_sink.READY_BURST, 0, 0, seed);
    start_case_background(1'b0);
    expect_fifo(0, 0, "back-pressure, before any result");

    // FIFO fields while the stalls fill and drain it
    // Plain reads through the first part of the burst, then clears and reads
    // aimed at results, then plain reads until the samples end.
    wait_push(0, case_samples, seen);
    check(seen, "back-pressure: no result reached the FIFO");
    clear_read_record();
    while (pushes < case_results / 4 && u_driver.busy != 0)
      read_status(status);
    aim_at_results(1'b0, 12, 3, "back-pressure");
    while (u_driver.busy != 0)
      read_status(status);
    check(same_cycle_clears > 0, "back-pressure: no CLEAR_STATUS was taken in the cycle of a result");
    check(reads_after_push > 0, "back-pressure: no STATUS read was taken in the cycle after a result");
    check(levels_read[4:2] != 3'b000, $sformatf("back-pressure: reads saw levels %b only", levels_read));
    check(peak_above_reads > 0, "back-pressure: no read found FIFO_PEAK above FIFO_LEVEL");
    $display("NOTE back-pressure: %0d STATUS reads, %0d placed, levels %b, %0d with the peak above the level",
             status_reads, placed_reads, levels_read, peak_above_reads);

    drain(0, "back-pressure");
    compare_exact(0, "back-pressure");
    expect_clean_counters("back-pressure");
    read_value(REG_STATUS, 32'h300, 32'h0, "back-pressure, no sticky error");
    check(u_sink.stall_cycles > 100 && u_sink.hold_checks > 100,
          $sformatf("back-pressure: only %0d stalled cycles", u_sink.stall_cycles));
    check(drops == 0, $sformatf("back-pressure: the reference dropped %0d results", drops));

    // Sample reset clears the peak
    read_status(status);
    check(status[STATUS_FIFO_PEAK +: 3] != 3'd0, "back-pressure: FIFO_PEAK already 0 before the sample reset");
    sample_restart();
    expect_fifo(0, 0, "back-pressure, after the sample reset");
  endtask

  // Run 7: overflow with a slow spectrometer
  task automatic test_overflow();
    logic [31:0] overflow_count;
    logic [31:0] status;
    int matched;
    int received;
    int reads;
    int position;
    bit replay;
    watchdog_us = 2000;
    power_on();
    load_case("overflow");
    burst_results = case_results;
    write_expect(REG_IRQ_ENABLE, 32'h1, 1'b0, "overflow, IRQ_ENABLE");
    commit_case_schedule();
    set_run(1'b1);
    settle();
    expect_irq(1'b0, "overflow, before any result");
    expect_fifo(0, 0, "overflow, before any result");
    u_sink.set_ready(u_sink.READY_EVERY, 0, 100, 0);
    fork
      u_driver.play(0, case_samples);
    join_none
    #1;

    // FIFO fields while the burst fills the FIFO
    clear_read_record();
    while (u_driver.fed < case_samples - 128 && u_driver.busy != 0)
      read_status(status);
    check(levels_read == 5'b11111, $sformatf("overflow: reads while filling saw levels %b", levels_read));

    // Drain at the same pace once the listed frames end
    // No other frame emits until eight passes later, so only listed results
    // can be dropped.
    clear_read_record();
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status[STATUS_FIFO_LEVEL +: 3] != 3'd0 && reads < 200);
    check(levels_read[3:1] == 3'b111, $sformatf("overflow: reads while draining saw levels %b", levels_read));
    check(status[STATUS_FIFO_LEVEL +: 6] == 6'b100_000, $sformatf("overflow: STATUS 0x%08h after the drain", status));
    u_sink.set_ready(u_sink.READY_ALWAYS, 0, 0, 0);
    wait_fed(case_samples);
    sample_cycles(1024);

    received = u_sink.got_count;
    compare_subsequence(0, received, matched, "overflow");
    read_reg(REG_OVERFLOW_COUNT, overflow_count);
    check(overflow_count > 0, "overflow: the slow spectrometer lost nothing, the run tests nothing");
    check(int'(overflow_count) == case_results - matched,
          $sformatf("overflow: %0d listed results missing, OVERFLOW_COUNT %0d", case_results - matched,
                    overflow_count));
    check(u_sink.hold_checks > 100, "overflow: no stalled result was held");
    $display("NOTE overflow: %0d received, %0d of %0d listed results, OVERFLOW_COUNT %0d", received, matched,
             case_results, overflow_count);

    // The reference drops exactly the results that are missing
    check(burst_dropped.size() == int'(overflow_count),
          $sformatf("overflow: the reference dropped %0d results, OVERFLOW_COUNT %0d", burst_dropped.size(),
                    overflow_count));
    position = 0;
    for (int k = 0; k < case_results; k++) begin
      if (k inside {burst_dropped}) begin
        continue;
      end
      check(position < received && u_sink.got[position] == expected_word(k),
            $sformatf("overflow: received result %0d is not result %0d, the next one kept", position, k));
      position++;
    end

    // Sticky status and interrupt
    expect_status_bit(STATUS_OVERFLOW, 1'b1, "overflow, STATUS.OVERFLOW");
    expect_status_bit(STATUS_INPUT_DROP, 1'b0, "overflow, STATUS.INPUT_DROP");
    expect_irq(1'b1, "overflow, enabled");
    write_expect(REG_IRQ_ENABLE, 32'h6, 1'b0, "overflow, IRQ_ENABLE without overflow");
    expect_irq(1'b0, "overflow, disabled");
    write_expect(REG_IRQ_ENABLE, 32'h1, 1'b0, "overflow, IRQ_ENABLE");
    expect_irq(1'b1, "overflow, enabled again");
    expect_status_bit(STATUS_OVERFLOW, 1'b1, "overflow, STATUS.OVERFLOW stays");
    expect_fifo(0, 4, "overflow, before CLEAR_STATUS");
    write_expect(REG_COMMAND, COMMAND_CLEAR_STATUS, 1'b0, "overflow, CLEAR_STATUS");
    expect_irq(1'b0, "overflow, after CLEAR_STATUS");
    expect_status_bit(STATUS_OVERFLOW, 1'b0, "overflow, STATUS.OVERFLOW cleared");
    read_value(REG_OVERFLOW_COUNT, 32'hFFFF_FFFF, 32'h0, "overflow, OVERFLOW_COUNT cleared");
    expect_fifo(0, 0, "overflow, after CLEAR_STATUS");

    // Second burst
    // The samples are played again, and every context emits once more eight
    // passes after the first burst. Nothing is compared with the case here.
    replay = 1'b1;
    u_sink.set_ready(u_sink.READY_NEVER, 0, 0, 0);
    fork
      for (int k = 0; k < 3 && replay; k++)
        u_driver.play(0, case_samples);
    join_none
    #1;
    wait_fifo_level(4, 3 * case_samples, "overflow, second burst with the spectrometer stalled");
    sample_cycles(40);
    write_expect(REG_COMMAND, COMMAND_CLEAR_STATUS, 1'b0, "overflow, CLEAR_STATUS with the FIFO full");
    expect_fifo(4, 4, "overflow, CLEAR_STATUS with the FIFO full");

    // Clears and reads aimed at results
    // Held back by the spectrometer, a result takes the level to 2 for one
    // cycle. A peak that lost the result of a clear cycle then reads 1, and
    // so does a peak that lags the level on a read in the cycle after it.
    u_sink.set_ready(u_sink.READY_ALWAYS, 0, 0, 0);
    clear_read_record();
    aim_at_results(1'b1, 12, 3, "overflow");
    check(same_cycle_clears > 0, "overflow: no CLEAR_STATUS was taken in the cycle of a result");
    check(push_rule_reads > 0, "overflow: no read depended on the result of a clear cycle");
    check(reads_after_push > 0, "overflow: no STATUS read was taken in the cycle after a result");
    check(new_high_reads > 0, "overflow: no read found a level above every earlier one since the clear");
    $display("NOTE overflow: %0d STATUS reads, %0d placed, %0d on a clear-cycle result, %0d at a new high",
             status_reads, placed_reads, push_rule_reads, new_high_reads);

    // Sample reset with the FIFO full
    u_sink.set_ready(u_sink.READY_NEVER, 0, 0, 0);
    wait_fifo_level(4, 3 * case_samples, "overflow, FIFO full again");
    expect_fifo(4, 4, "overflow, FIFO full before the sample reset");
    replay = 1'b0;
    u_driver.abort = 1'b1;
    sample_restart();
    expect_fifo(0, 0, "overflow, after the sample reset");
  endtask

  // Run 8: schedule B committed while the pass that starts at frame S runs
  task automatic test_switch();
    int next_slot;
    int done_at;
    watchdog_us = 2000;
    power_on();
    load_case("switch");
    check(case_b_lines > 0 && case_switch_frame > 0, "switch: the case has no schedule B");
    start_case_background(1'b0);

    // The first slot of the pass holds cascade frames S to S + dwell - 1.
    // Frame S has surely begun once sample 32 S + 95 is in, and the slot of
    // entry 1 cannot begin before input frame S + dwell is complete.
    next_slot = 32 * (case_switch_frame + int'(case_schedule[0][47:32]));
    wait_fed(32 * case_switch_frame + 96);
    for (int k = 0; k < case_b_lines; k++)
      commit_entry(int'(case_schedule_b[k][71:64]), case_schedule_b[k][63:0], 1'b0, "switch, schedule B");
    done_at = u_driver.fed;
    check(done_at < next_slot + 31, $sformatf("switch: schedule B committed at sample %0d, slot 1 begins at %0d",
                                              done_at, next_slot));
    wait_fed(case_samples);
    drain(0, "switch");
    compare_exact(0, "switch");
    for (int k = 0; k < case_b_lines; k++)
      expect_entry(int'(case_schedule_b[k][71:64]), case_schedule_b[k][63:0], "switch, schedule B read back");
  endtask

  // Run 9: BIST right after a stop, then a restart
  task automatic test_bist();
    ahb_transfer_t list[$];
    logic [31:0] status;
    logic [31:0] data;
    int stopped_count;
    int base;
    int reads;
    watchdog_us = 2000;
    power_on();
    load_case("short");
    write_expect(REG_IRQ_ENABLE, 32'h4, 1'b0, "BIST, IRQ_ENABLE");
    start_case_background(1'b0);
    write_expect(REG_COMMAND, COMMAND_START_BIST, 1'b1, "BIST, START_BIST with RUN set");
    write_expect(REG_COMMAND, COMMAND_CLEAR_CONTEXTS, 1'b1, "BIST, CLEAR_CONTEXTS while running");
    wait_results(3, 20000, "BIST, traffic before the stop");

    // Stop and start BIST back to back
    u_ahb.align();
    list.push_back(ahb_transfer(REG_CTRL, 1'b1, 32'h0));
    list.push_back(ahb_transfer(REG_COMMAND, 1'b1, COMMAND_START_BIST));
    bus_run(list);
    check(list[0].done && list[0].resp == 1'b0, "BIST, RUN clear not OKAY");
    check(list[1].done && list[1].resp == 1'b0, "BIST, START_BIST right after the stop not OKAY");
    u_driver.abort = 1'b1;
    sample_cycles(2);

    // While the march runs
    read_status(status);
    check(status[STATUS_BIST_BUSY] == 1'b1, $sformatf("BIST, STATUS 0x%08h right after the start", status));
    fork
      u_driver.filler(1000, 1'b1);
    join_none
    write_expect(REG_COMMAND, COMMAND_START_BIST, 1'b1, "BIST, START_BIST while BIST runs");
    commit_entry(0, case_schedule[0], 1'b1, "BIST, commit while BIST runs");
    check(ahb_irq == 1'b0, "BIST, ahb_irq before the march ends");
    wait_fed(1000);
    sample_cycles(4);

    reads = 0;
    do begin
      read_status(status);
      reads++;
      fabric_cycles(20);
    end while (status[STATUS_BIST_DONE] == 1'b0 && reads < 300);
    check(status[STATUS_BIST_DONE] == 1'b1, "BIST, BIST_DONE never set");
    read_status(status);
    check(status[STATUS_BIST_BUSY] == 1'b0 && status[STATUS_BIST_FAIL] == 1'b0 &&
          status[STATUS_SCHEDULE_EMPTY] == 1'b1 && status[STATUS_RUNNING] == 1'b0,
          $sformatf("BIST, STATUS 0x%08h after the march", status));
    read_value(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST, BIST_RESULT of the eleven macros");
    expect_irq(1'b1, "BIST, done interrupt");
    expect_clean_counters("BIST, samples ignored while it runs");
    read_value(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, "BIST, FRAME_COUNT after the restart");
    expect_schedule_count(0, "BIST, schedule empty afterwards");
    for (int k = 0; k < case_entries; k++)
      expect_entry(k, 64'h0, "BIST, schedule word after the march");
    stopped_count = u_sink.got_count;
    compare_prefix(0, "BIST, results up to the stop");

    // Schedule fills again from entry 0
    commit_entry(1, case_schedule[1], 1'b1, "BIST, commit of entry 1 first");
    write_expect(REG_COMMAND, COMMAND_CLEAR_STATUS, 1'b0, "BIST, CLEAR_STATUS");
    expect_irq(1'b0, "BIST, after CLEAR_STATUS");
    read_value(REG_STATUS, 32'h18, 32'h0, "BIST, BIST_DONE cleared");

    base = u_sink.got_count;
    play_case(1'b0);
    drain(base, "short after BIST");
    compare_exact(base, "short after BIST");
  endtask

  // Run 10: AHB-Lite corners and commit rules
  task automatic test_ahb();
    ahb_transfer_t list[$];
    ahb_transfer_t t;
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] old_word;
    logic resp;
    watchdog_us = 1000;
    power_on();

    // Every register after reset
    read_value(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_value(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
    read_value(REG_COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND reads 0");
    read_value(REG_STATUS, 32'hFFFF_FFFF, 32'h2, "STATUS after reset");
    read_value(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after reset");
    read_value(REG_OVERFLOW_COUNT, 32'hFFFF_FFFF, 32'h0, "OVERFLOW_COUNT after reset");
    read_value(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after reset");
    read_value(REG_SCHEDULE_COUNT, 32'hFFFF_FFFF, 32'h0, "SCHEDULE_COUNT after reset");
    read_value(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reset");
    read_value(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, "FRAME_COUNT after reset");

    // Read-only registers ignore writes
    for (int k = 0; k < 10; k++) begin
      logic [11:0] addr;
      addr = 12'(4 * k);
      if (addr != REG_CTRL && addr != REG_COMMAND && addr != REG_IRQ_ENABLE)
        write_expect(addr, 32'hFFFF_FFFF, 1'b0, "write to a read-only register");
    end
    read_value(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    read_value(REG_STATUS, 32'hFFFF_FFFF, 32'h2, "STATUS after a write");
    read_value(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after a write");
    read_value(REG_SCHEDULE_COUNT, 32'hFFFF_FFFF, 32'h0, "SCHEDULE_COUNT after a write");
    read_value(REG_FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, "FRAME_COUNT after a write");

    // Writable bits only
    write_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0, "IRQ_ENABLE all ones");
    read_value(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "IRQ_ENABLE unlisted bits");
    write_expect(REG_IRQ_ENABLE, 32'h2, 1'b0, "IRQ_ENABLE");
    read_value(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2, "IRQ_ENABLE");
    write_expect(REG_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL without RUN");
    read_value(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL unlisted bits");

    // Unmapped addresses, sizes and alignment
    write_expect(12'h028, 32'h1, 1'b1, "unmapped register 0x028");
    read_expect(12'h028, 1'b1, data, "unmapped register 0x028");
    read_expect(12'h200, 1'b1, data, "unmapped register 0x200");
    write_expect(12'h7FC, 32'h1, 1'b1, "unmapped register 0x7FC");
    bus_access(REG_IRQ_ENABLE + 12'h1, 1'b1, 32'h5, 3'd2, data, resp);
    check(resp == 1'b1, "misaligned word write to IRQ_ENABLE not ERROR");
    bus_access(REG_IRQ_ENABLE, 1'b1, 32'h5, 3'd1, data, resp);
    check(resp == 1'b1, "halfword write to IRQ_ENABLE not ERROR");
    bus_access(REG_IRQ_ENABLE, 1'b1, 32'h5, 3'd0, data, resp);
    check(resp == 1'b1, "byte write to IRQ_ENABLE not ERROR");
    bus_access(REG_ID, 1'b0, 32'h0, 3'd1, data, resp);
    check(resp == 1'b1, "halfword read of ID not ERROR");
    bus_access(REG_STATUS, 1'b0, 32'h0, 3'd0, data, resp);
    check(resp == 1'b1, "byte read of STATUS not ERROR");
    read_value(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2, "IRQ_ENABLE after refused writes");

    // IDLE, BUSY and another slave's transfers change nothing
    u_ahb.align();
    list.delete();
    t = ahb_transfer(REG_IRQ_ENABLE, 1'b1, 32'h5);
    t.trans = HTRANS_IDLE;
    list.push_back(t);
    t.trans = HTRANS_BUSY;
    list.push_back(t);
    t.trans = HTRANS_NONSEQ;
    t.select = 1'b0;
    list.push_back(t);
    t = ahb_transfer(REG_COMMAND, 1'b1, COMMAND_START_BIST);
    t.trans = HTRANS_IDLE;
    list.push_back(t);
    bus_run(list);
    for (int k = 0; k < 4; k++)
      check(list[k].done && list[k].resp == 1'b0 && list[k].waits == 0,
            $sformatf("IDLE, BUSY or unselected transfer %0d: resp %0d waits %0d", k, list[k].resp, list[k].waits));
    read_value(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2, "IRQ_ENABLE after IDLE, BUSY and unselected writes");
    read_value(REG_STATUS, 32'h4, 32'h0, "no BIST from an IDLE write");

    // Back-to-back transfers, fabric and sample side mixed
    u_ahb.align();
    list.delete();
    list.push_back(ahb_transfer(REG_IRQ_ENABLE, 1'b1, 32'h5));
    list.push_back(ahb_transfer(REG_IRQ_ENABLE, 1'b0, 32'h0));
    list.push_back(ahb_transfer(REG_ID, 1'b0, 32'h0));
    list.push_back(ahb_transfer(REG_STATUS, 1'b0, 32'h0));
    list.push_back(ahb_transfer(REG_CTRL, 1'b1, 32'h0));
    list.push_back(ahb_transfer(entry_lower(0), 1'b1, 32'h0BAD_F00D));
    list.push_back(ahb_transfer(entry_upper(0), 1'b1, upper_word(7, 3, 12, 1'b0)));
    list.push_back(ahb_transfer(12'h030, 1'b0, 32'h0));
    list.push_back(ahb_transfer(entry_lower(0), 1'b0, 32'h0));
    list.push_back(ahb_transfer(entry_upper(0), 1'b0, 32'h0));
    list.push_back(ahb_transfer(REG_SCHEDULE_COUNT, 1'b0, 32'h0));
    list.push_back(ahb_transfer(REG_IRQ_ENABLE, 1'b1, 32'h0));
    bus_run(list);
    check(list[0].resp == 1'b0 && list[0].waits == 0, "back-to-back: IRQ_ENABLE write");
    check(list[1].resp == 1'b0 && list[1].waits == 0 && list[1].rdata == 32'h5, "back-to-back: IRQ_ENABLE read");
    check(list[2].resp == 1'b0 && list[2].rdata == ID_VALUE, "back-to-back: ID read");
    check(list[3].resp == 1'b0 && list[3].rdata == 32'h2, $sformatf("back-to-back: STATUS 0x%08h", list[3].rdata));
    check(list[4].resp == 1'b0, "back-to-back: CTRL write");
    check(list[5].resp == 1'b0 && list[6].resp == 1'b0, "back-to-back: commit of entry 0");
    check(list[7].resp == 1'b1, "back-to-back: unmapped read between schedule accesses not ERROR");
    check(list[8].resp == 1'b0 && list[8].rdata == 32'h0BAD_F00D, "back-to-back: lower word of entry 0");
    check(list[9].resp == 1'b0 && list[9].rdata == upper_word(7, 3, 12, 1'b0), "back-to-back: upper word of entry 0");
    check(list[10].resp == 1'b0 && list[10].rdata == 32'h1, "back-to-back: SCHEDULE_COUNT after one commit");
    check(list[11].resp == 1'b0, "back-to-back: last write");
    for (int k = 0; k < 12; k++)
      check(list[k].done, $sformatf("back-to-back: transfer %0d not answered", k));
    $display("NOTE wait states: STATUS read %0d, commit %0d, schedule read %0d", list[3].waits, list[6].waits,
             list[9].waits);

    // hready low from another slave while the next transfer waits
    // The other slave's data phase carries different write data, so a
    // transfer taken before hready rises captures the wrong word.
    u_ahb.align();
    list.delete();
    t = ahb_transfer(REG_CTRL, 1'b1, 32'h6);
    t.select = 1'b0;
    t.other_waits = 8'd3;
    list.push_back(t);
    list.push_back(ahb_transfer(REG_IRQ_ENABLE, 1'b1, 32'h3));
    t.other_waits = 8'd4;
    list.push_back(t);
    list.push_back(ahb_transfer(REG_IRQ_ENABLE, 1'b0, 32'h0));
    t.other_waits = 8'd2;
    list.push_back(t);
    list.push_back(ahb_transfer(REG_SCHEDULE_COUNT, 1'b0, 32'h0));
    t.other_waits = 8'd5;
    list.push_back(t);
    list.push_back(ahb_transfer(entry_upper(0), 1'b0, 32'h0));
    bus_run(list);
    check(list[0].waits == 3 && list[2].waits == 4, "other slave: wait states not seen on hready");
    check(list[1].resp == 1'b0 && list[3].resp == 1'b0 && list[3].rdata == 32'h3,
          $sformatf("other slave: IRQ_ENABLE reads 0x%08h, expected 0x3", list[3].rdata));
    check(list[5].resp == 1'b0 && list[5].rdata == 32'h1, "other slave: SCHEDULE_COUNT read");
    check(list[7].resp == 1'b0 && list[7].rdata == upper_word(7, 3, 12, 1'b0), "other slave: schedule read");
    read_value(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "other slave: CTRL untouched");
    write_expect(REG_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE");

    // Commit rules
    word = {upper_word(9, 4, 20, 1'b0), 32'h1357_9BDF};
    write_expect(entry_upper(0), word[63:32], 1'b1, "upper word of entry 0 with no lower word since the commit");
    expect_entry(0, {upper_word(7, 3, 12, 1'b0), 32'h0BAD_F00D}, "entry 0 after the refused commit");
    read_entry(1, old_word);
    write_expect(entry_lower(7), 32'h7777_7777, 1'b0, "lower word of entry 7");
    write_expect(entry_upper(1), upper_word(11, 5, 9, 1'b0), 1'b1, "commit of entry 1 on the lower word of entry 7");
    expect_entry(1, old_word, "entry 1 after a commit on another entry's lower word");
    write_expect(entry_lower(1), 32'h2468_ACE0, 1'b0, "lower word of entry 1");
    bus_access(entry_upper(1), 1'b1, upper_word(11, 5, 9, 1'b0), 3'd1, data, resp);
    check(resp == 1'b1, "halfword commit of entry 1 not ERROR");
    bus_access(entry_upper(1) + 12'h2, 1'b1, upper_word(11, 5, 9, 1'b0), 3'd1, data, resp);
    check(resp == 1'b1, "halfword commit of the upper half of entry 1 not ERROR");
    bus_access(entry_upper(1) + 12'h3, 1'b1, upper_word(11, 5, 9, 1'b0), 3'd0, data, resp);
    check(resp == 1'b1, "byte commit of entry 1 not ERROR");
    bus_access(entry_lower(1), 1'b1, 32'h1111_1111, 3'd1, data, resp);
    check(resp == 1'b1, "halfword lower word of entry 1 not ERROR");
    expect_entry(1, old_word, "entry 1 after halfword and byte writes");
    commit_entry(1, {upper_word(11, 5, 0, 1'b1), 32'h2468_ACE0}, 1'b1, "dwell-0 commit of entry 1");
    expect_entry(1, old_word, "entry 1 after a dwell-0 commit");
    expect_schedule_count(1, "after refused commits");
    read_entry(2, old_word);
    commit_entry(2, {upper_word(12, 6, 3, 1'b1), 32'h3333_3333}, 1'b1, "out-of-order commit of entry 2");
    expect_entry(2, old_word, "entry 2 after an out-of-order commit");
    expect_status_bit(STATUS_SCHEDULE_EMPTY, 1'b1, "no last flag committed yet");
    commit_entry(1, {upper_word(11, 5, 9, 1'b1) | 32'h7C00_0000, 32'h2468_ACE0}, 1'b0, "commit of entry 1");
    expect_entry(1, {upper_word(11, 5, 9, 1'b1), 32'h2468_ACE0}, "entry 1 with bits 30:26 ignored");
    expect_schedule_count(2, "after the commit of entry 1");
    expect_status_bit(STATUS_SCHEDULE_EMPTY, 1'b0, "last flag committed");
    commit_entry(0, {upper_word(8, 2, 30, 1'b0), 32'hCAFE_0000}, 1'b0, "second commit of entry 0");
    expect_entry(0, {upper_word(8, 2, 30, 1'b0), 32'hCAFE_0000}, "entry 0 rewritten");
    expect_schedule_count(2, "after rewriting entry 0");
    read_expect(entry_upper(9), 1'b0, data, "read of an entry above SCHEDULE_COUNT");
    bus_access(12'h801, 1'b0, 32'h0, 3'd2, data, resp);
    check(resp == 1'b1, "misaligned schedule read not ERROR");
    bus_access(entry_lower(0), 1'b0, 32'h0, 3'd1, data, resp);
    check(resp == 1'b1, "halfword schedule read not ERROR");

    // Commands against RUN and an idle sequencer
    set_run(1'b1);
    write_expect(REG_COMMAND, COMMAND_START_BIST, 1'b1, "START_BIST with RUN set");
    write_expect(REG_COMMAND, COMMAND_CLEAR_CONTEXTS, 1'b1, "CLEAR_CONTEXTS with RUN set");
    read_value(REG_STATUS, 32'h4, 32'h0, "no BIST after a refused START_BIST");
    set_run(1'b0);
    wait_status(STATUS_RUNNING, 1'b0, 50, "sequencer idle after RUN is cleared");
    write_expect(REG_COMMAND, COMMAND_CLEAR_CONTEXTS, 1'b0, "CLEAR_CONTEXTS with RUN clear");

    // Commands in the address phase right behind the write that sets RUN
    // RUN has not reached the sample side when the command is made, and the
    // command must still count it as set.
    u_ahb.align();
    list.delete();
    list.push_back(ahb_transfer(REG_CTRL, 1'b1, 32'h1));
    list.push_back(ahb_transfer(REG_COMMAND, 1'b1, COMMAND_START_BIST));
    list.push_back(ahb_transfer(REG_CTRL, 1'b1, 32'h0));
    list.push_back(ahb_transfer(REG_CTRL, 1'b1, 32'h1));
    list.push_back(ahb_transfer(REG_COMMAND, 1'b1, COMMAND_CLEAR_CONTEXTS));
    list.push_back(ahb_transfer(REG_CTRL, 1'b1, 32'h0));
    bus_run(list);
    for (int k = 0; k < 6; k++)
      check(list[k].done, $sformatf("command behind RUN: transfer %0d not answered", k));
    check(list[1].resp == 1'b1, "START_BIST in the address phase behind RUN set not ERROR");
    check(list[4].resp == 1'b1, "CLEAR_CONTEXTS in the address phase behind RUN set not ERROR");
    wait_status(STATUS_RUNNING, 1'b0, 50, "sequencer idle after the commands behind RUN");
    read_value(REG_STATUS, 32'h1C, 32'h0, "no BIST after START_BIST behind RUN");
    write_expect(REG_COMMAND, COMMAND_CLEAR_STATUS, 1'b0, "CLEAR_STATUS");
    write_expect(REG_COMMAND, 32'h0, 1'b0, "COMMAND with no bit");
    write_expect(REG_IRQ_ENABLE, 32'h7, 1'b0, "IRQ_ENABLE all sources");
    expect_irq(1'b0, "no sticky bit set");
    fabric_cycles(20);
    check(ahb_irq == 1'b0, "ahb_irq with no sticky bit set");
  endtask

  function automatic longint power(input logic [31:0] value);
    longint re;
    longint im;
    re = longint'($signed(value[15:0]));
    im = longint'($signed(value[31:16]));
    return re * re + im * im;
  endfunction

  // Leak of a tone from outside the slot's channel
  // In case stopband, slots on channel 0 have the Y tone in band and slots on
  // channel 3 the X tone. The first slot of each context holds the cascade's
  // settling, so it is skipped.
  task automatic check_stopband(input int base);
    int seen [64];
    int settled;
    longint worst_leak;
    longint least_tone;
    for (int c = 0; c < 64; c++)
      seen[c] = 0;
    settled = 0;
    worst_leak = 0;
    least_tone = -1;
    for (int k = base; k < base + case_results && k < u_sink.got_count; k++) begin
      logic [69:0] word;
      int channel;
      longint x_power;
      longint y_power;
      longint tone_power;
      longint leak_power;
      word = u_sink.got[k];
      seen[word[69:64]]++;
      if (seen[word[69:64]] > 8) begin
        channel = -1;
        for (int e = 0; e < case_entries; e++)
          if (case_schedule[e][57:52] == word[69:64])
            channel = int'(case_schedule[e][51:48]);
        x_power = power(word[31:0]);
        y_power = power(word[63:32]);
        tone_power = channel == 0 ? y_power : x_power;
        leak_power = channel == 0 ? x_power : y_power;
        check(channel == 0 || channel == 3, $sformatf("stopband: result %0d from context %0d on channel %0d",
                                                      k - base, word[69:64], channel));
        check(leak_power * 1000000 <= tone_power,
              $sformatf("stopband: result %0d (channel %0d) leaks %0.1f against a tone of %0.1f, less than 60 dB",
                        k - base, channel, $sqrt(real'(leak_power)), $sqrt(real'(tone_power))));
        check(tone_power > 100000000, $sformatf("stopband: result %0d (channel %0d) has a tone of only %0.1f",
                                                k - base, channel, $sqrt(real'(tone_power))));
        if (leak_power > worst_leak)
          worst_leak = leak_power;
        if (least_tone < 0 || tone_power < least_tone)
          least_tone = tone_power;
        settled++;
      end
    end
    check(settled >= 16, $sformatf("stopband: %0d settled results, expected 16", settled));
    if (settled > 0)
      $display("NOTE stopband: %0d settled results, leak at most %0.1f, tone at least %0.1f", settled,
               $sqrt(real'(worst_leak)), $sqrt(real'(least_tone)));
  endtask

  // Run 11: full-scale tone, a retuned context and the filter stopband
  task automatic test_tone_retune();
    int base;
    watchdog_us = 2000;
    power_on();
    load_case("tone");
    play_case(1'b0);
    drain(0, "tone");
    compare_exact(0, "tone");
    expect_clean_counters("tone");

    sample_restart();
    load_case("retune");
    base = u_sink.got_count;
    play_case(1'b1);
    drain(base, "retune");
    compare_exact(base, "retune");
    expect_clean_counters("retune");

    sample_restart();
    load_case("stopband");
    base = u_sink.got_count;
    play_case(1'b1);
    drain(base, "stopband");
    compare_exact(base, "stopband");
    check_stopband(base);
    expect_clean_counters("stopband");
  endtask

  // Run 12: empty mark, committed range and the drop rule
  task automatic test_empty_drop();
    logic [31:0] status;
    int base;
    int reads;
    int wrong;
    watchdog_us = 2000;
    power_on();

    // Old entries 0 to 3 stay in memory through the march and the reset below
    for (int k = 0; k < 4; k++)
      commit_entry(k, {upper_word(40 + k, k + 1, 4, k == 3), 32'h0101_0101 * 32'(k + 1)}, 1'b0, "stale schedule");
    write_expect(REG_COMMAND, COMMAND_START_BIST, 1'b0, "empty mark, START_BIST");
    commit_entry(0, {upper_word(20, 1, 8, 1'b1), 32'h0100_0000}, 1'b1, "commit while BIST runs");
    commit_entry(4, {upper_word(21, 1, 8, 1'b1), 32'h0100_0000}, 1'b1, "append while BIST runs");

    // March C- makes ten accesses to each of the 256 words, one a cycle at
    // most, so the march cannot be over before 2,560 sample cycles.
    sample_cycles(2300);
    read_status(status);
    check(status[STATUS_BIST_BUSY] == 1'b1 && status[STATUS_BIST_DONE] == 1'b0,
          $sformatf("empty mark, STATUS 0x%08h too early in the march", status));
    reads = 0;
    do begin
      read_status(status);
      reads++;
      fabric_cycles(20);
    end while (status[STATUS_BIST_DONE] == 1'b0 && reads < 300);
    check(status[STATUS_BIST_DONE] == 1'b1, "empty mark, BIST_DONE never set");
    read_value(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "empty mark, BIST_RESULT");
    expect_status_bit(STATUS_SCHEDULE_EMPTY, 1'b1, "schedule empty after BIST");
    expect_schedule_count(0, "after BIST");

    // The march ends on a read of zeros, so every word of the schedule holds
    // zero and the old entries are gone.
    for (int k = 0; k < 5; k++)
      expect_entry(k, 64'h0, "schedule word after the march");
    expect_entry(255, 64'h0, "schedule word after the march");

    // Only entries 0 up to the last fill the schedule
    commit_entry(2, {upper_word(22, 2, 8, 1'b1), 32'h0200_0000}, 1'b1, "last-flag entry 2 alone after BIST");
    commit_entry(1, {upper_word(21, 2, 8, 1'b1), 32'h0200_0000}, 1'b1, "last-flag entry 1 alone after BIST");
    expect_status_bit(STATUS_SCHEDULE_EMPTY, 1'b1, "refused last-flag commits");
    commit_entry(0, {upper_word(20, 1, 8, 1'b0), 32'h0100_0000}, 1'b0, "entry 0 without the last flag");
    expect_schedule_count(1, "entry 0 committed");
    expect_status_bit(STATUS_SCHEDULE_EMPTY, 1'b1, "entry 0 without the last flag leaves the mark");

    // No slot while the mark stands, even with RUN set and samples
    load_case("short");
    set_run(1'b1);
    fabric_cycles(8);
    base = u_sink.got_count;
    u_driver.play(0, 32 * 24);
    sample_cycles(200);
    check(u_sink.got_count == base, "results while the schedule is marked empty");
    expect_status_bit(STATUS_RUNNING, 1'b0, "sequencer idle while the schedule is marked empty");

    // Sequencer wraps at the highest committed entry
    // A sample reset keeps the memory, so entries 1 to 3 still hold the stale
    // schedule (contexts 41 to 43) and a sequencer that ran on would emit them.
    set_run(1'b0);
    sample_restart();
    for (int k = 0; k < 4; k++)
      commit_entry(k, {upper_word(40 + k, k + 1, 4, k == 3), 32'h0101_0101 * 32'(k + 1)}, 1'b0, "stale schedule");
    sample_restart();
    commit_entry(0, {upper_word(20, 1, 8, 1'b1), 32'h0100_0000}, 1'b0, "entry 0 with the last flag");
    expect_status_bit(STATUS_SCHEDULE_EMPTY, 1'b0, "last flag on entry 0");
    commit_entry(0, {upper_word(20, 1, 8, 1'b0), 32'h0100_0000}, 1'b0, "entry 0 again without the last flag");
    expect_schedule_count(1, "one entry");
    expect_status_bit(STATUS_SCHEDULE_EMPTY, 1'b0, "mark stays clear");
    set_run(1'b1);
    fabric_cycles(16);
    base = u_sink.got_count;
    u_driver.play(0, 32 * 80);
    sample_cycles(300);
    check(u_sink.got_count - base >= 6, $sformatf("committed range: %0d results in 80 frames of context 20",
                                                  u_sink.got_count - base));
    wrong = 0;
    for (int k = base; k < u_sink.got_count; k++)
      if (u_sink.got[k][69:64] != 6'd20)
        wrong++;
    check(wrong == 0, $sformatf("committed range: %0d results from contexts past entry 0", wrong));

    // Sequencer wraps after the last flag even with entries committed beyond
    set_run(1'b0);
    wait_status(STATUS_RUNNING, 1'b0, 50, "committed range, stop");
    commit_entry(1, {upper_word(21, 2, 8, 1'b1), 32'h0200_0000}, 1'b0, "entry 1 with the last flag");
    commit_entry(2, {upper_word(22, 3, 8, 1'b0), 32'h0300_0000}, 1'b0, "entry 2 after the last flag");
    expect_schedule_count(3, "three entries");
    set_run(1'b1);
    fabric_cycles(16);
    base = u_sink.got_count;
    u_driver.play(32 * 80, 32 * 80);
    sample_cycles(300);
    wrong = 0;
    for (int k = base; k < u_sink.got_count; k++)
      if (u_sink.got[k][69:64] != 6'd20 && u_sink.got[k][69:64] != 6'd21)
        wrong++;
    check(wrong == 0, $sformatf("last flag: %0d results from contexts past entry 1", wrong));
    check(u_sink.got_count - base >= 6, $sformatf("last flag: %0d results in 80 frames of contexts 20 and 21",
                                                  u_sink.got_count - base));
    set_run(1'b0);
    fabric_cycles(8);

    // Drop rule
    sample_restart();
    load_case("drop");
    write_expect(REG_IRQ_ENABLE, 32'h2, 1'b0, "drop, IRQ_ENABLE");
    expect_irq(1'b0, "drop, before the case");
    base = u_sink.got_count;
    play_case(1'b0);
    drain(base, "drop");
    compare_exact(base, "drop");
    read_value(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h2, "drop, DROP_COUNT");
    expect_status_bit(STATUS_INPUT_DROP, 1'b1, "drop, STATUS.INPUT_DROP");
    expect_status_bit(STATUS_OVERFLOW, 1'b0, "drop, STATUS.OVERFLOW");
    expect_irq(1'b1, "drop, interrupt enabled");
    write_expect(REG_COMMAND, COMMAND_CLEAR_STATUS, 1'b0, "drop, CLEAR_STATUS");
    expect_irq(1'b0, "drop, after CLEAR_STATUS");
    read_value(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "drop, DROP_COUNT cleared");
    expect_status_bit(STATUS_INPUT_DROP, 1'b0, "drop, STATUS.INPUT_DROP cleared");
  endtask

endmodule
