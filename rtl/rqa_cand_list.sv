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

  // One slot more than the depth, because the entry that left in the last cycle still takes a slot
  localparam int SLOTS = DEPTH + 1;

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
  logic [SLOTS-1:0] valid_q;
  logic [WIDTH-1:0] entry_q [SLOTS];
  logic [SLOTS-1:0] insert_hit_q;                 // entry holds the insert's flow
  logic [SLOTS-1:0] grant_hit_q;                  // entry holds the grant's flow
  logic [SLOTS-1:0] at_least_q;                   // entry priority not below the insert's
  logic [1:0]       popped_q;                     // entry 0 or 1 left through the chain in the last cycle
  logic [SLOTS-1:0] live;

  // A pop takes effect one cycle late. The entry that left stays in its slot for that cycle
  // and counts as removed, so the chain compare never reaches the shift of the whole list.
  always_comb begin
    live    = valid_q;
    live[0] = valid_q[0] && !popped_q[0];
    live[1] = valid_q[1] && !popped_q[1];
  end

  // OPERATION RESULTS
  logic [31:0]      insert_word;
  logic [21:0]      insert_bytes;
  logic [WIDTH-1:0] insert_entry;
  logic [22:0]      grant_demand;
  logic [7:0]       grant_count;
  logic [21:0]      grant_bytes;
  logic             grant_empty;

  // The list keeps outstanding bytes, so credit shows as zero. The banks flag an empty
  // result in the modify stage to keep a zero detect off the re-insert decision.
  assign insert_word  = bank_result[list_insert_flow_q[1:0]];
  assign insert_bytes = insert_word[22] ? 22'd0 : insert_word[21:0];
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

  // HEAD SLOT
  // The head is entry 1 while entry 0 is the one that left
  logic [WIDTH-1:0] head_entry;
  logic             head_insert_hit;
  logic             head_grant_hit;
  logic             head_at_least;

  assign head_entry      = popped_q[0] ? entry_q[1] : entry_q[0];
  assign head_valid      = popped_q[0] ? valid_q[1] : valid_q[0];
  assign head_insert_hit = popped_q[0] ? insert_hit_q[1] : insert_hit_q[0];
  assign head_grant_hit  = popped_q[0] ? grant_hit_q[1] : grant_hit_q[0];
  assign head_at_least   = popped_q[0] ? at_least_q[1] : at_least_q[0];

  // DECISIONS
  logic request_op;
  logic sweep_op;
  logic grant_op;
  logic insert_listed;
  logic grant_listed;
  logic insert_keep;
  logic insert_ahead;
  logic head_update;

  assign request_op    = list_insert_valid_q && list_insert_request_q;
  assign sweep_op      = list_insert_valid_q && !list_insert_request_q;
  assign grant_op      = list_grant_valid_q;
  assign insert_listed = |(insert_hit_q & live);
  assign grant_listed  = |(grant_hit_q & live);

  // In a full list a new flow placed behind the last entry falls off the end, and so does a
  // last entry pushed down by a better flow, so fullness needs no decision here. The flow's
  // reported flag stays clear, and the sweep inserts it again whatever its bytes.
  assign insert_keep   = (request_op && !insert_listed)
                      || (sweep_op && !insert_listed && !insert_reported);
  assign insert_ahead  = insert_keep && !head_at_least;
  assign head_update   = request_op && head_insert_hit;

  // UPDATES IN PLACE
  // Index k of the padded vectors below stands for entry k - 1. A grant that leaves no bytes
  // keeps the entry, because the scheduler may still hold a larger figure for the flow.
  logic [WIDTH-1:0] source [SLOTS + 2];
  logic [SLOTS+1:0] source_valid;
  logic [SLOTS+1:0] at_least_padded;

  always_comb begin
    for (int k = 0; k < SLOTS + 2; k++) begin
      source[k]          = '0;
      source_valid[k]    = 1'b0;
      at_least_padded[k] = (k == 0);
    end
    for (int j = 0; j < SLOTS; j++) begin
      source[j + 1]          = entry_q[j];
      source_valid[j + 1]    = valid_q[j];
      at_least_padded[j + 1] = at_least_q[j] && valid_q[j];
      if (request_op && insert_hit_q[j]) begin
        source[j + 1][BYTES_LSB +: 22]  = insert_bytes;
        source[j + 1][LIMIT_LSB +: 22]  = list_insert_limit_q;
        source[j + 1][TYPE_BIT]         = insert_word[23];
        source[j + 1][COUNT_LSB +: 8]   = insert_word[31:24];
      end else if (grant_op && grant_hit_q[j]) begin
        source[j + 1][BYTES_LSB +: 22]  = grant_bytes;
        source[j + 1][COUNT_LSB +: 8]   = grant_count;
      end
    end
  end

  // REMOVALS
  // Only the entry popped in the last cycle leaves
  logic [SLOTS+1:0] survive;
  logic [SLOTS+1:0] popped_ahead;

  always_comb begin
    for (int k = 0; k < SLOTS + 2; k++) begin
      survive[k]      = 1'b0;
      popped_ahead[k] = ((k >= 2) && popped_q[0]) || ((k >= 3) && popped_q[1]);
    end
    for (int k = 1; k < SLOTS + 1; k++) begin
      survive[k] = 1'b1;
    end
    survive[1] = !popped_q[0];
    survive[2] = !popped_q[1];
  end

  // MOVES
  // Each entry moves up by the pop ahead of it and down by an insert ahead of it
  logic [SLOTS+1:0] moves_down;
  logic [SLOTS+1:0] boundary;

  always_comb begin
    for (int k = 0; k < SLOTS + 2; k++) begin
      moves_down[k] = insert_keep && !at_least_padded[k];
      boundary[k]   = 1'b0;
    end
    for (int k = 1; k < SLOTS + 2; k++) begin
      boundary[k] = at_least_padded[k - 1] && !at_least_padded[k];
    end
  end

  // Entry i takes entry i - 1, i, i + 1 or the insert
  logic [SLOTS-1:0] take_insert;
  logic [SLOTS-1:0] from_previous;
  logic [SLOTS-1:0] from_same;
  logic [SLOTS-1:0] from_next;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      from_previous[i] = survive[i] && !popped_ahead[i] && moves_down[i];
      from_same[i]     = survive[i + 1] && (popped_ahead[i + 1] == moves_down[i + 1]);
      from_next[i]     = survive[i + 2] && popped_ahead[i + 2] && !moves_down[i + 2];
      take_insert[i]   = insert_keep && ((boundary[i + 1] && !popped_ahead[i + 1])
                                      || (boundary[i + 2] && popped_ahead[i + 2]));
    end
  end

  // MATCHES FOR THE NEXT OPERATIONS
  // Flow and priority compares against the operations now in the modify stage move with their entries
  logic [SLOTS+1:0] compare_insert;
  logic [SLOTS+1:0] compare_grant;
  logic [SLOTS+1:0] compare_at_least;
  logic             new_insert_hit;
  logic             new_grant_hit;
  logic             new_at_least;

  always_comb begin
    for (int k = 0; k < SLOTS + 2; k++) begin
      compare_insert[k]   = 1'b0;
      compare_grant[k]    = 1'b0;
      compare_at_least[k] = 1'b0;
    end
    for (int j = 0; j < SLOTS; j++) begin
      compare_insert[j + 1]   = valid_q[j] && (entry_q[j][FLOW_LSB +: 9] == modify_insert_flow);
      compare_grant[j + 1]    = valid_q[j] && (entry_q[j][FLOW_LSB +: 9] == modify_grant_flow);
      compare_at_least[j + 1] = valid_q[j] && (entry_q[j][PRIORITY_LSB +: 4] >= modify_insert_priority);
    end
  end

  assign new_insert_hit = (list_insert_flow_q == modify_insert_flow);
  assign new_grant_hit  = (list_insert_flow_q == modify_grant_flow);
  assign new_at_least   = (list_insert_priority_q >= modify_insert_priority);

  // NEXT STATE
  logic [SLOTS-1:0] valid_next;
  logic [WIDTH-1:0] entry_next [SLOTS];
  logic [SLOTS-1:0] insert_hit_next;
  logic [SLOTS-1:0] grant_hit_next;
  logic [SLOTS-1:0] at_least_next;
  logic [SLOTS-1:0] valid_kept;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      entry_next[i]      = ({WIDTH{take_insert[i]}} & insert_entry)
                         | ({WIDTH{from_previous[i]}} & source[i])
                         | ({WIDTH{from_same[i]}} & source[i + 1])
                         | ({WIDTH{from_next[i]}} & source[i + 2]);
      valid_next[i]      = take_insert[i]
                         | (from_previous[i] & source_valid[i])
                         | (from_same[i] & source_valid[i + 1])
                         | (from_next[i] & source_valid[i + 2]);
      insert_hit_next[i] = (take_insert[i] & new_insert_hit)
                         | (from_previous[i] & compare_insert[i])
                         | (from_same[i] & compare_insert[i + 1])
                         | (from_next[i] & compare_insert[i + 2]);
      grant_hit_next[i]  = (take_insert[i] & new_grant_hit)
                         | (from_previous[i] & compare_grant[i])
                         | (from_same[i] & compare_grant[i + 1])
                         | (from_next[i] & compare_grant[i + 2]);
      at_least_next[i]   = (take_insert[i] & new_at_least)
                         | (from_previous[i] & compare_at_least[i])
                         | (from_same[i] & compare_at_least[i + 1])
                         | (from_next[i] & compare_at_least[i + 2]);
    end
  end

  // The pop decision arrives late, so it reaches only the last slot's valid bit and the two
  // popped flags. The last slot keeps its entry only beside an entry that has just left.
  assign valid_kept = {valid_next[SLOTS-1] && pop, valid_next[SLOTS-2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= '0;
      popped_q <= 2'b00;
    end else begin
      valid_q  <= valid_kept;
      popped_q <= {pop && insert_ahead, pop && !insert_ahead};
    end
  end

  always_ff @(posedge clk) begin
    entry_q      <= entry_next;
    insert_hit_q <= insert_hit_next;
    grant_hit_q  <= grant_hit_next;
    at_least_q   <= at_least_next;
  end

  // HEAD
  // A record that updates the head in the cycle it leaves goes out with it
  logic [21:0] head_bytes;
  logic [21:0] head_limit;
  logic        head_type;
  logic [7:0]  head_count;
  logic        head_clipped;
  logic [21:0] head_request_bytes;

  assign head_bytes         = head_update ? insert_bytes : head_entry[BYTES_LSB +: 22];
  assign head_limit         = head_update ? list_insert_limit_q : head_entry[LIMIT_LSB +: 22];
  assign head_type          = head_update ? insert_word[23] : head_entry[TYPE_BIT];
  assign head_count         = head_update ? insert_word[31:24] : head_entry[COUNT_LSB +: 8];

  // A limit of zero means no limit
  assign head_clipped       = (head_limit != 22'd0) && (head_bytes > head_limit);
  assign head_request_bytes = head_clipped ? head_limit : head_bytes;
  assign head_candidate     = {slice_id,
                               head_entry[FLOW_LSB +: 9],
                               head_request_bytes,
                               head_entry[PRIORITY_LSB +: 4],
                               head_type,
                               head_clipped,
                               head_count,
                               head_entry[9:0]};

  // FLAGS AND RE-INSERT
  logic reinsert_keep;
  logic reinsert_pop;

  // A grant that meets its flow's request leaving the list judges by that request
  assign reinsert_keep = grant_op && !grant_empty && !grant_listed && grant_reported && grant_clipped;
  assign reinsert_pop  = grant_op
                      && !grant_empty
                      && (head_grant_hit ? head_clipped : (!grant_listed && grant_reported && grant_clipped));

  // A record that leaves with the head is already reported, so it does not clear the flag
  assign flag_set_valid           = pop;
  assign flag_set_flow            = head_entry[FLOW_LSB +: 9];
  assign flag_set_clipped         = head_clipped;
  assign flag_clear_request_valid = request_op && !(pop && head_update);
  assign flag_clear_request_flow  = list_insert_flow_q;
  assign reinsert_valid           = pop ? reinsert_pop : reinsert_keep;
  assign reinsert_flow            = list_grant_flow_q;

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

  // A flow appears at most once in the list
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) (insert_hit_q & (insert_hit_q - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) (grant_hit_q & (grant_hit_q - 1'b1)) == '0);

  // Only the head leaves, and the last slot is used only beside a popped entry
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !pop || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) popped_q != 2'b11);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !valid_q[SLOTS-1] || (popped_q != 2'b00));

endmodule
