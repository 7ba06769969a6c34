// Sweep pointer over the local flows and the grant re-insert queue.
module rqa_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_done,

  input  logic       reinsert_valid,
  input  logic [8:0] reinsert_flow,

  input  logic       sweep_take,
  input  logic       pointer_turn,
  output logic       sweep_valid,
  output logic [8:0] sweep_flow
);

  localparam int QUEUE_DEPTH = 4;

  logic       reinsert_valid_q;
  logic [8:0] reinsert_flow_q;
  logic [8:0] pointer_q;
  logic [8:0] queue_q [QUEUE_DEPTH];
  logic [2:0] queue_fill_q;
  logic       queue_pop;
  logic       queue_push;
  logic [2:0] queue_kept;
  logic       queue_first;

  // Queued re-inserts go ahead of the pointer, except in the pointer's own reserved cycle
  assign queue_first = (queue_fill_q != 3'd0) && !pointer_turn;
  assign sweep_valid = init_done;
  assign sweep_flow  = queue_first ? queue_q[0] : pointer_q;

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= 9'd0;
    end else if (sweep_take && !queue_first) begin
      pointer_q <= pointer_q + 9'd1;
    end
  end

  // RE-INSERT QUEUE
  // The re-insert is registered first because it depends on the late pop decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinsert_valid_q <= 1'b0;
    end else begin
      reinsert_valid_q <= reinsert_valid;
    end
  end

  always_ff @(posedge clk) begin
    reinsert_flow_q <= reinsert_flow;
  end

  // A re-insert that finds four waiting is left to the pointer
  assign queue_pop  = sweep_take && queue_first;
  assign queue_kept = queue_fill_q - {2'd0, queue_pop};
  assign queue_push = reinsert_valid_q && (queue_kept != 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_fill_q <= 3'd0;
    end else begin
      queue_fill_q <= queue_kept + {2'd0, queue_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && (queue_kept == 3'(i))) begin
        queue_q[i] <= reinsert_flow_q;
      end else if (queue_pop && (i < QUEUE_DEPTH - 1)) begin
        queue_q[i] <= queue_q[i + 1];
      end
    end
  end

endmodule
