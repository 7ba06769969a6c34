// Column merge that picks the better column head into the request output register.
module rqa_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  // columns, index 0 west and 1 east
  input  logic [1:0]       column_valid,
  input  logic [1:0][57:0] column_data,
  output logic [1:0]       column_ready,
  input  logic [1:0]       column_hint_valid,
  input  logic [1:0][3:0]  column_hint_priority,

  output logic             req_valid,
  input  logic             req_ready,
  output logic [47:0]      req_data,
  output logic             request_event
);

  // COLUMN HEADS
  // Each column is a FIFO whose head competes with the best priority waiting in the column,
  // counting the slices' hint and the entries buffered or arriving here
  logic [1:0][1:0]       slot_valid_q;
  logic [1:0][1:0][57:0] slot_data_q;
  logic [1:0]            older_slot_q;
  logic [1:0]            column_ready_q;
  logic [1:0]            arriving;
  logic [1:0]            older_index;
  logic [1:0]            head_valid;
  logic [1:0]            head_buffered;
  logic [1:0][57:0]      head;
  logic [1:0][3:0]       rank;

  for (genvar c = 0; c < 2; c++) begin : g_column
    logic [3:0] hint;
    logic [3:0] slot_rank_first;
    logic [3:0] slot_rank_second;
    logic [3:0] arriving_rank;
    logic [3:0] buffered_rank;
    logic [3:0] waiting_rank;

    assign arriving[c] = column_valid[c] && column_ready_q[c];
    assign hint        = column_hint_valid[c] ? column_hint_priority[c] : 4'd0;

    // A lone entry may sit in either slot, so the older one is found by its valid bits
    assign older_index[c]   = slot_valid_q[c][1] && (!slot_valid_q[c][0] || older_slot_q[c]);
    assign head_buffered[c] = slot_valid_q[c][0] || slot_valid_q[c][1];
    assign head_valid[c]    = head_buffered[c] || arriving[c];
    assign head[c]          = !head_buffered[c] ? column_data[c] : (older_index[c] ? slot_data_q[c][1] : slot_data_q[c][0]);

    assign slot_rank_first  = slot_valid_q[c][0] ? slot_data_q[c][0][23:20] : 4'd0;
    assign slot_rank_second = slot_valid_q[c][1] ? slot_data_q[c][1][23:20] : 4'd0;
    assign arriving_rank    = arriving[c] ? column_data[c][23:20] : 4'd0;
    assign buffered_rank    = (slot_rank_first > slot_rank_second) ? slot_rank_first : slot_rank_second;
    assign waiting_rank     = (arriving_rank > hint) ? arriving_rank : hint;
    assign rank[c]          = (buffered_rank > waiting_rank) ? buffered_rank : waiting_rank;
  end

  // SELECTION
  // Higher rank wins, then the older stamp, and a full tie goes west
  logic [9:0]  distance;
  logic        east_older;
  logic        west_wins;
  logic [47:0] selected;

  assign distance   = head[0][9:0] - head[1][9:0];
  assign east_older = (distance != 10'd0) && !distance[9];
  assign west_wins  = head_valid[0] && (!head_valid[1] || (rank[0] > rank[1]) || ((rank[0] == rank[1]) && !east_older));
  assign selected   = west_wins ? head[0][57:10] : head[1][57:10];

  // OUTPUT REGISTER AND SKID BUFFER
  logic        out_valid_q;
  logic [47:0] out_data_q;
  logic        skid_valid_q;
  logic [47:0] skid_data_q;
  logic        push;
  logic        out_free;

  assign push     = !skid_valid_q && (head_valid != 2'b00);
  assign out_free = !out_valid_q || req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q  <= skid_valid_q || push;
      skid_valid_q <= 1'b0;
    end else if (push) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else if (out_free) begin
      out_data_q <= skid_valid_q ? skid_data_q : selected;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data_q <= selected;
    end
  end

  assign req_valid     = out_valid_q;
  assign req_data      = out_data_q;
  assign request_event = out_valid_q && req_ready;

  // COLUMN BUFFERS
  // An arriving candidate is written to the free slot whether or not it leaves at once, so only
  // the valid bits wait for the selection
  for (genvar c = 0; c < 2; c++) begin : g_buffer
    logic       taken;
    logic       arrival_slot;
    logic [1:0] kept;
    logic       arrival_kept;
    logic [1:0] valid_next;

    assign taken        = push && (west_wins == (c == 0));
    assign arrival_slot = slot_valid_q[c][0];
    assign kept[0]      = slot_valid_q[c][0] && !(taken && head_buffered[c] && !older_index[c]);
    assign kept[1]      = slot_valid_q[c][1] && !(taken && head_buffered[c] && older_index[c]);
    assign arrival_kept = arriving[c] && !(taken && !head_buffered[c]);
    assign valid_next   = kept | ({arrival_kept, arrival_kept} & {arrival_slot, !arrival_slot});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[c]   <= 2'b00;
        older_slot_q[c]   <= 1'b0;
        column_ready_q[c] <= 1'b0;
      end else begin
        slot_valid_q[c]   <= valid_next;
        older_slot_q[c]   <= (kept == 2'b11) ? older_slot_q[c] : kept[1];
        column_ready_q[c] <= enable && (valid_next != 2'b11);
      end
    end

    always_ff @(posedge clk) begin
      if (arriving[c] && !arrival_slot) begin
        slot_data_q[c][0] <= column_data[c];
      end
      if (arriving[c] && arrival_slot) begin
        slot_data_q[c][1] <= column_data[c];
      end
    end
  end

  assign column_ready = column_ready_q;

endmodule
