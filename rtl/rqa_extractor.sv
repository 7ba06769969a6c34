// Segment extractor that follows the header chain of each burst and makes request records.
module rqa_extractor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic             burst_valid,
  output logic             burst_ready,
  input  logic [127:0]     burst_data,
  input  logic [11:0]      burst_flow,
  input  logic             burst_sop,
  input  logic             burst_eop,
  input  logic [3:0]       burst_empty,

  output logic [1:0]       record_valid,      // lane 1 only beside lane 0, in byte order
  output logic [1:0][11:0] record_flow,
  output logic [1:0][21:0] record_bytes,
  output logic [1:0]       record_type,
  input  logic             record_ready,
  input  logic             record_hold,       // the hub holds a record for credit in the next cycle

  output logic             burst_start_event,
  output logic             piggyback_event,
  output logic [1:0]       queue_depth_events,
  output logic             hcs_error_event,
  output logic             truncated_event
);

  localparam logic [7:0] FC_QUEUE_DEPTH = 8'hC4;

  logic go;                                   // output skid buffer empty

  // INPUT BUFFER
  logic [127:0] entry_data_q  [3];
  logic [11:0]  entry_flow_q  [3];
  logic         entry_sop_q   [3];
  logic         entry_eop_q   [3];
  logic [3:0]   entry_empty_q [3];
  logic [1:0]   write_pointer_q;
  logic [1:0]   read_pointer_q;
  logic [1:0]   follow_pointer;
  logic [1:0]   occupancy_q;
  logic [1:0]   occupancy_next;
  logic         burst_ready_q;
  logic         burst_open_q;
  logic         accept;
  logic         pop;

  assign burst_ready       = burst_ready_q;
  assign accept            = burst_valid && burst_ready_q;
  assign burst_start_event = accept && burst_sop;
  assign follow_pointer    = (read_pointer_q == 2'd2) ? 2'd0 : read_pointer_q + 2'd1;

  // A free entry takes the port every cycle, so the port meets only a load enable
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (burst_ready_q && write_pointer_q == 2'(k)) begin
        entry_data_q[k]  <= burst_data;
        entry_flow_q[k]  <= burst_flow;
        entry_sop_q[k]   <= burst_sop;
        entry_eop_q[k]   <= burst_eop;
        entry_empty_q[k] <= burst_empty;
      end
    end
  end

  // Three entries hold the parsed beat, its successor and the beat that a registered ready admits
  assign occupancy_next = occupancy_q + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      occupancy_q     <= 2'd0;
      burst_ready_q   <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer_q <= (write_pointer_q == 2'd2) ? 2'd0 : write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= follow_pointer;
      end
      occupancy_q   <= occupancy_next;
      burst_ready_q <= enable && (occupancy_next != 2'd3) && !record_hold;
    end
  end

  // WINDOW LOAD
  logic [127:0]     head_data;
  logic [127:0]     follow_data;
  logic             head_present;
  logic             follow_present;
  logic             head_member;
  logic             head_parsable;
  logic             discard;
  logic             window_free;
  logic             load_whole;
  logic             load_alone;
  logic             reload;
  logic             alone_done;
  logic             window_load;
  logic             window_consume;
  logic             window_valid_q;
  logic             window_alone_q;
  logic [22:0][7:0] load_byte;
  logic [5:0]       load_valid_bytes;

  assign head_data      = entry_data_q[read_pointer_q];
  assign follow_data    = entry_data_q[follow_pointer];
  assign head_present   = occupancy_q != 2'd0;
  assign follow_present = occupancy_q[1];
  assign head_member    = entry_sop_q[read_pointer_q] || burst_open_q;
  assign head_parsable  = entry_eop_q[read_pointer_q] || follow_present;

  // A beat outside a burst leaves the buffer without reaching the window
  assign discard = head_present && !head_member;

  // A beat whose successor is not in yet is loaded alone and stays in the buffer. Its headers are
  // taken up to the first one that runs into the successor, and the beat is loaded again, with the
  // successor's bytes, once that is in. A beat loaded alone that needs no more leaves when consumed.
  assign window_free = go && head_present && head_member && (!window_valid_q || (window_consume && !window_alone_q));
  assign load_whole  = window_free && head_parsable;
  assign load_alone  = window_free && !head_parsable;
  assign reload      = go && window_valid_q && window_alone_q && follow_present;
  assign alone_done  = window_consume && window_alone_q;
  assign window_load = load_whole || load_alone || reload;
  assign pop         = discard || load_whole || reload || alone_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_open_q <= 1'b0;
    end else if (pop) begin
      burst_open_q <= head_member && !entry_eop_q[read_pointer_q];
    end
  end

  // Bytes 0 to 15 of the beat and 0 to 6 of its successor cover every header that starts in the beat
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      load_byte[k] = head_data[127 - 8 * k -: 8];
    end
    for (int k = 0; k < 7; k++) begin
      load_byte[16 + k] = follow_data[127 - 8 * k -: 8];
    end
  end

  // A successor that opens a new burst, or is not in yet, contributes no bytes
  always_comb begin
    if (entry_eop_q[read_pointer_q]) begin
      load_valid_bytes = 6'd16 - {2'b00, entry_empty_q[read_pointer_q]};
    end else if (!follow_present || entry_sop_q[follow_pointer]) begin
      load_valid_bytes = 6'd16;
    end else if (entry_eop_q[follow_pointer]) begin
      load_valid_bytes = 6'd32 - {2'b00, entry_empty_q[follow_pointer]};
    end else begin
      load_valid_bytes = 6'd32;
    end
  end

  // POSITION TABLE
  logic [15:0]       load_queue_depth;
  logic [15:0]       load_in_beat;
  logic [15:0][3:0]  load_next;
  logic [15:0][12:0] load_skip;
  logic [15:0]       load_truncated;
  logic [15:0]       load_beyond;
  logic [15:0]       load_onward;
  logic [15:0]       load_third;
  logic [15:0]       load_second_crosses;
  logic              load_segment_pfv;
  logic [15:0]       load_segment_sum;
  logic              load_segment_third;
  logic              load_segment_second_crosses;

  // For every byte of the beat, the header that would start there and where the next one starts
  for (genvar i = 0; i < 16; i++) begin : g_position
    logic [16:0] sum;
    logic [5:0]  header_end;

    assign load_queue_depth[i] = load_byte[i] == FC_QUEUE_DEPTH;
    assign sum                 = load_queue_depth[i] ? 17'(i + 8) : 17'(i + 6) + {1'b0, load_byte[i + 2], load_byte[i + 3]};
    assign header_end          = load_queue_depth[i] ? 6'(i + 8) : 6'(i + 6);
    assign load_in_beat[i]     = sum[16:4] == 13'd0;
    assign load_next[i]        = sum[3:0];
    assign load_skip[i]        = sum[16:4] - 13'd1;
    assign load_truncated[i]   = header_end > load_valid_bytes;
    assign load_beyond[i]      = 6'(i) >= load_valid_bytes;
    assign load_onward[i]      = !load_beyond[i] && !load_truncated[i] && load_in_beat[i];
  end

  // In a beat loaded alone a header that runs past byte 15 reads as truncated. Where it follows whole
  // headers of the beat, that is found here, a cycle early, so the stall that holds the window needs
  // only one table lookup. A third header starts at byte 12 or later, so in a beat loaded alone it
  // always crosses.
  for (genvar i = 0; i < 16; i++) begin : g_crosses
    assign load_third[i]          = load_onward[i] && load_onward[load_next[i]];
    assign load_second_crosses[i] = load_onward[i] && load_truncated[load_next[i]];
  end

  assign load_segment_pfv            = load_byte[0][7];
  assign load_segment_sum            = 16'd8 + {1'b0, load_byte[0][6:0], load_byte[1]};
  assign load_segment_third          = load_segment_pfv && (load_valid_bytes >= 6'd8) && (load_segment_sum[15:4] == 12'd0) && load_onward[load_segment_sum[3:0]];
  assign load_segment_second_crosses = load_segment_pfv && (load_valid_bytes >= 6'd8) && (load_segment_sum[15:4] == 12'd0) && load_truncated[load_segment_sum[3:0]];

  // WINDOW REGISTERS
  logic              window_sop_q;
  logic              window_eop_q;
  logic [11:0]       window_flow_q;
  logic [22:0][7:0]  window_byte_q;
  logic [15:0]       window_in_beat_q;
  logic [15:0][3:0]  window_next_q;
  logic [15:0][12:0] window_skip_q;
  logic [15:0]       window_truncated_q;
  logic [15:0]       window_beyond_q;
  logic [15:0]       window_third_q;
  logic [15:0]       window_second_crosses_q;
  logic              segment_third_q;
  logic              segment_second_crosses_q;
  logic              segment_continues_q;
  logic              segment_truncated_q;
  logic              segment_in_beat_q;
  logic [3:0]        segment_next_q;
  logic [12:0]       segment_skip_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid_q <= 1'b0;
      window_alone_q <= 1'b0;
    end else if (window_load) begin
      window_valid_q <= 1'b1;
      window_alone_q <= load_alone;
    end else if (window_consume) begin
      window_valid_q <= 1'b0;
      window_alone_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_load) begin
      window_sop_q             <= entry_sop_q[read_pointer_q];
      window_eop_q             <= entry_eop_q[read_pointer_q];
      window_flow_q            <= entry_flow_q[read_pointer_q];
      window_byte_q            <= load_byte;
      window_in_beat_q         <= load_in_beat;
      window_next_q            <= load_next;
      window_skip_q            <= load_skip;
      window_truncated_q       <= load_truncated;
      window_beyond_q          <= load_beyond;
      window_third_q           <= load_third;
      window_second_crosses_q  <= load_second_crosses;
      segment_third_q          <= load_segment_third;
      segment_second_crosses_q <= load_segment_second_crosses;
      segment_continues_q      <= load_segment_pfv && (load_valid_bytes >= 6'd8);
      segment_truncated_q      <= load_valid_bytes < 6'd8;
      segment_in_beat_q        <= load_segment_sum[15:4] == 12'd0;
      segment_next_q           <= load_segment_sum[3:0];
      segment_skip_q           <= {1'b0, load_segment_sum[15:4] - 12'd1};
    end
  end

  // HEADER CHAIN
  logic        chain_active_q;
  logic [12:0] chain_skip_q;
  logic [3:0]  chain_position_q;
  logic        resume_q;
  logic        start;
  logic        here;
  logic [3:0]  first_position;
  logic        first_present;
  logic        first_truncated;
  logic        first_continues;
  logic        first_next_in_beat;
  logic [3:0]  first_next;
  logic [12:0] first_skip;
  logic        second_candidate;
  logic [3:0]  second_position;
  logic        second_present;
  logic        second_truncated;
  logic        second_continues;
  logic        third_candidate;
  logic [3:0]  third_position;
  logic        third_present;
  logic        third_truncated;
  logic        third_continues;
  logic        parse_step;
  logic        first_crosses;
  logic        second_crosses;
  logic        third_crosses;
  logic        crossing;
  logic        active_next;
  logic [12:0] skip_next;
  logic [3:0]  position_next;

  // The segment header opens the burst at byte 0, every later header comes from the chain
  assign start = window_sop_q && !resume_q;
  assign here  = chain_active_q && (chain_skip_q == 13'd0);

  always_comb begin
    if (start) begin
      first_position     = 4'd0;
      first_present      = 1'b1;
      first_truncated    = segment_truncated_q;
      first_continues    = segment_continues_q;
      first_next_in_beat = segment_in_beat_q;
      first_next         = segment_next_q;
      first_skip         = segment_skip_q;
    end else begin
      first_position     = chain_position_q;
      first_present      = here && !window_beyond_q[chain_position_q];
      first_truncated    = window_truncated_q[chain_position_q];
      first_continues    = first_present && !window_truncated_q[chain_position_q];
      first_next_in_beat = window_in_beat_q[chain_position_q];
      first_next         = window_next_q[chain_position_q];
      first_skip         = window_skip_q[chain_position_q];
    end
  end

  // Every header is at least six bytes long, so a third header starts at byte 12 or later and is the
  // last that can start in the beat
  assign second_candidate = first_continues && first_next_in_beat;
  assign second_position  = first_next;
  assign second_present   = second_candidate && !window_beyond_q[second_position];
  assign second_truncated = window_truncated_q[second_position];
  assign second_continues = second_present && !second_truncated;
  assign third_candidate  = second_continues && window_in_beat_q[second_position];
  assign third_position   = {2'b11, window_next_q[second_position][1:0]};
  assign third_present    = third_candidate && !window_beyond_q[third_position];
  assign third_truncated  = window_truncated_q[third_position];
  assign third_continues  = third_present && !third_truncated;

  // A header that crosses into the successor of a beat loaded alone holds the window until the beat is
  // loaded again
  assign first_crosses  = window_alone_q && !start && here && window_truncated_q[chain_position_q];
  assign second_crosses = window_alone_q && (start ? segment_second_crosses_q : (here && window_second_crosses_q[chain_position_q]));
  assign third_crosses  = window_alone_q && (start ? segment_third_q : (here && window_third_q[chain_position_q]));
  assign crossing       = first_crosses || second_crosses || third_crosses;
  assign parse_step     = go && window_valid_q && !reload;
  assign window_consume = parse_step && !crossing;

  always_comb begin
    active_next   = chain_active_q;
    skip_next     = chain_skip_q - 13'd1;
    position_next = chain_position_q;
    if (first_crosses) begin
      active_next   = 1'b1;
      skip_next     = 13'd0;
    end else if (second_crosses) begin
      active_next   = 1'b1;
      skip_next     = 13'd0;
      position_next = second_position;
    end else if (third_crosses) begin
      active_next   = 1'b1;
      skip_next     = 13'd0;
      position_next = third_position;
    end else if (third_candidate) begin
      active_next   = third_continues;
      skip_next     = window_skip_q[third_position];
      position_next = window_next_q[third_position];
    end else if (second_candidate) begin
      active_next   = second_continues;
      skip_next     = window_skip_q[second_position];
      position_next = window_next_q[second_position];
    end else if (first_present) begin
      active_next   = first_continues;
      skip_next     = first_skip;
      position_next = first_next;
    end else if (here) begin
      active_next   = 1'b0;
    end
    if (window_eop_q && !crossing) begin
      active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_active_q <= 1'b0;
      resume_q       <= 1'b0;
    end else if (parse_step) begin
      chain_active_q <= active_next;
      resume_q       <= crossing;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_step) begin
      chain_skip_q     <= skip_next;
      chain_position_q <= position_next;
    end
  end

  // SLOT REGISTERS
  logic [2:0][63:0] slot_header;
  logic [2:0]       slot_valid_q;
  logic [2:0]       slot_truncated_q;
  logic             slot_start_q;
  logic [11:0]      slot_flow_q;
  logic [2:0][63:0] slot_header_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      slot_header[0][63 - 8 * b -: 8] = window_byte_q[5'(first_position) + 5'(b)];
      slot_header[1][63 - 8 * b -: 8] = window_byte_q[5'(second_position) + 5'(b)];
      slot_header[2][63 - 8 * b -: 8] = window_byte_q[5'(third_position) + 5'(b)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 3'b000;
      slot_start_q <= 1'b0;
    end else if (go) begin
      slot_valid_q <= {parse_step && third_present && !third_crosses, parse_step && second_present && !second_crosses,
                       parse_step && first_present && !first_crosses};
      slot_start_q <= parse_step && start;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      slot_truncated_q <= {third_truncated, second_truncated, first_truncated};
      slot_flow_q      <= window_flow_q;
      slot_header_q    <= slot_header;
    end
  end

  // HEADER CHECK
  logic [2:0][15:0] check_four;
  logic [2:0][15:0] check_six;
  logic [2:0]       slot_queue_depth;
  logic [2:0]       slot_six_bytes;
  logic [2:0]       hcs_good;
  logic [2:0]       slot_live;
  logic [2:0]       slot_good;
  logic             dead_q;
  logic             dead_before;
  logic             hcs_error;
  logic             truncated;

  for (genvar s = 0; s < 3; s++) begin : g_check
    rqa_hcs u_hcs (
      .header     (slot_header_q[s][63:16]),
      .check_four (check_four[s]),
      .check_six  (check_six[s])
    );

    assign slot_queue_depth[s] = slot_header_q[s][63:56] == FC_QUEUE_DEPTH;
    assign hcs_good[s]         = slot_six_bytes[s] ? (check_six[s] == slot_header_q[s][15:0]) : (check_four[s] == slot_header_q[s][31:16]);
  end

  assign slot_six_bytes = {slot_queue_depth[2], slot_queue_depth[1], slot_start_q || slot_queue_depth[0]};

  // A failed header ends the burst, and headers already chained behind it are dropped
  assign dead_before  = dead_q && !slot_start_q;
  assign slot_live[0] = slot_valid_q[0] && !dead_before;
  assign slot_live[1] = slot_valid_q[1] && slot_good[0];
  assign slot_live[2] = slot_valid_q[2] && slot_good[1];
  assign slot_good    = slot_live & ~slot_truncated_q & hcs_good;
  assign hcs_error    = |(slot_live & ~slot_truncated_q & ~hcs_good);
  assign truncated    = |(slot_live & slot_truncated_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dead_q <= 1'b0;
    end else if (go) begin
      dead_q <= dead_before || hcs_error || truncated;
    end
  end

  // RECORDS
  logic [2:0]       slot_makes_record;
  logic [2:0]       slot_record;
  logic [2:0][11:0] slot_flow;
  logic [2:0][21:0] slot_bytes;
  logic [1:0]       lane_source;
  logic [1:0]       lane_valid;
  logic [1:0][11:0] lane_flow;
  logic [1:0][21:0] lane_bytes;
  logic [1:0]       lane_type;
  logic             push;

  // Piggyback request in segment bytes 2 to 4, queue depth in frame bytes 1 to 3, its flow in bytes 4 and 5
  assign slot_makes_record[0] = slot_start_q ? (slot_header_q[0][45:24] != 22'd0) : slot_queue_depth[0];
  assign slot_makes_record[1] = slot_queue_depth[1];
  assign slot_makes_record[2] = slot_queue_depth[2];
  assign slot_record          = slot_good & slot_makes_record;
  assign slot_flow[0]         = slot_start_q ? slot_flow_q : slot_header_q[0][27:16];
  assign slot_bytes[0]        = slot_start_q ? slot_header_q[0][45:24] : slot_header_q[0][53:32];
  for (genvar s = 1; s < 3; s++) begin : g_record
    assign slot_flow[s]  = slot_header_q[s][27:16];
    assign slot_bytes[s] = slot_header_q[s][53:32];
  end

  // Of three headers in a beat at most two are eight bytes long, and only those make records, so two
  // lanes carry them in byte order. A header behind a failed one makes no record, so the lanes are chosen
  // by kind and the check result steers only the valid bits.
  assign lane_source[0] = !slot_makes_record[0];
  assign lane_source[1] = !(slot_makes_record[0] && slot_makes_record[1]);
  assign lane_valid[0]  = |slot_record;
  assign lane_valid[1]  = (slot_record[0] && slot_record[1]) || (slot_record[2] && (slot_record[0] || slot_record[1]));
  assign lane_flow[0]   = lane_source[0] ? (slot_makes_record[1] ? slot_flow[1] : slot_flow[2]) : slot_flow[0];
  assign lane_bytes[0]  = lane_source[0] ? (slot_makes_record[1] ? slot_bytes[1] : slot_bytes[2]) : slot_bytes[0];
  assign lane_type[0]   = lane_source[0] || !slot_start_q;
  assign lane_flow[1]   = lane_source[1] ? slot_flow[2] : slot_flow[1];
  assign lane_bytes[1]  = lane_source[1] ? slot_bytes[2] : slot_bytes[1];
  assign lane_type[1]   = 1'b1;
  assign push           = go && lane_valid[0];

  assign piggyback_event    = go && slot_record[0] && slot_start_q;
  assign queue_depth_events = go ? {1'b0, slot_record[0] && !slot_start_q} + {1'b0, slot_record[1]} + {1'b0, slot_record[2]} : 2'd0;
  assign hcs_error_event    = go && hcs_error;
  assign truncated_event    = go && truncated;

  // OUTPUT REGISTER AND SKID BUFFER
  logic [1:0]       out_valid_q;
  logic [1:0][11:0] out_flow_q;
  logic [1:0][21:0] out_bytes_q;
  logic [1:0]       out_type_q;
  logic [1:0]       skid_valid_q;
  logic [1:0][11:0] skid_flow_q;
  logic [1:0][21:0] skid_bytes_q;
  logic [1:0]       skid_type_q;
  logic             skid_full;
  logic             out_free;

  // The whole pipeline stalls on a registered signal, so the hub's ready meets only this stage
  assign skid_full = skid_valid_q != 2'b00;
  assign go        = !skid_full;
  assign out_free  = (out_valid_q == 2'b00) || record_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 2'b00;
      skid_valid_q <= 2'b00;
    end else if (out_free) begin
      out_valid_q  <= skid_full ? skid_valid_q : (push ? lane_valid : 2'b00);
      skid_valid_q <= 2'b00;
    end else if (push) begin
      skid_valid_q <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_flow_q  <= skid_full ? skid_flow_q : lane_flow;
      out_bytes_q <= skid_full ? skid_bytes_q : lane_bytes;
      out_type_q  <= skid_full ? skid_type_q : lane_type;
    end
  end

  // The skid data follows the lanes while the pipeline moves and counts only once its valid bits are set
  always_ff @(posedge clk) begin
    if (go) begin
      skid_flow_q  <= lane_flow;
      skid_bytes_q <= lane_bytes;
      skid_type_q  <= lane_type;
    end
  end

  assign record_valid = out_valid_q;
  assign record_flow  = out_flow_q;
  assign record_bytes = out_bytes_q;
  assign record_type  = out_type_q;

  // ASSERTIONS
  // In simulation each record carries the number of cycles with burst_ready high up to and including the
  // beat that holds its last byte. These registers drive nothing, and synthesis removes them.
  localparam int ORDER_WINDOW = 24;

  /* verilator lint_off PROCASSINIT */
  logic reset_seen_q = 1'b0;
  int   ready_total_q = 0;
  /* verilator lint_on PROCASSINIT */
  int         ready_earlier_q [2];          // ready_total_q one and two cycles back
  int         entry_stamp_q   [3];
  int         window_stamp_q  [2];          // loaded beat and its successor
  int         slot_stamp_q    [3];
  int         lane_stamp      [2];
  int         skid_stamp_q    [2];
  int         out_stamp_q     [2];
  int         hub_stamp_q     [2];
  logic [1:0] hub_held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // A queue-depth frame that starts at byte 9 or later ends in the successor
  always_ff @(posedge clk) begin
    ready_total_q      <= ready_total_q + (burst_ready_q ? 1 : 0);
    ready_earlier_q[0] <= ready_total_q;
    ready_earlier_q[1] <= ready_earlier_q[0];
    if (accept) begin
      entry_stamp_q[write_pointer_q] <= ready_total_q + 1;
    end
    if (window_load) begin
      window_stamp_q[0] <= entry_stamp_q[read_pointer_q];
      window_stamp_q[1] <= entry_stamp_q[follow_pointer];
    end
    if (go) begin
      slot_stamp_q[0] <= window_stamp_q[first_position >= 4'd9];
      slot_stamp_q[1] <= window_stamp_q[second_position >= 4'd9];
      slot_stamp_q[2] <= window_stamp_q[third_position >= 4'd9];
      skid_stamp_q    <= lane_stamp;
    end
    if (out_free) begin
      out_stamp_q <= skid_full ? skid_stamp_q : lane_stamp;
    end
    if (record_ready) begin
      hub_stamp_q <= out_stamp_q;
    end
  end

  assign lane_stamp[0] = lane_source[0] ? (slot_makes_record[1] ? slot_stamp_q[1] : slot_stamp_q[2]) : slot_stamp_q[0];
  assign lane_stamp[1] = lane_source[1] ? slot_stamp_q[2] : slot_stamp_q[1];

  // Records taken by the hub have all left it by the next cycle with record_ready high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_held_q <= 2'b00;
    end else if (record_ready) begin
      hub_held_q <= out_valid_q;
    end
  end

  // A record that leaves the hub in cycle t reaches its slice's input register together with a grant
  // accepted at the port in t - 1, so grants accepted up to t - 2 pass it. Fewer than ORDER_WINDOW cycles
  // with burst_ready high may lie between its beat and t - 2.
  for (genvar l = 0; l < 2; l++) begin : g_order
    int lag;

    assign lag = ready_earlier_q[1] - hub_stamp_q[l];

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q)
                     !(record_ready && hub_held_q[l]) || (lag < ORDER_WINDOW))
      else $error("a grant %0d cycles with burst_ready high after the beat of a lane %0d record reaches the slice ahead of it",
                  lag, l);
  end

endmodule
