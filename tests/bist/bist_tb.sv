`timescale 1ns/1ps
// SRAM BIST bench for the final netlist of zoom_channelizer

// BIST accesses seen at one macro's pins
module bist_port_count (
  input logic clk,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  int writes = 0;
  int reads = 0;

  always @(posedge clk) begin
    if (bist_en === 1'b1 && bist_men === 1'b1) begin
      if (bist_wen === 1'b1) writes++;
      else if (bist_ren === 1'b1) reads++;
    end
  end

endmodule

module bist_tb;

  localparam realtime SAMPLE_PERIOD_NS = 7.518;
  localparam realtime FABRIC_PERIOD_NS = 20.0;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_COMMAND     = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_BIST_RESULT = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h020;

  localparam int STATUS_SCHEDULE_EMPTY = 1;
  localparam int STATUS_BIST_BUSY      = 2;
  localparam int STATUS_BIST_DONE      = 3;
  localparam int STATUS_BIST_FAIL      = 4;

  // March C- on 256 words: w0, four elements of one read and one write, r0
  localparam int LARGE_WRITES = 5 * 256;
  localparam int LARGE_READS  = 5 * 256;
  localparam int SMALL_WRITES = 5 * 64;
  localparam int SMALL_READS  = 5 * 64;

  logic        clk_sample = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        rst_fabric_n = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;

  wire         out_valid;
  wire  [63:0] out_data;
  wire  [5:0]  out_context;
  wire  [7:0]  scan_out;

  // Only slave on the bus
  wire         ahb_hready = ahb_hreadyout;

  zoom_channelizer dut (
    .clk_sample    (clk_sample),
    .clk_fabric    (clk_fabric),
    .rst_sample_n  (rst_sample_n),
    .rst_fabric_n  (rst_fabric_n),
    .ddc_valid     (1'b0),
    .ddc_pol       (1'b0),
    .ddc_i         (10'd0),
    .ddc_q         (10'd0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_context   (out_context),
    .out_ready     (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_enable   (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  // The fabric clock starts at an odd offset, so the domains drift.
  always #(SAMPLE_PERIOD_NS / 2.0) clk_sample = ~clk_sample;

  initial begin
    #3.3;
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // BIST ports of the eleven macros, in BIST_RESULT bit order
  bist_port_count count_pfb_hist_x (
    .clk      (dut.\u_pfb_hist_x.u_macro .A_BIST_CLK),
    .bist_en  (dut.\u_pfb_hist_x.u_macro .A_BIST_EN),
    .bist_men (dut.\u_pfb_hist_x.u_macro .A_BIST_MEN),
    .bist_wen (dut.\u_pfb_hist_x.u_macro .A_BIST_WEN),
    .bist_ren (dut.\u_pfb_hist_x.u_macro .A_BIST_REN)
  );

  bist_port_count count_pfb_hist_y (
    .clk      (dut.\u_pfb_hist_y.u_macro .A_BIST_CLK),
    .bist_en  (dut.\u_pfb_hist_y.u_macro .A_BIST_EN),
    .bist_men (dut.\u_pfb_hist_y.u_macro .A_BIST_MEN),
    .bist_wen (dut.\u_pfb_hist_y.u_macro .A_BIST_WEN),
    .bist_ren (dut.\u_pfb_hist_y.u_macro .A_BIST_REN)
  );

  bist_port_count count_ctx0 (
    .clk      (dut.\u_ctx0.u_macro .A_BIST_CLK),
    .bist_en  (dut.\u_ctx0.u_macro .A_BIST_EN),
    .bist_men (dut.\u_ctx0.u_macro .A_BIST_MEN),
    .bist_wen (dut.\u_ctx0.u_macro .A_BIST_WEN),
    .bist_ren (dut.\u_ctx0.u_macro .A_BIST_REN)
  );

  bist_port_count count_ctx1 (
    .clk      (dut.\u_ctx1.u_macro .A_BIST_CLK),
    .bist_en  (dut.\u_ctx1.u_macro .A_BIST_EN),
    .bist_men (dut.\u_ctx1.u_macro .A_BIST_MEN),
    .bist_wen (dut.\u_ctx1.u_macro .A_BIST_WEN),
    .bist_ren (dut.\u_ctx1.u_macro .A_BIST_REN)
  );

  bist_port_count count_ctx2 (
    .clk      (dut.\u_ctx2.u_macro .A_BIST_CLK),
    .bist_en  (dut.\u_ctx2.u_macro .A_BIST_EN),
    .bist_men (dut.\u_ctx2.u_macro .A_BIST_MEN),
    .bist_wen (dut.\u_ctx2.u_macro .A_BIST_WEN),
    .bist_ren (dut.\u_ctx2.u_macro .A_BIST_REN)
  );

  bist_port_count count_ctx3 (
    .clk      (dut.\u_ctx3.u_macro .A_BIST_CLK),
    .bist_en  (dut.\u_ctx3.u_macro .A_BIST_EN),
    .bist_men (dut.\u_ctx3.u_macro .A_BIST_MEN),
    .bist_wen (dut.\u_ctx3.u_macro .A_BIST_WEN),
    .bist_ren (dut.\u_ctx3.u_macro .A_BIST_REN)
  );

  bist_port_count count_ctx4 (
    .clk      (dut.\u_ctx4.u_macro .A_BIST_CLK),
    .bist_en  (dut.\u_ctx4.u_macro .A_BIST_EN),
    .bist_men (dut.\u_ctx4.u_macro .A_BIST_MEN),
    .bist_wen (dut.\u_ctx4.u_macro .A_BIST_WEN),
    .bist_ren (dut.\u_ctx4.u_macro .A_BIST_REN)
  );

  bist_port_count count_ctx5 (
    .clk      (dut.\u_ctx5.u_macro .A_BIST_CLK),
    .bist_en  (dut.\u_ctx5.u_macro .A_BIST_EN),
    .bist_men (dut.\u_ctx5.u_macro .A_BIST_MEN),
    .bist_wen (dut.\u_ctx5.u_macro .A_BIST_WEN),
    .bist_ren (dut.\u_ctx5.u_macro .A_BIST_REN)
  );

  bist_port_count count_ctx6 (
    .clk      (dut.\u_ctx6.u_macro .A_BIST_CLK),
    .bist_en  (dut.\u_ctx6.u_macro .A_BIST_EN),
    .bist_men (dut.\u_ctx6.u_macro .A_BIST_MEN),
    .bist_wen (dut.\u_ctx6.u_macro .A_BIST_WEN),
    .bist_ren (dut.\u_ctx6.u_macro .A_BIST_REN)
  );

  bist_port_count count_ctx7 (
    .clk      (dut.\u_ctx7.u_macro .A_BIST_CLK),
    .bist_en  (dut.\u_ctx7.u_macro .A_BIST_EN),
    .bist_men (dut.\u_ctx7.u_macro .A_BIST_MEN),
    .bist_wen (dut.\u_ctx7.u_macro .A_BIST_WEN),
    .bist_ren (dut.\u_ctx7.u_macro .A_BIST_REN)
  );

  bist_port_count count_schedule (
    .clk      (dut.\u_schedule.u_macro .A_BIST_CLK),
    .bist_en  (dut.\u_schedule.u_macro .A_BIST_EN),
    .bist_men (dut.\u_schedule.u_macro .A_BIST_MEN),
    .bist_wen (dut.\u_schedule.u_macro .A_BIST_WEN),
    .bist_ren (dut.\u_schedule.u_macro .A_BIST_REN)
  );

  string macro_names [11] = '{"u_pfb_hist_x", "u_pfb_hist_y", "u_ctx0", "u_ctx1", "u_ctx2", "u_ctx3",
                              "u_ctx4", "u_ctx5", "u_ctx6", "u_ctx7", "u_schedule"};
  int writes [11];
  int reads [11];

  int failures = 0;
  int sample_cycles = 0;

  always @(posedge clk_sample) sample_cycles++;

  task automatic fail(input string reason);
    failures++;
    $display("BIST SIM FAIL: %s", reason);
  endtask

  // One AHB-Lite transfer, address phase then data phase
  // Inputs change 1 ns after the fabric edge, and the response is taken at
  // the edge where HREADYOUT is high.
  task automatic ahb_access(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                            output logic resp, output logic [31:0] rdata);
    int waits;
    @(posedge clk_fabric);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 1000);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 1000);
    if (waits >= 1000) fail($sformatf("no response to the access at 0x%03h", address));
    resp = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic resp;
    logic [31:0] rdata;
    ahb_access(address, 1'b1, value, resp, rdata);
    if (resp !== 1'b0) fail($sformatf("%s: write of 0x%08h to 0x%03h not OKAY", what, value, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, input string what);
    logic resp;
    ahb_access(address, 1'b0, 32'h0, resp, value);
    if (resp !== 1'b0) fail($sformatf("%s: read of 0x%03h not OKAY", what, address));
  endtask

  // Start, march, result
  logic [10:0] expect_result = 11'h000;
  realtime start_time;
  realtime done_time = 0.0;
  int start_cycle;
  int done_cycle = -1;

  always @(posedge ahb_irq) begin
    if (done_cycle < 0) begin
      done_cycle = sample_cycles;
      done_time = $realtime;
    end
  end

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    int polls;

    void'($value$plusargs("expect_result=%h", expect_result));

    // Resets, the fabric one released just after its edge
    #200;
    rst_sample_n = 1'b1;
    @(posedge clk_fabric);
    #1;
    rst_fabric_n = 1'b1;
    repeat (10) @(posedge clk_fabric);

    read_register(REG_ID, value, "ID");
    if (value !== 32'h5A43_0001) fail($sformatf("ID reads 0x%08h", value));
    read_register(REG_STATUS, status, "STATUS after reset");
    if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_DONE] !== 1'b0 || status[STATUS_BIST_FAIL] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after reset", status));
    read_register(REG_BIST_RESULT, value, "BIST_RESULT after reset");
    if (value !== 32'h0) fail($sformatf("BIST_RESULT 0x%08h after reset", value));
    write_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE");

    // START_BIST with RUN clear
    write_register(REG_COMMAND, 32'h1, "START_BIST");
    start_time = $realtime;
    start_cycle = sample_cycles;
    $display("START_BIST accepted at %0.1f ns", start_time);
    read_register(REG_STATUS, status, "STATUS after the start");
    if (status[STATUS_BIST_BUSY] !== 1'b1) fail($sformatf("STATUS 0x%08h right after the start, not busy", status));

    // Poll for BIST_DONE
    polls = 0;
    do begin
      repeat (20) @(posedge clk_fabric);
      read_register(REG_STATUS, status, "STATUS while the march runs");
      polls++;
    end while (status[STATUS_BIST_DONE] !== 1'b1 && polls < 400);
    if (status[STATUS_BIST_DONE] !== 1'b1) fail($sformatf("BIST_DONE not set after %0d polls", polls));
    $display("BIST_DONE seen at %0.1f ns after %0d polls", $realtime, polls);
    if (done_cycle < 0) fail("ahb_irq never rose");
    else $display("ahb_irq rose %0d sample cycles after START_BIST (%0.1f ns)", done_cycle - start_cycle,
                  done_time - start_time);

    read_register(REG_STATUS, status, "STATUS after the march");
    read_register(REG_BIST_RESULT, value, "BIST_RESULT");
    $display("STATUS 0x%08h", status);
    $display("BIST_RESULT 0x%03h expected 0x%03h", value[10:0], expect_result);
    if (value !== {21'h0, expect_result}) fail($sformatf("BIST_RESULT 0x%08h, expected 0x%03h", value, expect_result));
    if (status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_BIST_FAIL] !== (expect_result != 0) ||
        status[STATUS_SCHEDULE_EMPTY] !== 1'b1)
      fail($sformatf("STATUS 0x%08h after the march", status));

    // Every macro saw the whole march at its BIST pins
    writes = '{count_pfb_hist_x.writes, count_pfb_hist_y.writes, count_ctx0.writes, count_ctx1.writes,
               count_ctx2.writes, count_ctx3.writes, count_ctx4.writes, count_ctx5.writes,
               count_ctx6.writes, count_ctx7.writes, count_schedule.writes};
    reads = '{count_pfb_hist_x.reads, count_pfb_hist_y.reads, count_ctx0.reads, count_ctx1.reads,
              count_ctx2.reads, count_ctx3.reads, count_ctx4.reads, count_ctx5.reads,
              count_ctx6.reads, count_ctx7.reads, count_schedule.reads};
    for (int m = 0; m < 11; m++) begin
      int want_writes;
      int want_reads;
      want_writes = m < 2 ? SMALL_WRITES : LARGE_WRITES;
      want_reads = m < 2 ? SMALL_READS : LARGE_READS;
      $display("macro %-12s bit %2d: %4d BIST writes, %4d reads, result %0d", macro_names[m], m, writes[m], reads[m],
               value[m]);
      if (writes[m] != want_writes || reads[m] != want_reads)
        fail($sformatf("%s saw %0d writes and %0d reads, expected %0d and %0d", macro_names[m], writes[m], reads[m],
                       want_writes, want_reads));
    end

    if (failures == 0) $display("BIST SIM PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #300000;
    fail("watchdog at 300 us");
    $finish;
  end

endmodule
