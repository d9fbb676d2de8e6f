`timescale 1ns/1ps
// Scan shift bench for a gate netlist of zoom_channelizer
module scan_shift_tb;

  localparam int DEPTH = 65536;

  logic        clk_sample = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         out_valid;
  wire  [63:0] out_data;
  wire  [5:0]  out_context;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;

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
    .out_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_enable   (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clocks
  // By default the two clocks run at different rates, so a bit that moves on
  // the wrong clock shows up as a wrong length.
  realtime sample_period_ns = 40.0;
  realtime fabric_period_ns = 52.0;

  initial begin
    void'($value$plusargs("sample_period_ns=%f", sample_period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
  end

  always #(sample_period_ns / 2.0) clk_sample = ~clk_sample;
  always #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;

  logic [6:0] sample_pattern [DEPTH];
  logic [0:0] fabric_pattern [DEPTH];
  int sample_edges;
  int fabric_edges;
  string sample_file;
  string fabric_file;
  logic released = 1'b0;
  logic sample_done = 1'b0;
  logic fabric_done = 1'b0;

  // Back-annotation
  // The script checks that the annotated delays took effect: scan_out must
  // change some time after the rising clock edge, not in the same step.
  string sdf_file;
  realtime sample_rise = 0.0;
  realtime fabric_rise = 0.0;
  realtime sample_delay = 0.0;
  realtime fabric_delay = 0.0;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
  end

  always @(posedge clk_sample) sample_rise = $realtime;
  always @(posedge clk_fabric) fabric_rise = $realtime;

  always @(scan_out[6:0]) begin
    if (released && $realtime - sample_rise > sample_delay) begin
      sample_delay = $realtime - sample_rise;
    end
  end

  always @(scan_out[7]) begin
    if (released && $realtime - fabric_rise > fabric_delay) begin
      fabric_delay = $realtime - fabric_rise;
    end
  end

  initial begin
    if (!$value$plusargs("sample_edges=%d", sample_edges) || !$value$plusargs("fabric_edges=%d", fabric_edges)) begin
      $display("SCAN SHIFT ERROR missing edge counts");
      $finish;
    end
    if (sample_edges > DEPTH || fabric_edges > DEPTH) begin
      $display("SCAN SHIFT ERROR more edges than the pattern depth");
      $finish;
    end
    if (sample_edges > 0) begin
      void'($value$plusargs("sample_pattern=%s", sample_file));
      $readmemb(sample_file, sample_pattern, 0, sample_edges - 1);
    end
    if (fabric_edges > 0) begin
      void'($value$plusargs("fabric_pattern=%s", fabric_file));
      $readmemb(fabric_file, fabric_pattern, 0, fabric_edges - 1);
    end

    // In scan mode both resets reach the flops straight from the ports
    #150;
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    released = 1'b1;
  end

  initial begin
    wait (released);
    for (int edge_index = 0; edge_index < sample_edges; edge_index++) begin
      @(negedge clk_sample);
      $display("sample %0d %b", edge_index, scan_out[6:0]);
      scan_in[6:0] = sample_pattern[edge_index];
    end
    sample_done = 1'b1;
  end

  initial begin
    wait (released);
    for (int edge_index = 0; edge_index < fabric_edges; edge_index++) begin
      @(negedge clk_fabric);
      $display("fabric %0d %b", edge_index, scan_out[7]);
      scan_in[7] = fabric_pattern[edge_index][0];
    end
    fabric_done = 1'b1;
  end

  initial begin
    wait (sample_done && fabric_done);
    $display("SCAN OUT DELAY sample %0.3f fabric %0.3f", sample_delay, fabric_delay);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
