// Distribution hub that steers records and grants to the column update buses under record credits.
module rqa_hub (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,

  input  logic [1:0]            record_valid,
  input  logic [1:0][11:0]      record_flow,
  input  logic [1:0][21:0]      record_bytes,
  input  logic [1:0]            record_type,
  output logic                  record_ready,
  output logic                  record_hold,           // a record waits for credit in the next cycle

  input  logic                  grant_valid,
  input  logic [11:0]           grant_flow,
  input  logic [21:0]           grant_bytes,
  output logic                  grant_ready,
  output logic                  grant_event,

  input  logic [7:0][1:0]       credit_return,

  // column buses, index 0 west and 1 east
  output logic [1:0][1:0]       lane_valid,
  output logic [1:0][1:0][1:0]  lane_row,
  output logic [1:0][1:0][8:0]  lane_flow,
  output logic [1:0][1:0][21:0] lane_bytes,
  output logic [1:0][1:0]       lane_type,
  output logic [1:0]            column_grant_valid,
  output logic [1:0][1:0]       column_grant_row,
  output logic [1:0][8:0]       column_grant_flow,
  output logic [1:0][21:0]      column_grant_bytes
);

  localparam logic [3:0] CREDITS = 4'd8;

  // GRANT REGISTER
  logic        grant_ready_q;
  logic        grant_valid_q;
  logic [11:0] grant_flow_q;
  logic [21:0] grant_bytes_q;

  // Grants are ignored until every slice is initialized
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_ready_q <= 1'b0;
      grant_valid_q <= 1'b0;
    end else begin
      grant_ready_q <= enable;
      grant_valid_q <= grant_valid && grant_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    grant_flow_q  <= grant_flow;
    grant_bytes_q <= grant_bytes;
  end

  assign grant_ready = grant_ready_q;
  assign grant_event = grant_valid_q;

  for (genvar c = 0; c < 2; c++) begin : g_grant
    assign column_grant_valid[c] = grant_valid_q && (grant_flow_q[11] == 1'(c));
    assign column_grant_row[c]   = grant_flow_q[10:9];
    assign column_grant_flow[c]  = grant_flow_q[8:0];
    assign column_grant_bytes[c] = grant_bytes_q;
  end

  // OUTPUT SLOTS
  logic [1:0]       slot_valid_q;
  logic [1:0][11:0] slot_flow_q;
  logic [1:0][21:0] slot_bytes_q;
  logic [1:0]       slot_type_q;
  logic [1:0]       sendable_q;
  logic [7:0][3:0]  credit_q;
  logic [2:0]       first_slice;
  logic [2:0]       second_slice;
  logic             send_first;
  logic             send_second;
  logic             slots_free;

  // Slot 0 is older and slot 1 goes only behind it, so records leave in order
  assign first_slice  = slot_flow_q[0][11:9];
  assign second_slice = slot_flow_q[1][11:9];
  assign send_first   = slot_valid_q[0] && sendable_q[0];
  assign send_second  = send_first && slot_valid_q[1] && sendable_q[1];
  assign slots_free   = (!slot_valid_q[0] || send_first) && (!slot_valid_q[1] || send_second);
  assign record_ready = slots_free;

  // A lone record, new or left behind in slot 1, always moves to slot 0 and rides lane 0
  logic             record_lone;
  logic [1:0]       record_packed;
  logic [1:0]       slot_valid_next;
  logic [1:0][11:0] slot_flow_next;

  assign record_lone       = !record_valid[0];
  assign record_packed     = {record_valid[0] && record_valid[1], record_valid[0] || record_valid[1]};
  assign slot_valid_next   = slots_free ? record_packed : (send_first ? 2'b01 : slot_valid_q);
  assign slot_flow_next[0] = slots_free ? (record_lone ? record_flow[1] : record_flow[0]) : (send_first ? slot_flow_q[1] : slot_flow_q[0]);
  assign slot_flow_next[1] = slots_free ? record_flow[1] : slot_flow_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 2'b00;
    end else begin
      slot_valid_q <= slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_flow_q <= slot_flow_next;
    if (slots_free) begin
      slot_bytes_q[0] <= record_lone ? record_bytes[1] : record_bytes[0];
      slot_type_q[0]  <= record_lone ? record_type[1] : record_type[0];
      slot_bytes_q[1] <= record_bytes[1];
      slot_type_q[1]  <= record_type[1];
    end else if (send_first) begin
      slot_bytes_q[0] <= slot_bytes_q[1];
      slot_type_q[0]  <= slot_type_q[1];
    end
  end

  // RECORD CREDITS
  // Each slot's right to send is registered from the next credit counts, so the ready that
  // the extractor waits on meets no credit arithmetic
  logic [7:0][3:0] credit_next;
  logic [7:0]      credit_any;
  logic [7:0]      credit_pair;
  logic [2:0]      next_first_slice;
  logic [2:0]      next_second_slice;
  logic [1:0]      sendable_next;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_next[s] = credit_q[s] + {2'b00, credit_return[s]} - {3'b000, send_first && first_slice == 3'(s)} - {3'b000, send_second && second_slice == 3'(s)};
      credit_any[s]  = credit_next[s] != 4'd0;
      credit_pair[s] = credit_next[s] >= 4'd2;
    end
  end

  assign next_first_slice  = slot_flow_next[0][11:9];
  assign next_second_slice = slot_flow_next[1][11:9];
  assign sendable_next[0]  = credit_any[next_first_slice];
  assign sendable_next[1]  = (next_second_slice == next_first_slice) ? credit_pair[next_second_slice] : credit_any[next_second_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        credit_q[s] <= CREDITS;
      end
      sendable_q <= 2'b00;
    end else begin
      credit_q   <= credit_next;
      sendable_q <= sendable_next;
    end
  end

  // burst_ready falls for every cycle in which a record waits here, so that the ready cycles between a
  // record's beat and a later grant stop counting while it waits. This term carries the same credit
  // arithmetic as sendable_q and ends on the one flop of burst_ready.
  assign record_hold = (slot_valid_next[0] && !sendable_next[0]) || (slot_valid_next[1] && !sendable_next[1]);

  // COLUMN LANES
  for (genvar c = 0; c < 2; c++) begin : g_column
    logic first_here;
    logic second_here;

    // The first record sent to a column takes its lane 0
    assign first_here  = send_first && (slot_flow_q[0][11] == 1'(c));
    assign second_here = send_second && (slot_flow_q[1][11] == 1'(c));

    assign lane_valid[c][0] = first_here || second_here;
    assign lane_row[c][0]   = first_here ? slot_flow_q[0][10:9] : slot_flow_q[1][10:9];
    assign lane_flow[c][0]  = first_here ? slot_flow_q[0][8:0] : slot_flow_q[1][8:0];
    assign lane_bytes[c][0] = first_here ? slot_bytes_q[0] : slot_bytes_q[1];
    assign lane_type[c][0]  = first_here ? slot_type_q[0] : slot_type_q[1];
    assign lane_valid[c][1] = first_here && second_here;
    assign lane_row[c][1]   = slot_flow_q[1][10:9];
    assign lane_flow[c][1]  = slot_flow_q[1][8:0];
    assign lane_bytes[c][1] = slot_bytes_q[1];
    assign lane_type[c][1]  = slot_type_q[1];
  end

endmodule
