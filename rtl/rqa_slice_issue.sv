// Issue stage that starts one grant operation and one request or sweep read a cycle.
module rqa_slice_issue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_done,

  input  logic             head_valid,
  input  logic [8:0]       head_flow,
  input  logic [22:0]      head_bytes,
  input  logic             head_replace,
  input  logic             head_type,
  input  logic [7:0]       head_count,
  input  logic             match_valid,
  input  logic             match_single,
  input  logic [22:0]      match_bytes,
  input  logic             match_replace,
  input  logic             match_type,
  input  logic [7:0]       match_count,
  output logic             take,
  output logic             take_match,
  output logic             grant_fold,

  input  logic             grant_valid,
  input  logic             grant_with_record,
  input  logic [8:0]       grant_flow,
  input  logic [21:0]      grant_bytes,

  input  logic             sweep_valid,
  input  logic [8:0]       sweep_flow,
  output logic             sweep_take,
  output logic             pointer_turn,

  input  logic             apb_waiting_valid,
  input  logic             apb_waiting_macro,
  input  logic             apb_new_valid,
  input  logic             apb_new_macro,
  output logic             cfg_read_valid,
  output logic [8:0]       cfg_read_flow,

  output logic [3:0]       bank_clock_enable,
  output logic [1:0]       cfg_clock_enable,
  output logic [3:0]       bank_valid,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_count,
  output logic [3:0]       bank_request,
  output logic [3:0]       bank_replace,
  output logic [3:0]       bank_type,
  output logic [3:0][6:0]  bank_address,
  output logic [3:0][22:0] bank_operand,

  output logic             modify_insert_valid,
  output logic             modify_insert_request,
  output logic [8:0]       modify_insert_flow,
  output logic             modify_grant_valid,
  output logic [8:0]       modify_grant_flow
);

  // RESERVED CYCLE
  // One cycle in four is reserved for the sweep, and every second reserved cycle goes to the pointer
  // ahead of the re-insert queue, so that a queue kept full by grants cannot stop the pointer.
  logic [2:0] phase_q;
  logic       reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 3'd0;
    end else if (init_done) begin
      phase_q <= phase_q + 3'd1;
    end
  end

  assign reserved     = (phase_q[1:0] == 2'd3);
  assign pointer_turn = (phase_q == 3'd7);

  // ARBITRATION
  logic grant_blocked;
  logic combined;
  logic grant_alone;
  logic grant_issue;
  logic request_ready;
  logic sweep_ready;
  logic request_go;
  logic sweep_go;

  // A grant issues with the single waiting entry of its flow as one operation, entry first,
  // ahead of the sweep. It folds into the youngest entry of its flow instead, and issues
  // nothing, when the flow has several or an APB access that has waited holds the macro.
  assign grant_blocked = apb_waiting_valid && (apb_waiting_macro == grant_flow[8]);
  assign combined      = grant_valid && match_single && !grant_blocked;
  assign grant_fold    = grant_valid && match_valid && (!match_single || grant_blocked);
  assign grant_alone   = grant_valid && !match_valid && !grant_with_record;
  assign grant_issue   = combined || grant_alone;

  // The head request needs a bank free of the grant, also of one that folds, so a record that
  // meets the leaving head never has to take a grant along
  assign request_ready = init_done
                      && head_valid
                      && (!grant_valid || (head_flow[1:0] != grant_flow[1:0]))
                      && !(apb_waiting_valid && (apb_waiting_macro == head_flow[8]));

  // A sweep read yields the configuration macro to any APB access
  assign sweep_ready = init_done
                    && sweep_valid
                    && !(grant_valid && (sweep_flow[1:0] == grant_flow[1:0]))
                    && !(apb_waiting_valid && (apb_waiting_macro == sweep_flow[8]))
                    && !(apb_new_valid && (apb_new_macro == sweep_flow[8]));

  assign sweep_go   = sweep_ready && !combined && (reserved || !request_ready);
  assign request_go = request_ready && !combined && !sweep_go;
  assign take       = combined || request_go;
  assign take_match = combined;
  assign sweep_take = sweep_go;

  // OPERANDS
  // The entry already holds its grants less, with this one, so the bank adds once
  logic [22:0] grant_operand;

  assign grant_operand = 23'd0 - {1'b0, grant_bytes};

  // BANK OPERATIONS
  logic       other_valid;
  logic [8:0] other_flow;

  assign other_valid = request_go || sweep_go;
  assign other_flow  = sweep_go ? sweep_flow : head_flow;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic grant_here;
      logic other_here;
      grant_here    = grant_issue && (grant_flow[1:0] == 2'(b));
      other_here    = other_valid && (other_flow[1:0] == 2'(b));
      bank_valid[b] = grant_here || other_here;
      bank_write[b] = grant_here || (other_here && request_go);
      if (grant_here) begin
        bank_request[b] = combined;
        bank_replace[b] = combined && match_replace;
        bank_type[b]    = match_type;
        bank_count[b]   = combined ? match_count : 8'd1;
        bank_address[b] = grant_flow[8:2];
        bank_operand[b] = combined ? match_bytes : grant_operand;
      end else begin
        bank_request[b] = other_here && request_go;
        bank_replace[b] = other_here && request_go && head_replace;
        bank_type[b]    = head_type;
        bank_count[b]   = request_go ? head_count : 8'd0;
        bank_address[b] = other_flow[8:2];
        bank_operand[b] = request_go ? head_bytes : 23'd0;
      end
    end
  end

  // MACRO CLOCK ENABLES
  // Each enable covers every flow that can issue in the cycle, from registered terms only, so
  // that it meets the clock gate's setup ahead of the macro's clock pin.
  logic head_possible;

  assign head_possible = init_done && head_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_clock_enable[b] = (grant_valid && (grant_flow[1:0] == 2'(b)))
                          || (head_possible && (head_flow[1:0] == 2'(b)))
                          || (sweep_valid && (sweep_flow[1:0] == 2'(b)));
    end
    for (int m = 0; m < 2; m++) begin
      cfg_clock_enable[m] = (grant_valid && (grant_flow[8] == 1'(m)))
                         || (head_possible && (head_flow[8] == 1'(m)))
                         || (sweep_valid && (sweep_flow[8] == 1'(m)));
    end
  end

  // CONFIGURATION READ
  assign cfg_read_valid = combined || request_go || sweep_go;

  always_comb begin
    if (combined) begin
      cfg_read_flow = grant_flow;
    end else if (request_go) begin
      cfg_read_flow = head_flow;
    end else begin
      cfg_read_flow = sweep_flow;
    end
  end

  // MODIFY STAGE
  logic       modify_insert_valid_q;
  logic       modify_insert_request_q;
  logic [8:0] modify_insert_flow_q;
  logic       modify_grant_valid_q;
  logic [8:0] modify_grant_flow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_insert_valid_q <= 1'b0;
      modify_grant_valid_q  <= 1'b0;
    end else begin
      modify_insert_valid_q <= cfg_read_valid;
      modify_grant_valid_q  <= grant_alone;
    end
  end

  always_ff @(posedge clk) begin
    modify_insert_request_q <= combined || request_go;
    modify_insert_flow_q    <= cfg_read_flow;
    modify_grant_flow_q     <= grant_flow;
  end

  assign modify_insert_valid   = modify_insert_valid_q;
  assign modify_insert_request = modify_insert_request_q;
  assign modify_insert_flow    = modify_insert_flow_q;
  assign modify_grant_valid    = modify_grant_valid_q;
  assign modify_grant_flow     = modify_grant_flow_q;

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

  // A sweep read never meets the grant in one bank
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !(sweep_go && grant_valid && (sweep_flow[1:0] == grant_flow[1:0])));

endmodule
