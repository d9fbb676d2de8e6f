// Fabric half of the register crossing: a four-phase request with held data.
// A start raises the request with the access held in registers that have no
// reset, so a fabric reset after the sample side has seen the request still
// leaves it the address and data. The acknowledge comes back through a
// two-flop synchronizer, and its rise delivers the response. The fabric reset
// clears this half directly. The sample reset arrives already synchronized to
// our clock and drops the request at a clock edge, so that the response and
// the slave's state always change together.
module zc_crossing_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_rst_n,
  input  logic        test_enable,

  input  logic        start,
  input  logic [9:0]  start_address,
  input  logic        start_write,
  input  logic        start_run,
  input  logic [63:0] start_data,
  output logic        idle,
  output logic        response,

  output logic        request,
  output logic [9:0]  held_address,
  output logic        held_write,
  output logic        held_run,
  output logic [63:0] held_data,
  input  logic        acknowledge
);

  logic acknowledge_sync;
  logic launch;
  logic held_clk;

  zc_sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign idle = ~request & ~acknowledge_sync;
  assign response = request & acknowledge_sync;
  assign launch = start & idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (!sample_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Held access
  zc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= start_address;
    held_write <= start_write;
    held_run <= start_run;
    held_data <= start_data;
  end

endmodule
