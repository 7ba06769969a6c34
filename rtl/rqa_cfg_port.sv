// Configuration bus port and the two configuration macros.
module rqa_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        init_busy,
  input  logic        init_done,
  input  logic [7:0]  clear_address,

  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [8:0]  cfg_req_flow,
  input  logic [25:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [25:0] cfg_rsp_rdata,

  output logic        apb_waiting_valid,
  output logic        apb_waiting_macro,
  output logic        apb_new_valid,
  output logic        apb_new_macro,

  input  logic [1:0]  read_clock_enable,
  input  logic        read_valid,
  input  logic [8:0]  read_flow,
  output logic [3:0]  read_priority,
  output logic [21:0] read_limit
);

  // REQUEST CAPTURE
  // The capture registers load in every cycle with no access pending and hold from the
  // request until it reaches its macro, so the gate enable comes from registers only
  logic        request_valid_q;
  logic        pending_q;
  logic        pending;
  logic        request_clk;
  logic        write_q;
  logic [8:0]  flow_q;
  logic [25:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= cfg_req_valid;
    end
  end

  assign pending = request_valid_q || pending_q;

  rqa_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!pending),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= cfg_req_write;
    flow_q  <= cfg_req_flow;
    wdata_q <= cfg_req_wdata;
  end

  // MACRO SLOT
  logic waited_q;
  logic operation_here;
  logic access_go;

  // A new access yields to a request operation once, then goes ahead of it
  assign operation_here = read_valid && (read_flow[8] == flow_q[8]);
  assign access_go      = pending && init_done && (waited_q || !operation_here);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      waited_q  <= 1'b0;
    end else begin
      pending_q <= pending && !access_go;
      waited_q  <= pending && !access_go && init_done;
    end
  end

  assign apb_waiting_valid = pending && init_done && waited_q;
  assign apb_waiting_macro = flow_q[8];
  assign apb_new_valid     = pending && init_done && !waited_q;
  assign apb_new_macro     = flow_q[8];

  // MACROS
  logic [1:0][31:0] macro_read_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       access_here;
    logic       read_here;
    logic       clock_enable;
    logic       enable;
    logic       write;
    logic [7:0] address;
    logic [31:0] write_data;

    assign access_here  = access_go && (flow_q[8] == m);
    assign read_here    = read_valid && (read_flow[8] == m);
    assign enable       = init_busy || access_here || read_here;
    assign clock_enable = init_busy || (pending && (flow_q[8] == m)) || read_clock_enable[m];
    assign write        = init_busy || (access_here && write_q);
    assign address      = init_busy ? clear_address : (access_here ? flow_q[7:0] : read_flow[7:0]);
    assign write_data   = init_busy ? 32'd0 : {6'd0, wdata_q};

    rqa_cfg_ram u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .clock_enable (clock_enable),
      .enable       (enable),
      .write        (write),
      .address      (address),
      .write_data   (write_data),
      .read_data    (macro_read_data[m])
    );
  end

  // OPERATION READ DATA
  logic read_macro_q;

  always_ff @(posedge clk) begin
    read_macro_q <= read_flow[8];
  end

  assign read_priority = macro_read_data[read_macro_q][25:22];
  assign read_limit    = macro_read_data[read_macro_q][21:0];

  // RESPONSE
  logic        response_stage_q;
  logic        response_read_q;
  logic        response_macro_q;
  logic        response_clk;
  logic        response_valid_q;
  logic [25:0] response_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_stage_q <= 1'b0;
      response_valid_q <= 1'b0;
    end else begin
      response_stage_q <= access_go;
      response_valid_q <= response_stage_q;
    end
  end

  always_ff @(posedge clk) begin
    response_read_q  <= !write_q;
    response_macro_q <= flow_q[8];
  end

  rqa_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_stage_q),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data_q <= response_read_q ? macro_read_data[response_macro_q][25:0] : wdata_q;
  end

  assign cfg_rsp_valid = response_valid_q;
  assign cfg_rsp_rdata = response_data_q;

  // ASSERTIONS
  // The register starts at zero in simulation so that the checks wait for the first reset from
  // any start state. It drives nothing else, and synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // Operations and APB never meet in one macro
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !(access_go && operation_here));

  // A new access arrives only after the last one has reached its macro
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !(cfg_req_valid && pending));

endmodule
