// Hardened slice that keeps the demand and the candidate list of 512 flows.
module rqa_slice #(
  parameter int CAND_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic [2:0]  slice_id,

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

  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [8:0]  cfg_req_flow,
  input  logic [25:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [25:0] cfg_rsp_rdata,

  output logic        init_done,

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

  // Scan chains are stitched by the flow after synthesis
  assign scan_out = 4'd0;

  // RESET AND SLICE NUMBER
  logic       rst_n_q;
  logic [2:0] slice_id_q;

  always_ff @(posedge clk) begin
    rst_n_q    <= rst_n;
    slice_id_q <= slice_id;
  end

  // INITIALIZATION
  logic       init_busy;
  logic       bank_clear;
  logic [7:0] clear_address;

  rqa_slice_init u_init (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .init_busy     (init_busy),
    .bank_clear    (bank_clear),
    .clear_address (clear_address),
    .init_done     (init_done)
  );

  // INPUT STAGE
  logic        head_valid;
  logic [8:0]  head_flow;
  logic [22:0] head_bytes;
  logic        head_replace;
  logic        head_type;
  logic [7:0]  head_count;
  logic        match_valid;
  logic        match_single;
  logic [22:0] match_bytes;
  logic        match_replace;
  logic        match_type;
  logic [7:0]  match_count;
  logic        take;
  logic        take_match;
  logic        grant_fold;
  logic        grant_valid;
  logic        grant_with_record;
  logic [8:0]  grant_flow;
  logic [21:0] grant_bytes;

  rqa_slice_input u_input (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .init_done         (init_done),
    .upd_req0_valid    (upd_req0_valid),
    .upd_req0_flow     (upd_req0_flow),
    .upd_req0_bytes    (upd_req0_bytes),
    .upd_req0_type     (upd_req0_type),
    .upd_req1_valid    (upd_req1_valid),
    .upd_req1_flow     (upd_req1_flow),
    .upd_req1_bytes    (upd_req1_bytes),
    .upd_req1_type     (upd_req1_type),
    .upd_grant_valid   (upd_grant_valid),
    .upd_grant_flow    (upd_grant_flow),
    .upd_grant_bytes   (upd_grant_bytes),
    .upd_credit        (upd_credit),
    .head_valid        (head_valid),
    .head_flow         (head_flow),
    .head_bytes        (head_bytes),
    .head_replace      (head_replace),
    .head_type         (head_type),
    .head_count        (head_count),
    .match_valid       (match_valid),
    .match_single      (match_single),
    .match_bytes       (match_bytes),
    .match_replace     (match_replace),
    .match_type        (match_type),
    .match_count       (match_count),
    .take              (take),
    .take_match        (take_match),
    .grant_fold        (grant_fold),
    .grant_valid       (grant_valid),
    .grant_with_record (grant_with_record),
    .grant_flow        (grant_flow),
    .grant_bytes       (grant_bytes)
  );

  // SWEEP
  logic       sweep_valid;
  logic [8:0] sweep_flow;
  logic       sweep_take;
  logic       pointer_turn;
  logic       reinsert_valid;
  logic [8:0] reinsert_flow;

  rqa_sweep u_sweep (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .init_done      (init_done),
    .reinsert_valid (reinsert_valid),
    .reinsert_flow  (reinsert_flow),
    .sweep_take     (sweep_take),
    .pointer_turn   (pointer_turn),
    .sweep_valid    (sweep_valid),
    .sweep_flow     (sweep_flow)
  );

  // ISSUE
  logic             apb_waiting_valid;
  logic             apb_waiting_macro;
  logic             apb_new_valid;
  logic             apb_new_macro;
  logic             cfg_read_valid;
  logic [8:0]       cfg_read_flow;
  logic [3:0]       bank_clock_enable;
  logic [1:0]       cfg_clock_enable;
  logic [3:0]       bank_valid;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_count;
  logic [3:0]       bank_request;
  logic [3:0]       bank_replace;
  logic [3:0]       bank_type;
  logic [3:0][6:0]  bank_address;
  logic [3:0][22:0] bank_operand;
  logic             modify_insert_valid;
  logic             modify_insert_request;
  logic [8:0]       modify_insert_flow;
  logic             modify_grant_valid;
  logic [8:0]       modify_grant_flow;

  rqa_slice_issue u_issue (
    .clk                   (clk),
    .rst_n                 (rst_n_q),
    .init_done             (init_done),
    .head_valid            (head_valid),
    .head_flow             (head_flow),
    .head_bytes            (head_bytes),
    .head_replace          (head_replace),
    .head_type             (head_type),
    .head_count            (head_count),
    .match_valid           (match_valid),
    .match_single          (match_single),
    .match_bytes           (match_bytes),
    .match_replace         (match_replace),
    .match_type            (match_type),
    .match_count           (match_count),
    .take                  (take),
    .take_match            (take_match),
    .grant_fold            (grant_fold),
    .grant_valid           (grant_valid),
    .grant_with_record     (grant_with_record),
    .grant_flow            (grant_flow),
    .grant_bytes           (grant_bytes),
    .sweep_valid           (sweep_valid),
    .sweep_flow            (sweep_flow),
    .sweep_take            (sweep_take),
    .pointer_turn          (pointer_turn),
    .apb_waiting_valid     (apb_waiting_valid),
    .apb_waiting_macro     (apb_waiting_macro),
    .apb_new_valid         (apb_new_valid),
    .apb_new_macro         (apb_new_macro),
    .cfg_read_valid        (cfg_read_valid),
    .cfg_read_flow         (cfg_read_flow),
    .bank_clock_enable     (bank_clock_enable),
    .cfg_clock_enable      (cfg_clock_enable),
    .bank_valid            (bank_valid),
    .bank_write            (bank_write),
    .bank_count            (bank_count),
    .bank_request          (bank_request),
    .bank_replace          (bank_replace),
    .bank_type             (bank_type),
    .bank_address          (bank_address),
    .bank_operand          (bank_operand),
    .modify_insert_valid   (modify_insert_valid),
    .modify_insert_request (modify_insert_request),
    .modify_insert_flow    (modify_insert_flow),
    .modify_grant_valid    (modify_grant_valid),
    .modify_grant_flow     (modify_grant_flow)
  );

  // DEMAND BANKS
  logic [3:0][31:0] bank_result;
  logic [3:0]       bank_empty;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rqa_bank_pipe u_bank (
      .clk             (clk),
      .rst_n           (rst_n_q),
      .test_mode       (test_mode),
      .op_clock_enable (bank_clock_enable[b]),
      .op_valid        (bank_valid[b]),
      .op_write        (bank_write[b]),
      .op_count        (bank_count[b]),
      .op_request      (bank_request[b]),
      .op_replace      (bank_replace[b]),
      .op_type         (bank_type[b]),
      .op_address      (bank_address[b]),
      .op_operand      (bank_operand[b]),
      .clear_valid     (bank_clear),
      .clear_address   (clear_address[6:0]),
      .result          (bank_result[b]),
      .result_empty    (bank_empty[b])
    );
  end

  // CONFIGURATION
  logic [3:0]  read_priority;
  logic [21:0] read_limit;

  rqa_cfg_port u_cfg (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .test_mode         (test_mode),
    .init_busy         (init_busy),
    .init_done         (init_done),
    .clear_address     (clear_address),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_flow      (cfg_req_flow),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_rdata     (cfg_rsp_rdata),
    .apb_waiting_valid (apb_waiting_valid),
    .apb_waiting_macro (apb_waiting_macro),
    .apb_new_valid     (apb_new_valid),
    .apb_new_macro     (apb_new_macro),
    .read_clock_enable (cfg_clock_enable),
    .read_valid        (cfg_read_valid),
    .read_flow         (cfg_read_flow),
    .read_priority     (read_priority),
    .read_limit        (read_limit)
  );

  // FLOW FLAGS
  logic       insert_reported;
  logic       grant_reported;
  logic       grant_clipped;
  logic       flag_set_valid;
  logic [8:0] flag_set_flow;
  logic       flag_set_clipped;
  logic       flag_clear_request_valid;
  logic [8:0] flag_clear_request_flow;

  rqa_flow_flags u_flags (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .test_mode           (test_mode),
    .modify_insert_flow  (modify_insert_flow),
    .modify_grant_flow   (modify_grant_flow),
    .insert_reported     (insert_reported),
    .grant_reported      (grant_reported),
    .grant_clipped       (grant_clipped),
    .set_valid           (flag_set_valid),
    .set_flow            (flag_set_flow),
    .set_clipped         (flag_set_clipped),
    .clear_request_valid (flag_clear_request_valid),
    .clear_request_flow  (flag_clear_request_flow),
    .clear_grant_valid   (reinsert_valid),
    .clear_grant_flow    (reinsert_flow)
  );

  // CANDIDATE LIST
  logic        list_head_valid;
  logic [57:0] list_head_candidate;
  logic        pop;

  rqa_cand_list #(
    .DEPTH (CAND_DEPTH)
  ) u_list (
    .clk                      (clk),
    .rst_n                    (rst_n_q),
    .slice_id                 (slice_id_q),
    .modify_insert_valid      (modify_insert_valid),
    .modify_insert_request    (modify_insert_request),
    .modify_insert_flow       (modify_insert_flow),
    .modify_insert_priority   (read_priority),
    .modify_insert_limit      (read_limit),
    .modify_grant_valid       (modify_grant_valid),
    .modify_grant_flow        (modify_grant_flow),
    .bank_result              (bank_result),
    .bank_empty               (bank_empty),
    .insert_reported          (insert_reported),
    .grant_reported           (grant_reported),
    .grant_clipped            (grant_clipped),
    .pop                      (pop),
    .head_valid               (list_head_valid),
    .head_candidate           (list_head_candidate),
    .flag_set_valid           (flag_set_valid),
    .flag_set_flow            (flag_set_flow),
    .flag_set_clipped         (flag_set_clipped),
    .flag_clear_request_valid (flag_clear_request_valid),
    .flag_clear_request_flow  (flag_clear_request_flow),
    .reinsert_valid           (reinsert_valid),
    .reinsert_flow            (reinsert_flow)
  );

  // CHAIN STAGE
  rqa_chain_stage u_chain (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .head_valid          (list_head_valid),
    .head_candidate      (list_head_candidate),
    .pop                 (pop),
    .cand_in_valid       (cand_in_valid),
    .cand_in_data        (cand_in_data),
    .cand_in_ready       (cand_in_ready),
    .cand_in_hint_valid  (cand_in_hint_valid),
    .cand_in_hint_prio   (cand_in_hint_prio),
    .cand_out_valid      (cand_out_valid),
    .cand_out_data       (cand_out_data),
    .cand_out_ready      (cand_out_ready),
    .cand_out_hint_valid (cand_out_hint_valid),
    .cand_out_hint_prio  (cand_out_hint_prio)
  );

endmodule
