// Zoom channelizer: filterbank, FFT, channel select and the zoom cascade
// on clk_sample, with the AHB-Lite registers on clk_fabric.
// The top holds the eleven SRAM wrappers, the reset synchronizers of both
// domains and the crossings between them.
module zoom_channelizer #(
  parameter int HB_TAPS = 7
) (
  input  logic        clk_sample,
  input  logic        clk_fabric,
  input  logic        rst_sample_n,
  input  logic        rst_fabric_n,

  input  logic        ddc_valid,
  input  logic        ddc_pol,
  input  logic [9:0]  ddc_i,
  input  logic [9:0]  ddc_q,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [5:0]  out_context,
  input  logic        out_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        scan_enable,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic sample_rst_n;
  logic sample_rst_fabric_n;
  logic sample_up_fabric;

  // Input, filterbank and FFT
  logic        accept_enable;
  logic        restart;
  logic        smp_valid;
  logic [4:0]  smp_pos;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;
  logic        drop_pulse;
  logic        hist_x_read;
  logic        hist_x_write;
  logic [5:0]  hist_x_addr;
  logic [63:0] hist_x_wdata;
  logic [63:0] hist_x_rdata;
  logic        hist_y_read;
  logic        hist_y_write;
  logic [5:0]  hist_y_addr;
  logic [63:0] hist_y_wdata;
  logic [63:0] hist_y_rdata;
  logic        pfb_valid;
  logic [4:0]  pfb_pos;
  logic [17:0] pfb_i;
  logic [17:0] pfb_q;
  logic        fft_valid;
  logic [4:0]  fft_pos;
  logic [17:0] fft_i;
  logic [17:0] fft_q;

  // Channel select and sequencer
  logic [3:0]  select_channel;
  logic        frame_end;
  logic [31:0] frame_count;
  logic        pair_valid;
  logic [15:0] pair_x_re;
  logic [15:0] pair_x_im;
  logic [15:0] pair_y_re;
  logic [15:0] pair_y_im;
  logic [31:0] pair_frame;
  logic        run_sample;
  logic        sequencer_running;
  logic        sequencer_idle;
  logic        schedule_empty;
  logic [8:0]  schedule_count;
  logic        schedule_read;
  logic        schedule_write;
  logic [7:0]  schedule_addr;
  logic [63:0] schedule_wdata;
  logic [63:0] schedule_rdata;
  logic        host_valid;
  logic        host_write;
  logic [7:0]  host_entry;
  logic [63:0] host_wdata;
  logic        host_done;
  logic        host_error;
  logic [63:0] host_rdata;

  // Cascade
  logic        clear_contexts;
  logic        load_valid;
  logic [5:0]  load_context;
  logic [31:0] load_frame;
  logic        save_request;
  logic        frame_active;
  logic [5:0]  frame_context;
  logic [31:0] frame_fw;
  logic        frame_last;
  logic        swap_in_valid;
  logic [5:0]  swap_in_context;
  logic        cascade_idle;
  logic        context_loaded;
  logic        result_valid;
  logic [63:0] result_data;
  logic [5:0]  result_context;
  logic [7:0]       ctx_read;
  logic [7:0]       ctx_write;
  logic [7:0][7:0]  ctx_addr;
  logic [7:0][63:0] ctx_wdata;
  logic [7:0][63:0] ctx_rdata;
  logic        overflow;
  logic        clear_status;
  logic [2:0]  fifo_level;
  logic [2:0]  fifo_peak;

  // March
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [10:0] bist_result;
  logic        func_block;
  logic        bist_en;
  logic        bist_men_large;
  logic        bist_men_small;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_wdata;
  logic [63:0] bist_wdata_word;

  // Registers and crossing
  logic        run;
  logic [2:0]  sticky_sample;
  logic [2:0]  sticky_fabric;
  logic        cross_start;
  logic [9:0]  cross_address;
  logic        cross_write;
  logic        cross_run;
  logic [63:0] cross_data;
  logic        cross_idle;
  logic        cross_response;
  logic        request;
  logic [9:0]  held_address;
  logic        held_write;
  logic        held_run;
  logic [63:0] held_data;
  logic        acknowledge;
  logic        access_valid;
  logic [9:0]  access_address;
  logic        access_write;
  logic        access_run;
  logic [63:0] access_data;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  // Scan chains are stitched in the flow
  assign scan_out = 8'd0;

  // Reset synchronizers
  zc_reset_sync u_sample_reset (
    .clk       (clk_sample),
    .rst_n_in  (rst_sample_n),
    .scan_mode (scan_mode),
    .rst_n_out (sample_rst_n)
  );

  // The sample reset in the fabric domain. The reset synchronizer stretches
  // any pulse past a fabric clock edge, and the two flops after it make the
  // level change only at those edges, because it clears no fabric register
  // itself.
  zc_reset_sync u_sample_reset_fabric (
    .clk       (clk_fabric),
    .rst_n_in  (rst_sample_n),
    .scan_mode (scan_mode),
    .rst_n_out (sample_rst_fabric_n)
  );

  zc_sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sample_up_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (sample_rst_fabric_n),
    .q     (sample_up_fabric)
  );

  // Control bits across the domains
  zc_sync_2ff #(.WIDTH(1)) u_run_sync (
    .clk   (clk_sample),
    .rst_n (sample_rst_n),
    .d     (run),
    .q     (run_sample)
  );

  zc_sync_2ff #(.WIDTH(3)) u_sticky_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (sticky_sample),
    .q     (sticky_fabric)
  );

  // Front end
  zc_input u_input (
    .clk           (clk_sample),
    .rst_n         (sample_rst_n),
    .ddc_valid     (ddc_valid),
    .ddc_pol       (ddc_pol),
    .ddc_i         (ddc_i),
    .ddc_q         (ddc_q),
    .accept_enable (accept_enable),
    .restart       (restart),
    .smp_valid     (smp_valid),
    .smp_pos       (smp_pos),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .drop_pulse    (drop_pulse)
  );

  zc_pfb u_pfb (
    .clk          (clk_sample),
    .rst_n        (sample_rst_n),
    .test_enable  (scan_enable),
    .restart      (restart),
    .smp_valid    (smp_valid),
    .smp_pos      (smp_pos),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .hist_x_read  (hist_x_read),
    .hist_x_write (hist_x_write),
    .hist_x_addr  (hist_x_addr),
    .hist_x_wdata (hist_x_wdata),
    .hist_x_rdata (hist_x_rdata),
    .hist_y_read  (hist_y_read),
    .hist_y_write (hist_y_write),
    .hist_y_addr  (hist_y_addr),
    .hist_y_wdata (hist_y_wdata),
    .hist_y_rdata (hist_y_rdata),
    .pfb_valid    (pfb_valid),
    .pfb_pos      (pfb_pos),
    .pfb_i        (pfb_i),
    .pfb_q        (pfb_q)
  );

  zc_fft u_fft (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .restart     (restart),
    .pfb_valid   (pfb_valid),
    .pfb_pos     (pfb_pos),
    .pfb_i       (pfb_i),
    .pfb_q       (pfb_q),
    .fft_valid   (fft_valid),
    .fft_pos     (fft_pos),
    .fft_i       (fft_i),
    .fft_q       (fft_q)
  );

  // Channel select and sequencer
  zc_chan_select u_chan_select (
    .clk            (clk_sample),
    .rst_n          (sample_rst_n),
    .restart        (restart),
    .fft_valid      (fft_valid),
    .fft_pos        (fft_pos),
    .fft_i          (fft_i),
    .fft_q          (fft_q),
    .select_channel (select_channel),
    .frame_end      (frame_end),
    .frame_count    (frame_count),
    .pair_valid     (pair_valid),
    .pair_x_re      (pair_x_re),
    .pair_x_im      (pair_x_im),
    .pair_y_re      (pair_y_re),
    .pair_y_im      (pair_y_im),
    .pair_frame     (pair_frame)
  );

  zc_sequencer u_sequencer (
    .clk             (clk_sample),
    .rst_n           (sample_rst_n),
    .restart         (restart),
    .run             (run_sample),
    .bist_busy       (bist_busy),
    .running         (sequencer_running),
    .idle            (sequencer_idle),
    .schedule_empty  (schedule_empty),
    .schedule_count  (schedule_count),
    .smp_valid       (smp_valid),
    .smp_pos         (smp_pos),
    .frame_end       (frame_end),
    .frame_count     (frame_count),
    .select_channel  (select_channel),
    .load_valid      (load_valid),
    .load_context    (load_context),
    .load_frame      (load_frame),
    .save_request    (save_request),
    .frame_active    (frame_active),
    .frame_context   (frame_context),
    .frame_fw        (frame_fw),
    .frame_last      (frame_last),
    .swap_in_valid   (swap_in_valid),
    .swap_in_context (swap_in_context),
    .cascade_idle    (cascade_idle),
    .context_loaded  (context_loaded),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_entry      (host_entry),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_error      (host_error),
    .host_rdata      (host_rdata),
    .sram_read       (schedule_read),
    .sram_write      (schedule_write),
    .sram_addr       (schedule_addr),
    .sram_wdata      (schedule_wdata),
    .sram_rdata      (schedule_rdata)
  );

  // Zoom cascade
  zc_cascade #(.HB_TAPS(HB_TAPS)) u_cascade (
    .clk             (clk_sample),
    .rst_n           (sample_rst_n),
    .test_enable     (scan_enable),
    .clear_contexts  (clear_contexts),
    .load_valid      (load_valid),
    .load_context    (load_context),
    .load_frame      (load_frame),
    .save_request    (save_request),
    .pair_valid      (pair_valid),
    .pair_x_re       (pair_x_re),
    .pair_x_im       (pair_x_im),
    .pair_y_re       (pair_y_re),
    .pair_y_im       (pair_y_im),
    .pair_frame      (pair_frame),
    .frame_active    (frame_active),
    .frame_context   (frame_context),
    .frame_fw        (frame_fw),
    .frame_last      (frame_last),
    .swap_in_valid   (swap_in_valid),
    .swap_in_context (swap_in_context),
    .idle            (cascade_idle),
    .context_loaded  (context_loaded),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_context  (result_context),
    .ctx_read        (ctx_read),
    .ctx_write       (ctx_write),
    .ctx_addr        (ctx_addr),
    .ctx_wdata       (ctx_wdata),
    .ctx_rdata       (ctx_rdata)
  );

  // Result stream
  zc_output_fifo u_output_fifo (
    .clk            (clk_sample),
    .rst_n          (sample_rst_n),
    .test_enable    (scan_enable),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_context (result_context),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_context    (out_context),
    .out_ready      (out_ready),
    .overflow       (overflow),
    .clear_peak     (clear_status),
    .level          (fifo_level),
    .peak           (fifo_peak)
  );

  // March controller
  zc_march u_march (
    .clk             (clk_sample),
    .rst_n           (sample_rst_n),
    .start           (bist_start),
    .sequencer_idle  (sequencer_idle),
    .busy            (bist_busy),
    .accept_enable   (accept_enable),
    .done            (bist_done),
    .restart         (restart),
    .result          (bist_result),
    .func_block      (func_block),
    .bist_en         (bist_en),
    .bist_men_large  (bist_men_large),
    .bist_men_small  (bist_men_small),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .capture_data    ({schedule_rdata, ctx_rdata[7], ctx_rdata[6], ctx_rdata[5], ctx_rdata[4],
                       ctx_rdata[3], ctx_rdata[2], ctx_rdata[1], ctx_rdata[0], hist_y_rdata, hist_x_rdata})
  );

  assign bist_wdata_word = {64{bist_wdata}};

  // Sample-side registers
  zc_sample_control u_sample_control (
    .clk               (clk_sample),
    .rst_n             (sample_rst_n),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_run        (access_run),
    .access_data       (access_data),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .run               (run_sample),
    .sequencer_running (sequencer_running),
    .sequencer_idle    (sequencer_idle),
    .schedule_empty    (schedule_empty),
    .schedule_count    (schedule_count),
    .frame_count       (frame_count),
    .host_valid        (host_valid),
    .host_write        (host_write),
    .host_entry        (host_entry),
    .host_wdata        (host_wdata),
    .host_done         (host_done),
    .host_error        (host_error),
    .host_rdata        (host_rdata),
    .overflow_event    (overflow),
    .drop_event        (drop_pulse),
    .fifo_level        (fifo_level),
    .fifo_peak         (fifo_peak),
    .clear_status      (clear_status),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_result       (bist_result),
    .bist_start        (bist_start),
    .restart           (restart),
    .clear_contexts    (clear_contexts),
    .sticky_overflow   (sticky_sample[0]),
    .sticky_drop       (sticky_sample[1]),
    .sticky_bist_done  (sticky_sample[2])
  );

  // Register crossing
  zc_crossing_request u_crossing_request (
    .clk           (clk_fabric),
    .rst_n         (rst_fabric_n),
    .sample_rst_n  (sample_up_fabric),
    .test_enable   (scan_enable),
    .start         (cross_start),
    .start_address (cross_address),
    .start_write   (cross_write),
    .start_run     (cross_run),
    .start_data    (cross_data),
    .idle          (cross_idle),
    .response      (cross_response),
    .request       (request),
    .held_address  (held_address),
    .held_write    (held_write),
    .held_run      (held_run),
    .held_data     (held_data),
    .acknowledge   (acknowledge)
  );

  zc_crossing_response u_crossing_response (
    .clk            (clk_sample),
    .rst_n          (sample_rst_n),
    .test_enable    (scan_enable),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_run       (held_run),
    .held_data      (held_data),
    .acknowledge    (acknowledge),
    .access_valid   (access_valid),
    .access_address (access_address),
    .access_write   (access_write),
    .access_run     (access_run),
    .access_data    (access_data),
    .access_done    (access_done)
  );

  // AHB-Lite slave
  zc_ahb_slave u_ahb_slave (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_n),
    .sample_rst_n   (sample_up_fabric),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .cross_start    (cross_start),
    .cross_address  (cross_address),
    .cross_write    (cross_write),
    .cross_run      (cross_run),
    .cross_data     (cross_data),
    .cross_idle     (cross_idle),
    .cross_response (cross_response),
    .cross_rdata    (access_rdata),
    .cross_error    (access_error),
    .run            (run),
    .sticky         (sticky_fabric)
  );

  // Filterbank history SRAMs
  sram_64x64 u_pfb_hist_x (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .req_read    (hist_x_read),
    .req_write   (hist_x_write),
    .req_addr    (hist_x_addr),
    .req_wdata   (hist_x_wdata),
    .rdata       (hist_x_rdata),
    .func_block  (func_block),
    .bist_en     (bist_en),
    .bist_men    (bist_men_small),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wdata_word)
  );

  sram_64x64 u_pfb_hist_y (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .req_read    (hist_y_read),
    .req_write   (hist_y_write),
    .req_addr    (hist_y_addr),
    .req_wdata   (hist_y_wdata),
    .rdata       (hist_y_rdata),
    .func_block  (func_block),
    .bist_en     (bist_en),
    .bist_men    (bist_men_small),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wdata_word)
  );

  // Context SRAMs, X in u_ctx0 to u_ctx3 and Y in u_ctx4 to u_ctx7
  sram_256x64 u_ctx0 (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .req_read    (ctx_read[0]),
    .req_write   (ctx_write[0]),
    .req_addr    (ctx_addr[0]),
    .req_wdata   (ctx_wdata[0]),
    .rdata       (ctx_rdata[0]),
    .func_block  (func_block),
    .bist_en     (bist_en),
    .bist_men    (bist_men_large),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata_word)
  );

  sram_256x64 u_ctx1 (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .req_read    (ctx_read[1]),
    .req_write   (ctx_write[1]),
    .req_addr    (ctx_addr[1]),
    .req_wdata   (ctx_wdata[1]),
    .rdata       (ctx_rdata[1]),
    .func_block  (func_block),
    .bist_en     (bist_en),
    .bist_men    (bist_men_large),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata_word)
  );

  sram_256x64 u_ctx2 (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .req_read    (ctx_read[2]),
    .req_write   (ctx_write[2]),
    .req_addr    (ctx_addr[2]),
    .req_wdata   (ctx_wdata[2]),
    .rdata       (ctx_rdata[2]),
    .func_block  (func_block),
    .bist_en     (bist_en),
    .bist_men    (bist_men_large),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata_word)
  );

  sram_256x64 u_ctx3 (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .req_read    (ctx_read[3]),
    .req_write   (ctx_write[3]),
    .req_addr    (ctx_addr[3]),
    .req_wdata   (ctx_wdata[3]),
    .rdata       (ctx_rdata[3]),
    .func_block  (func_block),
    .bist_en     (bist_en),
    .bist_men    (bist_men_large),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata_word)
  );

  sram_256x64 u_ctx4 (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .req_read    (ctx_read[4]),
    .req_write   (ctx_write[4]),
    .req_addr    (ctx_addr[4]),
    .req_wdata   (ctx_wdata[4]),
    .rdata       (ctx_rdata[4]),
    .func_block  (func_block),
    .bist_en     (bist_en),
    .bist_men    (bist_men_large),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata_word)
  );

  sram_256x64 u_ctx5 (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .req_read    (ctx_read[5]),
    .req_write   (ctx_write[5]),
    .req_addr    (ctx_addr[5]),
    .req_wdata   (ctx_wdata[5]),
    .rdata       (ctx_rdata[5]),
    .func_block  (func_block),
    .bist_en     (bist_en),
    .bist_men    (bist_men_large),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata_word)
  );

  sram_256x64 u_ctx6 (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .req_read    (ctx_read[6]),
    .req_write   (ctx_write[6]),
    .req_addr    (ctx_addr[6]),
    .req_wdata   (ctx_wdata[6]),
    .rdata       (ctx_rdata[6]),
    .func_block  (func_block),
    .bist_en     (bist_en),
    .bist_men    (bist_men_large),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata_word)
  );

  sram_256x64 u_ctx7 (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .req_read    (ctx_read[7]),
    .req_write   (ctx_write[7]),
    .req_addr    (ctx_addr[7]),
    .req_wdata   (ctx_wdata[7]),
    .rdata       (ctx_rdata[7]),
    .func_block  (func_block),
    .bist_en     (bist_en),
    .bist_men    (bist_men_large),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata_word)
  );

  // Schedule SRAM
  sram_256x64 u_schedule (
    .clk         (clk_sample),
    .rst_n       (sample_rst_n),
    .test_enable (scan_enable),
    .req_read    (schedule_read),
    .req_write   (schedule_write),
    .req_addr    (schedule_addr),
    .req_wdata   (schedule_wdata),
    .rdata       (schedule_rdata),
    .func_block  (func_block),
    .bist_en     (bist_en),
    .bist_men    (bist_men_large),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata_word)
  );

endmodule
