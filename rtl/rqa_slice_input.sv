// Slice input registers, same-flow record combine, grant fold and the record buffer.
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
  output logic [22:0] head_bytes,
  output logic        head_replace,
  output logic        head_type,
  output logic [7:0]  head_count,
  output logic        match_valid,
  output logic        match_single,
  output logic [22:0] match_bytes,
  output logic        match_replace,
  output logic        match_type,
  output logic [7:0]  match_count,
  input  logic        take,
  input  logic        take_match,
  input  logic        grant_fold,

  output logic        grant_valid,
  output logic        grant_with_record,
  output logic [8:0]  grant_flow,
  output logic [21:0] grant_bytes
);

  localparam logic [21:0] BYTES_MAX = 22'h3F_FFFF;
  localparam logic [22:0] NET_MIN   = 23'h40_0001;
  localparam int          DEPTH     = 8;

  // Signed bytes less a grant. Entry bytes never exceed the demand range, so only the lower
  // limit can be passed.
  function automatic logic [22:0] less_grant(input logic [22:0] bytes, input logic [21:0] grant);
    logic [23:0] difference;
    difference = {bytes[22], bytes} - {2'b00, grant};
    if (difference[23] && (!difference[22] || (difference[21:0] == 22'd0))) begin
      return NET_MIN;
    end else begin
      return difference[22:0];
    end
  endfunction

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
  // A queue depth in either lane makes the pair a replace, and lane 1 gives its type
  logic        same_flow;
  logic [22:0] pair_sum;
  logic [21:0] pair_bytes;
  logic [8:0]  first_flow;
  logic [21:0] first_bytes;
  logic        first_replace;
  logic        first_type;
  logic [1:0]  write_count;

  assign same_flow  = lane0_valid_q && lane1_valid_q && (lane0_flow_q == lane1_flow_q);
  assign pair_sum   = {1'b0, lane0_bytes_q} + {1'b0, lane1_bytes_q};
  assign pair_bytes = lane1_type_q ? lane1_bytes_q : (pair_sum[22] ? BYTES_MAX : pair_sum[21:0]);

  always_comb begin
    if (same_flow) begin
      first_flow    = lane0_flow_q;
      first_bytes   = pair_bytes;
      first_replace = lane0_type_q || lane1_type_q;
      first_type    = lane1_type_q;
      write_count   = 2'd1;
    end else if (lane0_valid_q) begin
      first_flow    = lane0_flow_q;
      first_bytes   = lane0_bytes_q;
      first_replace = lane0_type_q;
      first_type    = lane0_type_q;
      write_count   = {1'b0, lane1_valid_q} + 2'd1;
    end else begin
      first_flow    = lane1_flow_q;
      first_bytes   = lane1_bytes_q;
      first_replace = lane1_type_q;
      first_type    = lane1_type_q;
      write_count   = {1'b0, lane1_valid_q};
    end
  end

  // GRANT BESIDE ITS RECORD
  // A grant for a record in the input registers folds into it, so they issue as one operation.
  // A record less one grant stays within the range of the demand and needs no clamp.
  logic        grant_first;
  logic        grant_second;
  logic [22:0] record_folded;
  logic [22:0] first_bytes_in;
  logic [22:0] second_bytes_in;

  assign grant_first       = grant_valid && (write_count != 2'd0) && (first_flow == grant_flow_q);
  assign grant_second      = grant_valid && (write_count == 2'd2) && (lane1_flow_q == grant_flow_q);
  assign grant_with_record = grant_first || grant_second;
  assign record_folded     = {1'b0, grant_second ? lane1_bytes_q : first_bytes} - {1'b0, grant_bytes_q};
  assign first_bytes_in    = grant_first ? record_folded : {1'b0, first_bytes};
  assign second_bytes_in   = grant_second ? record_folded : {1'b0, lane1_bytes_q};

  // RECORD BUFFER
  // Entry 0 is the oldest. A grant for a waiting flow applies after every record of the flow that
  // waits: it issues with the flow's entry when that is the only one, and otherwise folds into the
  // youngest, which then carries the grant's bytes and count.
  logic [8:0]       entry_flow_q [DEPTH];
  logic [22:0]      entry_bytes_q [DEPTH];
  logic [DEPTH-1:0] entry_replace_q;
  logic [DEPTH-1:0] entry_type_q;
  logic [7:0]       entry_count_q [DEPTH];
  logic [3:0]       fill_q;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] flow_match;
  logic [DEPTH-1:0] youngest_match;
  logic [DEPTH-1:0] match_behind;
  logic             several;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      occupied[i]   = (fill_q > 4'(i));
      flow_match[i] = occupied[i] && (entry_flow_q[i] == grant_flow_q);
    end
  end

  always_comb begin
    several = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      match_behind[i] = 1'b0;
      for (int j = i + 1; j < DEPTH; j++) begin
        match_behind[i] = match_behind[i] || flow_match[j];
      end
      youngest_match[i] = flow_match[i] && !match_behind[i];
      several           = several || (flow_match[i] && match_behind[i]);
    end
  end

  assign match_valid  = |flow_match && !grant_with_record;
  assign match_single = match_valid && !several;

  // The count is the entry's with this grant
  logic [22:0] match_base;
  logic [7:0]  entry_count;

  always_comb begin
    match_base    = 23'd0;
    match_replace = 1'b0;
    match_type    = 1'b0;
    entry_count   = 8'd0;
    for (int i = 0; i < DEPTH; i++) begin
      match_base    = match_base | ({23{youngest_match[i]}} & entry_bytes_q[i]);
      match_replace = match_replace | (youngest_match[i] && entry_replace_q[i]);
      match_type    = match_type | (youngest_match[i] && entry_type_q[i]);
      entry_count   = entry_count | ({8{youngest_match[i]}} & entry_count_q[i]);
    end
  end

  assign match_bytes = less_grant(match_base, grant_bytes_q);
  assign match_count = entry_count + 8'd1;

  assign head_valid   = occupied[0];
  assign head_flow    = entry_flow_q[0];
  assign head_bytes   = entry_bytes_q[0];
  assign head_replace = entry_replace_q[0];
  assign head_type    = entry_type_q[0];
  assign head_count   = entry_count_q[0];

  // ENTRY FOLD
  logic [22:0] update_bytes [DEPTH];
  logic [7:0]  update_count [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      update_bytes[i] = (grant_fold && youngest_match[i]) ? match_bytes : entry_bytes_q[i];
      update_count[i] = (grant_fold && youngest_match[i]) ? match_count : entry_count_q[i];
    end
  end

  // BUFFER WRITE
  // Entries behind the one that leaves move up by one, and new records join after the last.
  // The take decision arrives late, so both outcomes are prepared and it selects last.
  logic [DEPTH-1:0] match_ahead;
  logic [DEPTH-1:0] close_up;
  logic [DEPTH-1:0] write_first;
  logic [DEPTH-1:0] write_second;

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
        entry_flow_q[i]    <= first_flow;
        entry_bytes_q[i]   <= first_bytes_in;
        entry_replace_q[i] <= first_replace;
        entry_type_q[i]    <= first_type;
        entry_count_q[i]   <= {7'd0, grant_first};
      end else if (write_second[i]) begin
        entry_flow_q[i]    <= lane1_flow_q;
        entry_bytes_q[i]   <= second_bytes_in;
        entry_replace_q[i] <= lane1_type_q;
        entry_type_q[i]    <= lane1_type_q;
        entry_count_q[i]   <= {7'd0, grant_second};
      end else if (close_up[i] && (i < DEPTH - 1)) begin
        entry_flow_q[i]    <= entry_flow_q[i + 1];
        entry_bytes_q[i]   <= update_bytes[i + 1];
        entry_replace_q[i] <= entry_replace_q[i + 1];
        entry_type_q[i]    <= entry_type_q[i + 1];
        entry_count_q[i]   <= update_count[i + 1];
      end else begin
        entry_bytes_q[i]   <= update_bytes[i];
        entry_count_q[i]   <= update_count[i];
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

  // Only the single entry of a flow leaves out of turn
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !(take_match && several));

endmodule
