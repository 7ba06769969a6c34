// Candidate list of one slice, sorted by priority and then by insert time.
module rqa_cand_list #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       slice_id,

  input  logic             modify_insert_valid,
  input  logic             modify_insert_request,
  input  logic [8:0]       modify_insert_flow,
  input  logic [3:0]       modify_insert_priority,
  input  logic [21:0]      modify_insert_limit,
  input  logic             modify_grant_valid,
  input  logic [8:0]       modify_grant_flow,

  input  logic [3:0][31:0] bank_result,
  input  logic [3:0]       bank_empty,

  input  logic             insert_reported,
  input  logic             grant_reported,
  input  logic             grant_clipped,

  input  logic             pop,
  output logic             head_valid,
  output logic [57:0]      head_candidate,

  output logic             flag_set_valid,
  output logic [8:0]       flag_set_flow,
  output logic             flag_set_clipped,
  output logic             flag_clear_request_valid,
  output logic [8:0]       flag_clear_request_flow,
  output logic             reinsert_valid,
  output logic [8:0]       reinsert_flow
);

  // Entry fields
  localparam int WIDTH        = 76;
  localparam int FLOW_LSB     = 67;
  localparam int BYTES_LSB    = 45;
  localparam int LIMIT_LSB    = 23;
  localparam int PRIORITY_LSB = 19;
  localparam int TYPE_BIT     = 18;
  localparam int COUNT_LSB    = 10;

  // AGE STAMP
  logic [13:0] time_q;
  logic [9:0]  stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_q <= 14'd0;
    end else begin
      time_q <= time_q + 14'd1;
    end
  end

  assign stamp = time_q[13:4];

  // LIST STAGE REGISTERS
  logic        list_insert_valid_q;
  logic        list_insert_request_q;
  logic [8:0]  list_insert_flow_q;
  logic [3:0]  list_insert_priority_q;
  logic [21:0] list_insert_limit_q;
  logic        list_grant_valid_q;
  logic [8:0]  list_grant_flow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_insert_valid_q <= 1'b0;
      list_grant_valid_q  <= 1'b0;
    end else begin
      list_insert_valid_q <= modify_insert_valid;
      list_grant_valid_q  <= modify_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    list_insert_request_q  <= modify_insert_request;
    list_insert_flow_q     <= modify_insert_flow;
    list_insert_priority_q <= modify_insert_priority;
    list_insert_limit_q    <= modify_insert_limit;
    list_grant_flow_q      <= modify_grant_flow;
  end

  // ENTRIES
  logic [DEPTH-1:0] valid_q;
  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0] insert_hit_q;                 // entry holds the insert's flow
  logic [DEPTH-1:0] grant_hit_q;                  // entry holds the grant's flow
  logic [DEPTH-1:0] at_least_q;                   // entry priority not below the insert's

  // OPERATION RESULTS
  logic [31:0]      insert_word;
  logic [21:0]      insert_bytes;
  logic             insert_empty;
  logic [WIDTH-1:0] insert_entry;
  logic [22:0]      grant_demand;
  logic [7:0]       grant_count;
  logic [21:0]      grant_bytes;
  logic             grant_empty;

  // The list keeps outstanding bytes, so credit shows as zero. The banks flag an empty
  // result in the modify stage to keep a zero detect off the list decisions.
  assign insert_word  = bank_result[list_insert_flow_q[1:0]];
  assign insert_bytes = insert_word[22] ? 22'd0 : insert_word[21:0];
  assign insert_empty = bank_empty[list_insert_flow_q[1:0]];
  assign insert_entry = {list_insert_flow_q,
                         insert_bytes,
                         list_insert_limit_q,
                         list_insert_priority_q,
                         insert_word[23],
                         insert_word[31:24],
                         stamp};
  assign grant_demand = bank_result[list_grant_flow_q[1:0]][22:0];
  assign grant_count  = bank_result[list_grant_flow_q[1:0]][31:24];
  assign grant_bytes  = grant_demand[22] ? 22'd0 : grant_demand[21:0];
  assign grant_empty  = bank_empty[list_grant_flow_q[1:0]];

  // DECISIONS
  logic request_op;
  logic sweep_op;
  logic grant_op;
  logic insert_listed;
  logic grant_listed;
  logic delete;
  logic delete_head;
  logic insert_keep;
  logic insert_pop;

  assign request_op    = list_insert_valid_q && list_insert_request_q;
  assign sweep_op      = list_insert_valid_q && !list_insert_request_q;
  assign grant_op      = list_grant_valid_q;
  assign insert_listed = |insert_hit_q;
  assign grant_listed  = |grant_hit_q;
  assign delete        = grant_op && grant_empty && grant_listed;
  assign delete_head   = delete && grant_hit_q[0];

  // An update for the head that leaves in this cycle becomes a new insert. In a full list
  // a new flow placed behind the last entry falls off the end, and so does a last entry
  // pushed down by a better flow, so fullness needs no decision here.
  assign insert_keep   = (request_op && !insert_listed)
                      || (sweep_op && !insert_listed && !insert_empty && !insert_reported);
  assign insert_pop    = insert_keep || (request_op && insert_hit_q[0]);

  // UPDATES IN PLACE
  // Index k of the padded vectors below stands for entry k - 1
  logic [WIDTH-1:0] source [DEPTH + 3];
  logic [DEPTH+2:0] source_valid;
  logic [DEPTH+2:0] grant_ahead;
  logic [DEPTH+2:0] at_least_padded;

  always_comb begin
    for (int k = 0; k < DEPTH + 3; k++) begin
      source[k]          = '0;
      source_valid[k]    = 1'b0;
      at_least_padded[k] = (k == 0);
    end
    for (int j = 0; j < DEPTH; j++) begin
      source[j + 1]          = entry_q[j];
      source_valid[j + 1]    = valid_q[j];
      at_least_padded[j + 1] = at_least_q[j];
      if (request_op && insert_hit_q[j]) begin
        source[j + 1][BYTES_LSB +: 22]  = insert_bytes;
        source[j + 1][LIMIT_LSB +: 22]  = list_insert_limit_q;
        source[j + 1][TYPE_BIT]         = insert_word[23];
        source[j + 1][COUNT_LSB +: 8]   = insert_word[31:24];
      end else if (grant_op && !grant_empty && grant_hit_q[j]) begin
        source[j + 1][BYTES_LSB +: 22]  = grant_bytes;
        source[j + 1][COUNT_LSB +: 8]   = grant_count;
      end
    end
  end

  // A grant deletes at most one entry, so entry j has a deletion ahead when one of
  // entries 1 to j - 1 holds the grant's flow
  always_comb begin
    for (int k = 0; k < DEPTH + 3; k++) begin
      grant_ahead[k] = 1'b0;
      for (int m = 1; m < DEPTH; m++) begin
        if (m <= k - 2) begin
          grant_ahead[k] = grant_ahead[k] || grant_hit_q[m];
        end
      end
    end
  end

  // MOVES
  // Each entry moves by the removals ahead of it and the insert ahead of it, computed
  // once without and once with a pop, because the pop decision arrives late.
  logic [1:0][DEPTH-1:0] take_insert_case;
  logic [1:0][DEPTH-1:0] from_previous_case;
  logic [1:0][DEPTH-1:0] from_same_case;
  logic [1:0][DEPTH-1:0] from_next_case;
  logic [1:0][DEPTH-1:0] from_after_next_case;

  for (genvar c = 0; c < 2; c++) begin : g_case
    logic             head_removed;
    logic             insert_now;
    logic [DEPTH+2:0] survive;
    logic [DEPTH+2:0] ahead_zero;
    logic [DEPTH+2:0] ahead_one;
    logic [DEPTH+2:0] ahead_two;
    logic [DEPTH+2:0] moves_down;
    logic [DEPTH+2:0] boundary;

    assign head_removed = (c == 1) ? 1'b1 : delete_head;
    assign insert_now   = (c == 1) ? insert_pop : insert_keep;

    always_comb begin
      for (int k = 0; k < DEPTH + 3; k++) begin
        logic first_removed;
        logic later_removed;
        first_removed = (k >= 2) && head_removed;
        later_removed = delete && grant_ahead[k];
        ahead_zero[k] = !first_removed && !later_removed;
        ahead_one[k]  = first_removed ^ later_removed;
        ahead_two[k]  = first_removed && later_removed;
        moves_down[k] = insert_now && !at_least_padded[k];
        survive[k]    = 1'b0;
        boundary[k]   = 1'b0;
      end
      survive[1] = !head_removed;
      for (int k = 2; k < DEPTH + 1; k++) begin
        survive[k] = !(delete && grant_hit_q[k - 1]);
      end
      for (int k = 1; k < DEPTH + 2; k++) begin
        boundary[k] = at_least_padded[k - 1] && !at_least_padded[k];
      end
    end

    // Entry i takes entry i - 1, i, i + 1, i + 2 or the insert
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        from_previous_case[c][i]   = survive[i] && ahead_zero[i] && moves_down[i];
        from_same_case[c][i]       = survive[i + 1] && ((ahead_zero[i + 1] && !moves_down[i + 1])
                                                     || (ahead_one[i + 1] && moves_down[i + 1]));
        from_next_case[c][i]       = survive[i + 2] && ((ahead_one[i + 2] && !moves_down[i + 2])
                                                     || (ahead_two[i + 2] && moves_down[i + 2]));
        from_after_next_case[c][i] = survive[i + 3] && ahead_two[i + 3] && !moves_down[i + 3];
        take_insert_case[c][i]     = insert_now && ((boundary[i + 1] && ahead_zero[i + 1])
                                                 || (boundary[i + 2] && ahead_one[i + 2])
                                                 || (boundary[i + 3] && ahead_two[i + 3]));
      end
    end
  end

  // LATE POP SELECT
  logic [DEPTH-1:0] take_insert;
  logic [DEPTH-1:0] from_previous;
  logic [DEPTH-1:0] from_same;
  logic [DEPTH-1:0] from_next;
  logic [DEPTH-1:0] from_after_next;

  assign take_insert     = pop ? take_insert_case[1] : take_insert_case[0];
  assign from_previous   = pop ? from_previous_case[1] : from_previous_case[0];
  assign from_same       = pop ? from_same_case[1] : from_same_case[0];
  assign from_next       = pop ? from_next_case[1] : from_next_case[0];
  assign from_after_next = pop ? from_after_next_case[1] : from_after_next_case[0];

  // MATCHES FOR THE NEXT OPERATIONS
  // Flow and priority compares against the operations now in the modify stage move with their entries
  logic [DEPTH+2:0] compare_insert;
  logic [DEPTH+2:0] compare_grant;
  logic [DEPTH+2:0] compare_at_least;
  logic             new_insert_hit;
  logic             new_grant_hit;
  logic             new_at_least;

  always_comb begin
    for (int k = 0; k < DEPTH + 3; k++) begin
      compare_insert[k]   = 1'b0;
      compare_grant[k]    = 1'b0;
      compare_at_least[k] = 1'b0;
    end
    for (int j = 0; j < DEPTH; j++) begin
      compare_insert[j + 1]   = valid_q[j] && (entry_q[j][FLOW_LSB +: 9] == modify_insert_flow);
      compare_grant[j + 1]    = valid_q[j] && (entry_q[j][FLOW_LSB +: 9] == modify_grant_flow);
      compare_at_least[j + 1] = valid_q[j] && (entry_q[j][PRIORITY_LSB +: 4] >= modify_insert_priority);
    end
  end

  assign new_insert_hit = (list_insert_flow_q == modify_insert_flow);
  assign new_grant_hit  = (list_insert_flow_q == modify_grant_flow);
  assign new_at_least   = (list_insert_priority_q >= modify_insert_priority);

  // NEXT STATE
  logic [DEPTH-1:0] valid_next;
  logic [WIDTH-1:0] entry_next [DEPTH];
  logic [DEPTH-1:0] insert_hit_next;
  logic [DEPTH-1:0] grant_hit_next;
  logic [DEPTH-1:0] at_least_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i]      = ({WIDTH{take_insert[i]}} & insert_entry)
                         | ({WIDTH{from_previous[i]}} & source[i])
                         | ({WIDTH{from_same[i]}} & source[i + 1])
                         | ({WIDTH{from_next[i]}} & source[i + 2])
                         | ({WIDTH{from_after_next[i]}} & source[i + 3]);
      valid_next[i]      = take_insert[i]
                         | (from_previous[i] & source_valid[i])
                         | (from_same[i] & source_valid[i + 1])
                         | (from_next[i] & source_valid[i + 2])
                         | (from_after_next[i] & source_valid[i + 3]);
      insert_hit_next[i] = (take_insert[i] & new_insert_hit)
                         | (from_previous[i] & compare_insert[i])
                         | (from_same[i] & compare_insert[i + 1])
                         | (from_next[i] & compare_insert[i + 2])
                         | (from_after_next[i] & compare_insert[i + 3]);
      grant_hit_next[i]  = (take_insert[i] & new_grant_hit)
                         | (from_previous[i] & compare_grant[i])
                         | (from_same[i] & compare_grant[i + 1])
                         | (from_next[i] & compare_grant[i + 2])
                         | (from_after_next[i] & compare_grant[i + 3]);
      at_least_next[i]   = (take_insert[i] & new_at_least)
                         | (from_previous[i] & compare_at_least[i])
                         | (from_same[i] & compare_at_least[i + 1])
                         | (from_next[i] & compare_at_least[i + 2])
                         | (from_after_next[i] & compare_at_least[i + 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_q      <= entry_next;
    insert_hit_q <= insert_hit_next;
    grant_hit_q  <= grant_hit_next;
    at_least_q   <= at_least_next;
  end

  // HEAD
  logic [21:0] head_bytes;
  logic [21:0] head_limit;
  logic        head_clipped;
  logic [21:0] head_request_bytes;

  // A limit of zero means no limit
  assign head_bytes         = entry_q[0][BYTES_LSB +: 22];
  assign head_limit         = entry_q[0][LIMIT_LSB +: 22];
  assign head_clipped       = (head_limit != 22'd0) && (head_bytes > head_limit);
  assign head_request_bytes = head_clipped ? head_limit : head_bytes;
  assign head_valid         = valid_q[0];
  assign head_candidate     = {slice_id,
                               entry_q[0][FLOW_LSB +: 9],
                               head_request_bytes,
                               entry_q[0][PRIORITY_LSB +: 4],
                               entry_q[0][TYPE_BIT],
                               head_clipped,
                               entry_q[0][COUNT_LSB +: 8],
                               entry_q[0][9:0]};

  // FLAGS AND RE-INSERT
  logic reinsert_keep;
  logic reinsert_pop;

  // A grant that meets its flow's request leaving the list judges by that request
  assign reinsert_keep = grant_op && !grant_empty && !grant_listed && grant_reported && grant_clipped;
  assign reinsert_pop  = grant_op
                      && !grant_empty
                      && (grant_hit_q[0] ? head_clipped : (!grant_listed && grant_reported && grant_clipped));

  assign flag_set_valid           = pop;
  assign flag_set_flow            = entry_q[0][FLOW_LSB +: 9];
  assign flag_set_clipped         = head_clipped;
  assign flag_clear_request_valid = request_op;
  assign flag_clear_request_flow  = list_insert_flow_q;
  assign reinsert_valid           = pop ? reinsert_pop : reinsert_keep;
  assign reinsert_flow            = list_grant_flow_q;

  // A flow appears at most once in the list
  assert property (@(posedge clk) disable iff (!rst_n) (insert_hit_q & (insert_hit_q - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (grant_hit_q & (grant_hit_q - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !pop || valid_q[0]);

endmodule
