// Sample-side registers and commands.
// Each access from the crossing is answered with read data and an error
// flag that stay in place until the next access, which makes them the held
// response of the handshake. Schedule accesses go to the sequencer, and
// COMMAND writes are checked as a whole before any bit acts. The module also
// keeps the counters and sticky flags and hands out the restart of a BIST
// run as a context clear.
module zc_sample_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic [9:0]  access_address,
  input  logic        access_write,
  input  logic        access_run,
  input  logic [63:0] access_data,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  input  logic        run,
  input  logic        sequencer_running,
  input  logic        sequencer_idle,
  input  logic        schedule_empty,
  input  logic [8:0]  schedule_count,
  input  logic [31:0] frame_count,

  output logic        host_valid,
  output logic        host_write,
  output logic [7:0]  host_entry,
  output logic [63:0] host_wdata,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [63:0] host_rdata,

  input  logic        overflow_event,
  input  logic        drop_event,
  input  logic [2:0]  fifo_level,
  input  logic [2:0]  fifo_peak,
  output logic        clear_status,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [10:0] bist_result,
  output logic        bist_start,
  input  logic        restart,
  output logic        clear_contexts,

  output logic        sticky_overflow,
  output logic        sticky_drop,
  output logic        sticky_bist_done
);

  localparam logic [8:0] COMMAND_OFFSET = 9'h002;
  localparam logic [8:0] STATUS_OFFSET = 9'h003;
  localparam logic [8:0] BIST_RESULT_OFFSET = 9'h004;
  localparam logic [8:0] OVERFLOW_OFFSET = 9'h005;
  localparam logic [8:0] DROP_OFFSET = 9'h006;
  localparam logic [8:0] SCHEDULE_COUNT_OFFSET = 9'h007;
  localparam logic [8:0] FRAME_COUNT_OFFSET = 9'h009;

  logic        schedule_access;
  logic        upper_word;
  logic [8:0]  offset;
  logic        command_write;
  logic        want_bist;
  logic        want_clear_contexts;
  logic        want_clear_status;
  logic        run_seen;
  logic        command_error;
  logic [15:0] overflow_count;
  logic [15:0] drop_count;
  logic        host_upper;
  logic [31:0] register_value;
  logic [31:0] status_value;

  assign schedule_access = access_address[9];
  assign upper_word = access_address[0];
  assign offset = access_address[8:0];

  // Command checks
  // RUN counts if it was set at the request or is still set on this side.
  assign command_write = access_valid & ~schedule_access & access_write & (offset == COMMAND_OFFSET);
  assign want_bist = access_data[0];
  assign want_clear_contexts = access_data[1];
  assign want_clear_status = access_data[2];
  assign run_seen = access_run | run;
  assign command_error = (want_bist & (run_seen | bist_busy))
                       | (want_clear_contexts & (run_seen | sequencer_running | ~sequencer_idle));
  assign clear_status = command_write & want_clear_status & ~command_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      clear_contexts <= 1'b0;
    end else begin
      bist_start <= command_write & want_bist & ~command_error;
      clear_contexts <= (command_write & want_clear_contexts & ~command_error) | restart;
    end
  end

  // Register values
  assign status_value = {16'd0, fifo_peak, fifo_level, sticky_drop, sticky_overflow, 3'd0, |bist_result,
                         sticky_bist_done, bist_busy, schedule_empty, sequencer_running};

  always_comb begin
    case (offset)
      STATUS_OFFSET: register_value = status_value;
      BIST_RESULT_OFFSET: register_value = {21'd0, bist_result};
      OVERFLOW_OFFSET: register_value = {16'd0, overflow_count};
      DROP_OFFSET: register_value = {16'd0, drop_count};
      SCHEDULE_COUNT_OFFSET: register_value = {23'd0, schedule_count};
      FRAME_COUNT_OFFSET: register_value = frame_count;
      default: register_value = 32'd0;
    endcase
  end

  // Answer
  // Schedule accesses wait for the sequencer, and none is made during BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      host_valid <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (access_valid && !schedule_access) begin
        access_done <= 1'b1;
        access_error <= command_write & command_error;
      end else if (access_valid && bist_busy) begin
        access_done <= 1'b1;
        access_error <= 1'b1;
      end else if (access_valid) begin
        host_valid <= 1'b1;
      end else if (host_done) begin
        host_valid <= 1'b0;
        access_done <= 1'b1;
        access_error <= host_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && !schedule_access) begin
      access_rdata <= register_value;
    end else if (host_done) begin
      access_rdata <= host_upper ? {host_rdata[63], 5'd0, host_rdata[57:32]} : host_rdata[31:0];
    end
    if (access_valid) begin
      host_write <= access_write;
      host_entry <= access_address[8:1];
      host_upper <= upper_word;
      host_wdata <= {access_data[63], 5'd0, access_data[57:0]};
    end
  end

  // Counters and sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= 16'd0;
      drop_count <= 16'd0;
      sticky_overflow <= 1'b0;
      sticky_drop <= 1'b0;
      sticky_bist_done <= 1'b0;
    end else begin
      if (clear_status) begin
        overflow_count <= {15'd0, overflow_event};
        drop_count <= {15'd0, drop_event};
        sticky_overflow <= overflow_event;
        sticky_drop <= drop_event;
        sticky_bist_done <= bist_done;
      end else begin
        if (overflow_event && overflow_count != 16'hFFFF) begin
          overflow_count <= overflow_count + 16'd1;
        end
        if (drop_event && drop_count != 16'hFFFF) begin
          drop_count <= drop_count + 16'd1;
        end
        sticky_overflow <= sticky_overflow | overflow_event;
        sticky_drop <= sticky_drop | drop_event;
        sticky_bist_done <= sticky_bist_done | bist_done;
      end
    end
  end

endmodule
