// Slice input registers, record merge and grant fold, and the record buffer.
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
  localparam logic [22:0] NET_MAX   = 23'h3F_FFFF;
  localparam logic [22:0] NET_MIN   = 23'h40_0001;
  localparam int          DEPTH     = 8;

  // Sum of a signed entry, a record and a grant, clamped once to the demand range
  function automatic logic [22:0] clamp_sum(input logic [22:0] base, input logic [21:0] add, input logic [21:0] sub);
    logic [23:0] sum;
    sum = {base[22], base} + {2'b00, add} - {2'b00, sub};
    if (!sum[23] && sum[22]) begin
      return NET_MAX;
    end else if (sum[23] && (!sum[22] || (sum[21:0] == 22'd0))) begin
      return NET_MIN;
    end else begin
      return sum[22:0];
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
  // A pair of one flow becomes the first record. A queue depth in either lane makes it a
  // replace, and its type is that of lane 1.
  logic        same_flow;
  logic [22:0] pair_sum;
  logic [21:0] pair_bytes;
  logic [1:0]  record_valid;
  logic [8:0]  record_flow [2];
  logic [21:0] record_bytes [2];
  logic [1:0]  record_replace;
  logic [1:0]  record_type;

  assign same_flow  = lane0_valid_q && lane1_valid_q && (lane0_flow_q == lane1_flow_q);
  assign pair_sum   = {1'b0, lane0_bytes_q} + {1'b0, lane1_bytes_q};
  assign pair_bytes = lane1_type_q ? lane1_bytes_q : (pair_sum[22] ? BYTES_MAX : pair_sum[21:0]);

  always_comb begin
    record_valid[0]   = lane0_valid_q || lane1_valid_q;
    record_flow[0]    = lane0_valid_q ? lane0_flow_q : lane1_flow_q;
    record_bytes[0]   = lane0_valid_q ? lane0_bytes_q : lane1_bytes_q;
    record_replace[0] = lane0_valid_q ? lane0_type_q : lane1_type_q;
    record_type[0]    = lane0_valid_q ? lane0_type_q : lane1_type_q;
    if (same_flow) begin
      record_bytes[0]   = pair_bytes;
      record_replace[0] = lane0_type_q || lane1_type_q;
      record_type[0]    = lane1_type_q;
    end
    record_valid[1]   = lane0_valid_q && lane1_valid_q && !same_flow;
    record_flow[1]    = lane1_flow_q;
    record_bytes[1]   = lane1_bytes_q;
    record_replace[1] = lane1_type_q;
    record_type[1]    = lane1_type_q;
  end

  // RECORD BUFFER
  // Entry 0 is the oldest. A flow has at most one entry, so a grant or a record meets at most
  // one, and the buffer closes up behind whichever entry leaves.
  logic [8:0]       entry_flow_q [DEPTH];
  logic [22:0]      entry_bytes_q [DEPTH];
  logic [DEPTH-1:0] entry_replace_q;
  logic [DEPTH-1:0] entry_type_q;
  logic [7:0]       entry_count_q [DEPTH];
  logic [3:0]       fill_q;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] grant_hit;
  logic [DEPTH-1:0] record_hit [2];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      occupied[i]  = (fill_q > 4'(i));
      grant_hit[i] = occupied[i] && (entry_flow_q[i] == grant_flow_q);
      for (int r = 0; r < 2; r++) begin
        record_hit[r][i] = record_valid[r] && occupied[i] && (entry_flow_q[i] == record_flow[r]);
      end
    end
  end

  assign head_valid   = occupied[0];
  assign head_flow    = entry_flow_q[0];
  assign head_bytes   = entry_bytes_q[0];
  assign head_replace = entry_replace_q[0];
  assign head_type    = entry_type_q[0];
  assign head_count   = entry_count_q[0];

  // GRANT MATCH
  // A grant for a record in the input registers folds into it. Otherwise a grant that meets a
  // waiting entry issues with it, or folds into it when APB holds its macro, and both use the
  // entry less the grant.
  logic [1:0]  grant_record;
  logic [22:0] match_base;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      grant_record[r] = grant_valid && record_valid[r] && (record_flow[r] == grant_flow_q);
    end
  end

  assign grant_with_record = |grant_record;
  assign match_valid       = |grant_hit && !grant_with_record;

  always_comb begin
    match_base    = 23'd0;
    match_replace = 1'b0;
    match_type    = 1'b0;
    match_count   = 8'd0;
    for (int i = 0; i < DEPTH; i++) begin
      match_base    = match_base | ({23{grant_hit[i]}} & entry_bytes_q[i]);
      match_replace = match_replace | (grant_hit[i] && entry_replace_q[i]);
      match_type    = match_type | (grant_hit[i] && entry_type_q[i]);
      match_count   = match_count | ({8{grant_hit[i]}} & entry_count_q[i]);
    end
  end

  assign match_bytes = clamp_sum(match_base, 22'd0, grant_bytes_q);

  // RECORD MERGE
  // A record merges into its flow's entry: a queue depth replaces the bytes, a piggyback adds
  // to them, and the type becomes the record's. With no entry the base is zero.
  logic [22:0] merged_bytes [2];
  logic [1:0]  merged_replace;
  logic [7:0]  merged_count [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [22:0] base_bytes;
      logic        base_replace;
      logic [7:0]  base_count;
      base_bytes   = 23'd0;
      base_replace = 1'b0;
      base_count   = 8'd0;
      for (int i = 0; i < DEPTH; i++) begin
        base_bytes   = base_bytes | ({23{record_hit[r][i]}} & entry_bytes_q[i]);
        base_replace = base_replace | (record_hit[r][i] && entry_replace_q[i]);
        base_count   = base_count | ({8{record_hit[r][i]}} & entry_count_q[i]);
      end
      merged_bytes[r]   = clamp_sum(record_replace[r] ? 23'd0 : base_bytes, record_bytes[r],
                                    grant_record[r] ? grant_bytes_q : 22'd0);
      merged_replace[r] = base_replace || record_replace[r];
      merged_count[r]   = base_count + {7'd0, grant_record[r]};
    end
  end

  // NEW ENTRIES
  // A record whose entry is the head that leaves in this cycle becomes a new entry on its own.
  // It never carries a grant then, because the head waits for any grant of its bank.
  logic       head_go;
  logic [1:0] new_stay;
  logic [1:0] new_go;
  logic [1:0] new_record;
  logic [1:0] new_count;

  assign head_go = take && !take_match;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      new_stay[r] = record_valid[r] && !(|record_hit[r]);
      new_go[r]   = record_valid[r] && (!(|record_hit[r]) || record_hit[r][0]);
    end
  end

  assign new_record = head_go ? new_go : new_stay;
  assign new_count  = {1'b0, new_record[0]} + {1'b0, new_record[1]};

  logic [22:0] new_bytes [2];
  logic [1:0]  new_replace;
  logic [7:0]  new_entry_count [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (record_hit[r][0]) begin
        new_bytes[r]       = {1'b0, record_bytes[r]};
        new_replace[r]     = record_replace[r];
        new_entry_count[r] = 8'd0;
      end else begin
        new_bytes[r]       = merged_bytes[r];
        new_replace[r]     = merged_replace[r];
        new_entry_count[r] = merged_count[r];
      end
    end
  end

  // ENTRY UPDATE IN PLACE
  logic [22:0]      update_bytes [DEPTH];
  logic [DEPTH-1:0] update_replace;
  logic [DEPTH-1:0] update_type;
  logic [7:0]       update_count [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (record_hit[0][i]) begin
        update_bytes[i]   = merged_bytes[0];
        update_replace[i] = merged_replace[0];
        update_type[i]    = record_type[0];
        update_count[i]   = merged_count[0];
      end else if (record_hit[1][i]) begin
        update_bytes[i]   = merged_bytes[1];
        update_replace[i] = merged_replace[1];
        update_type[i]    = record_type[1];
        update_count[i]   = merged_count[1];
      end else if (grant_fold && grant_hit[i]) begin
        update_bytes[i]   = match_bytes;
        update_replace[i] = entry_replace_q[i];
        update_type[i]    = entry_type_q[i];
        update_count[i]   = entry_count_q[i] + 8'd1;
      end else begin
        update_bytes[i]   = entry_bytes_q[i];
        update_replace[i] = entry_replace_q[i];
        update_type[i]    = entry_type_q[i];
        update_count[i]   = entry_count_q[i];
      end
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
        match_ahead[i] = match_ahead[i] || grant_hit[j];
      end
      close_up[i]     = take_match ? match_ahead[i] : take;
      write_first[i]  = new_record[0] && (take ? (fill_q == 4'(i + 1)) : (fill_q == 4'(i)));
      write_second[i] = new_record[1] && (new_record[0] ? (take ? (fill_q == 4'(i)) : (fill_q + 4'd1 == 4'(i)))
                                                        : (take ? (fill_q == 4'(i + 1)) : (fill_q == 4'(i))));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_first[i]) begin
        entry_flow_q[i]    <= record_flow[0];
        entry_bytes_q[i]   <= new_bytes[0];
        entry_replace_q[i] <= new_replace[0];
        entry_type_q[i]    <= record_type[0];
        entry_count_q[i]   <= new_entry_count[0];
      end else if (write_second[i]) begin
        entry_flow_q[i]    <= record_flow[1];
        entry_bytes_q[i]   <= new_bytes[1];
        entry_replace_q[i] <= new_replace[1];
        entry_type_q[i]    <= record_type[1];
        entry_count_q[i]   <= new_entry_count[1];
      end else if (close_up[i] && (i < DEPTH - 1)) begin
        entry_flow_q[i]    <= entry_flow_q[i + 1];
        entry_bytes_q[i]   <= update_bytes[i + 1];
        entry_replace_q[i] <= update_replace[i + 1];
        entry_type_q[i]    <= update_type[i + 1];
        entry_count_q[i]   <= update_count[i + 1];
      end else begin
        entry_bytes_q[i]   <= update_bytes[i];
        entry_replace_q[i] <= update_replace[i];
        entry_type_q[i]    <= update_type[i];
        entry_count_q[i]   <= update_count[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 4'd0;
    end else begin
      fill_q <= fill_q - {3'd0, take} + {2'd0, new_count};
    end
  end

  // CREDIT RETURN
  // A place is freed by the entry that leaves and by every record that needs no new entry
  logic [1:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 2'd0;
    end else begin
      credit_q <= {1'b0, take} + {1'b0, lane0_valid_q} + {1'b0, lane1_valid_q} - new_count;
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

  logic flow_twice;

  always_comb begin
    flow_twice = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < i; j++) begin
        flow_twice = flow_twice || (occupied[i] && (entry_flow_q[i] == entry_flow_q[j]));
      end
    end
  end

  // The hub sends a record only against a credit
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) ({1'b0, fill_q} + {3'b0, new_count} <= 5'd8 + {4'b0, take}));

  // At most one entry per flow
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !flow_twice);

  // A record that leaves the head's flow as a new entry carries no grant
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !(head_go && ((record_hit[0][0] && grant_record[0]) || (record_hit[1][0] && grant_record[1]))));

endmodule
