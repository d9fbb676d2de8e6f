`timescale 1ns/1ps

// Gate-level sweep of one reset across one decision edge of the register crossing
module crossing_sweep_tb;

  // Clocks
  // Both clocks start again at a fixed phase in every trial, so that the
  // decision edges of a trial without reset stay where the reference trial
  // found them.
  localparam real SAMPLE_HALF_NS = 3.759;
  localparam real SAMPLE_FIRST_NS = 2.0;
  localparam real FABRIC_HALF_NS = 10.0;
  localparam real FABRIC_FIRST_NS = 5.3;
  localparam longint FABRIC_PERIOD_PS = 20000;
  localparam int HANG_CYCLES = 60;
  localparam int SETTLE_CYCLES = 14;
  localparam int ACCESSES_MAX = 16;
  localparam int TRANSFERS_MAX = 4;

  // Windows of the interface document: an OKAY may end at most this many
  // fabric cycles after rst_sample_n falls, and a transfer taken in this
  // fabric cycle after it rises may get either answer (ERROR before, OKAY
  // after).
  localparam int OKAY_CYCLES_AFTER_FALL = 4;
  localparam int UNSURE_CYCLE_AFTER_RISE = 6;

  logic clk_sample;
  logic clk_fabric;
  bit   clock_run;
  real  origin_ns;

  initial begin
    clk_sample = 1'b0;
    clk_fabric = 1'b0;
    clock_run = 1'b0;
    origin_ns = 0.0;
  end

  always begin
    wait (clock_run);
    #(SAMPLE_FIRST_NS);
    while (clock_run) begin
      clk_sample = 1'b1;
      #(SAMPLE_HALF_NS);
      clk_sample = 1'b0;
      #(SAMPLE_HALF_NS);
    end
  end

  always begin
    wait (clock_run);
    #(FABRIC_FIRST_NS);
    while (clock_run) begin
      clk_fabric = 1'b1;
      #(FABRIC_HALF_NS);
      clk_fabric = 1'b0;
      #(FABRIC_HALF_NS);
    end
  end

  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint trial_ps();
    return now_ps() - longint'(origin_ns * 1000.0);
  endfunction

  // Fabric edges after from_ps up to and including the edge to_ps, in trial
  // time, as the registers see them: the clock reaches them
  // fabric_clock_ps after the port.
  int fabric_clock_ps;

  function automatic int fabric_edges(input longint from_ps, input longint to_ps);
    longint first_ps;
    first_ps = longint'(FABRIC_FIRST_NS * 1000.0);
    from_ps = from_ps - fabric_clock_ps;
    return int'((to_ps - first_ps + FABRIC_PERIOD_PS) / FABRIC_PERIOD_PS
                - (from_ps - first_ps + FABRIC_PERIOD_PS) / FABRIC_PERIOD_PS);
  endfunction

  // Design
  logic        rst_sample_n;
  logic        rst_fabric_n;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;
  wire         access_valid;
  wire  [9:0]  access_address;
  wire         access_write;
  wire         access_run;
  wire  [63:0] access_data;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;
  wire         run;
  wire         sample_rst_n;

  zc_crossing_wrapper dut (
    .clk_sample     (clk_sample),
    .clk_fabric     (clk_fabric),
    .rst_sample_n   (rst_sample_n),
    .rst_fabric_n   (rst_fabric_n),
    .scan_mode      (1'b0),
    .scan_enable    (1'b0),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .access_valid   (access_valid),
    .access_address (access_address),
    .access_write   (access_write),
    .access_run     (access_run),
    .access_data    (access_data),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .run            (run),
    .sample_rst_n   (sample_rst_n),
    .sticky_fabric  (3'd0)
  );

  // Run bookkeeping
  string reset_kind;
  string anchor_name;
  int    trial;
  int    checks;
  int    errors;
  int    trial_errors;
  string trial_notes;

  task automatic fail(input string message);
    errors++;
    trial_errors++;
    if (trial_errors <= 4)
      $display("SWEEP FAIL trial %0d: %s", trial, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // Sample side
  // Takes an access at the first edge that sees access_valid, as the
  // sample-side registers do, and answers three cycles later. Read data is
  // the access's own write data inverted, so every answer is traceable.
  logic [9:0]  taken_address [ACCESSES_MAX];
  logic        taken_write [ACCESSES_MAX];
  logic [63:0] taken_data [ACCESSES_MAX];
  longint      taken_ps [ACCESSES_MAX];
  int          taken_count;
  int          answer_wait;
  logic [31:0] answer_data;

  initial begin
    access_done = 1'b0;
    access_rdata = 32'd0;
    access_error = 1'b0;
    taken_count = 0;
    answer_wait = 0;
  end

  always @(posedge clk_sample or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      answer_wait = 0;
      access_done <= #0.1 1'b0;
    end else begin
      access_done <= #0.1 1'b0;
      checks++;
      if ((^access_valid) === 1'bx)
        fail($sformatf("access_valid unknown at %0d ps", trial_ps()));
      if (access_valid === 1'b1) begin
        if (answer_wait != 0)
          fail($sformatf("access_valid at %0d ps while the previous access is still served", trial_ps()));
        if (taken_count < ACCESSES_MAX) begin
          taken_address[taken_count] = access_address;
          taken_write[taken_count] = access_write;
          taken_data[taken_count] = access_data;
          taken_ps[taken_count] = trial_ps();
        end
        taken_count++;
        answer_data = ~access_data[31:0];
        answer_wait = 3;
      end else if (answer_wait > 0) begin
        answer_wait--;
        if (answer_wait == 0) begin
          access_done <= #0.1 1'b1;
          access_rdata <= #0.1 answer_data;
        end
      end
    end
  end

  // Slave outputs at every fabric edge
  // No output may be unknown, an ERROR must take two cycles with
  // ahb_hreadyout low in the first, and no transfer may wait for ever.
  logic edge_hreadyout;
  logic edge_hresp;
  logic [31:0] edge_hrdata;
  bit   previous_valid;
  logic previous_hreadyout;
  logic previous_hresp;
  int   low_cycles;

  initial begin
    previous_valid = 1'b0;
    low_cycles = 0;
  end

  always @(posedge clk_fabric) begin
    edge_hreadyout <= ahb_hreadyout;
    edge_hresp <= ahb_hresp;
    edge_hrdata <= ahb_hrdata;
    if (!rst_fabric_n) begin
      previous_valid = 1'b0;
      low_cycles = 0;
    end else begin
      checks++;
      if ((^{ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq}) === 1'bx)
        fail($sformatf("slave output unknown at %0d ps: hreadyout %b hresp %b hrdata %h irq %b", trial_ps(),
                       ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq));
      if (previous_valid && previous_hresp === 1'b1 && previous_hreadyout === 1'b0
          && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        fail($sformatf("ERROR at %0d ps without its second cycle", trial_ps()));
      if (previous_valid && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1
          && !(previous_hresp === 1'b1 && previous_hreadyout === 1'b0))
        fail($sformatf("ERROR at %0d ps without its first cycle (hreadyout low)", trial_ps()));
      low_cycles = ahb_hreadyout === 1'b0 ? low_cycles + 1 : 0;
      if (low_cycles == HANG_CYCLES)
        fail($sformatf("ahb_hreadyout low for %0d fabric cycles at %0d ps", HANG_CYCLES, trial_ps()));
      previous_valid = 1'b1;
      previous_hreadyout = ahb_hreadyout;
      previous_hresp = ahb_hresp;
    end
  end

  // Bus master
  // Pipelined transfers from the lists below, driven 1 ns after a fabric
  // edge. A fabric reset abandons the rest, leaving them not done.
  logic [11:0] transfer_address [TRANSFERS_MAX];
  logic        transfer_write [TRANSFERS_MAX];
  logic [31:0] transfer_wdata [TRANSFERS_MAX];
  bit          transfer_done [TRANSFERS_MAX];
  longint      transfer_end_ps [TRANSFERS_MAX];
  logic        transfer_resp [TRANSFERS_MAX];
  logic [31:0] transfer_rdata [TRANSFERS_MAX];
  bit          bus_hung;
  longint      first_edge_ps;

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic drive_address(input int index);
    ahb_hsel = 1'b1;
    ahb_haddr = transfer_address[index];
    ahb_htrans = 2'b10;
    ahb_hwrite = transfer_write[index];
    ahb_hsize = 3'd2;
  endtask

  task automatic run_transfers(input int count);
    int addressed;
    int active;
    int waits;
    for (int k = 0; k < count; k++)
      transfer_done[k] = 1'b0;
    addressed = 0;
    active = -1;
    waits = 0;
    drive_address(0);
    first_edge_ps = -1;
    forever begin
      @(posedge clk_fabric);
      if (first_edge_ps < 0)
        first_edge_ps = trial_ps();
      #1;
      if (!rst_fabric_n) begin
        drive_idle();
        return;
      end
      if (edge_hreadyout) begin
        if (active >= 0) begin
          transfer_done[active] = 1'b1;
          transfer_end_ps[active] = trial_ps() - 1000;
          transfer_resp[active] = edge_hresp;
          transfer_rdata[active] = edge_hrdata;
        end
        active = addressed < count ? addressed : -1;
        addressed++;
        if (active >= 0)
          ahb_hwdata = transfer_wdata[active];
        if (addressed < count)
          drive_address(addressed);
        else
          drive_idle();
        waits = 0;
        if (active < 0)
          return;
      end else begin
        waits++;
        if (waits > HANG_CYCLES) begin
          bus_hung = 1'b1;
          drive_idle();
          return;
        end
      end
    end
  endtask

  // Transfers of a trial
  // Each carries the trial number, so an access of an earlier trial, or
  // one made from half-loaded registers, matches none of them.
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] BIST_RESULT_ADDRESS = 12'h010;
  localparam logic [11:0] PROBE_ADDRESS = 12'h014;

  typedef struct packed {
    logic [9:0]  address;
    logic        write;
    logic [63:0] data;
  } access_t;

  function automatic logic [11:0] lower_address(input int entry);
    return 12'h800 + 12'(8 * entry);
  endfunction

  function automatic logic [31:0] upper_value(input int number);
    return {6'd0, 6'(number), 4'(number), 16'(number % 65535 + 1)};
  endfunction

  function automatic access_t commit_access(input int entry, input logic [31:0] lower, input logic [31:0] upper);
    access_t access;
    access.address = {1'b1, 8'(entry), 1'b1};
    access.write = 1'b1;
    access.data = {upper, lower};
    return access;
  endfunction

  function automatic access_t read_access(input logic [11:0] address, input logic [31:0] wdata);
    access_t access;
    access.address = address[11:2];
    access.write = 1'b0;
    access.data = {32'd0, wdata};
    return access;
  endfunction

  // Outcome of one transfer: 0 not answered, 1 OKAY, 2 ERROR
  function automatic int outcome(input int index);
    if (!transfer_done[index])
      return 0;
    return transfer_resp[index] ? 2 : 1;
  endfunction

  function automatic string outcome_name(input int code);
    return code == 0 ? "none" : code == 1 ? "OKAY" : "ERROR";
  endfunction

  function automatic bit is_taken(input int index, input access_t wanted);
    return taken_address[index] === wanted.address && taken_write[index] === wanted.write
           && taken_data[index] === wanted.data;
  endfunction

  function automatic int times_taken(input access_t wanted);
    int count;
    count = 0;
    for (int k = 0; k < taken_count && k < ACCESSES_MAX; k++)
      if (is_taken(k, wanted))
        count++;
    return count;
  endfunction

  // Anchors, from the reference trial
  longint last_sample_edge_ps;
  longint last_fabric_edge_ps;
  longint address_ps;
  longint commit_accept_ps;
  longint commit_response_ps;
  longint read_accept_ps;
  longint read_response_ps;
  int     valid_rises;
  int     ready_rises;
  bit     reference_trial;

  always @(posedge clk_sample)
    last_sample_edge_ps = trial_ps();

  always @(posedge clk_fabric)
    last_fabric_edge_ps = trial_ps();

  always @(posedge access_valid) begin
    if (reference_trial) begin
      valid_rises++;
      if (valid_rises == 1)
        commit_accept_ps = last_sample_edge_ps;
      if (valid_rises == 2)
        read_accept_ps = last_sample_edge_ps;
    end
  end

  always @(posedge ahb_hreadyout) begin
    if (reference_trial && rst_fabric_n) begin
      ready_rises++;
      if (ready_rises == 1)
        commit_response_ps = last_fabric_edge_ps;
      if (ready_rises == 2)
        read_response_ps = last_fabric_edge_ps;
    end
  end

  // One trial
  // Both resets are released, a commit and a STATUS read are made back to
  // back (the read pipelined behind the commit), the chosen reset falls at
  // the chosen instant, and after both resets have ended a read and a commit
  // must be served normally.
  bit reset_over;
  bit release_sweep;
  longint release_at_ps;
  longint release_edge_ps;
  longint fall_ps;
  longint rise_ps;
  int okay_cycles_max;
  int probe_outcome;
  int probe_cycle;
  int main_commit_outcome;
  int main_read_outcome;
  int main_commit_taken;
  int main_read_taken;
  logic [31:0] main_read_rdata;

  task automatic run_trial(input bit with_reset, input longint reset_at_ps);
    access_t main_commit;
    access_t main_read;
    access_t next_commit;
    access_t next_read;
    access_t probe_read;
    int known;
    int okay_cycles;
    int entry;
    trial_errors = 0;
    taken_count = 0;
    bus_hung = 1'b0;
    entry = 1 + trial % 100;
    main_commit = commit_access(entry, 32'hC000_0000 + 32'(trial), upper_value(trial));
    main_read = read_access(STATUS_ADDRESS, 32'hD000_0000 + 32'(trial));
    next_commit = commit_access(entry + 100, 32'hC800_0000 + 32'(trial), upper_value(trial + 7));
    next_read = read_access(BIST_RESULT_ADDRESS, 32'hD800_0000 + 32'(trial));
    probe_read = read_access(PROBE_ADDRESS, 32'hDC00_0000 + 32'(trial));

    // Clocks from a fixed phase, resets released
    origin_ns = $realtime;
    clock_run = 1'b1;
    #1.0;
    rst_sample_n = 1'b1;
    @(posedge clk_fabric);
    #1;
    rst_fabric_n = 1'b1;
    repeat (10) @(posedge clk_fabric);
    #1;

    // The reset under test
    // In a release sweep rst_sample_n falls during the commit and the
    // instant of its rise is swept across a fabric edge. A STATUS read is
    // then taken five fabric cycles after that edge.
    if (release_sweep) begin
      release_at_ps = reset_at_ps;
      release_edge_ps = release_at_ps + FABRIC_PERIOD_PS / 2
                        - (release_at_ps + FABRIC_PERIOD_PS / 2 - longint'(FABRIC_FIRST_NS * 1000.0)) % FABRIC_PERIOD_PS;
      reset_at_ps = address_ps + 60000;
    end
    reset_over = !with_reset;
    if (with_reset && reset_at_ps <= trial_ps()) begin
      $display("SWEEP FAIL: the reset instant %0d ps lies before the transfers start at %0d ps", reset_at_ps,
               trial_ps());
      $finish;
    end
    if (with_reset) begin
      fork
        begin
          #((reset_at_ps - trial_ps()) / 1000.0);
          if (reset_kind == "fabric") begin
            rst_fabric_n = 1'b0;
            repeat (2) @(posedge clk_fabric);
            #1;
            rst_fabric_n = 1'b1;
          end else begin
            rst_sample_n = 1'b0;
            fall_ps = trial_ps();
            if (release_sweep) begin
              #((release_at_ps - trial_ps()) / 1000.0);
            end else begin
              repeat (6) @(posedge clk_sample);
              #3.0;
            end
            rst_sample_n = 1'b1;
            rise_ps = trial_ps();
          end
          reset_over = 1'b1;
        end
      join_none
    end

    // Commit and read
    transfer_address[0] = lower_address(entry);
    transfer_write[0] = 1'b1;
    transfer_wdata[0] = main_commit.data[31:0];
    transfer_address[1] = lower_address(entry) + 12'd4;
    transfer_write[1] = 1'b1;
    transfer_wdata[1] = main_commit.data[63:32];
    transfer_address[2] = STATUS_ADDRESS;
    transfer_write[2] = 1'b0;
    transfer_wdata[2] = main_read.data[31:0];
    run_transfers(3);
    if (reference_trial)
      address_ps = first_edge_ps;
    main_commit_outcome = outcome(1);
    main_read_outcome = outcome(2);
    main_read_rdata = transfer_rdata[2];
    if (with_reset && reset_kind == "sample")
      for (int k = 1; k < 3; k++)
        if (outcome(k) == 1 && transfer_end_ps[k] > fall_ps) begin
          okay_cycles = fabric_edges(fall_ps, transfer_end_ps[k]);
          okay_cycles_max = okay_cycles > okay_cycles_max ? okay_cycles : okay_cycles_max;
          check(okay_cycles <= OKAY_CYCLES_AFTER_FALL,
                $sformatf("transfer %0d answered OKAY %0d fabric cycles after rst_sample_n fell", k, okay_cycles));
        end

    // Read taken in the fifth or sixth fabric cycle after the rise
    probe_outcome = -1;
    if (release_sweep) begin
      #((release_edge_ps + 4 * FABRIC_PERIOD_PS + 1000 - trial_ps()) / 1000.0);
      transfer_address[0] = PROBE_ADDRESS;
      transfer_write[0] = 1'b0;
      transfer_wdata[0] = probe_read.data[31:0];
      run_transfers(1);
      probe_outcome = outcome(0);
      probe_cycle = fabric_edges(rise_ps, first_edge_ps);
      check(probe_outcome != 0, "read after the rise not answered");
      if (probe_cycle < UNSURE_CYCLE_AFTER_RISE)
        check(probe_outcome == 2, $sformatf("read taken in fabric cycle %0d after the rise: OKAY", probe_cycle));
      if (probe_cycle > UNSURE_CYCLE_AFTER_RISE)
        check(probe_outcome == 1, $sformatf("read taken in fabric cycle %0d after the rise: ERROR", probe_cycle));
      if (probe_outcome == 1)
        check(transfer_rdata[0] === ~probe_read.data[31:0] && times_taken(probe_read) == 1,
              "read after the rise answered OKAY without its own access");
    end
    wait (reset_over);
    @(posedge clk_fabric);
    #1;
    main_commit_taken = times_taken(main_commit);
    main_read_taken = times_taken(main_read);

    // Read and commit once both resets have ended
    repeat (SETTLE_CYCLES) @(posedge clk_fabric);
    #1;
    transfer_address[0] = BIST_RESULT_ADDRESS;
    transfer_write[0] = 1'b0;
    transfer_wdata[0] = next_read.data[31:0];
    transfer_address[1] = lower_address(entry + 100);
    transfer_write[1] = 1'b1;
    transfer_wdata[1] = next_commit.data[31:0];
    transfer_address[2] = lower_address(entry + 100) + 12'd4;
    transfer_write[2] = 1'b1;
    transfer_wdata[2] = next_commit.data[63:32];
    if (!bus_hung)
      run_transfers(3);
    repeat (4) @(posedge clk_fabric);
    #1;

    // Rules
    check(!bus_hung, "a transfer waited for ever, the bus hangs");
    check(transfer_done[0] && transfer_resp[0] == 1'b0 && transfer_rdata[0] === ~next_read.data[31:0],
          $sformatf("read after both resets: %s, data %h", outcome_name(outcome(0)), transfer_rdata[0]));
    check(transfer_done[2] && transfer_resp[2] == 1'b0,
          $sformatf("commit after both resets: %s", outcome_name(outcome(2))));
    check(times_taken(next_read) == 1, $sformatf("read after both resets taken %0d times", times_taken(next_read)));
    check(times_taken(next_commit) == 1,
          $sformatf("commit after both resets taken %0d times", times_taken(next_commit)));
    check(main_commit_taken <= 1, $sformatf("commit taken %0d times", main_commit_taken));
    check(main_read_taken <= 1, $sformatf("read taken %0d times", main_read_taken));
    if (main_commit_outcome == 1)
      check(main_commit_taken == 1, "commit answered OKAY but not taken");
    if (main_read_outcome == 1) begin
      check(main_read_taken == 1, "read answered OKAY but not taken");
      check(main_read_rdata === ~main_read.data[31:0],
            $sformatf("read answered OKAY with %h, not its own data %h", main_read_rdata, ~main_read.data[31:0]));
    end
    if (!with_reset)
      check(main_commit_outcome == 1 && main_read_outcome == 1 && main_commit_taken == 1 && main_read_taken == 1,
            "reference trial not served normally");
    known = main_commit_taken + main_read_taken + times_taken(next_read) + times_taken(next_commit)
            + times_taken(probe_read);
    check(known == taken_count, $sformatf("%0d of %0d accesses taken match no transfer of this trial",
                                          taken_count - known, taken_count));
    for (int k = 0; k < taken_count && k < ACCESSES_MAX; k++)
      if (!(is_taken(k, main_commit) || is_taken(k, main_read) || is_taken(k, next_read)
            || is_taken(k, next_commit) || is_taken(k, probe_read)))
        fail($sformatf("access at %0d ps to 0x%03h write %0d data %h belongs to no transfer of this trial",
                       taken_ps[k], taken_address[k], taken_write[k], taken_data[k]));

    // Both resets until the next trial
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    drive_idle();
    repeat (2) @(posedge clk_fabric);
    clock_run = 1'b0;
    #50;
  endtask

  // Sweep
  int     from_ps;
  int     to_ps;
  int     step_ps;
  string  sdf_file;
  int     trials;
  int     failed_trials;
  bit     commit_done_earlier;
  bit     read_done_earlier;
  longint anchor;

  initial begin
    checks = 0;
    errors = 0;
    trial = 0;
    release_sweep = 1'b0;
    okay_cycles_max = -1;
    failed_trials = 0;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    ahb_hwdata = 32'd0;
    drive_idle();
    if (!$value$plusargs("reset=%s", reset_kind) || !(reset_kind == "fabric" || reset_kind == "sample")) begin
      $display("SWEEP FAIL: +reset=fabric or +reset=sample is needed");
      $finish;
    end
    if (!$value$plusargs("anchor=%s", anchor_name)) begin
      $display("SWEEP FAIL: +anchor is needed");
      $finish;
    end
    if (!$value$plusargs("from_ps=%d", from_ps) || !$value$plusargs("to_ps=%d", to_ps)
        || !$value$plusargs("step_ps=%d", step_ps) || step_ps <= 0) begin
      $display("SWEEP FAIL: +from_ps, +to_ps and +step_ps are needed");
      $finish;
    end
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
    if (!$value$plusargs("fabric_clock_ps=%d", fabric_clock_ps))
      fabric_clock_ps = 0;
    #100;

    // Reference trial without reset
    reference_trial = 1'b1;
    valid_rises = 0;
    ready_rises = 0;
    run_trial(1'b0, 0);
    reference_trial = 1'b0;
    if (valid_rises != 4 || ready_rises != 4) begin
      $display("SWEEP FAIL: the reference trial shows %0d accesses and %0d ends of wait states, expected 4 of each",
               valid_rises, ready_rises);
      $finish;
    end
    if (anchor_name == "release" && reset_kind == "sample") begin
      anchor = address_ps + 300000;
      release_sweep = 1'b1;
    end else if (anchor_name == "address")
      anchor = address_ps;
    else if (anchor_name == "commit_accept")
      anchor = commit_accept_ps;
    else if (anchor_name == "commit_response")
      anchor = commit_response_ps;
    else if (anchor_name == "read_accept")
      anchor = read_accept_ps;
    else if (anchor_name == "read_response")
      anchor = read_response_ps;
    else begin
      $display("SWEEP FAIL: unknown anchor %s", anchor_name);
      $finish;
    end
    if (trial_errors != 0) begin
      $display("SWEEP FAIL: the reference trial failed");
      $finish;
    end
    $display("ANCHOR address %0d commit_accept %0d commit_response %0d read_accept %0d read_response %0d",
             address_ps, commit_accept_ps, commit_response_ps, read_accept_ps, read_response_ps);

    // Trials, the reset ever later
    trials = 0;
    commit_done_earlier = 1'b0;
    read_done_earlier = 1'b0;
    for (int offset = from_ps; offset <= to_ps; offset += step_ps) begin
      trial++;
      trials++;
      run_trial(1'b1, anchor + offset);
      if (commit_done_earlier)
        check(main_commit_taken == 1, "commit not taken, though a reset earlier in the sweep left it taken");
      if (read_done_earlier)
        check(main_read_taken == 1, "read not taken, though a reset earlier in the sweep left it taken");
      commit_done_earlier = commit_done_earlier || main_commit_taken == 1;
      read_done_earlier = read_done_earlier || main_read_taken == 1;
      if (trial_errors != 0)
        failed_trials++;
      if (release_sweep)
        $display("TRIAL %0d offset %0d ps: read in fabric cycle %0d after the rise %s, %s", trial, offset,
                 probe_cycle, outcome_name(probe_outcome), trial_errors == 0 ? "pass" : "FAIL");
      else
        $display("TRIAL %0d offset %0d ps: commit %s taken %0d, read %s taken %0d, %s", trial, offset,
                 outcome_name(main_commit_outcome), main_commit_taken, outcome_name(main_read_outcome),
                 main_read_taken, trial_errors == 0 ? "pass" : "FAIL");
    end

    if (reset_kind == "sample" && !release_sweep && okay_cycles_max >= 0)
      $display("NOTE latest OKAY after rst_sample_n fell: fabric cycle %0d", okay_cycles_max);
    if (reset_kind == "sample" && !release_sweep && okay_cycles_max < 0)
      $display("NOTE no OKAY ended after rst_sample_n fell");
    $display("SUMMARY reset=%s anchor=%s trials=%0d failed_trials=%0d checks=%0d failed=%0d", reset_kind,
             anchor_name, trials, failed_trials, checks, errors);
    if (errors == 0 && trials > 0)
      $display("SWEEP PASS");
    else
      $display("SWEEP FAIL");
    $finish;
  end

endmodule
