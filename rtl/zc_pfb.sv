// Polyphase filter with one 4-tap filter shared by the 16 branches and both
// polarizations. Each sample reads its branch's three past samples from its
// polarization's history SRAM and writes the shifted word back in the first
// later cycle with no read of that SRAM. A count of frames since the restart
// zeroes every tap older than itself. The pipeline has a fixed latency of ten
// cycles, and a valid flag travels with each sample.
module zc_pfb
  import zc_coef_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,

  input  logic        smp_valid,
  input  logic [4:0]  smp_pos,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,

  output logic        hist_x_read,
  output logic        hist_x_write,
  output logic [5:0]  hist_x_addr,
  output logic [63:0] hist_x_wdata,
  input  logic [63:0] hist_x_rdata,

  output logic        hist_y_read,
  output logic        hist_y_write,
  output logic [5:0]  hist_y_addr,
  output logic [63:0] hist_y_wdata,
  input  logic [63:0] hist_y_rdata,

  output logic        pfb_valid,
  output logic [4:0]  pfb_pos,
  output logic [17:0] pfb_i,
  output logic [17:0] pfb_q
);

  logic              in_valid;
  logic [1:0]        age;
  logic              data_enable;
  logic              data_clk;

  logic [2:0]        wait_valid;
  logic [4:0]        wait_pos [3];
  logic [19:0]       wait_sample [3];
  logic [1:0]        wait_age [3];

  logic              fetch_valid;
  logic              fetch_pol;
  logic [63:0]       history;
  logic [19:0]       past [3];
  logic [63:0]       fetch_word;

  logic              tap_valid;
  logic [4:0]        tap_pos;
  logic              tap_written;
  logic [19:0]       tap_sample [4];
  logic signed [17:0] tap_coef [4];
  logic [63:0]       tap_word;

  logic              x_early;
  logic              y_early;
  logic              x_late;
  logic              y_late;

  logic signed [9:0]  tap_i [4];
  logic signed [9:0]  tap_q [4];
  logic [5:0]         mac_valid;
  logic [4:0]         mac_pos [6];

  assign in_valid = smp_valid & ~restart;

  // History age
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= 2'd0;
    end else if (restart) begin
      age <= 2'd0;
    end else if (in_valid && smp_pos == 5'd31 && age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  // Data registers run only while a sample is in flight
  assign data_enable = in_valid | (|wait_valid) | tap_valid | (|mac_valid[4:0]);

  zc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 3'd0;
      tap_valid <= 1'b0;
      mac_valid <= 6'd0;
    end else if (restart) begin
      wait_valid <= 3'd0;
      tap_valid <= 1'b0;
      mac_valid <= 6'd0;
    end else begin
      wait_valid <= {wait_valid[1:0], in_valid};
      tap_valid <= wait_valid[2];
      mac_valid <= {mac_valid[4:0], tap_valid};
    end
  end

  // History read
  assign hist_x_read = in_valid & ~smp_pos[0];
  assign hist_y_read = in_valid & smp_pos[0];

  // Wait for the read data
  always_ff @(posedge data_clk) begin
    wait_pos[0] <= smp_pos;
    wait_sample[0] <= {smp_q, smp_i};
    wait_age[0] <= age;
    for (int k = 1; k < 3; k++) begin
      wait_pos[k] <= wait_pos[k-1];
      wait_sample[k] <= wait_sample[k-1];
      wait_age[k] <= wait_age[k-1];
    end
  end

  // Past taps older than the age read as zero
  assign fetch_valid = wait_valid[2];
  assign fetch_pol = wait_pos[2][0];
  assign history = fetch_pol ? hist_y_rdata : hist_x_rdata;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      past[k] = (wait_age[2] > 2'(k)) ? history[20*k +: 20] : 20'd0;
    end
  end

  assign fetch_word = {4'd0, past[1], past[0], wait_sample[2]};

  always_ff @(posedge data_clk) begin
    tap_pos <= wait_pos[2];
    tap_written <= x_early | y_early;
    tap_sample[0] <= wait_sample[2];
    for (int k = 1; k < 4; k++) begin
      tap_sample[k] <= past[k-1];
    end
    for (int k = 0; k < 4; k++) begin
      tap_coef[k] <= 18'(pfb_coef(16 * k + 15 - int'(wait_pos[2][4:1])));
    end
  end

  assign tap_word = {4'd0, tap_sample[2], tap_sample[1], tap_sample[0]};

  // History write-back
  // The word is written as soon as the data is back, or one cycle later when
  // a read of the same SRAM takes that cycle. Samples of one polarization are
  // never in consecutive cycles, so the later cycle is always free.
  assign x_early = fetch_valid & ~fetch_pol & ~hist_x_read;
  assign y_early = fetch_valid & fetch_pol & ~hist_y_read;
  assign x_late = tap_valid & ~tap_pos[0] & ~tap_written;
  assign y_late = tap_valid & tap_pos[0] & ~tap_written;

  assign hist_x_write = x_early | x_late;
  assign hist_y_write = y_early | y_late;
  assign hist_x_wdata = x_late ? tap_word : fetch_word;
  assign hist_y_wdata = y_late ? tap_word : fetch_word;

  always_comb begin
    if (hist_x_read) begin
      hist_x_addr = {2'd0, smp_pos[4:1]};
    end else if (x_late) begin
      hist_x_addr = {2'd0, tap_pos[4:1]};
    end else begin
      hist_x_addr = {2'd0, wait_pos[2][4:1]};
    end
  end

  always_comb begin
    if (hist_y_read) begin
      hist_y_addr = {2'd0, smp_pos[4:1]};
    end else if (y_late) begin
      hist_y_addr = {2'd0, tap_pos[4:1]};
    end else begin
      hist_y_addr = {2'd0, wait_pos[2][4:1]};
    end
  end

  always_ff @(posedge clk) begin
    assert (!(hist_x_read && hist_x_write) && !(hist_y_read && hist_y_write))
      else $error("history read and write in one cycle");
    assert (!(x_early && x_late) && !(y_early && y_late))
      else $error("two history writes in one cycle");
  end

  // Multiply and accumulate
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap_i[k] = tap_sample[k][9:0];
      tap_q[k] = tap_sample[k][19:10];
    end
  end

  zc_pfb_mac u_mac_i (
    .clk    (data_clk),
    .coef   (tap_coef),
    .tap    (tap_i),
    .result (pfb_i)
  );

  zc_pfb_mac u_mac_q (
    .clk    (data_clk),
    .coef   (tap_coef),
    .tap    (tap_q),
    .result (pfb_q)
  );

  always_ff @(posedge data_clk) begin
    mac_pos[0] <= tap_pos;
    for (int k = 1; k < 6; k++) begin
      mac_pos[k] <= mac_pos[k-1];
    end
  end

  assign pfb_valid = mac_valid[5];
  assign pfb_pos = mac_pos[5];

endmodule
