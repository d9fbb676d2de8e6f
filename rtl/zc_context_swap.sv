// Context store interface of the cascade.
// A sequence saves the outgoing context, restores the incoming one, or both.
// Each of the eight SRAMs writes address offset k and then reads it, for k
// from 3 down to 0, so the phase word arrives first and its resume
// multiplication overlaps the remaining reads. The delay-line words of a bank
// form a chain that the swap shifts on even steps: the word at its head is
// written, and read data from the capture register enters at its tail, masked
// to zero for a context that has not been saved since the last clear.
module zc_context_swap #(
  parameter int HB_TAPS = 11
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              clear_contexts,
  input  logic                              start,
  input  logic                              save_enable,
  input  logic                              restore_enable,
  input  logic [5:0]                        save_context,
  input  logic [5:0]                        restore_context,
  input  logic [31:0]                       frame,
  output logic                              busy,

  input  logic [3*(HB_TAPS-1)/2-1:0][63:0]  x_state,
  input  logic [3*(HB_TAPS-1)/2-1:0][63:0]  y_state,
  input  logic [31:0]                       phase,
  input  logic [31:0]                       fw,
  input  logic [2:0]                        decimation,

  output logic [3:0]                        swap_shift,
  output logic [3:0][63:0]                  load_x,
  output logic [3:0][63:0]                  load_y,
  output logic                              resume_valid,
  output logic [31:0]                       resume_phase,
  output logic [31:0]                       resume_fw,
  output logic [2:0]                        resume_decimation,

  output logic [7:0]                        ctx_read,
  output logic [7:0]                        ctx_write,
  output logic [7:0][7:0]                   ctx_addr,
  output logic [7:0][63:0]                  ctx_wdata,
  input  logic [7:0][63:0]                  ctx_rdata
);

  localparam int WORDS = 3 * (HB_TAPS - 1) / 2;

  logic [63:0] context_valid;
  logic [3:0]  step;
  logic        save_active;
  logic        restore_active;
  logic [5:0]  save_target;
  logic [5:0]  restore_target;
  logic        restore_valid;
  logic        write_cycle;
  logic        read_cycle;
  logic [1:0]  offset;

  logic [31:0] stamp_saved;
  logic [31:0] phase_saved;

  // Sequence, write and read requests on steps 0 to 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      save_active <= 1'b0;
      restore_active <= 1'b0;
    end else begin
      assert (!(start && busy))
        else $error("context sequence started while one runs");
      assert (!(clear_contexts && busy))
        else $error("contexts cleared during a sequence");
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        save_active <= save_enable;
        restore_active <= restore_enable;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == (restore_active ? 4'd10 : 4'd6)) begin
          busy <= 1'b0;
          save_active <= 1'b0;
          restore_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      save_target <= save_context;
      restore_target <= restore_context;
    end
  end

  assign offset = 2'd3 - step[2:1];
  assign write_cycle = save_active && !step[0] && step <= 4'd6;
  assign read_cycle = restore_active && step[0] && step <= 4'd7;

  assign ctx_write = {8{write_cycle}};
  assign ctx_read = {8{read_cycle}};

  for (genvar b = 0; b < 8; b++) begin : g_address
    assign ctx_addr[b] = {write_cycle ? save_target : restore_target, offset};
  end

  // Bank b holds words b, b + 4, b + 8 and b + 12 of each polarization. A
  // bank with LENGTH delay-line words shifts on every even step from
  // 8 - 2 * LENGTH to 10, so its outgoing words reach the head in the order
  // offset 3 to 0, and the read data of offset k, which enters at the tail on
  // step 10 - 2k, has moved up k places after the last shift.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int LENGTH = (WORDS - b + 3) / 4;
    localparam int HEAD = b + 4 * (LENGTH - 1);
    localparam int FIRST_SHIFT = 8 - 2 * LENGTH;

    assign swap_shift[b] = busy && !step[0] && step >= 4'(FIRST_SHIFT) && step <= 4'd10;

    always_comb begin
      if (int'(offset) < LENGTH) begin
        ctx_wdata[b] = x_state[HEAD];
        ctx_wdata[b + 4] = y_state[HEAD];
      end else if (b == 3 && offset == 2'd3) begin
        ctx_wdata[b] = {frame, phase};
        ctx_wdata[b + 4] = {29'b0, decimation, fw};
      end else begin
        ctx_wdata[b] = '0;
        ctx_wdata[b + 4] = '0;
      end
    end
  end

  // Valid flags, set by a save
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else if (clear_contexts) begin
      context_valid <= '0;
    end else if (busy && save_active && step == 4'd0) begin
      context_valid[save_target] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_valid <= 1'b0;
    end else if (busy && step == 4'd1) begin
      restore_valid <= context_valid[restore_target];
    end
  end

  // Read data arrives on steps 4, 6, 8 and 10 for offsets 3 to 0
  for (genvar b = 0; b < 4; b++) begin : g_load
    assign load_x[b] = restore_valid ? ctx_rdata[b] : '0;
    assign load_y[b] = restore_valid ? ctx_rdata[b + 4] : '0;
  end

  always_ff @(posedge clk) begin
    if (restore_active && step == 4'd4) begin
      stamp_saved <= load_x[3][63:32];
      phase_saved <= load_x[3][31:0];
      resume_fw <= load_y[3][31:0];
      resume_decimation <= load_y[3][34:32];
    end
  end

  // Resume phase
  zc_phase_advance u_phase_advance (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (restore_active && step == 4'd5),
    .phase_saved (phase_saved),
    .stamp_saved (stamp_saved),
    .fw_saved    (resume_fw),
    .frame       (frame),
    .done        (resume_valid),
    .phase       (resume_phase)
  );

endmodule
