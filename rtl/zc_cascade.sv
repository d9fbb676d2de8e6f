// Zoom cascade: NCO mixer, two halfband cascades and the context store.
// A pair is mixed and decimated within 16 cycles of its arrival, and at the
// end of a slot the context sequence saves the outgoing state and restores
// the incoming one within the following 11 cycles.
module zc_cascade #(
  parameter int HB_TAPS = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             clear_contexts,

  input  logic             load_valid,
  input  logic [5:0]       load_context,
  input  logic [31:0]      load_frame,

  input  logic             save_request,

  input  logic             pair_valid,
  input  logic [15:0]      pair_x_re,
  input  logic [15:0]      pair_x_im,
  input  logic [15:0]      pair_y_re,
  input  logic [15:0]      pair_y_im,
  input  logic [31:0]      pair_frame,
  input  logic             frame_active,
  input  logic [5:0]       frame_context,
  input  logic [31:0]      frame_fw,
  input  logic             frame_last,
  input  logic             swap_in_valid,
  input  logic [5:0]       swap_in_context,

  output logic             idle,
  output logic             context_loaded,
  output logic             result_valid,
  output logic [63:0]      result_data,
  output logic [5:0]       result_context,

  output logic [7:0]       ctx_read,
  output logic [7:0]       ctx_write,
  output logic [7:0][7:0]  ctx_addr,
  output logic [7:0][63:0] ctx_wdata,
  input  logic [7:0][63:0] ctx_rdata
);

  localparam int WORDS = 3 * (HB_TAPS - 1) / 2;

  logic             mix_start;
  logic [2:0]       decimation;
  logic [31:0]      next_frame;
  logic             swap_start;
  logic             save_enable;
  logic             restore_enable;
  logic [5:0]       save_context;
  logic [5:0]       restore_context;
  logic             swap_busy;
  logic             table_busy;

  logic             resume_valid;
  logic [31:0]      resume_phase;
  logic [31:0]      resume_fw;
  logic [2:0]       resume_decimation;
  logic [31:0]      phase;
  logic [31:0]      fw;

  logic             mix_x_start;
  logic             mix_y_start;
  logic [15:0]      mix_value;

  logic [3:0]       swap_shift;
  logic [3:0][63:0] load_x;
  logic [3:0][63:0] load_y;
  logic [WORDS-1:0][63:0] x_state;
  logic [WORDS-1:0][63:0] y_state;

  logic             x_valid;
  logic             y_valid;
  logic [15:0]      x_i;
  logic [15:0]      x_q;
  logic [15:0]      y_i;
  logic [15:0]      y_q;

  zc_cascade_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .load_valid        (load_valid),
    .load_context      (load_context),
    .load_frame        (load_frame),
    .save_request      (save_request),
    .pair_valid        (pair_valid),
    .pair_frame        (pair_frame),
    .frame_active      (frame_active),
    .frame_context     (frame_context),
    .frame_last        (frame_last),
    .swap_in_valid     (swap_in_valid),
    .swap_in_context   (swap_in_context),
    .mix_start         (mix_start),
    .decimation        (decimation),
    .next_frame        (next_frame),
    .swap_start        (swap_start),
    .save_enable       (save_enable),
    .restore_enable    (restore_enable),
    .save_context      (save_context),
    .restore_context   (restore_context),
    .swap_busy         (swap_busy),
    .table_busy        (table_busy),
    .resume_valid      (resume_valid),
    .resume_decimation (resume_decimation),
    .stage_result      (y_valid),
    .result_valid      (result_valid),
    .result_context    (result_context),
    .idle              (idle),
    .context_loaded    (context_loaded)
  );

  zc_nco_mixer u_nco_mixer (
    .clk          (clk),
    .rst_n        (rst_n),
    .mix_start    (mix_start),
    .pair_x_re    (pair_x_re),
    .pair_x_im    (pair_x_im),
    .pair_y_re    (pair_y_re),
    .pair_y_im    (pair_y_im),
    .frame_fw     (frame_fw),
    .resume_valid (resume_valid),
    .resume_phase (resume_phase),
    .resume_fw    (resume_fw),
    .phase        (phase),
    .fw           (fw),
    .table_busy   (table_busy),
    .mix_x_start  (mix_x_start),
    .mix_y_start  (mix_y_start),
    .mix_value    (mix_value)
  );

  zc_halfband #(.HB_TAPS(HB_TAPS)) u_halfband_x (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_start    (mix_x_start),
    .in_value    (mix_value),
    .decimation  (decimation),
    .out_valid   (x_valid),
    .out_i       (x_i),
    .out_q       (x_q),
    .swap_shift  (swap_shift),
    .swap_words  (load_x),
    .state_words (x_state)
  );

  zc_halfband #(.HB_TAPS(HB_TAPS)) u_halfband_y (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_start    (mix_y_start),
    .in_value    (mix_value),
    .decimation  (decimation),
    .out_valid   (y_valid),
    .out_i       (y_i),
    .out_q       (y_q),
    .swap_shift  (swap_shift),
    .swap_words  (load_y),
    .state_words (y_state)
  );

  assign result_data = {y_q, y_i, x_q, x_i};

  zc_context_swap #(.HB_TAPS(HB_TAPS)) u_context_swap (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_contexts    (clear_contexts),
    .start             (swap_start),
    .save_enable       (save_enable),
    .restore_enable    (restore_enable),
    .save_context      (save_context),
    .restore_context   (restore_context),
    .frame             (next_frame),
    .busy              (swap_busy),
    .x_state           (x_state),
    .y_state           (y_state),
    .phase             (phase),
    .fw                (fw),
    .decimation        (decimation),
    .swap_shift        (swap_shift),
    .load_x            (load_x),
    .load_y            (load_y),
    .resume_valid      (resume_valid),
    .resume_phase      (resume_phase),
    .resume_fw         (resume_fw),
    .resume_decimation (resume_decimation),
    .ctx_read          (ctx_read),
    .ctx_write         (ctx_write),
    .ctx_addr          (ctx_addr),
    .ctx_wdata         (ctx_wdata),
    .ctx_rdata         (ctx_rdata)
  );

  // Both polarizations finish together, X two cycles ahead
  logic [1:0] x_valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid_delay <= '0;
    end else begin
      x_valid_delay <= {x_valid_delay[0], x_valid};
      assert (x_valid_delay[1] == y_valid)
        else $error("X and Y cascade results out of step");
    end
  end

endmodule
