// Output FIFO of four results in front of the valid/ready stream.
// Entry 0 is the output register itself, and a transfer moves every entry
// down by one, so the stream ports come straight from flip-flops and stay
// still while the spectrometer stalls. A result that finds all four entries
// taken, with no transfer in the same cycle, is dropped and reported. The
// FIFO also reports how many results it holds and the highest such count
// since the last clear.
module zc_output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic [5:0]  result_context,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [5:0]  out_context,
  input  logic        out_ready,

  output logic        overflow,

  input  logic        clear_peak,
  output logic [2:0]  level,
  output logic [2:0]  peak
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_next;
  logic [69:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_push;
  logic [DEPTH-1:0] entry_clk;
  logic             pop;
  logic             push;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] peak_occupied;

  // A result that finds no free entry after the shift is simply not stored
  assign pop = occupied[0] & out_ready;
  assign push = result_valid;
  assign overflow = result_valid & occupied[DEPTH-1] & ~pop;

  // Occupancy, kept as a thermometer code
  assign shifted = pop ? {1'b0, occupied[DEPTH-1:1]} : occupied;
  assign occupied_next = push ? {shifted[DEPTH-2:0], 1'b1} : shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_next;
    end
  end

  // Level and peak
  // The peak is kept as a thermometer code too, so the highest level is the
  // OR of every level since the clear. A clear takes the level of its own
  // cycle's update as the first level after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_occupied <= '0;
    end else if (clear_peak) begin
      peak_occupied <= occupied_next;
    end else begin
      peak_occupied <= peak_occupied | occupied_next;
    end
  end

  assign level = {occupied[3], occupied[1] & ~occupied[3], (occupied[0] & ~occupied[1]) | (occupied[2] & ~occupied[3])};
  assign peak = {peak_occupied[3], peak_occupied[1] & ~peak_occupied[3], (peak_occupied[0] & ~peak_occupied[1]) | (peak_occupied[2] & ~peak_occupied[3])};

  // Entries
  // The new result goes to the first entry that is free after the shift.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    if (k == 0) begin : g_first
      assign entry_push[k] = push & ~shifted[0];
    end else begin : g_rest
      assign entry_push[k] = push & shifted[k-1] & ~shifted[k];
    end

    if (k == DEPTH - 1) begin : g_last
      assign entry_load[k] = entry_push[k];
    end else begin : g_inner
      assign entry_load[k] = entry_push[k] | (pop & occupied[k+1]);
    end

    zc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[k])
    );

    logic [63:0] data_value;
    logic [5:0]  context_value;
    logic [69:0] load_value;

    if (k == DEPTH - 1) begin : g_last_data
      assign load_value = {result_context, result_data};
    end else begin : g_inner_data
      assign load_value = entry_push[k] ? {result_context, result_data} : entry[k+1];
    end

    always_ff @(posedge entry_clk[k]) begin
      data_value <= load_value[63:0];
    end

    // The context leaves on a port, so it is known from reset on
    always_ff @(posedge entry_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        context_value <= 6'd0;
      end else begin
        context_value <= load_value[69:64];
      end
    end

    assign entry[k] = {context_value, data_value};
  end

  assign out_valid = occupied[0];
  assign out_context = entry[0][69:64];
  assign out_data = entry[0][63:0];

endmodule
