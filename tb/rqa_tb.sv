module rqa_tb;
  import rqa_model_pkg::*;
  import rqa_scheduler_pkg::*;

  localparam int INIT_LIMIT = 300;
  localparam int LATENCY_LIMIT = 20;
  localparam int ORDER_BOUND = 32;
  localparam int SWEEP_BOUND = 4096;
  localparam int REINSERT_LIMIT = 40;
  localparam int RECOVERY_BOUND = 40;
  localparam int APB_TIMEOUT = 400;          // pclk cycles, covers a main reset and initialization
  localparam int APB_BOUND = 7;              // pclk cycles of one access, setup phase included (interface note, APB)
  localparam real WATCHDOG_NS = 100000.0;
  localparam logic [31:0] ID_VALUE = 32'h5251_4101;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_BURSTS = 16'h0010;
  localparam logic [15:0] ADDRESS_PIGGYBACKS = 16'h0014;
  localparam logic [15:0] ADDRESS_DEPTHS = 16'h0018;
  localparam logic [15:0] ADDRESS_HCS_ERRORS = 16'h001C;
  localparam logic [15:0] ADDRESS_TRUNCATED = 16'h0020;
  localparam logic [15:0] ADDRESS_GRANTS = 16'h0024;
  localparam logic [15:0] ADDRESS_REQUESTS = 16'h0028;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h4000;

  // CLOCKS
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  int cycle;

  initial begin
    period_ns = 1.1765;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid and its period is no multiple of clk, so the phase drifts.
  initial begin
    pclk = 1'b0;
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  logic burst_valid;
  wire burst_ready;
  logic [127:0] burst_data;
  logic [11:0] burst_flow;
  logic burst_sop;
  logic burst_eop;
  logic [3:0] burst_empty;
  logic grant_valid;
  logic [11:0] grant_flow;
  logic [21:0] grant_bytes;
  wire grant_ready;
  wire req_valid;
  logic req_ready;
  wire [47:0] req_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  rqa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_data(burst_data),
    .burst_flow(burst_flow),
    .burst_sop(burst_sop),
    .burst_eop(burst_eop),
    .burst_empty(burst_empty),
    .grant_valid(grant_valid),
    .grant_flow(grant_flow),
    .grant_bytes(grant_bytes),
    .grant_ready(grant_ready),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // LONE SLICE
  // A second slice driven at its own ports, for what the hub never sends: a piggyback in lane 1, and records
  // and grants placed to the cycle. It leaves reset with the block and idles outside its own test.
  logic slice_rst_n;
  logic slice_req0_valid;
  logic [8:0] slice_req0_flow;
  logic [21:0] slice_req0_bytes;
  logic slice_req0_type;
  logic slice_req1_valid;
  logic [8:0] slice_req1_flow;
  logic [21:0] slice_req1_bytes;
  logic slice_req1_type;
  logic slice_grant_valid;
  logic [8:0] slice_grant_flow;
  logic [21:0] slice_grant_bytes;
  wire [1:0] slice_credit;
  logic slice_cfg_valid;
  logic [8:0] slice_cfg_flow;
  wire slice_cfg_rsp_valid;
  wire [25:0] slice_cfg_rsp_rdata;
  wire slice_init_done;
  wire slice_cand_valid;
  wire [57:0] slice_cand_data;
  wire slice_cand_in_ready;
  wire slice_hint_valid;
  wire [3:0] slice_hint_prio;
  wire [3:0] slice_scan_out;

  rqa_slice slice_alone (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(slice_scan_out),
    .slice_id(3'd0),
    .upd_req0_valid(slice_req0_valid),
    .upd_req0_flow(slice_req0_flow),
    .upd_req0_bytes(slice_req0_bytes),
    .upd_req0_type(slice_req0_type),
    .upd_req1_valid(slice_req1_valid),
    .upd_req1_flow(slice_req1_flow),
    .upd_req1_bytes(slice_req1_bytes),
    .upd_req1_type(slice_req1_type),
    .upd_grant_valid(slice_grant_valid),
    .upd_grant_flow(slice_grant_flow),
    .upd_grant_bytes(slice_grant_bytes),
    .upd_credit(slice_credit),
    .cfg_req_valid(slice_cfg_valid),
    .cfg_req_write(1'b1),
    .cfg_req_flow(slice_cfg_flow),
    .cfg_req_wdata(26'd0),
    .cfg_rsp_valid(slice_cfg_rsp_valid),
    .cfg_rsp_rdata(slice_cfg_rsp_rdata),
    .init_done(slice_init_done),
    .cand_in_valid(1'b0),
    .cand_in_data(58'd0),
    .cand_in_ready(slice_cand_in_ready),
    .cand_in_hint_valid(1'b0),
    .cand_in_hint_prio(4'd0),
    .cand_out_valid(slice_cand_valid),
    .cand_out_data(slice_cand_data),
    .cand_out_ready(1'b1),
    .cand_out_hint_valid(slice_hint_valid),
    .cand_out_hint_prio(slice_hint_prio)
  );

  initial begin
    slice_rst_n = 1'b0;
    slice_req0_valid = 1'b0;
    slice_req0_flow = '0;
    slice_req0_bytes = '0;
    slice_req0_type = 1'b0;
    slice_req1_valid = 1'b0;
    slice_req1_flow = '0;
    slice_req1_bytes = '0;
    slice_req1_type = 1'b0;
    slice_grant_valid = 1'b0;
    slice_grant_flow = '0;
    slice_grant_bytes = '0;
    slice_cfg_valid = 1'b0;
    slice_cfg_flow = '0;
  end

  // BENCH STATE
  typedef struct {
    int flow;
    int bytes;
  } grant_t;

  typedef struct {
    int t;
    logic [47:0] word;
  } request_t;

  string test_name;
  demand_model model;
  scheduler_model scheduler;
  burst burst_queue[$];
  grant_t grant_queue[$];
  request_t request_log[$];
  int last_request_at[int];
  int errors;

  bit port_hold;                             // main-domain drivers idle around a main reset
  bit main_down;                             // from the fall of rst_n until initialization is done
  realtime reset_fall_time;
  bit grant_hold;
  bit judging;                               // outputs are checked once the first reset has acted
  bit scheduler_on;
  int ready_percent;
  bit ready_low;
  int grant_period;                          // scheduler grants only in cycles that are a multiple of it
  bit traffic_on;
  int traffic_kind;
  int flow_sequence;

  int flood_flows[$];                        // grants offered during initialization go here when set
  int beats_accepted;
  int grants_taken;
  int grants_ignored;
  int requests_seen;
  int last_activity;
  bit window_on;
  int window_beats;
  int window_grants;
  int window_requests;
  int window_cycles;

  initial begin
    model = new();
    scheduler = new();
    errors = 0;
    port_hold = 1'b1;
    main_down = 1'b1;
    reset_fall_time = 0.0;
    grant_hold = 1'b1;
    judging = 1'b0;
    scheduler_on = 1'b0;
    ready_percent = 100;
    ready_low = 1'b0;
    grant_period = 1;
    traffic_on = 1'b0;
    traffic_kind = 0;
    flow_sequence = 0;
    beats_accepted = 0;
    grants_taken = 0;
    grants_ignored = 0;
    requests_seen = 0;
    last_activity = 0;
    window_on = 1'b0;
    window_beats = 0;
    window_grants = 0;
    window_requests = 0;
    window_cycles = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    burst_valid = 1'b0;
    burst_data = '0;
    burst_flow = '0;
    burst_sop = 1'b0;
    burst_eop = 1'b0;
    burst_empty = '0;
    grant_valid = 1'b0;
    grant_flow = '0;
    grant_bytes = '0;
    req_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Record and grant order depends on the cycles with burst_ready high between them.
  always @(negedge clk)
    if (model != null)
      model.note_ready(burst_ready === 1'b1);

  // BURST DRIVER
  burst current;
  int beat_index;
  int gap_left;

  function automatic void beat_accepted(burst item, int index, int t);
    beats_accepted++;
    last_activity = t;
    if (window_on)
      window_beats++;
    item.beat_cycle.push_back(t);
    if (index == item.beats() - 1)
      item.last_cycle = t;
    if (item.stray)
      return;
    if (index == 0) begin
      model.bursts++;
      item.accept_cycle = t;
    end
    foreach (item.records[r])
      if (item.records[r].beat == index)
        model.add_record(item.records[r].flow, item.records[r].depth, item.records[r].value, t);
    if (index == item.beats() - 1)
      model.add_counts(item);
  endfunction

  always @(posedge clk) begin
    if (burst_valid && burst_ready && !port_hold) begin
      beat_accepted(current, beat_index, cycle);
      beat_index++;
      if (beat_index == current.beats())
        current = null;
      else if (beat_index == current.pause_beat)
        gap_left = current.pause;
    end

    if (port_hold) begin
      burst_valid <= 1'b0;
      current = null;
    end else if (!burst_valid || burst_ready) begin
      if (current == null && burst_queue.size() > 0) begin
        current = burst_queue.pop_front();
        beat_index = 0;
        gap_left = current.gap;
      end
      if (current != null && gap_left > 0) begin
        gap_left--;
        burst_valid <= 1'b0;
      end else if (current != null) begin
        burst_valid <= 1'b1;
        burst_data <= current.beat(beat_index);
        burst_flow <= beat_index == 0 ? 12'(current.flow) : 12'($urandom_range(4095));
        burst_sop <= beat_index == 0 && !current.stray;
        burst_eop <= beat_index == current.beats() - 1;
        burst_empty <= beat_index == current.beats() - 1 ? current.empty() : 4'($urandom_range(15));
      end else begin
        burst_valid <= 1'b0;
      end
    end
  end

  // GRANT DRIVER
  always @(posedge clk) begin
    if (grant_valid && !grant_hold) begin
      if (grant_ready) begin
        model.add_grant(grant_flow, grant_bytes, cycle);
        grants_taken++;
        last_activity = cycle;
        if (window_on)
          window_grants++;
      end else begin
        grants_ignored++;
      end
    end

    scheduler.now = cycle;
    if (grant_hold) begin
      grant_valid <= 1'b0;
    end else if (grant_queue.size() > 0) begin
      grant_t item;
      item = grant_queue.pop_front();
      scheduler.note_grant(item.flow, item.bytes);
      grant_valid <= 1'b1;
      grant_flow <= 12'(item.flow);
      grant_bytes <= 22'(item.bytes);
    end else begin
      int flow;
      int bytes;
      if (scheduler_on && cycle % grant_period == 0 && scheduler.next_grant(flow, bytes)) begin
        grant_valid <= 1'b1;
        grant_flow <= 12'(flow);
        grant_bytes <= 22'(bytes);
      end else begin
        grant_valid <= 1'b0;
        grant_flow <= 12'($urandom_range(4095));
        grant_bytes <= 22'($urandom_range(4194303));
      end
    end
  end

  // REQUEST PORT
  bit request_waiting;
  logic [47:0] request_held;

  always @(posedge clk) begin
    if (port_hold)
      req_ready <= 1'b0;
    else if (ready_low)
      req_ready <= 1'b0;
    else
      req_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (judging && !port_hold && request_waiting && !(req_valid && req_data == request_held))
      fail($sformatf("req_data left or changed while req_ready was low: held %s, now valid=%0d %s",
                     model.show_word(request_held), req_valid, model.show_word(req_data)));
    request_waiting = req_valid && !req_ready && !port_hold;
    request_held = req_data;

    if (judging && !port_hold && req_valid && req_ready) begin
      string reason;
      request_t entry;
      requests_seen++;
      last_activity = cycle;
      if (window_on)
        window_requests++;
      entry.t = cycle;
      entry.word = req_data;
      request_log.push_back(entry);
      last_request_at[int'(req_data[47:36])] = cycle;
      if (!model.check_request(req_data, cycle, reason))
        fail(reason);
      scheduler.on_request(req_data[47:36], req_data[35:14], req_data[7:0], cycle);
    end

    if (window_on)
      window_cycles++;
  end

  // The first cycle with grant_ready high after each main reset, which the reserved cycles count from
  int grant_ready_at;
  bit phase_watch;
  int request_gaps[$];

  initial grant_ready_at = -1;

  always @(posedge clk) begin
    if (!rst_n)
      grant_ready_at = -1;
    else if (grant_ready === 1'b1 && grant_ready_at < 0)
      grant_ready_at = cycle;
    if (phase_watch && req_valid !== 1'b1)
      request_gaps.push_back(cycle);
  end

  // OUTPUT CHECKS
  always @(posedge clk)
    if (judging && rst_n && $isunknown({burst_ready, grant_ready, req_valid}))
      fail("unknown value on burst_ready, grant_ready or req_valid");

  always @(posedge pclk)
    if (judging && presetn && rst_n && $isunknown({apb_pready, apb_pslverr}))
      fail("unknown value on apb_pready or apb_pslverr");

  always @(posedge pclk)
    if (judging && !presetn && apb_pready)
      fail("apb_pready high during the APB reset");

  int early_completions;

  initial early_completions = 0;

  // Sampled between edges, because a bench block on the pclk edge may run after the registers have taken their
  // new values.
  always @(negedge pclk)
    if (judging && main_down && apb_pready) begin
      early_completions++;
      fail($sformatf("apb_pready high %0.1f ns after the fall of rst_n, before initialization was done",
                     $realtime - reset_fall_time));
    end

  // APB MASTER
  int apb_latency;
  bit apb_aborted;
  bit apb_busy;
  realtime apb_done_time;
  event apb_setup;

  // A chained access starts its setup phase on the edge that completed the one before, with apb_psel held high.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, input bit chained = 1'b0);
    apb_busy = 1'b1;
    apb_aborted = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    if (!chained)
      @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    -> apb_setup;
    @(posedge pclk);
    apb_penable <= 1'b1;
    apb_latency = 1;
    forever begin
      @(posedge pclk);
      apb_latency++;
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_penable && apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      if (apb_latency > APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%04h never completed", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_done_time = $realtime;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata, output bit slverr,
                           input bit chained = 1'b0);
    logic [31:0] unused;
    apb_access(1'b1, address, wdata, unused, slverr, chained);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata, output bit slverr,
                          input bit chained = 1'b0);
    apb_access(1'b0, address, 32'($urandom), rdata, slverr, chained);
  endtask

  function automatic logic [15:0] config_address(int flow);
    return 16'(ADDRESS_CONFIG + 4 * flow);
  endfunction

  // Bits outside the fields carry junk, because they must read back as zero.
  function automatic logic [31:0] config_word(int priority_value, int limit);
    logic [31:0] word;
    word = 32'($urandom);
    word[27:24] = 4'(priority_value);
    word[21:0] = 22'(limit);
    return word;
  endfunction

  task automatic config_write(int flow, int priority_value, int limit);
    bit slverr;
    apb_write(config_address(flow), config_word(priority_value, limit), slverr);
    if (slverr || apb_aborted)
      fail($sformatf("configuration write to flow %0d failed", flow));
    model.set_config(flow, priority_value, limit);
  endtask

  task automatic config_check(int flow);
    logic [31:0] value;
    logic [31:0] expected;
    bit slverr;
    apb_read(config_address(flow), value, slverr);
    expected = {4'h0, 4'(model.priority_of[flow]), 2'b00, 22'(model.limit_of[flow])};
    if (slverr || value != expected)
      fail($sformatf("CFG[%0d] read 0x%08h slverr %0d, expected 0x%08h", flow, value, slverr, expected));
  endtask

  task automatic register_check(logic [15:0] address, int expected, string name);
    logic [31:0] value;
    bit slverr;
    apb_read(address, value, slverr);
    if (slverr || value != 32'(expected))
      fail($sformatf("%s read %0d slverr %0d, expected %0d", name, value, slverr, expected));
  endtask

  task automatic counters_check();
    $display("counters: bursts %0d piggyback %0d depth %0d hcs %0d truncated %0d grants %0d requests %0d", model.bursts,
             model.piggyback_records, model.depth_records, model.hcs_errors, model.truncated, model.grants, model.requests);
    register_check(ADDRESS_BURSTS, model.bursts, "BURST_COUNT");
    register_check(ADDRESS_PIGGYBACKS, model.piggyback_records, "PB_COUNT");
    register_check(ADDRESS_DEPTHS, model.depth_records, "QD_COUNT");
    register_check(ADDRESS_HCS_ERRORS, model.hcs_errors, "HCS_ERR_COUNT");
    register_check(ADDRESS_TRUNCATED, model.truncated, "TRUNC_COUNT");
    register_check(ADDRESS_GRANTS, model.grants, "GRANT_COUNT");
    register_check(ADDRESS_REQUESTS, model.requests, "REQ_COUNT");
  endtask

  // BURST MAKERS
  function automatic int local_flow(int slice, int index);
    return slice * 512 + (index & 511);
  endfunction

  // every flow once, slices in turn
  function automatic int interleaved_flow(int index);
    return ((index & 7) << 9) | ((index >> 3) & 511);
  endfunction

  // Flows that a run checks by hand are kept out of the background traffic.
  bit reserved[int];

  function automatic int spread_flow();
    int flow;
    do begin
      flow_sequence++;
      flow = (flow_sequence * 1373) & 4095;
    end while (reserved.exists(flow));
    return flow;
  endfunction

  // A function call given as a constructor argument arrives as zero under Verilator, so the flow is set afterwards.
  function automatic burst new_burst(int flow);
    burst item;
    item = new();
    item.flow = flow;
    return item;
  endfunction

  function automatic burst single_burst(int flow, int piggyback, int depth_flow = -1, int depth = 0, int gap = 0);
    burst item;
    item = new_burst(flow);
    item.segment_header(depth_flow >= 0, 0, piggyback);
    if (depth_flow >= 0)
      item.depth_frame(depth_flow, depth);
    item.gap = gap;
    item.parse();
    return item;
  endfunction

  function automatic burst workload_burst();
    burst item;
    int pick;
    pick = $urandom_range(99);
    item = new_burst(spread_flow());
    if (pick < 30) begin
      item.segment_header(1'b1, 0, $urandom_range(64, 16000));
      item.depth_frame(spread_flow(), $urandom_range(1, 40000));
    end else if (pick < 55) begin
      item.segment_header(1'b1, 0, $urandom_range(64, 16000));
      item.generic_header(2);
      item.payload(2);
    end else if (pick < 80) begin
      item.segment_header(1'b0, 0, $urandom_range(64, 16000));
      item.payload(8);
    end else begin
      item.segment_header(1'b1, 0, $urandom_range(64, 16000));
      item.generic_header(10);
      item.payload(10);
      item.depth_frame(spread_flow(), $urandom_range(1, 40000));
      item.generic_header(18);
      item.payload(18);
      item.depth_frame(spread_flow(), $urandom_range(1, 40000));
    end
    item.parse();
    return item;
  endfunction

  // TRAFFIC GENERATOR
  localparam int TRAFFIC_WORKLOAD = 0;
  localparam int TRAFFIC_LIGHT = 1;

  function automatic burst traffic_burst();
    burst item;
    case (traffic_kind)
      TRAFFIC_LIGHT: begin
        item = single_burst(spread_flow(), $urandom_range(64, 9000));
        item.gap = $urandom_range(0, 3);
      end
      default: item = workload_burst();
    endcase
    return item;
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (traffic_on && burst_queue.size() < 4)
        burst_queue.push_back(traffic_burst());
    end
  end

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_accepted(burst item, int limit = 400);
    int start;
    start = cycle;
    while (item.accept_cycle < 0 && cycle - start < limit)
      @(posedge clk);
    if (item.accept_cycle < 0)
      fail($sformatf("burst for flow %0d not accepted within %0d cycles", item.flow, limit));
  endtask

  task automatic wait_sent(burst item, int limit = 400);
    int start;
    start = cycle;
    while (item.last_cycle < 0 && cycle - start < limit)
      @(posedge clk);
    if (item.last_cycle < 0)
      fail($sformatf("burst for flow %0d not sent within %0d cycles", item.flow, limit));
  endtask

  // first request since a cycle
  task automatic wait_request(int flow, int since, int limit, output int seen);
    int start;
    start = cycle;
    seen = -1;
    while (cycle - start <= limit) begin
      if (last_request_at.exists(flow) && last_request_at[flow] >= since) begin
        seen = first_request(flow, since);
        return;
      end
      @(posedge clk);
    end
  endtask

  function automatic int first_request(int flow, int since);
    int found;
    found = -1;
    for (int i = request_log.size() - 1; i >= 0 && request_log[i].t >= since; i--)
      if (request_log[i].word[47:36] == flow)
        found = request_log[i].t;
    return found;
  endfunction

  function automatic int requests_of(int flow, int since, ref request_t found[$]);
    found.delete();
    foreach (request_log[i])
      if (request_log[i].t >= since && request_log[i].word[47:36] == flow)
        found.push_back(request_log[i]);
    return found.size();
  endfunction

  // quiet ports
  task automatic settle(int quiet = 64, int limit = 4000);
    int start;
    traffic_on = 1'b0;
    start = cycle;
    while ((burst_queue.size() > 0 || current != null || grant_queue.size() > 0 || burst_valid || grant_valid ||
            cycle - last_activity < quiet) && cycle - start < limit)
      @(posedge clk);
  endtask

  // RESETS
  int init_cycles;
  realtime init_done_time;

  // Grants of one byte to flows that carry traffic afterwards, so any that is applied shows in their counts.
  function automatic grant_t flood_grant();
    grant_t item;
    item.flow = flood_flows.size() > 0 ? flood_flows[$urandom_range(flood_flows.size() - 1)] : spread_flow();
    item.bytes = 1;
    return item;
  endfunction

  // Ports are low from the second edge after rst_n falls, since the first edge applies the synchronous reset.
  // The first burst is offered in the first cycle after the reset ends.
  function automatic void assert_main_reset();
    rst_n = 1'b0;
    main_down = 1'b1;
    reset_fall_time = $realtime;
    model.reset();
    scheduler.reset();
    burst_queue.delete();
    grant_queue.delete();
    request_log.delete();
    last_request_at.delete();
  endfunction

  task automatic main_reset(int hold, bit flood_grants, burst first_burst = null);
    @(negedge clk);
    port_hold = 1'b1;
    grant_hold = 1'b1;
    traffic_on = 1'b0;
    @(posedge clk);
    #(period_ns / 4.0);
    assert_main_reset();
    @(posedge clk);
    grant_hold = !flood_grants;
    repeat (hold) begin
      @(posedge clk);
      if (grant_hold == 1'b0 && grant_queue.size() < 2)
        grant_queue.push_back(flood_grant());
      if (burst_ready || req_valid || grant_ready)
        fail($sformatf("during main reset burst_ready=%0d req_valid=%0d grant_ready=%0d", burst_ready, req_valid, grant_ready));
    end
    @(negedge clk);
    if (first_burst != null)
      burst_queue.push_back(first_burst);
    rst_n = 1'b1;
    port_hold = 1'b0;
    grant_hold = 1'b0;
    initialization(flood_grants);
  endtask

  task automatic initialization(bit flood_grants);
    init_cycles = 0;
    forever begin
      @(posedge clk);
      init_cycles++;
      if (grant_ready)
        break;
      if (flood_grants && grant_queue.size() < 2)
        grant_queue.push_back(flood_grant());
      if (burst_ready || req_valid)
        fail($sformatf("during initialization burst_ready=%0d req_valid=%0d grant_ready=%0d", burst_ready, req_valid, grant_ready));
      if (init_cycles > INIT_LIMIT + 20) begin
        fail("initialization never finished");
        break;
      end
    end
    init_done_time = $realtime;
    main_down = 1'b0;
    if (init_cycles > INIT_LIMIT)
      fail($sformatf("initialization took %0d cycles, limit %0d", init_cycles, INIT_LIMIT));
    $display("initialization %0d cycles", init_cycles);
  endtask

  task automatic first_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    slice_rst_n = 1'b1;
    port_hold = 1'b0;
    grant_hold = 1'b0;
    judging = 1'b1;
    initialization(1'b0);
  endtask

  // The main reset falls at a time after the setup phase of an APB access that is in step with neither clock,
  // and stays low for whole clk periods. The access is the next one, or with skip set the one after it. With
  // again set, a second reset falls 100 cycles into the initialization that follows.
  realtime access_fall_time;

  task automatic reset_into_access(realtime delay, int hold, bit again = 1'b0, bit skip = 1'b0);
    @(apb_setup);
    if (skip)
      @(apb_setup);
    port_hold = 1'b1;
    grant_hold = 1'b1;
    traffic_on = 1'b0;
    #(delay);
    assert_main_reset();
    access_fall_time = $realtime;
    #(hold * period_ns);
    rst_n = 1'b1;
    if (again) begin
      repeat (100) @(posedge clk);
      #(period_ns / 3.0);
      assert_main_reset();
      #(hold * period_ns);
      rst_n = 1'b1;
    end
    port_hold = 1'b0;
    grant_hold = 1'b0;
    initialization(1'b0);
  endtask

  // END OF RUN
  task automatic finish_run(int drain_limit = SWEEP_BOUND + 1024);
    string reasons[$];
    int start;
    int left;
    settle(64, 4000);
    ready_low = 1'b0;
    ready_percent = 100;
    start = cycle;
    left = 1;
    while (cycle - start < drain_limit) begin
      cycles(64);
      if (cycle - last_activity >= 64 && scheduler.waiting() == 0 || !scheduler_on && cycle - last_activity >= 64) begin
        left = model.unsettled(1'b0, reasons);
        if (left == 0)
          break;
      end
    end
    left = model.unsettled(1'b1, reasons);
    foreach (reasons[i])
      fail(reasons[i]);
    if (left == 0)
      $display("drained after %0d cycles, %0d flows settled", cycle - start, model.flows.size());
    counters_check();
  endtask

  // RUNS
  task automatic run_workload();
    localparam int WARMUP = 300;
    localparam int WINDOW = 6000;
    logic [31:0] value;
    bit slverr;
    traffic_kind = TRAFFIC_WORKLOAD;
    traffic_on = 1'b1;
    ready_percent = 100;
    cycles(WARMUP);
    scheduler_on = 1'b1;
    cycles(300);

    window_on = 1'b1;
    fork
      cycles(WINDOW);
      begin
        for (int i = 0; i < 8; i++) begin
          cycles(600);
          apb_read(i[0] ? ADDRESS_REQUESTS : ADDRESS_BURSTS, value, slverr);
        end
      end
    join
    window_on = 1'b0;

    $display("FIGURE burst_bits_per_cycle %0.3f", 128.0 * window_beats / window_cycles);
    $display("FIGURE grants_per_cycle %0.3f", 1.0 * window_grants / window_cycles);
    $display("FIGURE requests_per_cycle %0.3f", 1.0 * window_requests / window_cycles);
    if (window_beats != window_cycles)
      fail($sformatf("%0d beats in %0d cycles with a beat offered in every cycle", window_beats, window_cycles));
    if (window_grants != window_cycles)
      fail($sformatf("%0d grants in %0d cycles with a grant offered in every cycle", window_grants, window_cycles));
    if (window_requests != window_cycles)
      fail($sformatf("%0d requests in %0d cycles with req_ready high", window_requests, window_cycles));
    finish_run();
  endtask

  task automatic run_latency();
    int worst;
    worst = 0;
    for (int slice = 0; slice < 8; slice++) begin
      for (int bank = 0; bank < 4; bank++) begin
        burst item;
        int flow;
        int seen;
        flow = local_flow(slice, 4 * (13 + 29 * bank) + bank);
        if (bank == 3) begin
          item = new_burst(local_flow((slice + 3) % 8, 400));
          item.segment_header(1'b1, 0, 0);
          item.depth_frame(flow, 2000 + slice);
          item.parse();
        end else begin
          item = single_burst(flow, 1000 + 16 * slice + bank);
        end
        burst_queue.push_back(item);
        wait_accepted(item);
        wait_request(flow, item.accept_cycle, 100, seen);
        if (seen < 0) begin
          fail($sformatf("no request for flow %0d within 100 cycles", flow));
        end else begin
          $display("latency slice %0d bank %0d flow %0d: %0d cycles", slice, bank, flow, seen - item.accept_cycle);
          if (seen - item.accept_cycle > worst)
            worst = seen - item.accept_cycle;
        end
        cycles(24);
      end
    end
    $display("FIGURE request_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("request latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
    finish_run();
  endtask

  // Queue-depth frames behind chains of 6-byte generic MAC headers, one burst at a time on an idle block, for
  // the south-most slices 3 and 7. Chains of 0 to 14 headers start at pointers 0 to 11, which puts the first
  // header on bytes 8 to 15 of beat 0 and 0 to 3 of beat 1, and the first beat is taken in each phase of the
  // reserved cycle. Many beats start three headers, and the request must still reach req_data within the
  // latency limit of the beat that completes its frame, carrying the frame's depth.
  localparam int CHAIN_HEADERS = 14;
  localparam int CHAIN_POINTERS = 12;

  // A generic header with two bytes of payload follows the frame, so the parser meets one more whole header.
  function automatic burst chain_burst(int carrier, int pointer, int headers, int depth_flow, int depth);
    burst item;
    item = new_burst(carrier);
    item.segment_header(1'b1, pointer, 0);
    item.payload(pointer);
    repeat (headers) item.generic_header(0);
    item.depth_frame(depth_flow, depth);
    item.generic_header(2);
    item.payload(2);
    item.parse();
    return item;
  endfunction

  task automatic run_header_chain();
    int slices[2];
    int worst;
    string worst_case;
    int bursts;
    int over;
    slices = '{3, 7};
    worst = -1;
    worst_case = "";
    bursts = 0;
    over = 0;
    foreach (slices[k]) begin
      for (int headers = 0; headers <= CHAIN_HEADERS; headers++) begin
        int row_worst;
        int row_over;
        row_worst = -1;
        row_over = 0;
        for (int pointer = 0; pointer < CHAIN_POINTERS; pointer++) begin
          bit [3:0] phases;
          phases = '0;
          for (int phase = 0; phase < 4; phase++) begin
            burst item;
            int flow;
            int depth;
            int frame_beat;
            int beat_at;
            int seen;
            int latency;
            string name;
            request_t found[$];
            logic [47:0] expected;
            flow = local_flow(slices[k], 9'h125 + bursts);
            depth = 500 + bursts;
            item = chain_burst(local_flow((slices[k] + 3) % 8, 400), pointer, headers, flow, depth);
            frame_beat = item.records[0].beat;
            bursts++;

            // first beat in the chosen phase
            while ((cycle - grant_ready_at) % 4 != phase)
              @(posedge clk);
            @(negedge clk);
            burst_queue.push_back(item);
            wait_sent(item);
            phases[(item.accept_cycle - grant_ready_at) % 4] = 1'b1;

            // latency from the frame's beat
            beat_at = item.beat_cycle[frame_beat];
            name = $sformatf("slice %0d, %0d headers, pointer %0d, first beat in phase %0d, frame in beat %0d in phase %0d",
                             slices[k], headers, pointer, (item.accept_cycle - grant_ready_at) % 4, frame_beat,
                             (beat_at - grant_ready_at) % 4);
            wait_request(flow, beat_at, 100, seen);
            if (seen < 0) begin
              fail($sformatf("%s: no request for flow 0x%03h within 100 cycles", name, flow));
              continue;
            end
            latency = seen - beat_at;
            if (latency > row_worst)
              row_worst = latency;
            if (latency > worst) begin
              worst = latency;
              worst_case = name;
            end
            if (latency > LATENCY_LIMIT) begin
              over++;
              row_over++;
              fail($sformatf("%s: request for flow 0x%03h %0d cycles after the frame's beat, limit %0d", name, flow,
                             latency, LATENCY_LIMIT));
            end

            // The flow takes no grant, so its request carries the depth alone with a count of 0.
            @(posedge clk);
            expected = {12'(flow), 22'(depth), 4'd0, 1'b1, 1'b0, 8'd0};
            if (requests_of(flow, beat_at, found) != 1 || found[0].word != expected)
              fail($sformatf("%s: %0d requests for flow 0x%03h, first %s, expected one of %s", name, found.size(), flow,
                             found.size() > 0 ? model.show_word(found[0].word) : "none", model.show_word(expected)));
          end
          if (phases != 4'hF)
            fail($sformatf("slice %0d, %0d headers, pointer %0d: first beats met reserved-cycle phases 0x%h only",
                           slices[k], headers, pointer, phases));
        end
        $display("header chain slice %0d, %0d headers: worst %0d cycles, %0d of %0d bursts over %0d", slices[k],
                 headers, row_worst, row_over, 4 * CHAIN_POINTERS, LATENCY_LIMIT);
      end
    end
    $display("header chain: %0d bursts, %0d over %0d cycles, worst %0d cycles (%s)", bursts, over, LATENCY_LIMIT,
             worst, worst_case);
    $display("FIGURE header_chain_latency_cycles %0d", worst);
    finish_run();
  endtask

  task automatic run_main_reset();
    int flow_limited;
    int flow_weighted;
    int flow_pending;
    int seen;
    logic [31:0] value;
    bit slverr;
    bit write_done;
    burst first_burst;
    request_t found[$];
    int configured[$];
    int ends[4];
    flow_limited = local_flow(1, 40);
    flow_weighted = local_flow(6, 77);
    flow_pending = local_flow(3, 200);
    reserved[flow_limited] = 1'b1;
    reserved[flow_weighted] = 1'b1;
    reserved[flow_pending] = 1'b1;
    flood_flows = '{flow_limited, flow_weighted};

    // traffic and configuration before reset
    config_write(flow_limited, 9, 500);
    config_write(flow_weighted, 3, 0);
    ends = '{0, 255, 256, 511};
    for (int slice = 0; slice < 8; slice++)
      foreach (ends[i])
        configured.push_back(local_flow(slice, ends[i]));
    foreach (configured[i]) begin
      reserved[configured[i]] = 1'b1;
      config_write(configured[i], 1 + i % 15, 64 + i);
      burst_queue.push_back(single_burst(configured[i], 3000 + i));
    end
    burst_queue.push_back(single_burst(flow_limited, 7000));
    burst_queue.push_back(single_burst(flow_weighted, 9000));
    traffic_kind = TRAFFIC_LIGHT;
    traffic_on = 1'b1;
    scheduler_on = 1'b1;
    ready_percent = 70;
    cycles(400);

    // demand in every word
    traffic_on = 1'b0;
    for (int i = 0; i < FLOW_COUNT; i += 4) begin
      burst item;
      item = new_burst(interleaved_flow(i));
      item.segment_header(1'b1, 0, 1000 + i);
      for (int j = 1; j < 4; j++)
        item.depth_frame(interleaved_flow(i + j), 2000 + i + j);
      item.parse();
      while (burst_queue.size() > 2)
        @(posedge clk);
      burst_queue.push_back(item);
    end
    while (burst_queue.size() > 0 || current != null)
      @(posedge clk);
    cycles(40);
    traffic_on = 1'b1;
    cycles(100);

    // reset during a write
    write_done = 1'b0;
    fork
      begin
        apb_write(config_address(flow_pending), config_word(7, 1234), slverr);
        write_done = 1'b1;
      end
    join_none
    wait (apb_psel && apb_penable);
    @(posedge clk);
    if (write_done)
      fail("configuration write finished before the reset, so the case was not made");
    first_burst = single_burst(flow_limited, 5000);
    main_reset(20, 1'b1, first_burst);
    while (!write_done)
      @(posedge clk);
    if (slverr || apb_aborted)
      fail("configuration write across the main reset failed");
    if (apb_done_time < init_done_time)
      fail("configuration write finished before initialization");
    model.set_config(flow_pending, 7, 1234);

    // defaults and cleared counters
    wait_request(flow_limited, 0, 200, seen);
    if (seen < 0)
      fail("no request after the reset for the burst offered in its first cycle");
    else if (requests_of(flow_limited, 0, found) > 0 && (found[0].word[13:10] != 0 || found[0].word[8]))
      fail($sformatf("first request after the reset not on the default configuration: %s", model.show_word(found[0].word)));
    config_check(flow_limited);
    config_check(flow_weighted);
    config_check(flow_pending);
    send(single_burst(flow_weighted, 2000));

    // old demand and settings gone
    ready_percent = 100;
    foreach (configured[i])
      burst_queue.push_back(single_burst(configured[i], 100 + i));
    for (int i = 0; i < FLOW_COUNT; i++) begin
      while (burst_queue.size() > 2)
        @(posedge clk);
      burst_queue.push_back(single_burst(interleaved_flow(i), 1 + i % 7));
    end
    settle();
    counters_check();

    // second reset, first-cycle APB access
    traffic_on = 1'b1;
    cycles(300);
    fork
      main_reset(12, 1'b1);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        apb_read(ADDRESS_STATUS, value, slverr);
      end
    join
    while (apb_busy)
      @(posedge clk);
    if (slverr || value != 32'h1 || apb_done_time < init_done_time)
      fail($sformatf("STATUS read across initialization returned 0x%08h slverr %0d", value, slverr));
    config_check(flow_pending);
    register_check(ADDRESS_ID, ID_VALUE, "ID");

    traffic_on = 1'b1;
    cycles(300);
    finish_run();
  endtask

  task automatic run_apb_reset();
    int flow_aborted;
    int flow_after;
    logic [31:0] value;
    logic [31:0] word;
    bit slverr;
    flow_aborted = local_flow(2, 300);
    flow_after = local_flow(5, 301);
    reserved[flow_aborted] = 1'b1;
    reserved[flow_after] = 1'b1;
    traffic_kind = TRAFFIC_LIGHT;
    traffic_on = 1'b1;
    scheduler_on = 1'b1;
    cycles(200);

    // reset during a write
    word = config_word(6, 4321);
    fork
      apb_write(config_address(flow_aborted), word, slverr);
      begin
        wait (apb_psel && apb_penable);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    if (!apb_aborted)
      fail("the write finished before the APB reset, so the case was not made");
    config_write(flow_after, 11, 999);
    config_check(flow_after);
    apb_read(config_address(flow_aborted), value, slverr);
    if (slverr || (value != 32'h0 && value != (word & 32'h0F3F_FFFF)))
      fail($sformatf("CFG[%0d] after an abandoned write reads 0x%08h", flow_aborted, value));
    model.set_config(flow_aborted, value[27:24], value[21:0]);

    // reset during a read
    cycles(100);
    fork
      apb_read(ADDRESS_BURSTS, value, slverr);
      begin
        wait (apb_psel && apb_penable);
        @(negedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    register_check(ADDRESS_ID, ID_VALUE, "ID after the APB reset");
    register_check(ADDRESS_STATUS, 1, "STATUS after the APB reset");
    config_check(flow_after);
    cycles(300);
    finish_run();
  endtask

  // A write of 0x00013791 to CFG[0x7FB] with the main reset falling 40.3 ns after its setup phase, once for each
  // hold from four to seven cycles. It must complete after the initialization, and the word must then hold it.
  task automatic run_apb_main_reset();
    localparam int FLOW = 'h7FB;
    localparam logic [31:0] WORD = 32'h0001_3791;
    bit slverr;
    for (int hold = 4; hold <= 7; hold++) begin
      fork
        apb_write(config_address(FLOW), WORD, slverr);
        reset_into_access(40.3, hold);
      join
      $display("write across a %0d-cycle main reset: apb_pready %0.1f ns after the fall of rst_n, %0.1f ns after initialization",
               hold, apb_done_time - reset_fall_time, apb_done_time - init_done_time);
      if (slverr || apb_aborted)
        fail($sformatf("write across a %0d-cycle main reset failed", hold));
      if (apb_done_time < init_done_time)
        fail($sformatf("write across a %0d-cycle main reset completed before initialization", hold));
      model.set_config(FLOW, WORD[27:24], WORD[21:0]);
      config_check(FLOW);
    end
    finish_run();
  endtask

  // An access that completed before the first fall of rst_n was undone by the reset or read the word from before
  // it. One that completed later must have waited for the initialization, so a write is present and a read
  // returns the default.
  int sweep_accesses;
  int sweep_after;

  task automatic check_written(int flow, logic [31:0] word, bit after);
    if (after)
      model.set_config(flow, word[27:24], word[21:0]);
    config_check(flow);
  endtask

  task automatic check_read(int flow, logic [31:0] previous, logic [31:0] value, bit after);
    logic [31:0] expected;
    expected = after ? 32'd0 : previous & 32'h0F3F_FFFF;
    if (value != expected)
      fail($sformatf("read of CFG[%0d] across the main reset returned 0x%08h, expected 0x%08h", flow, value, expected));
    config_check(flow);
  endtask

  // The main reset falls from 0 to 80 ns after the setup phase of a write, of a read, and of the second of two
  // back-to-back accesses, with holds of four to seven cycles. Every fifth step also resets during the
  // initialization.
  task automatic run_apb_reset_sweep();
    localparam int STEPS = 30;
    sweep_accesses = 0;
    sweep_after = 0;
    early_completions = 0;
    for (int step = 0; step < STEPS; step++) begin
      realtime delay;
      int hold;
      bit again;
      int flows[5];
      logic [31:0] words[5];
      logic [31:0] values[5];
      bit errors_seen[5];
      bit aborts[5];
      realtime done[5];
      realtime falls[5];
      delay = 80.0 * (step + 0.5) / STEPS;
      hold = 4 + step % 4;
      again = step % 5 == 4;
      foreach (flows[i]) begin
        flows[i] = local_flow((step + 3 * i) % 8, 100 * (i + 1) + step);
        words[i] = config_word(1 + (step + 5 * i) % 15, 1000 * (i + 1) + 37 * step);
      end

      // write
      fork
        begin
          apb_write(config_address(flows[0]), words[0], errors_seen[0]);
          done[0] = apb_done_time;
          aborts[0] = apb_aborted;
        end
        reset_into_access(delay, hold, again);
      join
      falls[0] = access_fall_time;
      check_written(flows[0], words[0], done[0] > falls[0]);

      // read, then a write back to back
      apb_write(config_address(flows[1]), words[1], errors_seen[1]);
      fork
        begin
          apb_read(config_address(flows[1]), values[1], errors_seen[1]);
          done[1] = apb_done_time;
          aborts[1] = apb_aborted;
          apb_write(config_address(flows[2]), words[2], errors_seen[2], 1'b1);
          done[2] = apb_done_time;
          aborts[2] = apb_aborted;
        end
        reset_into_access(delay, hold, again);
      join
      falls[1] = access_fall_time;
      falls[2] = access_fall_time;
      check_read(flows[1], words[1], values[1], done[1] > falls[1]);
      check_written(flows[2], words[2], done[2] > falls[2]);

      // write, then a read back to back, with the reset into the read
      apb_write(config_address(flows[4]), words[4], errors_seen[4]);
      fork
        begin
          apb_write(config_address(flows[3]), words[3], errors_seen[3]);
          done[3] = apb_done_time;
          aborts[3] = apb_aborted;
          apb_read(config_address(flows[4]), values[4], errors_seen[4], 1'b1);
          done[4] = apb_done_time;
          aborts[4] = apb_aborted;
        end
        reset_into_access(delay, hold, again, 1'b1);
      join
      falls[3] = access_fall_time;
      falls[4] = access_fall_time;
      check_written(flows[3], words[3], done[3] > falls[3]);
      check_read(flows[4], words[4], values[4], done[4] > falls[4]);

      foreach (flows[i]) begin
        sweep_accesses++;
        if (done[i] > falls[i])
          sweep_after++;
        if (errors_seen[i] || aborts[i])
          fail($sformatf("access to CFG[%0d] across the main reset failed", flows[i]));
      end
      $display("sweep step %0d: fall %0.1f ns into the access, hold %0d%0s, done after the fall (ns): %0.1f %0.1f %0.1f %0.1f %0.1f",
               step, delay, hold, again ? " twice" : "", done[0] - falls[0], done[1] - falls[1], done[2] - falls[2],
               done[3] - falls[3], done[4] - falls[4]);
    end
    $display("sweep: %0d of %0d accesses completed after the fall of rst_n, %0d of them before initialization was done",
             sweep_after, sweep_accesses, early_completions);
    finish_run();
  endtask

  task automatic run_headers();
    burst item;
    int flows[$];
    logic [15:0] unmapped[$];
    logic [31:0] value;
    bit slverr;
    for (int i = 0; i < 40; i++)
      flows.push_back(local_flow(i % 8, 60 + 7 * i));

    // PFV low
    item = new_burst(flows[0]);
    item.segment_header(1'b0, 0, 1234);
    item.depth_frame(flows[20], 777);
    send(item);

    // failing segment HCS
    item = new_burst(flows[1]);
    item.segment_header(1'b1, 0, 555, 1'b1);
    item.depth_frame(flows[21], 888);
    send(item);

    // short bursts
    item = new_burst(flows[2]);
    item.payload(5);
    send(item);
    item = new_burst(flows[2]);
    item.payload(1);
    send(item);

    // segment header only
    item = new_burst(flows[3]);
    item.segment_header(1'b1, 0, 4321);
    send(item);

    // pointer at and past the end
    item = new_burst(flows[4]);
    item.segment_header(1'b1, 100, 99);
    item.payload(8);
    send(item);
    item = new_burst(flows[5]);
    item.segment_header(1'b1, 8, 98);
    item.payload(8);
    send(item);

    // truncated MAC headers
    item = new_burst(flows[6]);
    item.segment_header(1'b1, 0, 321);
    item.depth_frame(flows[22], 50);
    repeat (3) void'(item.data.pop_back());
    send(item);
    item = new_burst(flows[7]);
    item.segment_header(1'b1, 0, 322);
    item.generic_header(0);
    repeat (2) void'(item.data.pop_back());
    send(item);

    // LEN past and at the end
    item = new_burst(flows[8]);
    item.segment_header(1'b1, 0, 323);
    item.generic_header(100);
    item.payload(10);
    send(item);
    item = new_burst(flows[9]);
    item.segment_header(1'b1, 0, 324);
    item.generic_header(2);
    item.payload(2);
    send(item);

    // failing MAC HCS after a good frame
    item = new_burst(flows[10]);
    item.segment_header(1'b1, 0, 325);
    item.depth_frame(flows[23], 1111);
    item.depth_frame(flows[24], 2222, 1'b1);
    item.depth_frame(flows[25], 3333);
    send(item);
    item = new_burst(flows[11]);
    item.segment_header(1'b1, 0, 326);
    item.generic_header(4, 1'b1);
    item.payload(4);
    send(item);

    // zero piggyback and queue depth
    item = new_burst(flows[12]);
    item.segment_header(1'b1, 0, 0);
    item.depth_frame(flows[26], 4444);
    item.depth_frame(flows[27], 0);
    send(item);

    // frames straddling beats
    item = new_burst(flows[13]);
    item.segment_header(1'b1, 4, 327);
    item.payload(4);
    item.depth_frame(flows[28], 5555);
    item.depth_frame(flows[29], 6666);
    item.generic_header(0);
    item.depth_frame(flows[30], 7777);
    item.depth_frame(flows[31], 8888);
    send(item);

    // three headers starting in one beat
    item = new_burst(flows[14]);
    item.segment_header(1'b1, 8, 328);
    item.payload(8);
    item.generic_header(0);
    item.depth_frame(flows[32], 1212);
    item.generic_header(0);
    item.depth_frame(flows[33], 1313);
    item.generic_header(0);
    item.generic_header(0);
    item.generic_header(0);
    item.depth_frame(flows[34], 1414);
    send(item);
    item = new_burst(flows[15]);
    item.segment_header(1'b1, 0, 329);
    repeat (10) item.generic_header(0);
    item.depth_frame(flows[35], 1515);
    send(item);

    // pointer over several beats
    item = new_burst(flows[16]);
    item.segment_header(1'b1, 56, 330);
    item.payload(56);
    item.depth_frame(flows[36], 1616);
    item.payload(3);
    send(item);

    // stray beats
    item = new_burst(flows[17]);
    item.segment_header(1'b1, 0, 331);
    item.depth_frame(flows[37], 1717);
    item.stray = 1'b1;
    item.parse();
    send(item);

    // back-to-back bursts
    for (int i = 0; i < 4; i++) begin
      item = single_burst(flows[18], 100 + i, flows[38], 200 + i);
      burst_queue.push_back(item);
    end
    cycles(60);

    // saturation and credit
    send(single_burst(flows[19], BYTES_MAX));
    send(single_burst(flows[19], BYTES_MAX));
    grant(flows[19], 100);
    send(single_burst(flows[19], 50));
    grant(flows[39], 5000);
    send(single_burst(flows[39], 3000));
    send(single_burst(flows[39], 4000));
    grant(local_flow(7, 500), BYTES_MAX);
    grant(local_flow(7, 500), BYTES_MAX);
    send(single_burst(local_flow(7, 500), 10));
    item = new_burst(flows[0]);
    item.segment_header(1'b1, 0, 0);
    item.depth_frame(local_flow(7, 500), 5);
    send(item);

    finish_run();

    // registers
    register_check(ADDRESS_ID, ID_VALUE, "ID");
    register_check(16'h0003, ID_VALUE, "ID with address bits 1:0 set");
    register_check(ADDRESS_STATUS, 1, "STATUS");
    unmapped = '{16'h0008, 16'h000C, 16'h002C, 16'h3FFC, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      logic [15:0] address;
      address = unmapped[i];
      apb_read(address, value, slverr);
      if (!slverr || value != 0)
        fail($sformatf("read of unmapped 0x%04h: 0x%08h slverr %0d", address, value, slverr));
      apb_write(address, 32'hFFFF_FFFF, slverr);
      if (!slverr)
        fail($sformatf("write to unmapped 0x%04h without slverr", address));
    end
    apb_write(ADDRESS_ID, 32'h0, slverr);
    if (!slverr)
      fail("write to ID without slverr");
    apb_write(ADDRESS_BURSTS, 32'h0, slverr);
    if (!slverr)
      fail("write to BURST_COUNT without slverr");
    register_check(ADDRESS_ID, ID_VALUE, "ID after a write");
    config_write(0, 15, BYTES_MAX);
    config_write(4095, 1, 1);
    config_check(0);
    config_check(4095);
    config_check(2048);
    counters_check();
  endtask

  task automatic send(burst item);
    if (!item.stray)
      item.parse();
    item.gap = 0;
    burst_queue.push_back(item);
    wait_sent(item);
    cycles(40);
  endtask

  task automatic grant(int flow, int bytes);
    grant_queue.push_back('{flow, bytes});
    cycles(40);
  endtask

  // West column only
  task automatic run_west_column();
    localparam int WINDOW = 600;
    int index;
    index = 0;
    ready_percent = 100;
    for (int i = 0; i < 200 + WINDOW + 100; i++) begin
      int first;
      int second;
      first = local_flow(1 + index % 3, 5 * index);
      second = local_flow(1 + (index + 1) % 3, 5 * index + 2);
      index++;
      while (burst_queue.size() > 2)
        @(posedge clk);
      burst_queue.push_back(single_burst(first, $urandom_range(64, 9000), i % 4 == 3 ? -1 : second, $urandom_range(1, 9000)));
      if (i == 200)
        window_on = 1'b1;
      if (i == 200 + WINDOW)
        window_on = 1'b0;
    end
    $display("FIGURE west_requests_per_cycle %0.3f", 1.0 * window_requests / window_cycles);
    if (window_requests != window_cycles)
      fail($sformatf("%0d requests in %0d cycles with demand in the west column only", window_requests, window_cycles));
    finish_run();
  endtask

  // High priority behind low, on every chain link. The bound on the high request starts when it is at its list
  // head, which the latency budget puts two cycles plus one per hop ahead of req_data (its own cand_out, the
  // hops, the merge), so it is the isolated latency less those cycles plus the 32-cycle ordering bound. The
  // isolated burst carries the high request in the same lane as under traffic.
  task automatic run_priority();
    for (int column = 0; column < 2; column++)
      for (int row = 1; row < 4; row++)
        priority_link(4 * column + row, row, 15);

    // high request level with the traffic ahead
    for (int column = 0; column < 2; column++)
      for (int row = 1; row < 4; row++)
        priority_link(4 * column + row, row, 8);

    // full buffers
    full_buffer();
  endtask

  // Fillers stall the places north of slice 1 of each column. Slice 2 then sends a priority-2 and a priority-9
  // candidate into slice 1's buffer, which fills, two priority-5 candidates wait in slices 2 and 3, and an
  // older priority-5 flow waits at slice 1's list head. With the hint at 5 the buffered candidates compete at
  // 5 and 9, so the priority-9 one must leave before both.
  task automatic full_buffer();
    int fillers[8][$];
    int low[2];
    int high[2];
    int level[2][3];
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 8; j++)
        fillers[4 * c].push_back(local_flow(4 * c, 420 + 2 * j));
      for (int j = 0; j < 4; j++)
        fillers[4 * c + 1].push_back(local_flow(4 * c + 1, 420 + 2 * j));
      low[c] = local_flow(4 * c + 2, 440);
      high[c] = local_flow(4 * c + 2, 442);
      level[c][0] = local_flow(4 * c + 1, 444);
      level[c][1] = local_flow(4 * c + 2, 446);
      level[c][2] = local_flow(4 * c + 3, 448);
      config_write(low[c], 2, 0);
      config_write(high[c], 9, 0);
      foreach (level[c][i])
        config_write(level[c][i], 5, 0);
    end

    ready_low = 1'b1;
    cycles(4);
    for (int row = 0; row < 2; row++)
      foreach (fillers[row][j])
        burst_queue.push_back(single_burst(fillers[row][j], 30 + j, fillers[row + 4][j], 40 + j));
    cycles(80);
    burst_queue.push_back(single_burst(low[0], 300, low[1], 310));
    cycles(40);
    burst_queue.push_back(single_burst(level[0][0], 500, level[1][0], 510));
    cycles(40);
    burst_queue.push_back(single_burst(high[0], 900, high[1], 910));
    cycles(40);
    burst_queue.push_back(single_burst(level[0][1], 520, level[1][1], 530));
    cycles(20);
    burst_queue.push_back(single_burst(level[0][2], 540, level[1][2], 550));
    cycles(40);
    ready_low = 1'b0;
    settle(64, 1000);

    for (int c = 0; c < 2; c++) begin
      int first;
      first = first_request(high[c], 0);
      if (first < 0 || first > first_request(level[c][0], 0) || first > first_request(low[c], 0))
        fail($sformatf("slice %0d: buffered priority-9 flow %0d left at %0d, after the priority-5 list head at %0d %s",
                       4 * c + 1, high[c], first, first_request(level[c][0], 0),
                       $sformatf("or the priority-2 flow buffered with it at %0d", first_request(low[c], 0))));
    end
    finish_run();
  endtask

  task automatic priority_link(int source, int row, int high_priority);
    int near[$];
    int far[$];
    int low[$];
    int high;
    int other;
    int seen;
    int isolated;
    int bound;
    burst item;
    burst high_item;

    // medium traffic in the column
    other = row == 1 ? source + 1 : source - 2;
    for (int i = 0; i < 4; i++) begin
      near.push_back(local_flow(source - 1, 16 + 9 * i));
      far.push_back(local_flow(other, 64 + 9 * i));
      config_write(near[i], 8, 0);
      config_write(far[i], 8, 0);
    end
    for (int i = 0; i < 3; i++)
      low.push_back(local_flow(source, 200 + 5 * i));
    high = local_flow(source, high_priority == 15 ? 301 : 305);
    config_write(high, high_priority, 0);

    // no contention
    item = single_burst(local_flow((source + 4) % 8, 77), 50, high, 800);
    burst_queue.push_back(item);
    wait_accepted(item);
    wait_request(high, item.accept_cycle, 100, seen);
    isolated = seen < 0 ? LATENCY_LIMIT : seen - item.accept_cycle;
    if (seen < 0)
      fail($sformatf("no request for the isolated high-priority burst from slice %0d", source));
    cycles(30);

    // low and high under traffic
    for (int i = 0; i < 400; i++) begin
      int depth_flow;
      depth_flow = far[i % 4];
      if (i >= 250 && i < 253)
        depth_flow = low[i - 250];
      if (i == 258)
        depth_flow = high;
      while (burst_queue.size() > 2)
        @(posedge clk);
      item = single_burst(near[(i + 1) % 4], $urandom_range(64, 4000), depth_flow, $urandom_range(100, 20000));
      burst_queue.push_back(item);
      if (i == 258)
        high_item = item;
    end
    settle();

    seen = first_request(high, high_item.accept_cycle);
    bound = isolated - (row + 2) + ORDER_BOUND;
    if (high_item.accept_cycle < 0 || seen < 0) begin
      fail($sformatf("high-priority request from slice %0d never left", source));
    end else begin
      $display("slice %0d: isolated latency %0d, under traffic beat at cycle %0d, req_data at %0d, %0d cycles, bound %0d",
               source, isolated, high_item.accept_cycle, seen, seen - high_item.accept_cycle, bound);
      foreach (low[i])
        $display("slice %0d: low-priority request %0d at cycle %0d", source, i, first_request(low[i], 0));
      if (seen - high_item.accept_cycle > bound)
        fail($sformatf("high-priority request from slice %0d reached req_data at cycle %0d, %0d cycles after its beat, bound %0d",
                       source, seen, seen - high_item.accept_cycle, bound));
    end
    finish_run();
  endtask

  // 100 grants in a row to one bank of slice 5, requests to that bank waiting behind them. A queue depth
  // for one granted flow enters the block just ahead of the run and waits behind the blocked head.
  task automatic run_grant_run();
    int granted[$];
    int competing[$];
    int late;
    int run_end;
    int recovered;
    bit stalled;
    int seen;
    burst marker;
    request_t found[$];
    for (int i = 0; i < 4; i++)
      granted.push_back(local_flow(5, 4 * (10 + i) + 2));
    late = local_flow(5, 4 * 14 + 2);
    for (int i = 0; i < 64; i++)
      competing.push_back(local_flow(5, 4 * (50 + i) + 2));
    foreach (granted[i])
      send(single_burst(granted[i], 100000));
    send(single_burst(late, 100000));

    fork
      begin
        for (int i = 0; i < 300; i++) begin
          burst item;
          while (burst_queue.size() > 2)
            @(posedge clk);
          item = single_burst(competing[i % 64], $urandom_range(64, 3000), i == 60 ? late : local_flow(1, 3 * i + 1),
                              i == 60 ? 50000 : $urandom_range(1, 3000));
          if (i == 60)
            marker = item;
          burst_queue.push_back(item);
        end
      end
      begin
        while (marker == null || marker.accept_cycle < 0)
          @(posedge clk);
        stalled = 1'b0;
        for (int i = 0; i < 100; i++)
          grant_queue.push_back('{i % 5 == 4 ? late : granted[i % 5], 100});
        while (grant_queue.size() > 0) begin
          @(posedge clk);
          if (!burst_ready)
            stalled = 1'b1;
        end
        @(posedge clk);
        run_end = cycle;
        recovered = -1;
        while (recovered < 0 && cycle - run_end < 200) begin
          @(posedge clk);
          if (burst_ready)
            recovered = cycle - run_end;
        end
        $display("grant run from cycle %0d to %0d, queue depth for flow %0d accepted at cycle %0d", run_end - 100,
                 run_end - 1, late, marker.accept_cycle);
        if (stalled)
          $display("burst_ready fell during the run, high again %0d cycles after it", recovered);
        else
          $display("burst_ready stayed high during the run");
        if (recovered < 0 || recovered > RECOVERY_BOUND)
          fail($sformatf("burst_ready recovered %0d cycles after the grant run, bound %0d", recovered, RECOVERY_BOUND));
      end
    join
    settle();

    // input buffer backlog
    for (int slice = 0; slice < 8; slice++) begin
      for (int i = 0; i < 24; i++) begin
        int first;
        int second;
        first = local_flow(slice, 300 + 2 * i);
        second = i % 6 == 5 ? first : local_flow(slice, 301 + 2 * i);
        burst_queue.push_back(single_burst(first, 100 + i, second, 400 + i));
      end
      cycles(8);
    end
    settle();

    // no grant lost
    foreach (granted[i]) begin
      int since;
      since = cycle;
      send(single_burst(granted[i], 1));
      wait_request(granted[i], since, 100, seen);
      if (requests_of(granted[i], since, found) == 0)
        fail($sformatf("no request for flow %0d after the grant run", granted[i]));
      else if (found[found.size() - 1].word[7:0] != 20 || found[found.size() - 1].word[35:14] != 100000 - 2000 + 1)
        fail($sformatf("after 20 grants of 100: %s, expected bytes %0d count 20", model.show_word(found[found.size() - 1].word),
                       100000 - 2000 + 1));
    end

    // full input buffer behind a blocked bank
    for (int slice = 0; slice < 8; slice++)
      buffer_fill(slice);

    // grants long after a record that still waits in its slice
    for (int slice = 0; slice < 8; slice++)
      for (int bank = 1; bank < 3; bank++)
        record_first(slice, bank);
    finish_run();
  endtask

  // A grant run on bank 1 holds a bank-1 record at the head of the slice's input buffer while records for
  // even flows of bank 0 fill the other seven places and back up into the hub. Grants then go to the odd
  // bank-1 neighbour of the record in each place, which must not fold into it, and to two waiting flows,
  // which must. Records of bank 2 wait in the hub. Record bytes and types cover every field bit.
  task automatic buffer_fill(int slice);
    int head;
    int other_bank;
    int waiting[12];
    int blockers[6];
    int run[$];
    int lanes[14];
    head = local_flow(slice, 4 * 60 + 1);
    other_bank = local_flow(slice, 4 * 60 + 3);
    for (int i = 0; i < 12; i++)
      waiting[i] = local_flow(slice, 4 * (82 + 9 * i) + (i > 8 ? 2 : 0));
    for (int i = 0; i < 6; i++)
      blockers[i] = local_flow(slice, 4 * (70 + 11 * i) + 1);

    // demand on the neighbours
    for (int i = 0; i < 12; i += 2)
      burst_queue.push_back(single_burst(waiting[i] + 1, 300000 + 1000 * i, waiting[i + 1] + 1, 200000 + 1000 * i));
    settle(32);

    // grant run, then records for the blocked slice
    for (int k = 0; k < 70; k++)
      run.push_back(blockers[k % 6]);
    for (int i = 0; i < 7; i++)
      run[30 + 3 * i] = waiting[i] + 1;
    run[52] = waiting[2];
    run[58] = waiting[4];

    // The head leaves in one of two free cycles of its bank, which cannot both be reserved for the sweep,
    // and the first waiting record is then at the head when its neighbour is granted.
    for (int i = 0; i < 2; i++) begin
      run.push_back(other_bank);
      run.push_back(waiting[0] + 1);
    end
    foreach (run[k])
      grant_queue.push_back('{run[k], 1 + k});
    cycles(2);
    lanes = '{head, waiting[0], waiting[1], waiting[2], waiting[3], waiting[4], waiting[5], waiting[5], waiting[6],
              waiting[7], waiting[8], waiting[9], waiting[10], waiting[11]};
    for (int i = 0; i < 14; i += 2)
      burst_queue.push_back(single_burst(lanes[i], $urandom_range(1, BYTES_MAX), lanes[i + 1],
                                         $urandom_range(1, BYTES_MAX)));
    settle(32);
  endtask

  // A grant run on bank 1 holds a bank-1 record at the head of a slice's input buffer, and seven records of
  // banks 0 and 2 fill the places behind it. Grants then come for the record in the last place, then for the
  // one in the place before it, so each leaves out of turn from deep in the buffer while every record ahead of
  // it must stay where it is. A record lost or applied twice shows in its flow's requests.
  task automatic run_youngest_record();
    int slices[2];
    slices = '{2, 7};
    foreach (slices[i]) begin
      int slice;
      int head;
      int behind[9];
      int blockers[6];
      int run[$];
      slice = slices[i];
      head = local_flow(slice, 4 * 61 + 1);
      for (int j = 0; j < 9; j++)
        behind[j] = local_flow(slice, 4 * (90 + 5 * j) + (j % 3 == 2 ? 2 : 0));
      for (int j = 0; j < 6; j++)
        blockers[j] = local_flow(slice, 4 * (70 + 11 * j) + 1);

      for (int k = 0; k < 60; k++)
        run.push_back(blockers[k % 6]);
      run[30] = behind[6];
      run[36] = behind[5];
      foreach (run[k])
        grant_queue.push_back('{run[k], 3 + k});
      cycles(2);

      burst_queue.push_back(single_burst(head, 1000 + slice, behind[0], 20000 + slice));
      for (int j = 1; j < 9; j += 2)
        burst_queue.push_back(single_burst(behind[j], 3000 + 100 * j + slice, behind[j + 1], 40000 + 100 * j + slice));
      settle(32);
    end
    finish_run();
  endtask

  // A grant run on bank 1 holds a bank-1 record at the head of each slice's input buffer, and beats with a
  // piggyback and a queue depth of two other flows of the slice then fill it two records a cycle. The head comes
  // alone or with a record beside it, so the lane-1 records land on the odd places in one pass and on the even
  // ones in the other. The model checks every request of these flows, bytes and count.
  task automatic run_lane_places();
    for (int slice = 0; slice < 8; slice++)
      for (int pass = 0; pass < 2; pass++) begin
        int head;
        int behind[7];
        int run[$];
        head = local_flow(slice, 4 * (62 + pass) + 1);
        for (int j = 0; j < 7; j++)
          behind[j] = local_flow(slice, 4 * (90 + 8 * pass + j) + (j % 2 == 0 ? 0 : 2));
        for (int k = 0; k < 60; k++)
          run.push_back(local_flow(slice, 4 * (70 + 11 * (k % 6)) + 1));
        foreach (run[k])
          grant_queue.push_back('{run[k], 3 + k});
        cycles(2);

        if (pass == 0)
          burst_queue.push_back(single_burst(head, 1000 + slice, behind[0], 20000 + slice));
        else
          burst_queue.push_back(single_burst(head, 1000 + slice));
        for (int j = 1 - pass; j < 7 - pass; j += 2)
          burst_queue.push_back(single_burst(behind[j], 3000 + 100 * j + slice, behind[j + 1],
                                             40000 + 100 * j + slice));
        settle(32);
      end
    finish_run();
  endtask

  // An input buffer place keeps the count of its last record after the record has left, and a place that no
  // record holds takes the count from the place behind it whenever the head leaves. In every slice a grant run
  // on bank 1 holds the head while eight records fill the buffer, and a grant then folds into the youngest of
  // two waiting records of one flow in the last place, so once the buffer has drained every place holds a count
  // of 1. The next fill puts the lane-1 records on the odd places, the one after on the even ones, and each of
  // them must still start from a count of 0.
  task automatic run_reused_entry();
    for (int slice = 0; slice < 8; slice++)
      for (int pass = 0; pass < 3; pass++)
        reused_places(slice, pass);
    finish_run();
  endtask

  task automatic reused_places(int slice, int pass);
    bit head_alone;
    int head;
    int lane0[3];
    int lane1[3];
    int folded;
    int run[$];
    int since;
    request_t found[$];
    head_alone = pass % 2 == 0;
    head = local_flow(slice, 4 * (64 + pass) + 1);
    for (int j = 0; j < 3; j++) begin
      lane0[j] = local_flow(slice, 4 * (100 + 8 * pass + j));
      lane1[j] = local_flow(slice, 4 * (104 + 8 * pass + j) + 2);
    end
    folded = lane1[2];

    // grant run with the fold late in it
    for (int k = 0; k < 60; k++)
      run.push_back(local_flow(slice, 4 * (70 + 11 * (k % 6)) + 1));
    run[40] = folded;
    since = cycle;
    foreach (run[k])
      grant_queue.push_back('{run[k], 3 + k});
    cycles(2);

    // lane-1 records on places 2, 4 and 6, or on 1, 3, 5 and 7
    if (head_alone) begin
      burst_queue.push_back(single_burst(head, 1000 + slice));
      for (int j = 0; j < 3; j++)
        burst_queue.push_back(single_burst(lane0[j], 3000 + 100 * j + slice, lane1[j], 40000 + 100 * j + slice));
      burst_queue.push_back(single_burst(folded, 500 + slice));
    end else begin
      burst_queue.push_back(single_burst(head, 1000 + slice, lane1[0], 40000 + slice));
      for (int j = 0; j < 3; j++)
        burst_queue.push_back(single_burst(lane0[j], 3000 + 100 * j + slice, lane1[j == 0 ? 1 : 2],
                                           40100 + 100 * j + slice));
    end
    settle(32);

    // counts of the lane-1 records
    foreach (lane1[j])
      if (requests_of(lane1[j], since, found) == 0)
        fail($sformatf("slice %0d pass %0d: no request for lane-1 flow %0d", slice, pass, lane1[j]));
      else if (found[found.size() - 1].word[7:0] != (lane1[j] == folded ? 8'd1 : 8'd0))
        fail($sformatf("slice %0d pass %0d: lane-1 flow %0d left with %s, expected count %0d", slice, pass, lane1[j],
                       model.show_word(found[found.size() - 1].word), lane1[j] == folded ? 1 : 0));
  endtask

  // Two records wait in a slice's input buffer behind a grant run on their bank while bursts for other
  // slices keep burst_ready high. Grants for the second come more than 24 such cycles after its beat, so they
  // must apply after it. On even slices they meet a queue depth near the top of the range, and two of them
  // folded into it are summed and clamped once.
  task automatic record_first(int slice, int bank);
    int flow;
    int others;
    bit saturate;
    flow = local_flow(slice, 4 * 90 + bank);
    others = (slice + 3) % 8;
    saturate = slice % 2 == 0;
    for (int k = 0; k < 64; k++)
      grant_queue.push_back('{local_flow(slice, 4 * (70 + 11 * (k % 6)) + bank), 5});
    cycles(2);
    burst_queue.push_back(single_burst(local_flow(others, 6), 10, local_flow(slice, 4 * 91 + bank), 2000 + slice));
    burst_queue.push_back(single_burst(local_flow(others, 7), 10, flow, saturate ? 4000000 : 30000 + slice));
    for (int i = 0; i < 60; i++) begin
      while (burst_queue.size() > 2)
        @(posedge clk);
      burst_queue.push_back(single_burst(local_flow(others, 8 + i), 100 + i));
      if (i == 36)
        grant_queue.insert(0, '{flow, saturate ? 3000000 : 700});
      if (i == 42)
        grant_queue.insert(0, '{flow, saturate ? 3000000 : 900});
    end
    settle(32);
  endtask

  // Grants to flows of bank 1 of slice 6, one a cycle, keep the bank busy while ten queue depths of that bank
  // fill the slice's input buffer and two of them wait in the hub for credit. A queue depth for a flow of bank 2
  // of the slice comes last, and no beat follows it. The grant 42 cycles after that beat is for the flow. With 24
  // or more cycles of burst_ready high between them the record applies first, and the flow's first request that
  // counts the grant carries 1000 - 300 bytes.
  task automatic run_credit_wait();
    localparam int SLICE = 6;
    localparam int BANK = 1;
    localparam int GRANT_DELAY = 42;
    localparam int RUN_TAIL = 60;
    int granted[4];
    int waiting[10];
    int late;
    burst items[11];
    int beat_at;
    int granted_at;
    int ready_between;
    int place;
    request_t found[$];
    for (int i = 0; i < 4; i++)
      granted[i] = local_flow(SLICE, 4 * (20 + i) + BANK);
    for (int i = 0; i < 10; i++)
      waiting[i] = local_flow(SLICE, 4 * (40 + i) + BANK);
    late = local_flow(SLICE, 4 * 60 + 2);

    // grant run from cycle 0, bursts from cycle 20
    for (int k = 0; k < 200; k++)
      grant_queue.push_back('{granted[k % 4], 1});
    cycles(20);
    for (int i = 0; i < 10; i++)
      items[i] = single_burst(waiting[i], 0, waiting[i], 10 + i);
    items[10] = single_burst(late, 0, late, 1000);
    foreach (items[i])
      burst_queue.push_back(items[i]);

    // The queue's head is taken at the next edge and accepted one cycle later.
    while (items[10].accept_cycle < 0)
      @(posedge clk);
    @(negedge clk);
    beat_at = items[10].accept_cycle;
    place = beat_at + GRANT_DELAY - 1 - cycle;
    grant_queue[place] = '{late, 300};
    while (grant_queue.size() > place + RUN_TAIL + 1)
      void'(grant_queue.pop_back());
    settle(64);

    granted_at = model.flows[late].grants[0].t;
    ready_between = model.flows[late].grants[0].ready - model.flows[late].records[0].ready;
    void'(requests_of(late, beat_at, found));
    $display("queue depth for flow %0d accepted at cycle %0d, its grant at %0d with %0d cycles of burst_ready high between",
             late, beat_at, granted_at, ready_between);
    foreach (found[i])
      $display("  request at %0d: %s", found[i].t, model.show_word(found[i].word));
    if (granted_at - beat_at != GRANT_DELAY)
      fail($sformatf("the grant came %0d cycles after the beat, not %0d", granted_at - beat_at, GRANT_DELAY));
    if (ready_between >= ORDER_WINDOW) begin
      int counted;
      counted = -1;
      foreach (found[i])
        if (counted < 0 && found[i].word[7:0] == 8'd1)
          counted = i;
      if (counted < 0)
        fail($sformatf("no request for flow %0d counts its grant", late));
      else if (found[counted].word[35:14] != 22'd700)
        fail($sformatf("%0d cycles of burst_ready high between record and grant, and the first request after the grant is %s, not 700 bytes",
                       ready_between, model.show_word(found[counted].word)));
    end
    finish_run();
  endtask

  // Configuration access under load, in every slice and both macros
  task automatic run_config_access();
    int idle_worst;
    int busy_worst;
    bit busy;

    // APB latency without traffic
    idle_worst = 0;
    for (int slice = 0; slice < 8; slice++) begin
      config_write(local_flow(slice, 128 + 256 * (slice % 2)), slice, 100 * slice);
      if (apb_latency > idle_worst)
        idle_worst = apb_latency;
      config_check(local_flow(slice, 128 + 256 * (slice % 2)));
      if (apb_latency > idle_worst)
        idle_worst = apb_latency;
    end

    // APB under a request stream. Requests for banks 0 to 2 take the macro in every cycle they can, and grants
    // hold bank 3, where the sweep then waits, so only the wait rule lets APB in.
    busy_worst = 0;
    for (int slice = 0; slice < 8; slice++)
      for (int macro = 0; macro < 2; macro++) begin
        int streamed[4];
        int others[2];
        for (int i = 0; i < 4; i++) begin
          streamed[i] = local_flow(slice, 256 * macro + 16 + 4 * i + i % 3);
          config_write(streamed[i], 1 + 4 * i + macro, 2000 + 100 * i + slice);
        end
        for (int i = 0; i < 2; i++)
          others[i] = local_flow(slice, 256 * macro + 200 + 7 * i);
        busy = 1'b1;
        fork
          begin
            int i;
            i = 0;
            while (busy) begin
              while (burst_queue.size() > 2)
                @(posedge clk);
              burst_queue.push_back(single_burst(streamed[i % 4], $urandom_range(64, 3000), streamed[(i + 1) % 4],
                                                 $urandom_range(64, 3000)));
              i++;
            end
          end
          begin
            int k;
            k = 0;
            while (busy) begin
              if (grant_queue.size() < 2)
                grant_queue.push_back('{local_flow(slice, 4 * (100 + k % 8) + 3), 1});
              k++;
              @(posedge clk);
            end
          end
          begin
            cycles(24);
            foreach (others[i]) begin
              config_write(others[i], $urandom_range(15), $urandom_range(0, 50000));
              if (apb_latency > busy_worst)
                busy_worst = apb_latency;
              config_check(others[i]);
              if (apb_latency > busy_worst)
                busy_worst = apb_latency;
            end
            config_check(streamed[slice % 4]);
            if (apb_latency > busy_worst)
              busy_worst = apb_latency;
            busy = 1'b0;
          end
        join
        foreach (streamed[i])
          config_check(streamed[i]);
      end

    // The interface note's bound holds for an access with an idle cycle before it, as every access here has.
    // Traffic may add the macro wait only, which is shorter than one pclk cycle.
    $display("APB access %0d pclk cycles without traffic, %0d under traffic", idle_worst, busy_worst);
    if (busy_worst > idle_worst + 1 || busy_worst > APB_BOUND)
      fail($sformatf("APB access took %0d pclk cycles under traffic, %0d without, bound %0d", busy_worst, idle_worst,
                     APB_BOUND));
    finish_run();
  endtask

  // Burst limits below demand. A re-insert is due within 40 cycles of its grant, and the list head then
  // reaches req_data within the latency limit.
  task automatic run_burst_limit();
    int limited[$];
    int limits[$];
    int demands[$];
    int start;
    int worst;
    request_t found[$];
    // clipped flows across flag groups
    for (int slice = 0; slice < 8; slice++)
      for (int k = 0; k < 3; k++) begin
        limited.push_back(local_flow(slice, 32 * ((3 * slice + 5 * k) % 16) + 4 * k + slice % 4));
        limits.push_back(k == 0 ? 1 + slice : 500 + 250 * ((slice + k) % 6));
        demands.push_back(k == 0 ? 3 * (1 + slice) - 1 : limits[limits.size() - 1] * (1 + (slice + 2 * k) % 4) + 17 * (k - 1));
      end
    foreach (limited[i])
      config_write(limited[i], 2 + i % 13, limits[i]);
    scheduler.delay = 6;
    scheduler_on = 1'b1;
    start = cycle;
    foreach (limited[i])
      burst_queue.push_back(single_burst(limited[i], demands[i], -1, 0, 3));
    finish_run();

    worst = 0;
    foreach (limited[i]) begin
      int remaining;
      int expected;
      remaining = demands[i];
      expected = 0;
      void'(requests_of(limited[i], start, found));
      while (remaining > 0) begin
        int bytes;
        bytes = remaining > limits[i] ? limits[i] : remaining;
        if (expected >= found.size()) begin
          fail($sformatf("flow %0d: no request for the chunk of %0d bytes", limited[i], bytes));
          break;
        end
        if (found[expected].word[35:14] != bytes || found[expected].word[8] != (remaining > bytes) ||
            found[expected].word[7:0] != 8'(expected))
          fail($sformatf("flow %0d chunk %0d: %s, expected bytes %0d count %0d", limited[i], expected,
                         model.show_word(found[expected].word), bytes, expected));
        if (expected > 0) begin
          int delay;
          delay = found[expected].t - model.flows[limited[i]].grants[expected - 1].t;
          if (delay > worst)
            worst = delay;
          if (delay > REINSERT_LIMIT + LATENCY_LIMIT)
            fail($sformatf("flow %0d chunk %0d requested %0d cycles after the grant", limited[i], expected, delay));
        end
        remaining -= bytes;
        expected++;
      end
      if (found.size() != expected)
        fail($sformatf("flow %0d: %0d requests for %0d chunks", limited[i], found.size(), expected));
    end
    $display("re-inserted chunks reached req_data at most %0d cycles after their grant", worst);

    // re-inserts while the slices issue a request every cycle
    scheduler_on = 1'b0;
    for (int slice = 0; slice < 8; slice++)
      reinsert_under_load(slice);
    finish_run();
  endtask

  // Six clipped flows of a slice are granted in consecutive cycles while two records a cycle for the slice
  // keep its issue stage busy, so re-inserts and sweep reads get only the reserved cycles. The first four find
  // room in the re-insert queue and must be requested within 40 cycles plus the ordering bound. The others may
  // be left to the sweep, whose bound grows by eight cycles for each grant.
  localparam int REINSERT_BOUND = REINSERT_LIMIT + ORDER_BOUND + 4;
  localparam int LOADED_SWEEP_BOUND = SWEEP_BOUND + 8 * 6 + ORDER_BOUND + 8;

  task automatic reinsert_under_load(int slice);
    int clipped[6];
    int granted_at[6];
    int stream_index;
    bit streaming;
    for (int k = 0; k < 6; k++) begin
      clipped[k] = local_flow(slice, 4 * (40 + 7 * k) + k % 4);
      config_write(clipped[k], 9, 100);
    end
    for (int k = 0; k < 6; k += 2)
      burst_queue.push_back(single_burst(clipped[k], 1000, clipped[k + 1], 1000));
    settle(32);

    streaming = 1'b1;
    stream_index = 0;
    fork
      while (streaming) begin
        while (burst_queue.size() > 2)
          @(posedge clk);
        burst_queue.push_back(single_burst(local_flow(slice, 300 + stream_index % 48), 1 + stream_index % 97,
                                           local_flow(slice, 360 + stream_index % 48), 1 + stream_index % 89));
        stream_index++;
      end
      begin
        bit done;
        cycles(200);
        for (int k = 0; k < 6; k++)
          grant_queue.push_back('{clipped[k], 100});
        while (grant_queue.size() > 0 || grant_valid)
          @(posedge clk);
        for (int k = 0; k < 6; k++)
          granted_at[k] = model.flows[clipped[k]].grants[model.flows[clipped[k]].grants.size() - 1].t;
        done = 1'b0;
        while (!done && cycle < granted_at[5] + LOADED_SWEEP_BOUND) begin
          @(posedge clk);
          done = 1'b1;
          foreach (clipped[k])
            if (first_request(clipped[k], granted_at[k]) < 0)
              done = 1'b0;
        end
        foreach (clipped[k]) begin
          int seen;
          seen = first_request(clipped[k], granted_at[k]);
          if (seen < 0 || seen - granted_at[k] > (k < 4 ? REINSERT_BOUND : LOADED_SWEEP_BOUND))
            fail($sformatf("clipped flow %0d granted at cycle %0d under full load requested at %0d, bound %0d cycles",
                           clipped[k], granted_at[k], seen, k < 4 ? REINSERT_BOUND : LOADED_SWEEP_BOUND));
        end
        streaming = 1'b0;
      end
    join
    settle();
  endtask

  // Back-to-back records and grants of one flow, two records of one cycle, and a grant that empties a
  // waiting request, in one bank of every slice
  task automatic same_flow_operations(int bank);
    int first[8];
    int second[8];
    int third[8];
    int emptied[8];
    for (int slice = 0; slice < 8; slice++) begin
      first[slice] = local_flow(slice, 4 * slice + bank);
      second[slice] = local_flow(slice, 4 * (8 + slice) + bank);
      third[slice] = local_flow(slice, 4 * (16 + slice) + bank);
      emptied[slice] = local_flow(slice, 4 * (24 + slice) + bank);
    end

    // back-to-back records
    for (int slice = 0; slice < 8; slice++) begin
      for (int i = 0; i < 3; i++)
        burst_queue.push_back(single_burst(first[slice], 100 + 10 * i + bank));
      burst_queue.push_back(single_burst(first[slice], 50, first[slice], 5000 + bank));
      burst_queue.push_back(single_burst(second[slice], 70, third[slice], 3000 + slice));
      burst_queue.push_back(single_burst(third[slice], 40, second[slice], 2000 + slice));
    end
    settle(32);

    // back-to-back grants
    for (int slice = 0; slice < 8; slice++)
      for (int i = 0; i < 3; i++)
        grant_queue.push_back('{first[slice], 300 + i});
    for (int slice = 0; slice < 8; slice++) begin
      burst_queue.push_back(single_burst(second[slice], 25));
      grant_queue.push_back('{second[slice], 500});
    end
    settle(32);

    // grants on waiting requests
    ready_low = 1'b1;
    for (int slice = 0; slice < 8; slice++)
      for (int i = 0; i < 3; i++)
        burst_queue.push_back(single_burst(local_flow(slice, 4 * (100 + 8 * i + slice) + bank), 10));
    cycles(40);
    for (int slice = 0; slice < 8; slice++)
      burst_queue.push_back(single_burst(emptied[slice], 700, third[slice], 900));
    cycles(60);
    for (int slice = 0; slice < 8; slice++) begin
      grant_queue.push_back('{emptied[slice], 700});
      grant_queue.push_back('{third[slice], 400});
    end
    cycles(40);
    ready_low = 1'b0;
    settle(64);
  endtask

  // Applied-grant counts
  task automatic run_grant_count();
    int raced[$];
    int waiting;
    int wrapped;
    int seen;
    int since;
    request_t found[$];

    // A grant and a record of one flow at offsets from -12 to 12 cycles, in every slice, first a piggyback
    // and then a queue depth, whose result depends on the order. Events go out on an exact timeline.
    for (int round = 0; round < 50; round++)
      for (int slice = 0; slice < 8; slice++)
        raced.push_back(local_flow(slice, 128 + 4 * round + (round + slice) % 4));
    foreach (raced[i])
      burst_queue.push_back(single_burst(raced[i], 20000));
    settle();
    begin
      int start;
      start = cycle + 4;
      while (cycle < start + 40 * 50 + 40) begin
        int now;
        now = cycle - start;
        for (int round = 0; round < 50; round++)
          for (int slice = 0; slice < 8; slice++) begin
            int offset;
            int flow;
            int base;
            offset = round % 25 - 12;
            flow = raced[8 * round + slice];
            base = 40 * round + 3 * slice;
            if (now == base + (offset < 0 ? 0 : offset)) begin
              burst item;
              if (round < 25) begin
                item = single_burst(flow, 300);
              end else begin
                item = new_burst(local_flow((slice + 4) % 8, 480 + slice));
                item.segment_header(1'b1, 0, 0);
                item.depth_frame(flow, 15000 + round);
                item.parse();
              end
              burst_queue.push_back(item);
            end
            if (now == base + (offset < 0 ? -offset : 0))
              grant_queue.push_back('{flow, 1000});
          end
        @(posedge clk);
      end
    end
    settle();

    // same-flow operations
    for (int bank = 0; bank < 4; bank++)
      same_flow_operations(bank);

    // grants while the request waits
    waiting = local_flow(0, 333);
    ready_low = 1'b1;
    for (int i = 0; i < 8; i++)
      burst_queue.push_back(single_burst(local_flow(0, 340 + i), 100));
    cycles(40);
    burst_queue.push_back(single_burst(waiting, 50000));
    cycles(60);
    for (int i = 0; i < 8; i++)
      grant_queue.push_back('{waiting, 1000});
    since = cycle;
    cycles(40);
    ready_low = 1'b0;
    wait_request(waiting, since, 200, seen);
    if (requests_of(waiting, since, found) == 0)
      fail("no request for the flow granted while it waited");
    else if (found[0].word[7:0] != 8 || found[0].word[35:14] != 42000)
      fail($sformatf("after eight grants while waiting: %s, expected bytes 42000 count 8", model.show_word(found[0].word)));
    settle();

    // count wrap
    wrapped = local_flow(4, 444);
    send(single_burst(wrapped, 1000000));
    for (int pass = 0; pass < 33; pass++) begin
      for (int i = 0; i < 8; i++)
        grant_queue.push_back('{wrapped, 100});
      cycles(10);
      since = cycle;
      burst_queue.push_back(single_burst(wrapped, 1));
      wait_request(wrapped, since, 200, seen);
      cycles(4);
    end
    settle();
    if (requests_of(wrapped, since, found) == 0)
      fail("no request after 264 grants");
    else if (found[found.size() - 1].word[7:0] != 8 || found[found.size() - 1].word[35:14] != 1000000 - 26400 + 33)
      fail($sformatf("after 264 grants: %s, expected bytes %0d count 8", model.show_word(found[found.size() - 1].word),
                     1000000 - 26400 + 33));
    finish_run();

    // scheduler figure
    foreach (raced[i])
      if (!model.could_hold(raced[i], scheduler.outstanding[raced[i]]))
        fail($sformatf("flow %0d: scheduler holds %0d bytes, the block %0d", raced[i], scheduler.outstanding[raced[i]],
                       model.outstanding_of(raced[i])));

    // small remainders on waiting requests
    remainders();
    finish_run();
  endtask

  // A full list of flows of equal priority waits in each slice, inserted one stamp apart, and grants leave
  // each with 2^b bytes, the grant and the demand differing in bit b alone. Every bit of the byte count meets
  // every bank of every slice. A grant that leaves bytes updates the entry in place, so each slice's flows
  // must leave in insert order with the bytes left. A round gives each bank CAND_DEPTH / 4 bits, and the
  // rounds cover all 22.
  localparam int REMAINDER_PER_ROUND = CAND_DEPTH / 4;
  localparam int REMAINDER_ROUNDS = (22 + REMAINDER_PER_ROUND - 1) / REMAINDER_PER_ROUND;

  task automatic remainders();
    for (int round = 0; round < REMAINDER_ROUNDS; round++) begin
      int flows[8][CAND_DEPTH];
      int bit_of[CAND_DEPTH];
      int released;
      for (int j = 0; j < CAND_DEPTH; j++) begin
        bit_of[j] = (REMAINDER_PER_ROUND * round + j / 4 + 5 * (j % 4)) % 22;
        for (int slice = 0; slice < 8; slice++)
          flows[slice][j] = local_flow(slice, 160 + CAND_DEPTH * round + j);
      end

      ready_low = 1'b1;
      cycles(4);
      for (int j = 0; j < CAND_DEPTH; j++) begin
        for (int row = 0; row < 4; row++)
          burst_queue.push_back(single_burst(flows[row][j], remainder_demand(bit_of[j]), flows[row + 4][j],
                                             remainder_demand(bit_of[j])));
        cycles(20);
      end
      cycles(20);
      for (int j = 0; j < CAND_DEPTH; j++)
        for (int slice = 0; slice < 8; slice++)
          grant_queue.push_back('{flows[slice][j], remainder_demand(bit_of[j]) - (1 << bit_of[j])});
      while (grant_queue.size() > 0 || grant_valid)
        @(posedge clk);
      cycles(20);
      released = cycle;
      ready_low = 1'b0;
      settle(64, 1000);

      for (int slice = 0; slice < 8; slice++) begin
        int previous;
        previous = -1;
        for (int j = 0; j < CAND_DEPTH; j++) begin
          int at;
          at = first_request(flows[slice][j], released);
          if (at < 0 || at <= previous)
            fail($sformatf("slice %0d: flow %0d, left with %0d bytes by a grant while it waited, left at %0d, after %0d",
                           slice, flows[slice][j], 1 << bit_of[j], at, previous));
          previous = at;
        end
      end

      // A grant turns the 2^b bytes left into credit, and a piggyback then leaves 2^b bytes again, into a list
      // full of equal priority, which drops it. The sweep must make it again.
      ready_low = 1'b1;
      cycles(4);
      for (int j = 0; j < 26; j++)
        for (int row = 0; row < 4; row++)
          burst_queue.push_back(single_burst(local_flow(row, 300 + j), 10 + j, local_flow(row + 4, 300 + j), 20 + j));
      for (int j = 0; j < CAND_DEPTH; j++)
        for (int slice = 0; slice < 8; slice++)
          grant_queue.push_back('{flows[slice][j], credit_piggyback(bit_of[j])});
      while (grant_queue.size() > 0 || grant_valid || burst_queue.size() > 0)
        @(posedge clk);
      cycles(40);
      for (int j = 0; j < CAND_DEPTH; j++)
        for (int row = 0; row < 4; row++)
          burst_queue.push_back(single_burst(flows[row][j], credit_piggyback(bit_of[j]), flows[row + 4][j], 1 << bit_of[j]));
      cycles(100);
      released = cycle;
      ready_low = 1'b0;
      for (int slice = 0; slice < 8; slice++) begin
        int seen;
        for (int j = 0; j < CAND_DEPTH; j++) begin
          wait_request(flows[slice][j], released, released + SWEEP_BOUND + 64 - cycle, seen);
          if (seen < 0)
            fail($sformatf("flow %0d, dropped from a full list with %0d bytes, not made again by the sweep", flows[slice][j],
                           1 << bit_of[j]));
        end
        for (int j = 0; j < 26; j++)
          wait_request(local_flow(slice, 300 + j), released, released + SWEEP_BOUND + 64 - cycle, seen);
      end
      settle(64);
    end
  endtask

  // Piggyback that leaves 2^b bytes after a credit, the credit and the piggyback negated differing in bit b
  // alone.
  function automatic int credit_piggyback(int b);
    return b < 21 ? 2 << b : 3 << 20;
  endfunction

  // demand whose grant leaves 2^b bytes and differs from it in bit b alone
  function automatic int remainder_demand(int b);
    return (b < 21 ? 1 << (b + 1) : 1 << 20) + (1 << b);
  endfunction

  // Fillers take the places between each list and req_data first, and some stay in the list, so the ordered
  // flows are inserted deep in a list that holds them and must leave it by priority and then by age. Rounds
  // are 17 cycles apart to give every round its own age stamp. Fillers have priority 0 and the ordered flows
  // more, so a full list drops a filler.
  int ordered[8][$];
  int rank[8][$];

  task automatic list_order(bit reversed);
    int fillers[$];
    int released;
    for (int slice = 0; slice < 8; slice++)
      for (int j = 0; j < 9 + 3 * (slice % 4); j++)
        fillers.push_back(local_flow(slice, 400 + 5 * j + (reversed ? 1 : 0)));

    // fillers, then ordered rounds
    ready_low = 1'b1;
    cycles(4);
    foreach (fillers[j])
      burst_queue.push_back(single_burst(fillers[j], 10 + j));
    cycles(80);
    for (int round = 0; round < 8; round++) begin
      int i;
      i = reversed ? 7 - round : round;
      for (int slice = 0; slice < 4; slice++)
        burst_queue.push_back(single_burst(ordered[slice][i], 1000 + i, ordered[slice + 4][i], 2000 + i));
      cycles(17);
    end
    cycles(40);
    released = cycle;
    ready_low = 1'b0;
    settle(64, 1000);

    // per-slice order
    for (int slice = 0; slice < 8; slice++) begin
      int skipped;
      for (skipped = 0; skipped < 8; skipped++) begin
        bit sorted;
        sorted = 1'b1;
        for (int a = skipped; a < 8; a++)
          for (int b = skipped; b < 8; b++) begin
            int first_in;
            int second_in;
            first_in = reversed ? 7 - a : a;
            second_in = reversed ? 7 - b : b;
            if (rank[slice][first_in] > rank[slice][second_in] &&
                first_request(ordered[slice][first_in], released) > first_request(ordered[slice][second_in], released))
              sorted = 1'b0;
            if (a < b && rank[slice][first_in] == rank[slice][second_in] &&
                first_request(ordered[slice][first_in], released) > first_request(ordered[slice][second_in], released))
              sorted = 1'b0;
          end
        if (sorted)
          break;
      end
      if (skipped > 1) begin
        string order;
        order = "";
        for (int i = 0; i < 8; i++)
          order = {order, $sformatf(" flow %0d priority %0d at %0d,", ordered[slice][i], rank[slice][i],
                                    first_request(ordered[slice][i], released))};
        fail($sformatf("slice %0d list order broken:%s", slice, order));
      end
    end

    // ordering bound
    for (int t = released; t < cycle; t++) begin
      int best;
      bit served;
      best = 0;
      for (int slice = 0; slice < 8; slice++)
        foreach (ordered[slice][i])
          if (first_request(ordered[slice][i], released) > t && rank[slice][i] > best)
            best = rank[slice][i];
      if (best == 0)
        break;
      served = 1'b0;
      for (int slice = 0; slice < 8; slice++)
        foreach (ordered[slice][i])
          if (rank[slice][i] == best && first_request(ordered[slice][i], released) > t &&
              first_request(ordered[slice][i], released) <= t + ORDER_BOUND)
            served = 1'b1;
      if (!served) begin
        fail($sformatf("no priority-%0d request left within %0d cycles of cycle %0d", best, ORDER_BOUND, t));
        break;
      end
    end
  endtask

  // List overflow
  task automatic run_list_overflow();
    localparam int PER_SLICE = 28;
    int high[$];
    int released;
    int seen;
    int worst;
    int pattern[8];

    // list order, both directions
    pattern = '{6, 2, 9, 2, 1, 9, 13, 6};
    for (int slice = 0; slice < 8; slice++)
      for (int i = 0; i < 8; i++) begin
        ordered[slice].push_back(local_flow(slice, 300 + 9 * i));
        rank[slice].push_back(pattern[(i + slice) % 8]);
        config_write(ordered[slice][i], rank[slice][i], 0);
      end
    list_order(1'b0);
    list_order(1'b1);

    // overflow

    for (int slice = 0; slice < 8; slice++) begin
      high.push_back(local_flow(slice, 500));
      config_write(high[slice], 15, 0);
    end
    ready_low = 1'b1;
    cycles(4);
    for (int i = 0; i < PER_SLICE - 1; i++)
      for (int slice = 0; slice < 4; slice++)
        burst_queue.push_back(single_burst(local_flow(slice, 8 * i + slice), 100 + i, local_flow(slice + 4, 8 * i + slice),
                                           200 + i));
    for (int slice = 0; slice < 4; slice++)
      burst_queue.push_back(single_burst(high[slice], 5000, high[slice + 4], 6000));
    while (burst_queue.size() > 0 || current != null)
      @(posedge clk);
    cycles(150);

    released = cycle;
    ready_low = 1'b0;
    for (int k = 0; k < 8; k++) begin
      int at;
      at = -1;
      while (cycle - released <= ORDER_BOUND * (k + 1) + 1) begin
        int count;
        count = 0;
        foreach (high[s])
          if (last_request_at.exists(high[s]) && last_request_at[high[s]] >= released)
            count++;
        if (count > k) begin
          at = cycle - released;
          break;
        end
        @(posedge clk);
      end
      if (at < 0)
        fail($sformatf("priority-15 request %0d not out within %0d cycles of the output freeing", k + 1, ORDER_BOUND * (k + 1)));
    end

    // sweep recovery
    worst = 0;
    for (int slice = 0; slice < 8; slice++)
      for (int i = 0; i < PER_SLICE - 1; i++) begin
        int flow;
        flow = local_flow(slice, 8 * i + slice % 4);
        wait_request(flow, 0, SWEEP_BOUND + 256 - (cycle - released), seen);
        if (seen < 0)
          fail($sformatf("flow %0d not requested within %0d cycles of the release", flow, SWEEP_BOUND + 256));
        else if (first_request(flow, released) - released > worst)
          worst = first_request(flow, released) - released;
      end
    $display("last dropped flow recovered %0d cycles after the output freed", worst);

    // deep lists, one slice of each column at a time
    for (int row = 0; row < 4; row++)
      deep_list(row);

    // age order in both columns
    age_order();
    finish_run();
  endtask

  // Ordered flows fill one list, inserted one stamp apart at the head, in the middle and at the tail of a
  // full list, then granted in place at every position and emptied at position 6, ahead of an entry of equal
  // priority. While the list drains slowly a second one is emptied, and once two entries have left new flows
  // are inserted at the tail, behind the last entry left. Emptied entries keep their places and leave with
  // zero bytes. With one slice of a column active the column keeps its list order, so they must leave
  // exactly by priority and then insert order. The priorities below fill a list of CAND_DEPTH entries.
  localparam int DEEP_COUNT = CAND_DEPTH;
  localparam int DEEP_FILLERS = 18;
  localparam int DEEP_EMPTIED = 6;           // priority 2, at list position 6, ahead of the other priority 2
  localparam int DEEP_DRAINED = 1;           // priority 4, emptied while the list drains
  localparam int DEEP_SECOND = 2;            // priority 12, at list position 1
  localparam int DEEP_LATE = 4;

  task automatic deep_list(int row);
    int active[2];
    int flows[2][DEEP_COUNT];
    int demand[2][DEEP_COUNT];
    int fillers[2][DEEP_FILLERS];
    int late[2][DEEP_LATE];
    int priorities[DEEP_COUNT];
    int expected[$];
    int released;
    priorities = '{9, 4, 12, 7, 14, 10, 2, 2};
    active = '{row, row + 4};
    foreach (active[c]) begin
      for (int i = 0; i < DEEP_COUNT; i++) begin
        flows[c][i] = local_flow(active[c], 220 + 5 * i);
        demand[c][i] = 1000 + 37 * i + 500 * c;
        config_write(flows[c][i], priorities[i], i % 4 == 3 ? 700 + i : 0);
      end
      for (int j = 0; j < DEEP_FILLERS; j++) begin
        fillers[c][j] = local_flow(active[c], 364 + 2 * j);
        if (j % 3 == 2)
          config_write(fillers[c][j], 0, 20 + j);
      end
      for (int k = 0; k < DEEP_LATE; k++) begin
        late[c][k] = local_flow(active[c], 301 + 2 * k);
        config_write(late[c][k], 1, 0);
      end
    end

    // fillers, then one insert per stamp
    ready_low = 1'b1;
    cycles(4);
    for (int j = 0; j < DEEP_FILLERS; j++)
      burst_queue.push_back(single_burst(fillers[0][j], 30 + j, fillers[1][j], 40 + j));
    cycles(80);
    for (int i = 0; i < DEEP_COUNT; i++) begin
      burst_queue.push_back(single_burst(flows[0][i], demand[0][i], flows[1][i], demand[1][i]));
      cycles(20);
    end
    cycles(20);

    // update, grant and delete in place
    burst_queue.push_back(single_burst(flows[0][0], 11, flows[1][0], 3000));
    cycles(30);
    for (int i = 0; i < DEEP_COUNT; i++)
      foreach (active[c])
        if (i != DEEP_DRAINED)
          grant_queue.push_back('{flows[c][i], i == DEEP_EMPTIED ? demand[c][i] : 1 + i});
    cycles(60);

    // slow drain with an emptied entry and tail inserts
    released = cycle;
    ready_percent = 40;
    ready_low = 1'b0;
    foreach (active[c])
      grant_queue.push_back('{flows[c][DEEP_DRAINED], demand[c][DEEP_DRAINED]});
    while (cycle - released < 400 && (first_request(flows[0][DEEP_SECOND], released) < 0 ||
                                       first_request(flows[1][DEEP_SECOND], released) < 0))
      @(posedge clk);
    for (int k = 0; k < DEEP_LATE; k++) begin
      burst_queue.push_back(single_burst(late[0][k], 50 + k, late[1][k], 60 + k));
      cycles(20);
    end
    settle(64, 1000);
    ready_percent = 100;

    for (int p = 15; p > 0; p--)
      for (int i = 0; i < DEEP_COUNT; i++)
        if (priorities[i] == p)
          expected.push_back(i);
    foreach (active[c]) begin
      int previous;
      bit sorted;
      string order;
      previous = -1;
      sorted = 1'b1;
      order = "";
      foreach (expected[e]) begin
        int i;
        int at;
        int left;
        int limit;
        request_t found[$];
        i = expected[e];
        at = first_request(flows[c][i], released);
        order = {order, $sformatf(" %0d:%0d", priorities[i], at)};
        if (at < 0 || at <= previous)
          sorted = 1'b0;
        previous = at;

        // The grants were applied long before the list could pop, so the request carries them.
        if (i == DEEP_EMPTIED || i == DEEP_DRAINED)
          left = 0;
        else
          left = i > 0 ? demand[c][i] - 1 - i : (c == 0 ? demand[c][i] + 11 - 1 : 3000 - 1);
        limit = i % 4 == 3 ? 700 + i : 0;
        if (requests_of(flows[c][i], released, found) > 0 &&
            (found[0].word[7:0] != 1 || found[0].word[35:14] != (limit != 0 && left > limit ? limit : left)))
          fail($sformatf("slice %0d deep list: %s, expected bytes %0d count 1 after the grant in place", active[c],
                         model.show_word(found[0].word), limit != 0 && left > limit ? limit : left));
      end
      for (int k = 0; k < DEEP_LATE; k++) begin
        int at;
        at = first_request(late[c][k], released);
        order = {order, $sformatf(" late:%0d", at)};
        if (at < 0 || at <= previous)
          sorted = 1'b0;
        previous = at;
      end
      $display("slice %0d deep list, priority and cycle:%s", active[c], order);
      if (!sorted)
        fail($sformatf("slice %0d deep list left out of order", active[c]));
    end
  endtask

  // Equal priority, inserted from 40 to 7,200 cycles apart. Fillers of priority 0 take the places ahead of
  // the lists first, and the ordered flows are the best waiting, so raising never lifts one above another.
  // A flow of a slice can only be passed by an older one from its own list or from the south, so an older
  // flow leaves before every younger flow of its own slice and of the slices south of it.
  localparam int AGE_ROUNDS = 6;
  localparam int AGE_PRIORITY = 6;

  task automatic age_order();
    int flows[8][AGE_ROUNDS];
    int offsets[AGE_ROUNDS];
    int start;
    int released;
    offsets = '{0, 40, 80, 700, 3600, 7200};
    for (int slice = 0; slice < 8; slice++)
      for (int r = 0; r < AGE_ROUNDS; r++) begin
        flows[slice][r] = local_flow(slice, 487 + 2 * r);
        config_write(flows[slice][r], AGE_PRIORITY, 0);
      end

    ready_low = 1'b1;
    cycles(4);
    for (int j = 0; j < 12; j++)
      for (int row = 0; row < 4; row++)
        burst_queue.push_back(single_burst(local_flow(row, 364 + 2 * j), 60 + j, local_flow(row + 4, 364 + 2 * j), 70 + j));
    while (burst_queue.size() > 0 || current != null)
      @(posedge clk);
    cycles(80);
    start = cycle;
    for (int r = 0; r < AGE_ROUNDS; r++) begin
      while (cycle < start + offsets[r])
        @(posedge clk);
      for (int row = 0; row < 4; row++)
        burst_queue.push_back(single_burst(flows[row][r], 900 + 10 * r + row, flows[row + 4][r], 950 + 10 * r + row));
    end
    cycles(60);
    released = cycle;
    ready_low = 1'b0;
    settle(64, 1000);

    for (int column = 0; column < 2; column++)
      for (int north = 0; north < 4; north++)
        for (int south = north; south < 4; south++)
          for (int older = 0; older < AGE_ROUNDS; older++)
            for (int younger = older + 1; younger < AGE_ROUNDS; younger++) begin
              int first;
              int second;
              first = first_request(flows[4 * column + north][older], released);
              second = first_request(flows[4 * column + south][younger], released);
              if (first < 0 || second < 0 || first > second)
                fail($sformatf("age order: flow %0d of slice %0d, %0d cycles older than flow %0d of slice %0d, left at %0d, after it at %0d",
                               flows[4 * column + north][older], 4 * column + north, offsets[younger] - offsets[older],
                               flows[4 * column + south][younger], 4 * column + south, first, second));
            end
  endtask

  // Slice 0 holds a record of bank 0 at the head of its input buffer and a queue depth of bank 1 behind it,
  // both held by a grant run on bank 0. A grant for the second flow then takes its record out of turn in the
  // first cycle in which the head's bank is free. That pair counts as the cycle's request operation, so the
  // head issues in a later cycle, and each flow reaches req_data soon after with its own priority and limit.
  // The head's record stays below its limit and the other flow is clipped, so a record applied twice or a
  // limit taken from the wrong flow shows in the bytes. Rounds start one cycle apart modulo four, so that one
  // of them meets the reserved cycle.
  task automatic run_grant_beside_request();
    for (int round = 0; round < 4; round++) begin
      int head;
      int taken;
      int granted_at;
      int head_at;
      int taken_at;
      burst item;
      head = local_flow(0, 4 + 32 * round);
      taken = head + 1;
      config_write(head, 3, 3000 + round);
      config_write(taken, 11, 1000 + round);
      while (cycle % 4 != round)
        @(posedge clk);
      for (int k = 0; k < 40; k++)
        grant_queue.push_back('{local_flow(0, 4 * (100 + k % 6)), 1});
      grant_queue.push_back('{taken, 1200});
      cycles(4);
      item = single_burst(head, 2000, taken, 5000);
      burst_queue.push_back(item);
      while (grant_queue.size() > 0 || grant_valid)
        @(posedge clk);
      granted_at = model.flows[taken].grants[model.flows[taken].grants.size() - 1].t;
      cycles(LATENCY_LIMIT + 4);
      head_at = first_request(head, granted_at);
      taken_at = first_request(taken, granted_at);
      $display("round %0d: records for flows %0d and %0d accepted at cycle %0d, grant for flow %0d at %0d, requests at %0d and %0d",
               round, head, taken, item.accept_cycle, taken, granted_at, head_at, taken_at);
      if (item.accept_cycle < 0 || item.accept_cycle + 16 > granted_at)
        fail($sformatf("round %0d: the records were not waiting in slice 0 when the grant came", round));
      if (head_at < 0 || head_at - granted_at > LATENCY_LIMIT)
        fail($sformatf("round %0d: head flow %0d not requested within %0d cycles of the grant beside it", round, head,
                       LATENCY_LIMIT));
      if (taken_at < 0 || taken_at - granted_at > LATENCY_LIMIT)
        fail($sformatf("round %0d: flow %0d, granted with its record, not requested within %0d cycles", round, taken,
                       LATENCY_LIMIT));
    end
    finish_run();
  endtask

  // Fillers of slice 1 take every place between its cand_out and req_data, and its own cand_out, so that two
  // candidates from the south stop in its link buffer.
  task automatic block_slice_one(int first);
    for (int j = 0; j < 10; j += 2)
      burst_queue.push_back(single_burst(local_flow(1, first + j), 30 + j, local_flow(1, first + j + 1), 40 + j));
    cycles(80);
  endtask

  // Two priority-1 candidates of slice 2 fill slice 1's buffer, and a priority-7 one waits in slice 2's
  // cand_out with the list and buffer behind it empty. Slice 1's list is full of priority-5 flows, and two
  // records a cycle for more of them keep it from running dry for longer than the ordering bound. Only the
  // hint of slice 2's cand_out raises the buffered pair above slice 1's head, so the priority-7 request must
  // leave within the ordering bound once req_ready rises.
  task automatic run_hint_cand_out();
    int low[2];
    int high;
    int stream[24];
    int released;
    int seen;
    bit streaming;
    low[0] = local_flow(2, 40);
    low[1] = local_flow(2, 42);
    high = local_flow(2, 44);
    foreach (low[i])
      config_write(low[i], 1, 0);
    config_write(high, 7, 0);
    foreach (stream[i]) begin
      stream[i] = local_flow(1, 200 + i);
      config_write(stream[i], 5, 0);
    end

    ready_low = 1'b1;
    cycles(4);
    block_slice_one(100);
    burst_queue.push_back(single_burst(low[0], 300, low[1], 310));
    cycles(40);
    burst_queue.push_back(single_burst(high, 900));
    cycles(40);

    streaming = 1'b1;
    fork
      begin
        int i;
        i = 0;
        while (streaming) begin
          while (burst_queue.size() > 1)
            @(posedge clk);
          burst_queue.push_back(single_burst(stream[(2 * i) % 24], 100 + i % 50, stream[(2 * i + 1) % 24], 200 + i % 50));
          i++;
        end
      end
      begin
        cycles(60);
        released = cycle;
        ready_low = 1'b0;
        cycles(300);
        streaming = 1'b0;
      end
    join
    settle(64, 1000);

    seen = first_request(high, released);
    $display("req_ready rose at cycle %0d; priority-1 requests at %0d and %0d, priority-7 request at %0d", released,
             first_request(low[0], released), first_request(low[1], released), seen);
    if (seen < 0 || seen - released > ORDER_BOUND)
      fail($sformatf("priority-7 flow %0d in slice 2's cand_out left at cycle %0d, %0d cycles after req_ready rose, bound %0d",
                     high, seen, seen < 0 ? -1 : seen - released, ORDER_BOUND));
    finish_run();
  endtask

  // Two priority-2 requests of slice 2 fill slice 1's buffer, and a priority-5 one waits in slice 2's cand_out,
  // so the pair competes at 5. Slice 1's list head also has priority 5 and was inserted 40 cycles before the
  // pair. At equal raised priority the older stamp wins, so the head must leave before both.
  task automatic run_raised_tie();
    int head;
    int pair[2];
    int behind;
    int head_at;
    int pair_at[2];
    head = local_flow(1, 320);
    pair[0] = local_flow(2, 80);
    pair[1] = local_flow(2, 82);
    behind = local_flow(2, 84);
    config_write(head, 5, 0);
    foreach (pair[i])
      config_write(pair[i], 2, 0);
    config_write(behind, 5, 0);

    ready_low = 1'b1;
    cycles(4);
    block_slice_one(100);
    burst_queue.push_back(single_burst(head, 600));
    cycles(40);
    burst_queue.push_back(single_burst(pair[0], 300, pair[1], 310));
    cycles(40);
    burst_queue.push_back(single_burst(behind, 900));
    cycles(40);
    ready_low = 1'b0;
    settle(64, 1000);

    head_at = first_request(head, 0);
    foreach (pair[i])
      pair_at[i] = first_request(pair[i], 0);
    $display("raised tie: slice-1 head at cycle %0d, buffered pair at %0d and %0d, priority-5 flow behind at %0d", head_at,
             pair_at[0], pair_at[1], first_request(behind, 0));
    if (head_at < 0 || pair_at[0] < 0 || pair_at[1] < 0 || head_at > pair_at[0] || head_at > pair_at[1])
      fail($sformatf("slice-1 head %0d of priority 5 left at cycle %0d, after the younger buffered pair raised to 5 (%0d and %0d)",
                     head, head_at, pair_at[0], pair_at[1]));
    finish_run();
  endtask

  // Slice 2 sends a run of priority-3 requests from its list while two priority-1 requests of slice 3 wait in
  // its full buffer. One beat then inserts a priority-7 request into slice 2's list and a priority-5 one into
  // the empty slice 3 in the same cycle. Slice 2 loads the priority-7 request at once. One cycle later the hint
  // already shows the priority-5 request, although it is still slice 3's list head and nothing waits south of
  // it, so the older buffered request must go next and the priority-5 one right after it. The places north of
  // slice 2 hold only priority-0 fillers by then, so req_data keeps slice 2's order.
  localparam int NEW_HEAD_RUN = 10;
  localparam int NEW_HEAD_DELAY = 2;

  task automatic run_hint_new_head();
    int run[NEW_HEAD_RUN];
    int pair[2];
    int top;
    int rising;
    int released;
    int at;
    int earlier;
    int later;
    string order;
    burst item;
    for (int i = 0; i < NEW_HEAD_RUN; i++) begin
      run[i] = local_flow(2, 140 + i);
      config_write(run[i], 3, 0);
    end
    pair[0] = local_flow(3, 90);
    pair[1] = local_flow(3, 92);
    foreach (pair[i])
      config_write(pair[i], 1, 0);
    top = local_flow(2, 160);
    rising = local_flow(3, 94);
    config_write(top, 7, 0);
    config_write(rising, 5, 0);

    // fillers hold every place from slice 2's cand_out to req_data
    ready_low = 1'b1;
    cycles(4);
    for (int j = 0; j < 12; j += 2)
      burst_queue.push_back(single_burst(local_flow(2, 100 + j), 30 + j, local_flow(2, 101 + j), 40 + j));
    cycles(60);
    for (int i = 0; i < NEW_HEAD_RUN; i += 2)
      burst_queue.push_back(single_burst(run[i], 500 + i, run[i + 1], 600 + i));
    cycles(60);
    burst_queue.push_back(single_burst(pair[0], 300, pair[1], 310));
    cycles(60);

    // The release comes a few cycles after the beat, so that the new heads land in the middle of the run.
    released = cycle;
    item = single_burst(top, 900, rising, 800);
    burst_queue.push_back(item);
    wait_accepted(item);
    cycles(NEW_HEAD_DELAY);
    ready_low = 1'b0;
    settle(64, 1000);

    order = "";
    at = -1;
    earlier = 0;
    later = 0;
    foreach (request_log[i])
      if (request_log[i].t >= released) begin
        int flow;
        flow = request_log[i].word[47:36];
        order = {order, $sformatf(" %0d:%0d", flow, request_log[i].word[13:10])};
        if (flow == top)
          at = i;
        else if (request_log[i].word[13:10] == 3 && at < 0)
          earlier++;
        else if (request_log[i].word[13:10] == 3)
          later++;
      end
    $display("new head: beat at cycle %0d, flow and priority in req_data order:%s", item.accept_cycle, order);
    if (at < 0 || at + 2 >= request_log.size() || request_log[at + 1].word[47:36] != pair[0] ||
        request_log[at + 2].word[47:36] != rising)
      fail($sformatf("the priority-7 request of slice 2 is not followed by the buffered request %0d and then the priority-5 request %0d",
                     pair[0], rising));
    if (earlier == 0 || later == 0)
      fail($sformatf("the new heads were not inserted inside the priority-3 run (%0d before, %0d after), so the case was not made",
                     earlier, later));
    finish_run();
  endtask

  // A request O of a slice-2 flow waits in slice 1's buffer. A newer request N of the flow follows into the
  // buffer, first after APB raised the flow's priority, then after the age stamps wrapped. N must not leave
  // ahead of O, because a request supersedes every earlier one.
  task automatic run_same_flow_order();
    same_flow_pair(local_flow(2, 60), 1'b1, 120);
    same_flow_pair(local_flow(2, 64), 1'b0, 140);
    finish_run();
  endtask

  localparam int STAMP_WRAP_WAIT = 8400;     // past 8,192 cycles, so the newer stamp reads as the older

  task automatic same_flow_pair(int flow, bit raise, int fillers);
    int released;
    request_t found[$];
    string order;
    string cause;
    cause = raise ? "priority raised by APB" : "age stamps wrapped";
    config_write(flow, raise ? 1 : 2, 0);
    ready_low = 1'b1;
    cycles(4);
    block_slice_one(fillers);
    burst_queue.push_back(single_burst(flow, 3000));
    cycles(40);
    if (raise)
      config_write(flow, 7, 0);
    else
      cycles(STAMP_WRAP_WAIT);
    burst_queue.push_back(single_burst(flow, 2000));
    cycles(40);
    released = cycle;
    ready_low = 1'b0;
    settle(64, 1000);

    order = "";
    void'(requests_of(flow, released, found));
    foreach (found[i])
      order = {order, $sformatf(" [cycle %0d %s]", found[i].t, model.show_word(found[i].word))};
    $display("flow %0d, %s: requests after req_ready rose at cycle %0d:%s", flow, cause, released, order);
    if (found.size() == 0 || found[found.size() - 1].word[35:14] != 5000 ||
        found[found.size() - 1].word[13:10] != (raise ? 7 : 2))
      fail($sformatf("flow %0d: the last request is not the newer one of 5000 bytes (%s)", flow, cause));
  endtask

  // Slice 1's buffer is full with two priority-2 requests of slice 2, so slice 2's cand_out cannot move on. A
  // request of another slice-2 flow still loads into that empty cand_out and so leaves its list. APB then raises
  // the flow's priority and a second record follows. It must enter the list as a new request at priority 7, not
  // update the first one in place. Priority-3 heads in slice 1's list keep the first request in slice 1's buffer
  // until the second one takes its place there.
  task automatic run_stalled_load();
    int pair[2];
    int heads[4];
    int flow;
    int released;
    request_t found[$];
    string order;
    pair[0] = local_flow(2, 72);
    pair[1] = local_flow(2, 74);
    foreach (pair[i])
      config_write(pair[i], 2, 0);
    foreach (heads[i]) begin
      heads[i] = local_flow(1, 240 + 2 * i);
      config_write(heads[i], 3, 0);
    end
    flow = local_flow(2, 70);
    config_write(flow, 1, 0);

    ready_low = 1'b1;
    cycles(4);
    block_slice_one(100);
    burst_queue.push_back(single_burst(heads[0], 400, heads[1], 410));
    burst_queue.push_back(single_burst(heads[2], 420, heads[3], 430));
    cycles(40);
    burst_queue.push_back(single_burst(pair[0], 300, pair[1], 310));
    cycles(40);
    burst_queue.push_back(single_burst(flow, 3000));
    cycles(40);
    config_write(flow, 7, 0);
    burst_queue.push_back(single_burst(flow, 2000));
    cycles(40);
    released = cycle;
    ready_low = 1'b0;
    settle(64, 1000);

    order = "";
    void'(requests_of(flow, released, found));
    foreach (found[i])
      order = {order, $sformatf(" [cycle %0d %s]", found[i].t, model.show_word(found[i].word))};
    $display("flow %0d loaded into a stalled cand_out: requests after req_ready rose at cycle %0d:%s", flow, released, order);
    if (found.size() == 0 || found[found.size() - 1].word[35:14] != 5000 || found[found.size() - 1].word[13:10] != 7)
      fail($sformatf("flow %0d: the last request is not a new one of 5000 bytes at the raised priority 7", flow));
    finish_run();
  endtask

  // Slice 2 gets a record in every cycle, and the scheduler grants every request in every third cycle. Flows
  // of bank 3 with large demand and a 1,000-byte limit are re-inserted by almost every grant, more than one in
  // four cycles, so the re-insert queue stays full. Victims of 1,500 bytes are clipped at 1,000, and their
  // re-insert may find the queue full and fall to the pointer. The pointer reads one flow in every eight
  // cycles, and a grant can cost a flow one of its turns at most once, because grants come only in every
  // third cycle, so the remaining 500 bytes must be requested within two pointer passes.
  localparam int SHARE_BOUND = 2 * SWEEP_BOUND + ORDER_BOUND + 16;

  task automatic run_sweep_share();
    int looped[16];
    int busy[48];
    int victims[6];
    int granted_at[6];
    int seen[6];
    bit loading;
    bit done;
    for (int k = 0; k < 16; k++) begin
      looped[k] = local_flow(2, 4 * (10 + k) + 3);
      config_write(looped[k], 1, 1000);
    end
    for (int k = 0; k < 48; k++)
      busy[k] = local_flow(2, 4 * (40 + k) + k % 3);
    for (int v = 0; v < 6; v++) begin
      victims[v] = local_flow(2, 4 * (100 + v) + v % 3);
      config_write(victims[v], 12, 1000);
      granted_at[v] = -1;
      seen[v] = -1;
    end
    scheduler_on = 1'b1;
    grant_period = 3;

    loading = 1'b1;
    fork
      begin
        int i;
        i = 0;
        while (loading) begin
          while (burst_queue.size() > 1)
            @(posedge clk);
          if (i >= 300 && i < 1200 && i % 150 == 0)
            burst_queue.push_back(single_burst(victims[(i - 300) / 150], 1500));
          else if (i % 4 == 0)
            burst_queue.push_back(single_burst(local_flow(5, 7), 0, looped[(i / 4) % 16], 60000));
          else
            burst_queue.push_back(single_burst(local_flow(5, 7), 0, busy[i % 48], 0));
          i++;
        end
      end
      begin
        int start;
        start = cycle;
        done = 1'b0;
        while (!done && cycle - start < 1200 + SHARE_BOUND + 600) begin
          @(posedge clk);
          done = 1'b1;
          foreach (victims[v]) begin
            if (granted_at[v] < 0 && model.flows.exists(victims[v]) && model.flows[victims[v]].grants.size() > 0)
              granted_at[v] = model.flows[victims[v]].grants[0].t;
            if (granted_at[v] >= 0 && seen[v] < 0)
              seen[v] = first_request(victims[v], granted_at[v] + 1);
            if (seen[v] < 0 && (granted_at[v] < 0 || cycle - granted_at[v] <= SHARE_BOUND))
              done = 1'b0;
          end
        end
        loading = 1'b0;
      end
    join

    foreach (victims[v]) begin
      $display("victim %0d: first grant at cycle %0d, rest requested at %0d, %0d cycles later", victims[v], granted_at[v],
               seen[v], seen[v] < 0 ? -1 : seen[v] - granted_at[v]);
      if (granted_at[v] < 0 || seen[v] < 0 || seen[v] - granted_at[v] > SHARE_BOUND)
        fail($sformatf("victim flow %0d granted at cycle %0d: rest not requested within %0d cycles under load", victims[v],
                       granted_at[v], SHARE_BOUND));
    end
    grant_period = 1;
    finish_run();
  endtask

  // ZERO REQUESTS
  // Flow F's request has reached the scheduler when req_ready falls and fillers of a higher priority fill the
  // chain, the merge and F's list. A later record takes F to zero bytes and is dropped at the full list, so
  // only the sweep can bring the scheduler F's figure once the output is free.
  localparam int ZERO_IDLE = 3000;

  task automatic dropped_zero(int flow, int flow_priority, int filler_priority, int filler_count, bit credit);
    int fillers[$];
    int seen;
    int since;
    request_t found[$];
    for (int i = 0; i < filler_count; i++) begin
      fillers.push_back(local_flow(flow >> 9, 100 + 3 * i));
      config_write(fillers[i], filler_priority, 0);
    end
    if (flow_priority != 0)
      config_write(flow, flow_priority, 0);

    send(single_burst(flow, 100));
    wait_request(flow, 0, 100, seen);
    if (seen < 0)
      fail($sformatf("flow %0d: first request not seen", flow));

    // credit of 200 bytes
    if (credit)
      grant(flow, 300);

    ready_low = 1'b1;
    cycles(4);
    foreach (fillers[i])
      burst_queue.push_back(single_burst(fillers[i], 10));
    while (burst_queue.size() > 0 || current != null)
      @(posedge clk);
    cycles(100);

    // the record to zero, dropped
    since = cycle;
    if (credit)
      send(single_burst(flow, 150));
    else
      send(single_burst(flow, 0, flow, 0));
    ready_low = 1'b0;
    cycles(ZERO_IDLE);

    if (requests_of(flow, since, found) == 0)
      fail($sformatf("flow %0d: no request after the dropped record of zero bytes", flow));
    else if (found[$].word[35:14] != 0 || found[$].word[9] != !credit || found[$].word[7:0] != 8'(credit))
      fail($sformatf("flow %0d: last request %s, expected bytes=0 type=%0d count=%0d", flow,
                     model.show_word(found[$].word), !credit, credit));
    else
      $display("flow %0d: dropped record of zero bytes requested at cycle %0d, %s", flow, found[$].t,
               model.show_word(found[$].word));
    finish_run();
  endtask

  task automatic run_dropped_zero();
    dropped_zero(local_flow(0, 511), 0, 3, 20, 1'b0);
  endtask

  // A piggyback that credit absorbs, at a priority other than 0 and in a slice with a longer chain ahead
  task automatic run_dropped_credit();
    dropped_zero(local_flow(2, 77), 5, 9, 26, 1'b1);
  endtask

  // A queue depth below the figure the scheduler holds waits at the head of a held list, and a grant
  // against the old figure then takes the flow to zero. The waiting request must leave with zero bytes.
  task automatic run_emptied_request();
    int flow;
    int seen;
    int since;
    request_t found[$];
    flow = local_flow(5, 200);
    config_write(flow, 6, 0);
    for (int i = 0; i < 10; i++)
      config_write(local_flow(5, 100 + 3 * i), 1, 0);

    send(single_burst(flow, 100));
    wait_request(flow, 0, 100, seen);
    if (seen < 0)
      fail($sformatf("flow %0d: first request not seen", flow));

    ready_low = 1'b1;
    cycles(4);
    for (int i = 0; i < 10; i++)
      burst_queue.push_back(single_burst(local_flow(5, 100 + 3 * i), 10));
    while (burst_queue.size() > 0 || current != null)
      @(posedge clk);
    cycles(60);

    since = cycle;
    send(single_burst(flow, 0, flow, 30));
    grant(flow, 50);
    ready_low = 1'b0;
    cycles(200);

    if (requests_of(flow, since, found) == 0)
      fail($sformatf("flow %0d: no request after the grant that emptied its waiting request", flow));
    else if (found[$].word[35:14] != 0 || found[$].word[9] != 1'b1 || found[$].word[7:0] != 8'd1)
      fail($sformatf("flow %0d: last request %s, expected bytes=0 type=1 count=1", flow, model.show_word(found[$].word)));
    else
      $display("flow %0d: emptied request left at cycle %0d, %s", flow, found[$].t, model.show_word(found[$].word));
    finish_run();
  endtask

  // CLIPPED REQUESTS AND THEIR GRANTS
  // In every bank of every slice a clipped request of one flow is granted its whole demand, which has bit 3
  // set, and must not be made again. Another flow's grant leaves 400 bytes, which must come back as a
  // request of 400 bytes with count 1.
  task automatic run_clipped_to_zero();
    int emptied[$];
    int left[$];
    int seen;
    int granted_at;
    request_t found[$];
    for (int slice = 0; slice < 8; slice++)
      for (int bank = 0; bank < 4; bank++) begin
        emptied.push_back(local_flow(slice, 128 + bank));
        left.push_back(local_flow(slice, 160 + bank));
      end
    foreach (emptied[i]) begin
      config_write(emptied[i], 4, 500);
      config_write(left[i], 4, 500);
      burst_queue.push_back(single_burst(emptied[i], 1000));
      burst_queue.push_back(single_burst(left[i], 1000));
    end
    foreach (emptied[i]) begin
      wait_request(emptied[i], 0, 400, seen);
      wait_request(left[i], 0, 400, seen);
    end

    granted_at = cycle;
    foreach (emptied[i]) begin
      grant_queue.push_back('{emptied[i], 1000});
      grant_queue.push_back('{left[i], 600});
    end
    cycles(300);

    foreach (emptied[i]) begin
      if (requests_of(emptied[i], granted_at, found) != 0)
        fail($sformatf("flow %0d: %s after a grant that left no bytes of a clipped request", emptied[i],
                       model.show_word(found[0].word)));
      if (requests_of(left[i], granted_at, found) != 1 || found[0].word[35:14] != 400 || found[0].word[7:0] != 8'd1)
        fail($sformatf("flow %0d: %0d requests after the grant that left 400 bytes of a clipped request", left[i],
                       found.size()));
    end
    finish_run();
  endtask

  // Grants to another flow of its bank hold a clipped flow's record in the input buffer. Two grants for the
  // flow then follow back to back: the first takes the record out of turn, and the second reaches the
  // modify stage in the cycle in which the record inserts the flow, so only the new entry's grant match
  // can catch it. With req_ready low the flows of one slice fill the chain and then the list, one place
  // further down each time, so the second grant meets an insert at every place of the list.
  localparam int INSERT_PLACES = 24;
  localparam int BANK_HOLD = 20;

  task automatic run_grant_after_insert();
    for (int slice = 0; slice < 8; slice++) begin
      ready_low = 1'b1;
      cycles(4);
      for (int place = 0; place < INSERT_PLACES; place++) begin
        int flow;
        int holder;
        burst item;
        flow = local_flow(slice, 4 * (20 + place) + place % 4);
        holder = local_flow(slice, 400 + place % 4);
        config_write(flow, 3, 500);
        item = single_burst(flow, 2000);
        burst_queue.push_back(item);
        while (item.accept_cycle < 0)
          @(posedge clk);
        repeat (BANK_HOLD)
          grant_queue.push_back('{holder, 1});
        grant_queue.push_back('{flow, 100});
        grant_queue.push_back('{flow, 100});
        cycles(BANK_HOLD + 30);
      end
      ready_low = 1'b0;
      settle(64, 1000);
    end
    finish_run();
  endtask

  // Beat 0 of a two-beat burst holds whole headers, and the source pauses for 40 cycles before beat 1 with
  // burst_ready high. Records of headers that are whole in beat 0 must reach req_data within the latency
  // limit of that beat, and a grant accepted 30 cycles after it must apply after its record. Headers that
  // cross into beat 1, as the second header of the beat or as its third, wait for beat 1.
  task automatic run_beat_pause();
    burst items[3];
    int carriers[3];
    int depths[3];
    for (int i = 0; i < 3; i++) begin
      carriers[i] = local_flow(i == 1 ? 7 : 3, 50 + i);
      depths[i] = local_flow(i == 1 ? 3 : 7, 60 + i);
      items[i] = new_burst(carriers[i]);
    end

    // whole queue depth in beat 0
    items[0].segment_header(1'b1, 0, 1111);
    items[0].depth_frame(depths[0], 5000);
    items[0].generic_header(4);
    items[0].payload(4);

    // second header of beat 0 crossing into beat 1
    items[1].segment_header(1'b1, 4, 2222);
    items[1].payload(4);
    items[1].depth_frame(depths[1], 6000);
    items[1].generic_header(0);

    // third header of beat 0 crossing into beat 1
    items[2].segment_header(1'b1, 0, 3333);
    items[2].generic_header(0);
    items[2].depth_frame(depths[2], 7000);
    items[2].generic_header(0);

    foreach (items[i]) begin
      int piggyback_at;
      int depth_at;
      int depth_beat;
      items[i].parse();
      items[i].pause_beat = 1;
      items[i].pause = 40;
      burst_queue.push_back(items[i]);
      wait_accepted(items[i]);
      if (i == 0) begin
        cycles(30);
        grant_queue.push_back('{depths[0], 1200});
      end
      wait_sent(items[i]);
      cycles(LATENCY_LIMIT + 20);
      piggyback_at = first_request(carriers[i], items[i].accept_cycle);
      depth_at = first_request(depths[i], items[i].accept_cycle);
      depth_beat = i == 0 ? items[i].accept_cycle : items[i].last_cycle;
      $display("burst %0d: beat 0 at cycle %0d, beat 1 at %0d; piggyback request at %0d, queue-depth request at %0d",
               i, items[i].accept_cycle, items[i].last_cycle, piggyback_at, depth_at);
      if (items[i].last_cycle - items[i].accept_cycle <= 40)
        fail($sformatf("burst %0d: the source did not pause between its beats", i));
      if (piggyback_at < 0 || piggyback_at - items[i].accept_cycle > LATENCY_LIMIT)
        fail($sformatf("burst %0d: piggyback request %0d cycles after beat 0, limit %0d", i,
                       piggyback_at < 0 ? -1 : piggyback_at - items[i].accept_cycle, LATENCY_LIMIT));
      if (depth_at < 0 || depth_at - depth_beat > LATENCY_LIMIT)
        fail($sformatf("burst %0d: queue-depth request %0d cycles after the beat that completes its header, limit %0d", i,
                       depth_at < 0 ? -1 : depth_at - depth_beat, LATENCY_LIMIT));
    end
    finish_run();
  endtask

  // Records for slice 0 arrive faster than it issues, with no grant and no APB access, so the slice issues
  // a request in every cycle but the reserved ones, which the sweep takes. Counting the first cycle with
  // grant_ready high as cycle 0, cycle c is reserved when c mod 4 = 3, and a request that slice 0 issues in
  // cycle c is in req_data in cycle c + 5 (bank 2, list 1, cand_out 1, merge 1). So req_valid must be low
  // in exactly one cycle of every four, the cycles c with (c - 5) mod 4 = 3 after grant_ready rose.
  localparam int SLICE_ZERO_OUTPUT = 5;
  localparam int PHASE_WINDOW = 400;

  task automatic run_reserved_phase();
    int stream[16];
    bit streaming;
    int wrong;
    for (int k = 0; k < 16; k++)
      stream[k] = local_flow(0, 8 + 3 * k);
    streaming = 1'b1;
    fork
      begin
        int i;
        i = 0;
        while (streaming) begin
          while (burst_queue.size() > 1)
            @(posedge clk);
          burst_queue.push_back(single_burst(local_flow(4, 9), 0, stream[i % 16], 0));
          i++;
        end
      end
      begin
        cycles(100);
        request_gaps.delete();
        phase_watch = 1'b1;
        cycles(PHASE_WINDOW);
        phase_watch = 1'b0;
        streaming = 1'b0;
      end
    join
    settle();

    wrong = 0;
    foreach (request_gaps[i])
      if ((request_gaps[i] - grant_ready_at - SLICE_ZERO_OUTPUT) % 4 != 3)
        wrong++;
    $display("grant_ready rose in cycle %0d; req_valid low in %0d of %0d cycles, %0d of them off the reserved phase%s",
             grant_ready_at, request_gaps.size(), PHASE_WINDOW, wrong,
             request_gaps.size() > 0 ? $sformatf(", first at cycle %0d", request_gaps[0]) : "");
    if (wrong != 0 || request_gaps.size() != PHASE_WINDOW / 4)
      fail($sformatf("req_valid low in %0d of %0d cycles, %0d of them outside cycles c with (c - %0d) mod 4 = 3 after grant_ready rose",
                     request_gaps.size(), PHASE_WINDOW, wrong, SLICE_ZERO_OUTPUT));
    finish_run();
  endtask

  // Two requests of equal priority and stamp meet in slice 1: one of slice 1 at its list head and one of
  // slice 3 in its link buffer, in the older slot, in the newer one behind a priority-2 request of slice 2,
  // or in the older one with that request behind it, so that the full buffer competes at the raised
  // priority. The one from the south must leave first. Their records leave one beat, and slice 3 lies one
  // spine register further, so they are inserted one cycle apart. Trials start at every cycle modulo 16, so
  // that a stamp step falls between the two inserts in one trial at most.
  localparam int TIE_OLDER = 0;
  localparam int TIE_NEWER = 1;
  localparam int TIE_OLDER_FULL = 2;

  task automatic run_tie_order();
    int south;
    int north;
    int behind;
    int south_first;
    string places[3];
    south = local_flow(3, 100);
    north = local_flow(1, 300);
    behind = local_flow(2, 200);
    places = '{"older slot", "newer slot", "older slot of a full buffer"};
    config_write(south, 4, 0);
    config_write(north, 4, 0);
    config_write(behind, 2, 0);
    for (int slot = TIE_OLDER; slot <= TIE_OLDER_FULL; slot++) begin
      south_first = 0;
      for (int trial = 0; trial < 16; trial++) begin
        int released;
        int south_at;
        int north_at;
        ready_low = 1'b1;
        cycles(4);
        block_slice_one(100);
        if (slot == TIE_NEWER) begin
          burst_queue.push_back(single_burst(behind, 50 + trial));
          cycles(40);
        end
        while (cycle % 16 != trial)
          @(posedge clk);
        burst_queue.push_back(single_burst(north, 100 + trial, south, 200 + trial));
        cycles(60);
        if (slot == TIE_OLDER_FULL) begin
          burst_queue.push_back(single_burst(behind, 50 + trial));
          cycles(40);
        end
        released = cycle;
        ready_low = 1'b0;
        settle(64, 1000);
        south_at = first_request(south, released);
        north_at = first_request(north, released);
        if (south_at >= 0 && north_at >= 0 && south_at < north_at)
          south_first++;
        $display("%s, trial %0d: slice-3 request at cycle %0d, slice-1 request at %0d", places[slot], trial, south_at,
                 north_at);
      end
      if (south_first < 15)
        fail($sformatf("the request from the south in the %s left first in %0d of 16 trials of equal priority, expected 15 at least",
                       places[slot], south_first));
    end
    finish_run();
  endtask

  // Flow 0xA41 of slice 5 has no demand and takes a grant in every cycle, so the slice's bank-1 head cannot
  // issue. Two queue depths of 0xA81 wait in the buffer, and a grant for the flow long after both must be
  // applied after both.
  task automatic run_waiting_records();
    localparam int BLOCKER = 12'hA41;
    localparam int FLOW = 12'hA81;
    localparam int OTHER = 12'hAC1;
    int start;
    bit granted_seen;
    burst second;
    request_t found[$];
    start = cycle;
    for (int k = 0; k < 200; k++)
      grant_queue.push_back('{BLOCKER, 1});
    cycles(20);
    burst_queue.push_back(single_burst(FLOW, 0, FLOW, 1000));
    second = single_burst(FLOW, 0, FLOW, 2000);
    burst_queue.push_back(second);
    burst_queue.push_back(single_burst(OTHER, 0, OTHER, 5));
    wait_accepted(second);
    while (cycle < second.accept_cycle + 60)
      @(posedge clk);
    @(negedge clk);
    while (grant_queue.size() > 40)
      void'(grant_queue.pop_back());
    grant_queue[0] = '{FLOW, 300};
    while (grant_queue.size() > 0)
      @(posedge clk);
    cycles(40);
    send(single_burst(FLOW, 1));
    settle();

    granted_seen = 1'b0;
    void'(requests_of(FLOW, start, found));
    foreach (found[i]) begin
      int bytes;
      int count;
      bytes = found[i].word[35:14];
      count = found[i].word[7:0];
      $display("flow 0x%03h: %s at cycle %0d", FLOW, model.show_word(found[i].word), found[i].t);
      if (count == 1 && bytes == 1700)
        granted_seen = 1'b1;
      if (!(count == 0 && (bytes == 1000 || bytes == 2000)) && !(count == 1 && (bytes == 1700 || bytes == 1701)))
        fail($sformatf("flow 0x%03h: %s, expected 1000 or 2000 with count 0, or 1700 or 1701 with count 1", FLOW,
                       model.show_word(found[i].word)));
    end
    if (!granted_seen || found.size() == 0 || found[found.size() - 1].word[35:14] != 1701)
      fail($sformatf("flow 0x%03h: expected 1700 count 1, then 1701 count 1 after the piggyback", FLOW));
    finish_run();
  endtask

  // Grants to bank b of the other macro hold a record at the head of slice s, and queue depths for P and F of
  // bank b and macro m wait behind it. An APB write to macro m meets P's grant issuing with P's record, so it
  // waits, and F's grant in the next cycle finds the macro held. The APB crossing drifts against clk, so
  // every slice is tried with P's grant taken 11, 12 and 13 cycles after the setup phase.
  task automatic run_config_wait_grant();
    for (int trial = 0; trial < 24; trial++) begin
      int offset;
      int slice;
      int bank;
      int macro;
      int head;
      int p_flow;
      int f_flow;
      int setup_at;
      int start;
      bit busy;
      request_t found[$];
      offset = 11 + trial % 3;
      slice = trial / 3;
      bank = trial % 4;
      macro = (trial / 4) % 2;
      head = local_flow(slice, 256 * (1 - macro) + 4 * 30 + bank);
      p_flow = local_flow(slice, 256 * macro + 4 * 5 + bank);
      f_flow = local_flow(slice, 256 * macro + 4 * 6 + bank);
      start = cycle;
      for (int k = 0; k < 400; k++)
        grant_queue.push_back('{local_flow(slice, 256 * (1 - macro) + 4 * (40 + k % 6) + bank), 1});
      cycles(4);
      burst_queue.push_back(single_burst(head, 0, head, 5));
      burst_queue.push_back(single_burst(p_flow, 0, p_flow, 2000));
      burst_queue.push_back(single_burst(f_flow, 0, f_flow, 1000));
      while (burst_queue.size() > 0 || current != null)
        @(posedge clk);
      cycles(30);
      busy = 1'b1;
      fork
        begin
          config_write(local_flow(slice, 256 * macro + 4 * 50 + 1), 0, 0);
          busy = 1'b0;
        end
        begin
          @(negedge clk);
          while (!(apb_psel && !apb_penable))
            @(negedge clk);
          setup_at = cycle;
          while (cycle < setup_at + offset - 1)
            @(negedge clk);
          while (grant_queue.size() > 40)
            void'(grant_queue.pop_back());
          grant_queue[0] = '{p_flow, 300};
          grant_queue[1] = '{f_flow, 300};
        end
      join
      while (grant_queue.size() > 0)
        @(posedge clk);
      settle();

      void'(requests_of(f_flow, start, found));
      foreach (found[i])
        $display("offset %0d: flow %0d %s at cycle %0d", offset, f_flow, model.show_word(found[i].word), found[i].t);
      if (found.size() == 0 || found[found.size() - 1].word[35:14] != 700 || found[found.size() - 1].word[7:0] != 1)
        fail($sformatf("offset %0d: flow %0d should end at 700 bytes with count 1", offset, f_flow));
    end
    finish_run();
  endtask

  // LONE SLICE TESTS
  typedef struct {
    int t;
    int flow;
    int bytes;
    int kind;
    int count;
  } candidate_t;

  candidate_t slice_candidates[$];

  always @(posedge clk)
    if (slice_rst_n && slice_cand_valid)
      slice_candidates.push_back('{cycle, int'(slice_cand_data[54:46]), int'(slice_cand_data[45:24]),
                                   int'(slice_cand_data[19]), int'(slice_cand_data[17:10])});

  // The grant lane's flow field while no grant is valid, which a test may set to a waiting flow
  int lone_idle_flow = 511;

  // Outside its own test the lone slice holds nothing, so its hint must stay low
  bit lone_driven = 1'b0;

  always @(posedge clk)
    if (judging && slice_rst_n && slice_init_done && !lone_driven && slice_hint_valid !== 1'b0)
      fail("cand_out_hint_valid of the lone slice high with no candidate in or behind it");

  task automatic lone_inputs(int flow0 = -1, int bytes0 = 0, int kind0 = 0, int flow1 = -1, int bytes1 = 0,
                             int kind1 = 0, int grant_flow = -1, int grant_bytes = 0);
    @(negedge clk);
    slice_req0_valid = flow0 >= 0;
    slice_req0_flow = 9'(flow0);
    slice_req0_bytes = 22'(bytes0);
    slice_req0_type = 1'(kind0);
    slice_req1_valid = flow1 >= 0;
    slice_req1_flow = 9'(flow1);
    slice_req1_bytes = 22'(bytes1);
    slice_req1_type = 1'(kind1);
    slice_grant_valid = grant_flow >= 0;
    slice_grant_flow = 9'(grant_flow >= 0 ? grant_flow : lone_idle_flow);
    slice_grant_bytes = 22'(grant_bytes);
    slice_cfg_valid = 1'b0;
  endtask

  task automatic lone_idle(int count);
    lone_inputs();
    cycles(count);
  endtask

  function automatic void lone_check(int flow, int since, int bytes, int kind, int count, string name);
    candidate_t last;
    bit seen;
    string text;
    seen = 1'b0;
    text = "";
    foreach (slice_candidates[i])
      if (slice_candidates[i].t >= since && slice_candidates[i].flow == flow) begin
        last = slice_candidates[i];
        seen = 1'b1;
        text = {text, $sformatf(" %0d/%0d/%0d", last.bytes, last.kind, last.count)};
      end
    $display("%s: flow %0d candidates (bytes/type/count)%s", name, flow, text);
    if (!seen || last.bytes != bytes || last.kind != kind || last.count != count)
      fail($sformatf("%s: flow %0d should end at %0d/%0d/%0d", name, flow, bytes, kind, count));
  endfunction

  function automatic int lone_first(int flow, int since);
    foreach (slice_candidates[i])
      if (slice_candidates[i].t >= since && slice_candidates[i].flow == flow)
        return slice_candidates[i].t;
    return -1;
  endfunction

  // Grants of one byte to flows of a bank and macro that have no demand, with records, grants and a
  // configuration write placed by cycle among them
  task automatic lone_run(int bank, int macro, int length, int placed_at[$], int flows0[$], int bytes0[$],
                          int kinds0[$], int grant_flows[$], int grant_bytes[$], int write_at = -1);
    for (int k = 0; k < length; k++) begin
      int place;
      int filler;
      place = -1;
      foreach (placed_at[i])
        if (placed_at[i] == k)
          place = i;
      filler = 256 * macro + 4 * (40 + k % 6) + bank;
      if (place >= 0)
        lone_inputs(flows0[place], bytes0[place], kinds0[place], -1, 0, 0,
                    grant_flows[place] >= 0 ? grant_flows[place] : filler, grant_flows[place] >= 0 ? grant_bytes[place] : 1);
      else
        lone_inputs(-1, 0, 0, -1, 0, 0, filler, 1);
      slice_cfg_valid = k == write_at;
      slice_cfg_flow = 9'(256 * (1 - macro) + 4 * 50 + 1);
    end
    lone_idle(40);
  endtask

  task automatic run_slice_ports();
    int since;
    int run_at[$];
    int run_flows[$];
    int run_bytes[$];
    int run_kinds[$];
    int run_grants[$];
    int run_grant_bytes[$];
    @(negedge clk);
    slice_rst_n = 1'b0;
    cycles(8);
    @(negedge clk);
    slice_rst_n = 1'b1;
    while (!slice_init_done)
      @(posedge clk);
    cycles(8);
    lone_driven = 1'b1;

    // record and grant of one flow in one cycle
    since = cycle;
    lone_inputs(5, 1000, 1, -1, 0, 0, 5, 300);
    lone_inputs(9, 4194303, 1, -1, 0, 0, 9, 4194303);
    lone_inputs(13, 100, 0);
    lone_idle(30);
    lone_check(5, since, 700, 1, 1, "queue depth with its grant");
    lone_check(9, since, 0, 1, 1, "full queue depth with a full grant");
    lone_check(13, since, 100, 0, 0, "piggyback ahead");
    since = cycle;
    lone_inputs(13, 50, 1, -1, 0, 0, 13, 300);
    lone_idle(30);
    lone_check(13, since, 0, 1, 1, "queue depth below its grant");
    since = cycle;
    lone_inputs(13, 300, 0);
    lone_idle(30);
    lone_check(13, since, 50, 0, 1, "credit left by a queue depth below its grant");

    // two records of one flow in one cycle, a piggyback in lane 1
    since = cycle;
    lone_inputs(17, 500, 1, 17, 20, 0);
    lone_inputs(21, 4194293, 1, 21, 50, 0);
    lone_inputs(25, 4000000, 1, 25, 4000000, 0);
    lone_idle(30);
    lone_check(17, since, 520, 0, 0, "queue depth then piggyback");
    lone_check(21, since, 4194303, 0, 0, "queue depth then piggyback, saturated");
    lone_check(25, since, 4194303, 0, 0, "queue depth then piggyback, both large");

    // grant beside lane 1, and beside a pair
    since = cycle;
    lone_inputs(29, 10, 0, 33, 1000, 1, 33, 300);
    lone_inputs(37, 1000, 1, 37, 20, 0, 37, 300);
    lone_idle(30);
    lone_check(29, since, 10, 0, 0, "lane 0 beside a grant for lane 1");
    lone_check(33, since, 700, 1, 1, "lane 1 with its grant");
    lone_check(37, since, 720, 0, 1, "pair with its grant");

    // Two records of flow 41 wait behind a grant run on bank 1, and a third comes with a grant. Two records
    // of flow 61 wait there too when a grant for it comes alone, and two of flow 65 when two full grants
    // fold into its younger record, whose bytes stop at the lower limit.
    since = cycle;
    run_at = '{2, 3, 4, 5, 6, 7, 8, 9, 11, 12};
    run_flows = '{41, 61, 65, 41, 61, 65, 41, -1, -1, -1};
    run_bytes = '{1000, 1000, 1000, 2000, 2000, 100, 7, 0, 0, 0};
    run_kinds = '{1, 1, 1, 1, 1, 1, 0, 0, 0, 0};
    run_grants = '{-1, -1, -1, -1, -1, -1, 41, 61, 65, 65};
    run_grant_bytes = '{0, 0, 0, 0, 0, 0, 300, 300, 4194303, 4194303};
    lone_run(1, 0, 30, run_at, run_flows, run_bytes, run_kinds, run_grants, run_grant_bytes);
    lone_check(41, since, 1707, 0, 1, "two waiting records, then a record with a grant");
    lone_check(61, since, 1700, 1, 1, "two waiting records, then a grant");
    lone_check(65, since, 0, 1, 2, "two waiting records, then two full grants");
    since = cycle;
    lone_inputs(65, 4194303, 0);
    lone_idle(30);
    lone_check(65, since, 0, 0, 2, "full piggyback after two full grants");
    since = cycle;
    lone_inputs(65, 5, 0);
    lone_idle(30);
    lone_check(65, since, 5, 0, 2, "piggyback from zero");

    // A record of macro 0 heads the buffer behind a grant run on bank 2. P and F of macro 1 wait behind it.
    // An APB write to macro 1 comes with P's grant, so it waits while P issues with its grant, and F's grant
    // in the next cycle folds into F's record. A later grant for F issues with it. In the second round a
    // piggyback for F comes before the later grant.
    for (int round = 0; round < 2; round++) begin
      int p_flow;
      int f_flow;
      p_flow = 278 + 8 * round;
      f_flow = 282 + 8 * round;
      since = cycle;
      run_at = '{1, 3, 5, 20, 21, 26, 30};
      run_flows = '{122 + 4 * round, p_flow, f_flow, -1, -1, round == 1 ? f_flow : -1, -1};
      run_bytes = '{5, 2000, 1000, 0, 0, 40, 0};
      run_kinds = '{1, 1, 1, 0, 0, 0, 0};
      run_grants = '{-1, -1, -1, p_flow, f_flow, -1, f_flow};
      run_grant_bytes = '{0, 0, 0, 300, 300, 0, 200};
      lone_run(2, 0, 40, run_at, run_flows, run_bytes, run_kinds, run_grants, run_grant_bytes, 20);
      lone_check(122 + 4 * round, since, 5, 1, 0, "head behind the grant run");
      lone_check(p_flow, since, 1700, 1, 1, "grant issued with its record");
      if (lone_first(p_flow, since) < 0 || lone_first(p_flow, since) > since + 36)
        fail($sformatf("flow %0d: candidate at cycle %0d, its grant at %0d should have issued with its record while the head waited",
                       p_flow, lone_first(p_flow, since), since + 20));
      if (round == 0)
        lone_check(f_flow, since, 500, 1, 2, "grant folded while APB waited, then a grant");
      else
        lone_check(f_flow, since, 540, 0, 2, "grant folded while APB waited, then a piggyback and a grant");
    end

    // Eight records of bank 3 wait behind a grant run, the last of flow 95. While they drain, the idle grant
    // lane names flow 95, which must not count as a grant.
    since = cycle;
    lone_idle_flow = 95;
    run_at = '{1, 2, 3, 4};
    run_flows = '{63, 71, 79, 87};
    run_bytes = '{100, 200, 300, 400};
    run_kinds = '{1, 0, 1, 0};
    run_grants = '{-1, -1, -1, -1};
    run_grant_bytes = '{0, 0, 0, 0};
    fork
      lone_run(3, 0, 12, run_at, run_flows, run_bytes, run_kinds, run_grants, run_grant_bytes);
      for (int k = 0; k < 5; k++) begin
        @(negedge clk);
        #(period_ns / 4.0);
        if (k > 0) begin
          slice_req1_valid = 1'b1;
          slice_req1_flow = 9'(k == 4 ? 95 : 67 + 8 * k);
          slice_req1_bytes = 22'(1000 + k);
          slice_req1_type = 1'b1;
        end
      end
    join
    lone_idle_flow = 511;
    for (int k = 1; k < 5; k++)
      lone_check(k == 4 ? 95 : 67 + 8 * k, since, 1000 + k, 1, 0, "lane 1 into a buffer that fills");
    lone_check(87, since, 400, 0, 0, "lane 0 into a buffer that fills");

    // The single entry issues in the cycle in which two records of other flows arrive
    since = cycle;
    for (int i = 0; i < 4; i++) begin
      lone_inputs(97 + 12 * i, 10 + i, 1);
      lone_inputs(101 + 12 * i, 20 + i, 0, 105 + 12 * i, 30 + i, 1);
      lone_idle(2 + i);
    end
    lone_idle(30);
    for (int i = 0; i < 4; i++) begin
      lone_check(97 + 12 * i, since, 10 + i, 1, 0, "entry that leaves beside two records");
      lone_check(101 + 12 * i, since, 20 + i, 0, 0, "lane 0 beside the leaving entry");
      lone_check(105 + 12 * i, since, 30 + i, 1, 0, "lane 1 beside the leaving entry");
    end

    // a record for the head's flow in the cycle the head issues
    since = cycle;
    for (int i = 0; i < 4; i++) begin
      lone_inputs(45 + 4 * i, 1000, 1);
      lone_inputs(45 + 4 * i, 5 + i, 0);
      lone_idle(2 + i);
    end
    lone_idle(30);
    for (int i = 0; i < 4; i++)
      lone_check(45 + 4 * i, since, 1005 + i, 0, 0, "piggyback after a queue depth");

    // idle hint after the last candidate
    lone_driven = 1'b0;
    cycles(16);
    @(negedge clk);
    slice_rst_n = 1'b0;
    finish_run();
  endtask

  // Grants of one byte spread over every flow, until GRANT_COUNT has passed 32,768 and reads with bit 15 set
  task automatic run_wide_counter();
    localparam int GRANT_TARGET = 33000;
    int index;
    index = 0;
    while (model.grants < GRANT_TARGET) begin
      @(posedge clk);
      while (grant_queue.size() < 2) begin
        grant_t item;
        item.flow = interleaved_flow(index);
        item.bytes = 1;
        grant_queue.push_back(item);
        index++;
      end
    end
    grant_queue.delete();
    finish_run();
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  // A run may name several tests, separated by commas, with a main reset between them.
  task automatic next_test();
    traffic_on = 1'b0;
    scheduler_on = 1'b0;
    ready_low = 1'b0;
    ready_percent = 100;
    grant_period = 1;
    flood_flows.delete();
    main_reset(12, 1'b0);
  endtask

  task automatic run_test(string name);
    $display("test %s from cycle %0d", name, cycle);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "header_chain": run_header_chain();
      "main_reset": run_main_reset();
      "apb_reset": run_apb_reset();
      "apb_main_reset": run_apb_main_reset();
      "apb_reset_sweep": run_apb_reset_sweep();
      "headers": run_headers();
      "west_column": run_west_column();
      "priority": run_priority();
      "grant_run": run_grant_run();
      "config_access": run_config_access();
      "burst_limit": run_burst_limit();
      "grant_count": run_grant_count();
      "list_overflow": run_list_overflow();
      "grant_beside_request": run_grant_beside_request();
      "hint_cand_out": run_hint_cand_out();
      "same_flow_order": run_same_flow_order();
      "sweep_share": run_sweep_share();
      "beat_pause": run_beat_pause();
      "reserved_phase": run_reserved_phase();
      "tie_order": run_tie_order();
      "youngest_record": run_youngest_record();
      "raised_tie": run_raised_tie();
      "hint_new_head": run_hint_new_head();
      "stalled_load": run_stalled_load();
      "credit_wait": run_credit_wait();
      "waiting_records": run_waiting_records();
      "config_wait_grant": run_config_wait_grant();
      "slice_ports": run_slice_ports();
      "dropped_zero": run_dropped_zero();
      "dropped_credit": run_dropped_credit();
      "emptied_request": run_emptied_request();
      "clipped_to_zero": run_clipped_to_zero();
      "grant_after_insert": run_grant_after_insert();
      "wide_counter": run_wide_counter();
      "lane_places": run_lane_places();
      "reused_entry": run_reused_entry();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string tests[$];
    int from;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk period %0.4f ns", test_name, period_ns);
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    if (crc_of_string("123456789") != 16'h29B1)
      fail("HCS of 123456789 is not 0x29B1");
    first_reset();
    foreach (tests[i]) begin
      if (i > 0)
        next_test();
      run_test(tests[i]);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d requests, %0d grants taken and %0d ignored, %0d beats, %0d errors", requests_seen, grants_taken,
             grants_ignored, beats_accepted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
