// Three decimate-by-2 halfband stages of one polarization on one datapath.
// A frame's input arrives as I then Q, and each stage that receives a sample
// runs its I and Q through the pre-adders, one constant multiplier per outer
// coefficient and the output adder, three cycles apart from the stage before.
// A stage with its decimation phase bit at 1 passes its result on, and every
// stage that received a sample shifts it into its delay line after the Q pass.
// During a context swap the delay-line words of each SRAM bank move one place
// towards the bank's write port on each swap shift, and read data enters at
// the far end, so neither side of the swap needs a word multiplexer.
module zc_halfband #(
  parameter int HB_TAPS = 11
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  input  logic                              in_start,
  input  logic [15:0]                       in_value,
  input  logic [2:0]                        decimation,

  output logic                              out_valid,
  output logic [15:0]                       out_i,
  output logic [15:0]                       out_q,

  input  logic [3:0]                        swap_shift,
  input  logic [3:0][63:0]                  swap_words,
  output logic [3*(HB_TAPS-1)/2-1:0][63:0]  state_words
);

  import zc_coef_pkg::*;

  localparam int LINE = HB_TAPS - 1;
  localparam int CENTRE = (HB_TAPS - 1) / 2;
  localparam int PAIRS = (HB_TAPS + 1) / 4;
  localparam int STAGE_WORDS = LINE / 2;
  localparam int WORDS = 3 * STAGE_WORDS;

  function automatic logic signed [17:0] outer_coefficient(int index);
    if (HB_TAPS == 11) begin
      return 18'(hb11_coef(index));
    end
    return 18'(hb7_coef(index));
  endfunction

  // Digit of the canonical signed-digit form of a constant, -1, 0 or 1
  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int p = 0; p <= position; p++) begin
      if (rest % 2 == 0) begin
        digit = 0;
      end else begin
        digit = 2 - (((rest % 4) + 4) % 4);
      end
      rest = (rest - digit) / 2;
    end
    return digit;
  endfunction

  function automatic logic [15:0] saturate(logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Only 7 and 11 taps have coefficients. Any other length is stopped here
  // at elaboration by an instance of a module that does not exist.
  if (HB_TAPS != 7 && HB_TAPS != 11) begin : g_unsupported_length
    zc_halfband_length_must_be_7_or_11 u_stop ();
  end

  logic [9:1]         timing;
  logic [2:1]         stage_select;
  logic [2:0]         operand_stage;
  logic               operand_q;
  logic [2:0]         shift_stage;
  logic               presum_load;
  logic               product_load;
  logic               sum_load;

  logic signed [15:0] operand_input;
  logic [15:0]        held_i;
  logic signed [15:0] tap [HB_TAPS];
  logic signed [16:0] pre_sum [PAIRS];
  logic signed [16:0] centre_plus;
  logic signed [34:0] product [PAIRS];
  logic signed [36:0] stage_sum;
  logic [15:0]        stage_value;
  logic [15:0]        stage_out;

  logic [WORDS-1:0][63:0] word;

  // Pass timing from the I input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing <= '0;
    end else begin
      timing <= {timing[8:1], in_start};
    end
  end

  // The tap selects are decoded a cycle ahead into registers, because each
  // drives a wide multiplexer in front of the pre-adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_select <= '0;
      operand_q <= 1'b0;
    end else begin
      stage_select[1] <= timing[2] | timing[3];
      stage_select[2] <= timing[5] | timing[6];
      operand_q <= in_start | timing[3] | timing[6];
    end
  end

  assign operand_stage = {stage_select, in_start | timing[1]};

  assign shift_stage[0] = timing[1];
  assign shift_stage[1] = timing[4] & decimation[0];
  assign shift_stage[2] = timing[7] & decimation[0] & decimation[1];

  assign presum_load = (operand_stage[0] & decimation[0])
                     | (operand_stage[1] & decimation[0] & decimation[1])
                     | (operand_stage[2] & (&decimation));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_load <= 1'b0;
      sum_load <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      assert (!((|swap_shift) && (|shift_stage)))
        else $error("context swap during a delay-line shift");
      product_load <= presum_load;
      sum_load <= product_load;
      out_valid <= timing[9] & (&decimation);
    end
  end

  // Operand selection
  assign operand_input = operand_stage[0] ? in_value : stage_out;
  assign tap[0] = operand_input;

  for (genvar j = 1; j <= LINE; j++) begin : g_tap
    localparam int WORD = (j - 1) / 2;
    localparam int HALF = ((j - 1) % 2) * 32;
    logic [31:0] selected;

    always_comb begin
      if (operand_stage[1]) begin
        selected = word[STAGE_WORDS + WORD][HALF +: 32];
      end else if (operand_stage[2]) begin
        selected = word[2 * STAGE_WORDS + WORD][HALF +: 32];
      end else begin
        selected = word[WORD][HALF +: 32];
      end
    end

    assign tap[j] = operand_q ? selected[31:16] : selected[15:0];
  end

  always_ff @(posedge clk) begin
    if (in_start || timing[3] || timing[6]) begin
      held_i <= operand_input;
    end
  end

  // Pre-adders, with the rounding constant folded into the centre tap
  always_ff @(posedge clk) begin
    if (presum_load) begin
      for (int i = 0; i < PAIRS; i++) begin
        pre_sum[i] <= tap[CENTRE - 2 * i - 1] + tap[CENTRE + 2 * i + 1];
      end
      centre_plus <= tap[CENTRE] + 17'sd1;
    end
  end

  // Constant multipliers, as shifted signed digits of each coefficient
  for (genvar i = 0; i < PAIRS; i++) begin : g_multiplier
    localparam int COEFFICIENT = int'(outer_coefficient(i));
    logic signed [34:0] partial [20];

    assign partial[0] = '0;

    for (genvar p = 0; p < 19; p++) begin : g_digit
      localparam int DIGIT = csd_digit(COEFFICIENT, p);

      if (DIGIT > 0) begin : g_add
        assign partial[p + 1] = partial[p] + (35'(pre_sum[i]) <<< p);
      end else if (DIGIT < 0) begin : g_subtract
        assign partial[p + 1] = partial[p] - (35'(pre_sum[i]) <<< p);
      end else begin : g_zero
        assign partial[p + 1] = partial[p];
      end
    end

    always_ff @(posedge clk) begin
      if (product_load) begin
        product[i] <= partial[19];
      end
    end
  end

  // Output adder
  logic signed [16:0] centre_delayed;

  always_ff @(posedge clk) begin
    if (product_load) begin
      centre_delayed <= centre_plus;
    end
  end

  always_comb begin
    stage_sum = 37'($signed({centre_delayed, 16'h0000}));
    for (int i = 0; i < PAIRS; i++) begin
      stage_sum = stage_sum + 37'(product[i]);
    end
  end

  assign stage_value = saturate(stage_sum[36:17]);

  always_ff @(posedge clk) begin
    if (sum_load) begin
      stage_out <= stage_value;
    end
    if (timing[8] && (&decimation)) begin
      out_i <= stage_value;
    end
    if (timing[9] && (&decimation)) begin
      out_q <= stage_value;
    end
  end

  // Delay lines, one clock gate per word
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    localparam int STAGE = w / STAGE_WORDS;
    localparam int LOCAL = w % STAGE_WORDS;
    localparam int BANK = w % 4;
    logic        word_clk;
    logic [31:0] newer;
    logic [63:0] swapped;
    logic [63:0] value;

    if (LOCAL == 0) begin : g_first
      assign newer = {operand_input, held_i};
    end else begin : g_next
      assign newer = word[w - 1][63:32];
    end

    if (w < 4) begin : g_entry
      assign swapped = swap_words[BANK];
    end else begin : g_chain
      assign swapped = word[w - 4];
    end

    zc_clock_gate u_gate (
      .clk         (clk),
      .enable      (swap_shift[BANK] | shift_stage[STAGE]),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (swap_shift[BANK]) begin
        value <= swapped;
      end else begin
        value <= {value[31:0], newer};
      end
    end

    assign word[w] = value;
  end

  assign state_words = word;

endmodule
