// AHB-Lite slave of the register map and the schedule window.
// Fabric registers and the held lower schedule word answer without wait
// states. Every other access goes through the crossing, with wait states
// until the sample side answers, and gets ERROR when the sample domain is
// in reset at the address phase or enters reset before the answer. The
// commit checks that need the write data (dwell, held lower word) are made
// in the first data-phase cycle.
module zc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  output logic        cross_start,
  output logic [9:0]  cross_address,
  output logic        cross_write,
  output logic        cross_run,
  output logic [63:0] cross_data,
  input  logic        cross_idle,
  input  logic        cross_response,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error,

  output logic        run,
  input  logic [2:0]  sticky
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_REGISTER,
    WRITE_LOWER,
    CHECK,
    START,
    WAIT,
    ERROR
  } state_t;

  localparam logic [31:0] ID_VALUE = 32'h5A43_0001;
  localparam logic [8:0] ID_OFFSET = 9'h000;
  localparam logic [8:0] CTRL_OFFSET = 9'h001;
  localparam logic [8:0] IRQ_ENABLE_OFFSET = 9'h008;

  state_t      state;
  logic [9:0]  address;
  logic        write;
  logic        sample_up;
  logic        sample_up_at_take;
  logic [2:0]  irq_enable;
  logic        lower_valid;
  logic [7:0]  lower_entry;
  logic [31:0] lower_data;

  logic        take;
  logic        legal;
  logic        in_schedule;
  logic [8:0]  offset;
  logic        fabric_register;
  logic        sample_register;
  logic        lower_write;
  logic        run_value;
  logic [2:0]  irq_enable_value;
  logic [31:0] read_value;
  logic        commit;
  logic        commit_ok;

  // Address phase decode
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign in_schedule = ahb_haddr[11];
  assign offset = ahb_haddr[10:2];
  assign fabric_register = ~in_schedule & ((offset == ID_OFFSET) | (offset == CTRL_OFFSET) | (offset == IRQ_ENABLE_OFFSET));
  assign sample_register = ~in_schedule & (((offset >= 9'h002) & (offset <= 9'h007)) | (offset == 9'h009));
  assign lower_write = in_schedule & ~ahb_haddr[2] & ahb_hwrite;

  // Fabric register reads see a write that ends in the same cycle
  always_comb begin
    run_value = run;
    irq_enable_value = irq_enable;
    if (state == WRITE_REGISTER && address[8:0] == CTRL_OFFSET) begin
      run_value = ahb_hwdata[0];
    end
    if (state == WRITE_REGISTER && address[8:0] == IRQ_ENABLE_OFFSET) begin
      irq_enable_value = ahb_hwdata[2:0];
    end
    case (offset)
      ID_OFFSET: read_value = ID_VALUE;
      CTRL_OFFSET: read_value = {31'd0, run_value};
      default: read_value = {29'd0, irq_enable_value};
    endcase
  end

  // Commit checks on the write data
  assign commit = address[9] & address[0] & write;
  assign commit_ok = lower_valid & (lower_entry == address[8:1]) & (ahb_hwdata[15:0] != 16'd0);

  // Crossing request
  assign cross_start = (state == START) & sample_up;
  assign cross_address = address;
  assign cross_write = write;
  assign cross_run = run;
  assign cross_data = commit ? {ahb_hwdata, lower_data} : {32'd0, ahb_hwdata};

  // Sample reset level, one edge after the crossing has dropped its request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_up <= 1'b1;
    end else begin
      sample_up <= sample_rst_n;
    end
  end

  // Transfer state and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      address <= 10'd0;
      write <= 1'b0;
      sample_up_at_take <= 1'b0;
    end else begin
      case (state)
        CHECK: begin
          if (!sample_up_at_take || (commit && !commit_ok)) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state <= START;
          end
        end
        START: begin
          if (!sample_up) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (cross_idle) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!sample_up) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (cross_response) begin
            ahb_hrdata <= cross_rdata;
            if (cross_error) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end
        // hresp stays high for the second cycle of the response
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          // The data phase ends here, and the next address phase may start
          ahb_hresp <= 1'b0;
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
          if (take) begin
            address <= ahb_haddr[11:2];
            write <= ahb_hwrite;
            sample_up_at_take <= sample_up;
            if (!legal || !(in_schedule || fabric_register || sample_register)) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (fabric_register && ahb_hwrite) begin
              state <= WRITE_REGISTER;
            end else if (fabric_register) begin
              ahb_hrdata <= read_value;
            end else if (lower_write) begin
              state <= WRITE_LOWER;
            end else begin
              state <= CHECK;
              ahb_hreadyout <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // Fabric registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      irq_enable <= 3'd0;
      lower_valid <= 1'b0;
      ahb_irq <= 1'b0;
    end else begin
      if (state == WRITE_REGISTER && address[8:0] == CTRL_OFFSET) begin
        run <= ahb_hwdata[0];
      end
      if (state == WRITE_REGISTER && address[8:0] == IRQ_ENABLE_OFFSET) begin
        irq_enable <= ahb_hwdata[2:0];
      end

      // Every commit uses up the held lower word, whatever its outcome
      if (state == WRITE_LOWER) begin
        lower_valid <= 1'b1;
      end else if (state == CHECK && commit) begin
        lower_valid <= 1'b0;
      end

      ahb_irq <= |(sticky & irq_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE_LOWER) begin
      lower_entry <= address[8:1];
      lower_data <= ahb_hwdata;
    end
  end

endmodule
