`timescale 1ns/1ps

// Shared types and register map of the zoom channelizer testbench
package zc_tb_pkg;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_COMMAND        = 12'h008;
  localparam logic [11:0] REG_STATUS         = 12'h00C;
  localparam logic [11:0] REG_BIST_RESULT    = 12'h010;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h014;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h018;
  localparam logic [11:0] REG_SCHEDULE_COUNT = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h020;
  localparam logic [11:0] REG_FRAME_COUNT    = 12'h024;
  localparam logic [11:0] SCHEDULE_BASE      = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5A43_0001;

  localparam int STATUS_RUNNING        = 0;
  localparam int STATUS_SCHEDULE_EMPTY = 1;
  localparam int STATUS_BIST_BUSY      = 2;
  localparam int STATUS_BIST_DONE      = 3;
  localparam int STATUS_BIST_FAIL      = 4;
  localparam int STATUS_OVERFLOW       = 8;
  localparam int STATUS_INPUT_DROP     = 9;
  localparam int STATUS_FIFO_LEVEL     = 10;
  localparam int STATUS_FIFO_PEAK      = 13;

  localparam logic [31:0] COMMAND_START_BIST     = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR_CONTEXTS = 32'h2;
  localparam logic [31:0] COMMAND_CLEAR_STATUS   = 32'h4;

  // One AHB-Lite address phase and, once done, its response
  typedef struct packed {
    logic        select;
    logic [11:0] addr;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [7:0]  other_waits;
    logic        done;
    logic        resp;
    logic [31:0] rdata;
    logic [15:0] waits;
  } ahb_transfer_t;

  function automatic ahb_transfer_t ahb_transfer(input logic [11:0] addr, input logic write,
                                                 input logic [31:0] wdata);
    ahb_transfer_t t;
    t = '0;
    t.select = 1'b1;
    t.addr = addr;
    t.trans = HTRANS_NONSEQ;
    t.write = write;
    t.size = 3'd2;
    t.wdata = wdata;
    return t;
  endfunction

  function automatic logic [11:0] entry_lower(input int entry);
    return SCHEDULE_BASE + 12'(8 * entry);
  endfunction

  function automatic logic [11:0] entry_upper(input int entry);
    return SCHEDULE_BASE + 12'(8 * entry + 4);
  endfunction

  function automatic logic [31:0] upper_word(input int context_id, input int channel, input int dwell,
                                             input logic last);
    return {last, 5'd0, 6'(context_id), 4'(channel), 16'(dwell)};
  endfunction

endpackage
