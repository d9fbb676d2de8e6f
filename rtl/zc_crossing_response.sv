// Sample half of the register crossing: acts once on each request and
// acknowledges it with the response held.
// Every register here is cleared by the sample reset alone. The fabric
// reset reaches this half only as the request falling: the access that was
// accepted is still finished, but a requester that has let go gets no
// acknowledge. After our own reset the request synchronizer reads high, so a
// request that is still up from before the reset is never acted on; we wait
// until we have seen it low.
module zc_crossing_response (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        request,
  input  logic [9:0]  held_address,
  input  logic        held_write,
  input  logic        held_run,
  input  logic [63:0] held_data,
  output logic        acknowledge,

  output logic        access_valid,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic        access_run,
  output logic [63:0] access_data,
  input  logic        access_done
);

  logic request_sync;
  logic armed;
  logic busy;
  logic wanted;
  logic accept;
  logic access_clk;

  zc_sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign accept = request_sync & armed & ~busy & ~acknowledge;

  // Handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      wanted <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end

      if (accept) begin
        wanted <= 1'b1;
      end else if (access_done || !request_sync) begin
        wanted <= 1'b0;
      end

      if (access_done && wanted && request_sync) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Access in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Copy of the held access
  zc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= held_address;
    access_write <= held_write;
    access_run <= held_run;
    access_data <= held_data;
  end

endmodule
