`timescale 1ns / 1ps

module scan_exit_tb;

  localparam int CHAINS = 4;
  localparam int MAX_SHIFT = 4096;
  localparam int RESET_CYCLES = 4;
  localparam int INIT_TIMEOUT = 400;
  localparam int CONFIG_TIMEOUT = 16;
  localparam int FLOWS = 512;
  localparam int HOT_FLOWS = 16;
  localparam int CREDITS = 8;
  localparam logic [2:0] SLICE = 3'd2;
  localparam logic [2:0] SOUTH_SLICE = 3'd3;
  localparam int MAX_REPORTS = 5;

  // CLOCK
  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  // SHARED INPUTS
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in_a = '0;
  logic [CHAINS-1:0] scan_in_b = '0;
  logic upd_req0_valid = 1'b0;
  logic [8:0] upd_req0_flow = '0;
  logic [21:0] upd_req0_bytes = '0;
  logic upd_req0_type = 1'b0;
  logic upd_req1_valid = 1'b0;
  logic [8:0] upd_req1_flow = '0;
  logic [21:0] upd_req1_bytes = '0;
  logic upd_req1_type = 1'b0;
  logic upd_grant_valid = 1'b0;
  logic [8:0] upd_grant_flow = '0;
  logic [21:0] upd_grant_bytes = '0;
  logic cfg_req_valid = 1'b0;
  logic cfg_req_write = 1'b0;
  logic [8:0] cfg_req_flow = '0;
  logic [25:0] cfg_req_wdata = '0;
  logic cand_in_valid = 1'b0;
  logic [57:0] cand_in_data = '0;
  logic cand_in_hint_valid = 1'b0;
  logic [3:0] cand_in_hint_prio = '0;
  logic cand_out_ready = 1'b0;

  // INSTANCES
  // Both instances take the same inputs apart from scan_in, where B gets the complement of A's stream, so every
  // scan flop holds opposite values in the two at the end of the shift.
  typedef struct packed {
    logic [CHAINS-1:0] scan_out;
    logic [1:0] upd_credit;
    logic cfg_rsp_valid;
    logic [25:0] cfg_rsp_rdata;
    logic init_done;
    logic cand_in_ready;
    logic cand_out_valid;
    logic [57:0] cand_out_data;
    logic cand_out_hint_valid;
    logic [3:0] cand_out_hint_prio;
  } outputs_t;

  outputs_t out_a;
  outputs_t out_b;

  // A netlist from tests/cases/scan_exit_reset_sweep.tcl takes away the reset of the one flop that +select names.
`ifdef SCAN_EXIT_SELECT
  logic [`SCAN_EXIT_SELECT-1:0] select = '0;
  `define SCAN_EXIT_SELECT_PORT , .scan_exit_select(select)
`else
  `define SCAN_EXIT_SELECT_PORT
`endif

  `define SCAN_EXIT_SLICE(side) \
    wire [CHAINS-1:0] scan_out_``side; \
    wire [1:0] upd_credit_``side; \
    wire cfg_rsp_valid_``side; \
    wire [25:0] cfg_rsp_rdata_``side; \
    wire init_done_``side; \
    wire cand_in_ready_``side; \
    wire cand_out_valid_``side; \
    wire [57:0] cand_out_data_``side; \
    wire cand_out_hint_valid_``side; \
    wire [3:0] cand_out_hint_prio_``side; \
    rqa_slice slice_``side ( \
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), \
      .scan_in(scan_in_``side), .scan_out(scan_out_``side), .slice_id(SLICE), \
      .upd_req0_valid(upd_req0_valid), .upd_req0_flow(upd_req0_flow), \
      .upd_req0_bytes(upd_req0_bytes), .upd_req0_type(upd_req0_type), \
      .upd_req1_valid(upd_req1_valid), .upd_req1_flow(upd_req1_flow), \
      .upd_req1_bytes(upd_req1_bytes), .upd_req1_type(upd_req1_type), \
      .upd_grant_valid(upd_grant_valid), .upd_grant_flow(upd_grant_flow), \
      .upd_grant_bytes(upd_grant_bytes), .upd_credit(upd_credit_``side), \
      .cfg_req_valid(cfg_req_valid), .cfg_req_write(cfg_req_write), \
      .cfg_req_flow(cfg_req_flow), .cfg_req_wdata(cfg_req_wdata), \
      .cfg_rsp_valid(cfg_rsp_valid_``side), .cfg_rsp_rdata(cfg_rsp_rdata_``side), \
      .init_done(init_done_``side), \
      .cand_in_valid(cand_in_valid), .cand_in_data(cand_in_data), .cand_in_ready(cand_in_ready_``side), \
      .cand_in_hint_valid(cand_in_hint_valid), .cand_in_hint_prio(cand_in_hint_prio), \
      .cand_out_valid(cand_out_valid_``side), .cand_out_data(cand_out_data_``side), \
      .cand_out_ready(cand_out_ready), \
      .cand_out_hint_valid(cand_out_hint_valid_``side), .cand_out_hint_prio(cand_out_hint_prio_``side) \
      `SCAN_EXIT_SELECT_PORT \
    ); \
    assign out_``side = {scan_out_``side, upd_credit_``side, cfg_rsp_valid_``side, cfg_rsp_rdata_``side, \
      init_done_``side, cand_in_ready_``side, cand_out_valid_``side, cand_out_data_``side, \
      cand_out_hint_valid_``side, cand_out_hint_prio_``side};

  `SCAN_EXIT_SLICE(a)
  `SCAN_EXIT_SLICE(b)

  // SETTINGS
  int shift_cycles;
  int traffic_cycles;
  int delay [CHAINS];
  int polarity [CHAINS];
  int errors = 0;

  initial begin
    int value;
    if (!$value$plusargs("shift=%d", shift_cycles) || shift_cycles > MAX_SHIFT) begin
      $display("FAIL no shift length given, or more than %0d cycles", MAX_SHIFT);
      errors++;
      shift_cycles = 0;
    end
    if (!$value$plusargs("traffic=%d", traffic_cycles))
      traffic_cycles = 4000;
`ifdef SCAN_EXIT_SELECT
    if ($value$plusargs("select=%d", value) && value < `SCAN_EXIT_SELECT) begin
      select[value] = 1'b1;
    end else begin
      $display("FAIL no flop selected, or not one of %0d", `SCAN_EXIT_SELECT);
      errors++;
    end
`endif
    for (int c = 0; c < CHAINS; c++) begin
      if ($value$plusargs($sformatf("delay%0d=%%d", c), value) && value < shift_cycles) begin
        delay[c] = value;
      end else begin
        $display("FAIL chain %0d has no expected delay shorter than the shift", c);
        errors++;
      end
      if ($value$plusargs($sformatf("polarity%0d=%%d", c), value)) begin
        polarity[c] = value;
      end else begin
        $display("FAIL chain %0d has no expected polarity", c);
        errors++;
      end
    end
  end

  // COMPARISON
  // Valid, ready and credit outputs are compared in every cycle, data only where its valid is high in A.
  int cycle = 0;
  int compared = 0;
  int mismatches = 0;

  function automatic void compare(string name, logic [63:0] a, logic [63:0] b);
    if (a === b)
      return;
    mismatches++;
    if (mismatches <= MAX_REPORTS)
      $display("FAIL cycle %0d after reset: %s differs, A %h, B %h", cycle, name, a, b);
  endfunction

  function automatic void compare_outputs();
    compared++;
    compare("init_done", 64'(out_a.init_done), 64'(out_b.init_done));
    compare("upd_credit", 64'(out_a.upd_credit), 64'(out_b.upd_credit));
    compare("cfg_rsp_valid", 64'(out_a.cfg_rsp_valid), 64'(out_b.cfg_rsp_valid));
    compare("cand_in_ready", 64'(out_a.cand_in_ready), 64'(out_b.cand_in_ready));
    compare("cand_out_valid", 64'(out_a.cand_out_valid), 64'(out_b.cand_out_valid));
    compare("cand_out_hint_valid", 64'(out_a.cand_out_hint_valid), 64'(out_b.cand_out_hint_valid));
    if (out_a.cfg_rsp_valid)
      compare("cfg_rsp_rdata", 64'(out_a.cfg_rsp_rdata), 64'(out_b.cfg_rsp_rdata));
    if (out_a.cand_out_valid)
      compare("cand_out_data", 64'(out_a.cand_out_data), 64'(out_b.cand_out_data));
    if (out_a.cand_out_hint_valid)
      compare("cand_out_hint_prio", 64'(out_a.cand_out_hint_prio), 64'(out_b.cand_out_hint_prio));
  endfunction

  // STIMULUS HELPERS
  logic [8:0] hot_flow [HOT_FLOWS];
  int stamp_cycles = 0;

  function automatic logic [8:0] pick_flow();
    if ($urandom_range(3) != 0)
      return hot_flow[$urandom_range(HOT_FLOWS - 1)];
    return 9'($urandom_range(FLOWS - 1));
  endfunction

  // Mostly small byte counts, so that demand does not sit at its clamp
  function automatic logic [21:0] pick_bytes();
    case ($urandom_range(7))
      0: return 22'($urandom);
      1: return 22'($urandom_range(15));
      default: return 22'($urandom_range(65535));
    endcase
  endfunction

  function automatic logic [25:0] pick_config();
    logic [21:0] limit;
    limit = $urandom_range(1) ? 22'd0 : pick_bytes();
    return {4'($urandom), limit};
  endfunction

  function automatic logic [57:0] pick_candidate();
    logic [11:0] flow;
    logic [9:0] stamp;
    flow = {SOUTH_SLICE, 9'($urandom_range(FLOWS - 1))};
    stamp = 10'(stamp_cycles / 16 - $urandom_range(3));
    return {flow, pick_bytes(), 4'($urandom), 1'($urandom), 1'($urandom), 8'($urandom), stamp};
  endfunction

  // TRAFFIC STATE
  int credits;
  logic [1:0] credit_return;
  int config_wait;
  logic cand_in_ready_seen;
  int stall;
  logic south_waiting;
  logic [3:0] south_priority;
  int records = 0;
  int grants = 0;
  int config_writes = 0;
  int config_reads = 0;
  int responses = 0;
  int candidates_in = 0;
  int candidates_out = 0;

  task automatic clear_inputs();
    upd_req0_valid = 1'b0;
    upd_req1_valid = 1'b0;
    upd_grant_valid = 1'b0;
    cfg_req_valid = 1'b0;
    cand_in_valid = 1'b0;
    cand_in_hint_valid = 1'b0;
    cand_in_hint_prio = '0;
    cand_out_ready = 1'b0;
  endtask

  task automatic reset_traffic();
    credits = CREDITS;
    credit_return = '0;
    config_wait = -1;
    cand_in_ready_seen = 1'b0;
    stall = 0;
    south_waiting = 1'b0;
    south_priority = '0;
  endtask

  // Returned credits are taken a cycle late, the least delay that the spine's registers give them.
  task automatic take_credits();
    credits += credit_return;
    credit_return = out_a.upd_credit;
  endtask

  task automatic watch_config();
    if (out_a.cfg_rsp_valid) begin
      responses++;
      if (config_wait < 0) begin
        $display("FAIL cycle %0d after reset: configuration response without a request", cycle);
        errors++;
      end
      config_wait = -1;
    end else if (config_wait >= 0 && out_a.init_done) begin
      config_wait++;
      if (config_wait > CONFIG_TIMEOUT) begin
        $display("FAIL cycle %0d after reset: configuration access unanswered", cycle);
        errors++;
        config_wait = -1;
      end
    end
  endtask

  task automatic send_config(logic write, logic [8:0] flow, logic [25:0] wdata);
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_flow = flow;
    cfg_req_wdata = write ? wdata : 26'($urandom);
    config_wait = 0;
    if (write)
      config_writes++;
    else
      config_reads++;
  endtask

  task automatic drive_traffic(logic updates);
    take_credits();
    watch_config();

    // Records and grant
    upd_req0_valid = 1'b0;
    upd_req1_valid = 1'b0;
    upd_grant_valid = 1'b0;
    if (updates && credits > 0 && $urandom_range(2) == 0) begin
      upd_req0_valid = 1'b1;
      upd_req0_flow = pick_flow();
      upd_req0_bytes = pick_bytes();
      upd_req0_type = 1'($urandom);
      credits--;
      records++;
      if (credits > 0 && $urandom_range(3) == 0) begin
        upd_req1_valid = 1'b1;
        upd_req1_flow = pick_flow();
        upd_req1_bytes = pick_bytes();
        upd_req1_type = 1'b1;
        credits--;
        records++;
      end
    end
    if (updates && $urandom_range(3) == 0) begin
      upd_grant_valid = 1'b1;
      upd_grant_flow = pick_flow();
      upd_grant_bytes = pick_bytes();
      grants++;
    end

    // Configuration access, one at a time
    cfg_req_valid = 1'b0;
    if (config_wait < 0 && $urandom_range(15) == 0) begin
      if ($urandom_range(1))
        send_config(1'b1, pick_flow(), pick_config());
      else
        send_config(1'b0, 9'($urandom_range(FLOWS - 1)), '0);
    end

    // Candidates from the south, held until taken
    if (cand_in_valid && cand_in_ready_seen)
      candidates_in++;
    if (!cand_in_valid || cand_in_ready_seen) begin
      cand_in_valid = updates && $urandom_range(3) == 0;
      if (cand_in_valid)
        cand_in_data = pick_candidate();
    end
    cand_in_ready_seen = out_a.cand_in_ready;
    if ($urandom_range(31) == 0) begin
      south_waiting = updates && $urandom_range(1);
      south_priority = 4'($urandom);
    end
    cand_in_hint_valid = cand_in_valid || south_waiting;
    cand_in_hint_prio = south_waiting ? south_priority : '0;
    if (cand_in_valid && cand_in_data[23:20] > cand_in_hint_prio)
      cand_in_hint_prio = cand_in_data[23:20];

    // North side, with stalls that fill the list
    if (stall > 0)
      stall--;
    else if ($urandom_range(99) == 0)
      stall = $urandom_range(20, 80);
    cand_out_ready = stall == 0 && $urandom_range(3) != 0;
    if (out_a.cand_out_valid && cand_out_ready)
      candidates_out++;
  endtask

  // Readout cycle
  task automatic readout_cycle();
    @(negedge clk);
    cycle++;
    compare_outputs();
    take_credits();
    watch_config();
    cfg_req_valid = 1'b0;
    if (cand_in_valid && cand_in_ready_seen) begin
      candidates_in++;
      cand_in_valid = 1'b0;
    end
    cand_in_ready_seen = out_a.cand_in_ready;
    cand_in_hint_valid = cand_in_valid;
    cand_in_hint_prio = cand_in_valid ? cand_in_data[23:20] : '0;
    cand_out_ready = 1'b1;
    if (out_a.cand_out_valid)
      candidates_out++;
  endtask

  // MAIN SEQUENCE
  logic stream_in_a [CHAINS][MAX_SHIFT];
  logic stream_out_a [CHAINS][MAX_SHIFT];
  logic stream_out_b [CHAINS][MAX_SHIFT];

  initial begin
    int init_cycles;
    int readout_flow;
    int readout_start;
    int shift_errors;
    int seed;
    if (!$value$plusargs("verilator+seed+%d", seed))
      seed = 0;
    for (int i = 0; i < HOT_FLOWS; i++)
      hot_flow[i] = 9'($urandom_range(FLOWS - 1));
    clear_inputs();
    reset_traffic();
    #0.1;

    // Shift
    for (int k = 0; k < shift_cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        stream_out_a[c][k] = out_a.scan_out[c];
        stream_out_b[c][k] = out_b.scan_out[c];
        scan_in_a[c] = 1'($urandom);
        scan_in_b[c] = ~scan_in_a[c];
        stream_in_a[c][k] = scan_in_a[c];
      end
    end
    for (int c = 0; c < CHAINS && errors == 0; c++) begin
      shift_errors = 0;
      for (int k = delay[c]; k < shift_cycles; k++)
        if (stream_out_a[c][k] !== (stream_in_a[c][k - delay[c]] ^ polarity[c][0])
            || stream_out_b[c][k] !== !stream_out_a[c][k])
          shift_errors++;
      if (shift_errors) begin
        $display("FAIL chain %0d: %0d of %0d samples differ from %0d cycles", c, shift_errors,
                 shift_cycles - delay[c], delay[c]);
        errors++;
      end else begin
        $display("pass chain %0d: both instances shift through %0d flops, B the complement of A", c, delay[c]);
      end
    end

    // Exit into a four-cycle main reset
    @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in_a = '0;
    scan_in_b = '0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Initialization. A configuration read waits through it from the second cycle with rst_n high, because the
    // slice's own reset register still holds the reset in the first.
    init_cycles = 0;
    compare_outputs();
    while (!(out_a.init_done && out_b.init_done) && init_cycles < INIT_TIMEOUT) begin
      @(negedge clk);
      cycle++;
      init_cycles++;
      compare_outputs();
      drive_traffic(1'b0);
      if (init_cycles == 1 && config_wait < 0)
        send_config(1'b0, 9'($urandom_range(FLOWS - 1)), '0);
    end
    if (init_cycles >= INIT_TIMEOUT) begin
      $display("FAIL no init_done within %0d cycles of the reset", INIT_TIMEOUT);
      errors++;
    end
    $display("init_done %0d cycles after the reset", init_cycles);

    // Traffic
    for (int t = 0; t < traffic_cycles; t++) begin
      @(negedge clk);
      cycle++;
      stamp_cycles++;
      compare_outputs();
      drive_traffic(1'b1);
    end

    // Configuration readout, then every limit set to none so that requests show the whole demand
    upd_req0_valid = 1'b0;
    upd_req1_valid = 1'b0;
    upd_grant_valid = 1'b0;
    south_waiting = 1'b0;
    for (int write = 0; write < 2; write++) begin
      readout_flow = 0;
      while (readout_flow < FLOWS || config_wait >= 0) begin
        readout_cycle();
        if (config_wait < 0 && readout_flow < FLOWS) begin
          send_config(1'(write), 9'(readout_flow), {4'($urandom), 22'd0});
          readout_flow++;
        end
      end
    end

    // Readout of every demand word through the requests of two piggybacks per flow. The first shows a demand of
    // 0 or more and the second, which takes the sum near the clamp, a credit. One record in four cycles keeps the
    // list from dropping requests.
    readout_start = candidates_out;
    for (int pass = 0; pass < 2; pass++) begin
      readout_flow = 0;
      while (readout_flow < FLOWS) begin
        readout_cycle();
        upd_req0_valid = credits > 0 && cycle % 4 == 0;
        if (upd_req0_valid) begin
          upd_req0_flow = 9'(readout_flow);
          upd_req0_bytes = pass ? 22'h3f_fffe : 22'd1;
          upd_req0_type = 1'b0;
          credits--;
          records++;
          readout_flow++;
        end
      end
      readout_cycle();
      upd_req0_valid = 1'b0;
      repeat (1000)
        readout_cycle();
    end

    // Verdict
    $display("seed %0d: %0d cycles compared, %0d records, %0d grants, %0d configuration writes, %0d reads, %0d responses",
             seed, compared, records, grants, config_writes, config_reads, responses);
    $display("%0d candidates taken from the south, %0d sent north, %0d of them in the demand readout", candidates_in,
             candidates_out, candidates_out - readout_start);
    if (records == 0 || grants == 0 || config_writes == 0 || responses < 2 * FLOWS || candidates_in == 0
        || candidates_out - readout_start < FLOWS) begin
      $display("FAIL the traffic did not reach every port");
      errors++;
    end
    if (mismatches)
      $display("FAIL %0d output mismatches between the two instances", mismatches);
    if (errors == 0 && mismatches == 0 && shift_cycles > 0)
      $display("scan exit: pass");
    else
      $display("scan exit: FAIL");
    $finish;
  end

endmodule
