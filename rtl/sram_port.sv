// Launch and capture registers between a unit and one SRAM macro.
// A request driven in cycle t reaches the macro pins from a launch register
// in cycle t+1, and its read data is in the capture register from cycle t+3.
module sram_port #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 req_read,
  input  logic                 req_write,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [63:0]          req_wdata,
  output logic [63:0]          rdata,

  input  logic                 func_block,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_ren,

  output logic                 macro_men,
  output logic                 macro_wen,
  output logic                 macro_ren,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [63:0]          macro_wdata,
  input  logic [63:0]          macro_rdata
);

  logic capture_enable;
  logic capture_clk;

  // Launch registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
    end else begin
      macro_men <= (req_read | req_write) & ~func_block;
      macro_wen <= req_write & ~func_block;
      macro_ren <= req_read & ~req_write & ~func_block;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= req_addr;
    macro_wdata <= req_wdata;
  end

  // Capture registers, clocked only after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= macro_ren | (bist_en & bist_men & bist_ren);
    end
  end

  zc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_rdata;
  end

  // The macro allows no access in the cycle before and the cycle after
  // A_BIST_EN changes.
  logic bist_en_seen;
  logic access_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_seen <= 1'b0;
      access_seen <= 1'b0;
    end else begin
      bist_en_seen <= bist_en;
      access_seen <= macro_men | bist_men;
      assert (bist_en == bist_en_seen || !(macro_men || bist_men || access_seen))
        else $error("SRAM access next to an A_BIST_EN edge");
    end
  end

endmodule
