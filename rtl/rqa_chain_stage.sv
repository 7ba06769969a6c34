// Compare-and-select stage of the column chain with its two-entry link buffer.
module rqa_chain_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [57:0] head_candidate,
  output logic        pop,

  input  logic        cand_in_valid,
  input  logic [57:0] cand_in_data,
  output logic        cand_in_ready,
  input  logic        cand_in_hint_valid,
  input  logic [3:0]  cand_in_hint_prio,

  output logic        cand_out_valid,
  output logic [57:0] cand_out_data,
  input  logic        cand_out_ready,
  output logic        cand_out_hint_valid,
  output logic [3:0]  cand_out_hint_prio
);

  localparam int PRIORITY_LSB = 20;
  localparam int FLOW_LSB     = 46;

  // A stamp is older when it lies 1 to 511 steps behind the other
  function automatic logic older(input logic [9:0] stamp_a,
                                 input logic [9:0] stamp_b);
    logic [9:0] distance;
    distance = stamp_b - stamp_a;
    return (distance != 10'd0) && !distance[9];
  endfunction

  function automatic logic better(input logic [3:0] priority_a,
                                  input logic [9:0] stamp_a,
                                  input logic [3:0] priority_b,
                                  input logic [9:0] stamp_b);
    return (priority_a > priority_b) || ((priority_a == priority_b) && older(stamp_a, stamp_b));
  endfunction

  // STATE
  logic        slot_valid_q [2];                  // slot 0 holds the older candidate
  logic [57:0] slot_q [2];
  logic        ready_q;
  logic        out_valid_q;
  logic [57:0] out_q;
  logic        hint_valid_q;
  logic [3:0]  hint_priority_q;

  // CANDIDATES
  logic        arrive;
  logic        buffer_full;
  logic [3:0]  hint_priority;
  logic [3:0]  older_priority;
  logic [3:0]  newer_priority;
  logic [3:0]  arrive_priority;
  logic [3:0]  head_priority;
  logic [9:0]  older_stamp;
  logic [9:0]  newer_stamp;
  logic [9:0]  arrive_stamp;
  logic [9:0]  head_stamp;
  logic [11:0] older_flow;
  logic [11:0] newer_flow;

  assign arrive          = cand_in_valid && ready_q;
  assign buffer_full     = slot_valid_q[0] && slot_valid_q[1];
  assign hint_priority   = cand_in_hint_valid ? cand_in_hint_prio : 4'd0;
  assign older_priority  = slot_q[0][PRIORITY_LSB +: 4];
  assign newer_priority  = slot_q[1][PRIORITY_LSB +: 4];
  assign arrive_priority = cand_in_data[PRIORITY_LSB +: 4];
  assign head_priority   = head_candidate[PRIORITY_LSB +: 4];
  assign older_stamp     = slot_q[0][9:0];
  assign newer_stamp     = slot_q[1][9:0];
  assign arrive_stamp    = cand_in_data[9:0];
  assign head_stamp      = head_candidate[9:0];
  assign older_flow      = slot_q[0][FLOW_LSB +: 12];
  assign newer_flow      = slot_q[1][FLOW_LSB +: 12];

  // SAME FLOW
  // A candidate that arrives while an older request of its flow waits in the buffer takes that
  // entry's place and does not compete in this cycle. It supersedes the older request, which must
  // therefore never leave after it.
  logic [1:0] same_flow;
  logic       replace;
  logic       compete;

  for (genvar k = 0; k < 2; k++) begin : g_same_flow
    assign same_flow[k] = slot_valid_q[k] && (slot_q[k][FLOW_LSB +: 12] == cand_in_data[FLOW_LSB +: 12]);
  end

  assign replace = arrive && (same_flow != 2'b00);
  assign compete = arrive && !replace;

  // SELECT
  // Nothing arrives while the buffer is full, so only the buffered candidates and the head
  // meet the raised priority max(own, hint). It is compared term by term so that the hint
  // from the neighbouring slice passes few gates.
  logic older_raised_equal;
  logic newer_raised_equal;
  logic newer_beats_older;
  logic arrive_beats_older;
  logic arrive_beats_newer;
  logic head_beats_older;
  logic head_beats_newer;
  logic head_beats_arrive;
  logic newer_wins;
  logic arrive_wins;
  logic head_wins;
  logic select_older;
  logic select_newer;

  assign older_raised_equal = ((head_priority == older_priority) && (older_priority >= hint_priority))
                           || ((head_priority == hint_priority) && (hint_priority >= older_priority));
  assign newer_raised_equal = ((head_priority == newer_priority) && (newer_priority >= hint_priority))
                           || ((head_priority == hint_priority) && (hint_priority >= newer_priority));

  always_comb begin
    if (buffer_full) begin
      newer_beats_older = ((newer_priority > older_priority) && (newer_priority > hint_priority))
                       || (((newer_priority == older_priority)
                            || ((hint_priority >= newer_priority) && (hint_priority >= older_priority)))
                           && older(newer_stamp, older_stamp));
      head_beats_older  = ((head_priority > older_priority) && (head_priority > hint_priority))
                       || (older_raised_equal && older(head_stamp, older_stamp));
      head_beats_newer  = ((head_priority > newer_priority) && (head_priority > hint_priority))
                       || (newer_raised_equal && older(head_stamp, newer_stamp));
    end else begin
      newer_beats_older = better(newer_priority, newer_stamp, older_priority, older_stamp);
      head_beats_older  = better(head_priority, head_stamp, older_priority, older_stamp);
      head_beats_newer  = better(head_priority, head_stamp, newer_priority, newer_stamp);
    end
  end

  assign arrive_beats_older = better(arrive_priority, arrive_stamp, older_priority, older_stamp);
  assign arrive_beats_newer = better(arrive_priority, arrive_stamp, newer_priority, newer_stamp);
  assign head_beats_arrive  = better(head_priority, head_stamp, arrive_priority, arrive_stamp);

  // Equal keys go to the older slot, the newer slot, the arriving candidate and the head in that order
  assign head_wins   = head_valid
                    && (!slot_valid_q[0] || head_beats_older)
                    && (!slot_valid_q[1] || head_beats_newer)
                    && (!compete || head_beats_arrive);
  assign arrive_wins = compete
                    && (!slot_valid_q[0] || arrive_beats_older)
                    && (!slot_valid_q[1] || arrive_beats_newer)
                    && (!head_valid || !head_beats_arrive);
  assign newer_wins  = slot_valid_q[1]
                    && (!slot_valid_q[0] || newer_beats_older)
                    && (!compete || !arrive_beats_newer)
                    && (!head_valid || !head_beats_newer);

  // Stamps spread over more than half the range can order in a circle, and then the older slot goes
  assign select_newer = newer_wins || (slot_valid_q[1] && !slot_valid_q[0] && !arrive_wins && !head_wins);
  assign select_older = slot_valid_q[0] && !newer_wins && !arrive_wins && !head_wins;

  // OUTPUT REGISTER
  logic        load;
  logic [57:0] winner;

  assign load   = !out_valid_q || cand_out_ready;
  assign pop    = load && head_wins;
  assign winner = ({58{select_older}} & slot_q[0])
                | ({58{select_newer}} & slot_q[1])
                | ({58{arrive_wins}} & cand_in_data)
                | ({58{head_wins}} & head_candidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= slot_valid_q[0] || slot_valid_q[1] || arrive || head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_q <= winner;
    end
  end

  assign cand_out_valid = out_valid_q;
  assign cand_out_data  = out_q;

  // LINK BUFFER
  logic        take_older;
  logic        take_newer;
  logic        replaced_taken;
  logic        enter;
  logic [57:0] slot_data [2];
  logic        kept_valid [2];
  logic [57:0] kept [2];
  logic        slot_valid_next [2];

  // A replaced entry that leaves in this cycle leaves with its old data, and the newer request then
  // enters behind it
  assign take_older     = load && select_older;
  assign take_newer     = load && select_newer;
  assign replaced_taken = (same_flow[0] && take_older) || (same_flow[1] && take_newer);
  assign enter          = arrive && !(load && arrive_wins) && !(replace && !replaced_taken);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_data[s] = (replace && same_flow[s]) ? cand_in_data : slot_q[s];
    end
    kept_valid[0] = take_older ? slot_valid_q[1] : slot_valid_q[0];
    kept[0]       = take_older ? slot_data[1] : slot_data[0];
    kept_valid[1] = slot_valid_q[1] && !take_older && !take_newer;
    kept[1]       = slot_data[1];
    slot_valid_next[0] = kept_valid[0] || enter;
    slot_valid_next[1] = kept_valid[1] || (enter && kept_valid[0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q[0] <= 1'b0;
      slot_valid_q[1] <= 1'b0;
      ready_q         <= 1'b0;
    end else begin
      slot_valid_q[0] <= slot_valid_next[0];
      slot_valid_q[1] <= slot_valid_next[1];
      ready_q         <= !(slot_valid_next[0] && slot_valid_next[1]);
    end
  end

  always_ff @(posedge clk) begin
    slot_q[0] <= kept_valid[0] ? kept[0] : cand_in_data;
    slot_q[1] <= kept_valid[1] ? kept[1] : cand_in_data;
  end

  assign cand_in_ready = ready_q;

  // HINT
  logic       local_valid;
  logic [3:0] local_priority;
  logic       hint_valid_next;
  logic [3:0] hint_priority_next;

  // The hint covers cand_out too, because a candidate held there is still waiting
  always_comb begin
    local_priority = 4'd0;
    if (out_valid_q) begin
      local_priority = out_q[PRIORITY_LSB +: 4];
    end
    for (int s = 0; s < 2; s++) begin
      if (slot_valid_q[s] && (slot_q[s][PRIORITY_LSB +: 4] > local_priority)) begin
        local_priority = slot_q[s][PRIORITY_LSB +: 4];
      end
    end
    if (head_valid && (head_candidate[PRIORITY_LSB +: 4] > local_priority)) begin
      local_priority = head_candidate[PRIORITY_LSB +: 4];
    end
  end

  assign local_valid        = out_valid_q || slot_valid_q[0] || slot_valid_q[1] || head_valid;
  assign hint_valid_next    = local_valid || cand_in_hint_valid;
  assign hint_priority_next = (hint_priority > local_priority) ? hint_priority : local_priority;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_valid_q    <= 1'b0;
      hint_priority_q <= 4'd0;
    end else begin
      hint_valid_q    <= hint_valid_next;
      hint_priority_q <= hint_priority_next;
    end
  end

  assign cand_out_hint_valid = hint_valid_q;
  assign cand_out_hint_prio  = hint_priority_q;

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

  // The sender loads only when a slot is free
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !(arrive && buffer_full));

  // The buffer never holds two requests of one flow. The compare drives nothing else, and
  // synthesis removes it.
  logic buffered_flows_equal;

  assign buffered_flows_equal = older_flow == newer_flow;

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !(buffer_full && buffered_flows_equal));

endmodule
