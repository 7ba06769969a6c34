// Slice input registers, same-flow record combine and the record buffer.
module rqa_slice_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        upd_req0_valid,
  input  logic [8:0]  upd_req0_flow,
  input  logic [21:0] upd_req0_bytes,
  input  logic        upd_req0_type,
  input  logic        upd_req1_valid,
  input  logic [8:0]  upd_req1_flow,
  input  logic [21:0] upd_req1_bytes,
  input  logic        upd_req1_type,
  input  logic        upd_grant_valid,
  input  logic [8:0]  upd_grant_flow,
  input  logic [21:0] upd_grant_bytes,
  output logic [1:0]  upd_credit,

  output logic        head_valid,
  output logic [8:0]  head_flow,
  output logic [21:0] head_bytes,
  output logic        head_type,
  output logic        match_valid,
  output logic [21:0] match_bytes,
  output logic        match_type,
  input  logic        take,
  input  logic        take_match,

  output logic        grant_valid,
  output logic [8:0]  grant_flow,
  output logic [21:0] grant_bytes
);

  localparam logic [21:0] BYTES_MAX = 22'h3F_FFFF;
  localparam int          DEPTH     = 8;

  // INPUT REGISTERS
  logic        lane0_valid_q;
  logic [8:0]  lane0_flow_q;
  logic [21:0] lane0_bytes_q;
  logic        lane0_type_q;
  logic        lane1_valid_q;
  logic [8:0]  lane1_flow_q;
  logic [21:0] lane1_bytes_q;
  logic        lane1_type_q;
  logic        grant_valid_q;
  logic [8:0]  grant_flow_q;
  logic [21:0] grant_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_valid_q <= 1'b0;
      lane1_valid_q <= 1'b0;
      grant_valid_q <= 1'b0;
    end else begin
      lane0_valid_q <= upd_req0_valid;
      lane1_valid_q <= upd_req1_valid;
      grant_valid_q <= upd_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane0_flow_q  <= upd_req0_flow;
    lane0_bytes_q <= upd_req0_bytes;
    lane0_type_q  <= upd_req0_type;
    lane1_flow_q  <= upd_req1_flow;
    lane1_bytes_q <= upd_req1_bytes;
    lane1_type_q  <= upd_req1_type;
    grant_flow_q  <= upd_grant_flow;
    grant_bytes_q <= upd_grant_bytes;
  end

  // Grants reach the bank only after initialization
  assign grant_valid = grant_valid_q && init_done;
  assign grant_flow  = grant_flow_q;
  assign grant_bytes = grant_bytes_q;

  // SAME-FLOW COMBINE
  logic        same_flow;
  logic [22:0] pair_sum;
  logic [21:0] pair_bytes;
  logic [31:0] lane0_record;
  logic [31:0] lane1_record;
  logic [31:0] pair_record;
  logic [31:0] first_record;
  logic [1:0]  write_count;

  // A queue depth in lane 1 replaces lane 0, otherwise lane 1's bytes add on
  assign same_flow    = lane0_valid_q && lane1_valid_q && (lane0_flow_q == lane1_flow_q);
  assign pair_sum     = {1'b0, lane0_bytes_q} + {1'b0, lane1_bytes_q};
  assign pair_bytes   = lane1_type_q ? lane1_bytes_q : (pair_sum[22] ? BYTES_MAX : pair_sum[21:0]);
  assign lane0_record = {lane0_type_q, lane0_bytes_q, lane0_flow_q};
  assign lane1_record = {lane1_type_q, lane1_bytes_q, lane1_flow_q};
  assign pair_record  = {lane0_type_q | lane1_type_q, pair_bytes, lane0_flow_q};

  always_comb begin
    if (same_flow) begin
      first_record = pair_record;
      write_count  = 2'd1;
    end else if (lane0_valid_q) begin
      first_record = lane0_record;
      write_count  = {1'b0, lane1_valid_q} + 2'd1;
    end else begin
      first_record = lane1_record;
      write_count  = {1'b0, lane1_valid_q};
    end
  end

  // RECORD BUFFER
  // Entry 0 is the oldest record. A grant takes the oldest record of its own flow from any
  // entry, so the buffer closes up behind whichever entry leaves.
  logic [31:0]      entry_q [DEPTH];
  logic [3:0]       fill_q;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] flow_match;
  logic [DEPTH-1:0] oldest_match;
  logic [DEPTH-1:0] match_ahead;
  logic [DEPTH-1:0] close_up;
  logic [DEPTH-1:0] write_first;
  logic [DEPTH-1:0] write_second;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      occupied[i]   = (fill_q > 4'(i));
      flow_match[i] = occupied[i] && (entry_q[i][8:0] == grant_flow_q);
    end
  end

  // Oldest matching record
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest_match[i] = flow_match[i];
      for (int j = 0; j < i; j++) begin
        oldest_match[i] = oldest_match[i] && !flow_match[j];
      end
    end
  end

  assign match_valid = |flow_match;

  always_comb begin
    match_bytes = 22'd0;
    match_type  = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      match_bytes = match_bytes | ({22{oldest_match[i]}} & entry_q[i][30:9]);
      match_type  = match_type | (oldest_match[i] && entry_q[i][31]);
    end
  end

  assign head_valid = occupied[0];
  assign head_flow  = entry_q[0][8:0];
  assign head_bytes = entry_q[0][30:9];
  assign head_type  = entry_q[0][31];

  // Entries behind the one that leaves move up by one, and new records join after the last.
  // The take decision arrives late, so both outcomes are prepared and it selects last.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match_ahead[i] = 1'b0;
      for (int j = 0; j <= i; j++) begin
        match_ahead[i] = match_ahead[i] || flow_match[j];
      end
      close_up[i]     = take_match ? match_ahead[i] : take;
      write_first[i]  = (write_count != 2'd0) && (take ? (fill_q == 4'(i + 1)) : (fill_q == 4'(i)));
      write_second[i] = (write_count == 2'd2) && (take ? (fill_q == 4'(i)) : (fill_q + 4'd1 == 4'(i)));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_first[i]) begin
        entry_q[i] <= first_record;
      end else if (write_second[i]) begin
        entry_q[i] <= lane1_record;
      end else if (close_up[i] && (i < DEPTH - 1)) begin
        entry_q[i] <= entry_q[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 4'd0;
    end else begin
      fill_q <= fill_q - {3'd0, take} + {2'd0, write_count};
    end
  end

  // CREDIT RETURN
  logic [1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 2'd0;
    end else begin
      credit_q <= {1'b0, take} + {1'b0, same_flow};
    end
  end

  assign upd_credit = credit_q;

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

  // The hub sends a record only against a credit
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) ({1'b0, fill_q} + {3'b0, write_count} <= 5'd8 + {4'b0, take}));

endmodule
