// Pontedera-RQA top level: extractor, hub, spine, column merge, APB bridge and eight slices.
module rqa_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,        // chain 8 holds only pclk flops, stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out,

  input  logic         burst_valid,
  output logic         burst_ready,
  input  logic [127:0] burst_data,
  input  logic [11:0]  burst_flow,
  input  logic         burst_sop,
  input  logic         burst_eop,
  input  logic [3:0]   burst_empty,

  input  logic         grant_valid,
  input  logic [11:0]  grant_flow,
  input  logic [21:0]  grant_bytes,
  output logic         grant_ready,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [47:0]  req_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Scan chains are stitched after synthesis, and each top output is joined there
  assign scan_out = 9'd0;

  // RESETS
  logic reset_sync_n;
  logic presetn_sync;
  logic main_reset_pclk_n;

  rqa_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_sync_n)
  );

  rqa_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (presetn_sync)
  );

  // The APB slave must see a main reset at once, to withhold apb_pready and keep its access requested
  rqa_reset_sync u_main_reset_pclk_sync (
    .clk         (pclk),
    .reset_in_n  (rst_n),
    .reset_out_n (main_reset_pclk_n)
  );

  // INITIALIZATION
  logic [1:0] column_init_done;
  logic       initialized_q;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      initialized_q <= 1'b0;
    end else begin
      initialized_q <= column_init_done[0] && column_init_done[1];
    end
  end

  // EXTRACTOR
  logic [1:0]       record_valid;
  logic [1:0][11:0] record_flow;
  logic [1:0][21:0] record_bytes;
  logic [1:0]       record_type;
  logic             record_ready;
  logic             record_hold;
  logic             burst_start_event;
  logic             piggyback_event;
  logic [1:0]       queue_depth_events;
  logic             hcs_error_event;
  logic             truncated_event;

  rqa_extractor u_extractor (
    .clk                (clk),
    .rst_n              (reset_sync_n),
    .enable             (initialized_q),
    .burst_valid        (burst_valid),
    .burst_ready        (burst_ready),
    .burst_data         (burst_data),
    .burst_flow         (burst_flow),
    .burst_sop          (burst_sop),
    .burst_eop          (burst_eop),
    .burst_empty        (burst_empty),
    .record_valid       (record_valid),
    .record_flow        (record_flow),
    .record_bytes       (record_bytes),
    .record_type        (record_type),
    .record_ready       (record_ready),
    .record_hold        (record_hold),
    .burst_start_event  (burst_start_event),
    .piggyback_event    (piggyback_event),
    .queue_depth_events (queue_depth_events),
    .hcs_error_event    (hcs_error_event),
    .truncated_event    (truncated_event)
  );

  // HUB
  logic [1:0][1:0]       lane_valid;
  logic [1:0][1:0][1:0]  lane_row;
  logic [1:0][1:0][8:0]  lane_flow;
  logic [1:0][1:0][21:0] lane_bytes;
  logic [1:0][1:0]       lane_type;
  logic [1:0]            column_grant_valid;
  logic [1:0][1:0]       column_grant_row;
  logic [1:0][8:0]       column_grant_flow;
  logic [1:0][21:0]      column_grant_bytes;
  logic [1:0][3:0][1:0]  column_credit;
  logic                  grant_event;

  rqa_hub u_hub (
    .clk                (clk),
    .rst_n              (reset_sync_n),
    .enable             (initialized_q),
    .record_valid       (record_valid),
    .record_flow        (record_flow),
    .record_bytes       (record_bytes),
    .record_type        (record_type),
    .record_ready       (record_ready),
    .record_hold        (record_hold),
    .grant_valid        (grant_valid),
    .grant_flow         (grant_flow),
    .grant_bytes        (grant_bytes),
    .grant_ready        (grant_ready),
    .grant_event        (grant_event),
    .credit_return      (column_credit),
    .lane_valid         (lane_valid),
    .lane_row           (lane_row),
    .lane_flow          (lane_flow),
    .lane_bytes         (lane_bytes),
    .lane_type          (lane_type),
    .column_grant_valid (column_grant_valid),
    .column_grant_row   (column_grant_row),
    .column_grant_flow  (column_grant_flow),
    .column_grant_bytes (column_grant_bytes)
  );

  // CONFIGURATION BUS
  logic             cfg_req_valid;
  logic             cfg_req_write;
  logic [11:0]      cfg_req_flow;
  logic [25:0]      cfg_req_wdata;
  logic             cfg_rsp_valid;
  logic [25:0]      cfg_rsp_rdata;
  logic [1:0]       column_cfg_rsp_valid;
  logic [1:0][25:0] column_cfg_rsp_rdata;

  assign cfg_rsp_valid = column_cfg_rsp_valid[0] || column_cfg_rsp_valid[1];
  assign cfg_rsp_rdata = (column_cfg_rsp_valid[0] ? column_cfg_rsp_rdata[0] : 26'd0) | (column_cfg_rsp_valid[1] ? column_cfg_rsp_rdata[1] : 26'd0);

  // SPINE
  // Column 0 holds slices 0 to 3 (west), column 1 slices 4 to 7 (east), rows numbered from the north
  logic [1:0][3:0]            slice_rst_n;
  logic [1:0][3:0][1:0]       upd_req_valid;
  logic [1:0][3:0][1:0][8:0]  upd_req_flow;
  logic [1:0][3:0][1:0][21:0] upd_req_bytes;
  logic [1:0][3:0][1:0]       upd_req_type;
  logic [1:0][3:0]            upd_grant_valid;
  logic [1:0][3:0][8:0]       upd_grant_flow;
  logic [1:0][3:0][21:0]      upd_grant_bytes;
  logic [1:0][3:0][1:0]       upd_credit;
  logic [1:0][3:0]            slice_cfg_req_valid;
  logic [1:0][3:0]            slice_cfg_req_write;
  logic [1:0][3:0][8:0]       slice_cfg_req_flow;
  logic [1:0][3:0][25:0]      slice_cfg_req_wdata;
  logic [1:0][3:0]            slice_cfg_rsp_valid;
  logic [1:0][3:0][25:0]      slice_cfg_rsp_rdata;
  logic [1:0][3:0]            slice_init_done;

  for (genvar c = 0; c < 2; c++) begin : g_spine
    rqa_spine u_spine (
      .clk                 (clk),
      .rst_n               (reset_sync_n),
      .lane_valid          (lane_valid[c]),
      .lane_row            (lane_row[c]),
      .lane_flow           (lane_flow[c]),
      .lane_bytes          (lane_bytes[c]),
      .lane_type           (lane_type[c]),
      .grant_valid         (column_grant_valid[c]),
      .grant_row           (column_grant_row[c]),
      .grant_flow          (column_grant_flow[c]),
      .grant_bytes         (column_grant_bytes[c]),
      .cfg_valid           (cfg_req_valid && (cfg_req_flow[11] == 1'(c))),
      .cfg_row             (cfg_req_flow[10:9]),
      .cfg_write           (cfg_req_write),
      .cfg_flow            (cfg_req_flow[8:0]),
      .cfg_wdata           (cfg_req_wdata),
      .credit              (column_credit[c]),
      .cfg_rsp_valid       (column_cfg_rsp_valid[c]),
      .cfg_rsp_rdata       (column_cfg_rsp_rdata[c]),
      .init_done           (column_init_done[c]),
      .slice_rst_n         (slice_rst_n[c]),
      .upd_req_valid       (upd_req_valid[c]),
      .upd_req_flow        (upd_req_flow[c]),
      .upd_req_bytes       (upd_req_bytes[c]),
      .upd_req_type        (upd_req_type[c]),
      .upd_grant_valid     (upd_grant_valid[c]),
      .upd_grant_flow      (upd_grant_flow[c]),
      .upd_grant_bytes     (upd_grant_bytes[c]),
      .upd_credit          (upd_credit[c]),
      .slice_cfg_req_valid (slice_cfg_req_valid[c]),
      .slice_cfg_req_write (slice_cfg_req_write[c]),
      .slice_cfg_req_flow  (slice_cfg_req_flow[c]),
      .slice_cfg_req_wdata (slice_cfg_req_wdata[c]),
      .slice_cfg_rsp_valid (slice_cfg_rsp_valid[c]),
      .slice_cfg_rsp_rdata (slice_cfg_rsp_rdata[c]),
      .slice_init_done     (slice_init_done[c])
    );
  end

  // SLICES
  // Each column chains south to north, and slices 3 and 7 close their chain with an idle input
  logic [7:0]       cand_out_valid;
  logic [7:0][57:0] cand_out_data;
  logic [7:0]       cand_out_hint_valid;
  logic [7:0][3:0]  cand_out_hint_prio;
  logic [1:0]       column_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       cand_in_ready;      // bits 3 and 7 face no sender
  logic [7:0][3:0]  slice_scan_out;     // bit 3 of each slice is joined to the top chain by the flow
  /* verilator lint_on UNUSEDSIGNAL */

  rqa_slice u_slice_0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0][0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             ({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out            (slice_scan_out[0]),
    .slice_id            (3'd0),
    .upd_req0_valid      (upd_req_valid[0][0][0]),
    .upd_req0_flow       (upd_req_flow[0][0][0]),
    .upd_req0_bytes      (upd_req_bytes[0][0][0]),
    .upd_req0_type       (upd_req_type[0][0][0]),
    .upd_req1_valid      (upd_req_valid[0][0][1]),
    .upd_req1_flow       (upd_req_flow[0][0][1]),
    .upd_req1_bytes      (upd_req_bytes[0][0][1]),
    .upd_req1_type       (upd_req_type[0][0][1]),
    .upd_grant_valid     (upd_grant_valid[0][0]),
    .upd_grant_flow      (upd_grant_flow[0][0]),
    .upd_grant_bytes     (upd_grant_bytes[0][0]),
    .upd_credit          (upd_credit[0][0]),
    .cfg_req_valid       (slice_cfg_req_valid[0][0]),
    .cfg_req_write       (slice_cfg_req_write[0][0]),
    .cfg_req_flow        (slice_cfg_req_flow[0][0]),
    .cfg_req_wdata       (slice_cfg_req_wdata[0][0]),
    .cfg_rsp_valid       (slice_cfg_rsp_valid[0][0]),
    .cfg_rsp_rdata       (slice_cfg_rsp_rdata[0][0]),
    .init_done           (slice_init_done[0][0]),
    .cand_in_valid       (cand_out_valid[1]),
    .cand_in_data        (cand_out_data[1]),
    .cand_in_ready       (cand_in_ready[0]),
    .cand_in_hint_valid  (cand_out_hint_valid[1]),
    .cand_in_hint_prio   (cand_out_hint_prio[1]),
    .cand_out_valid      (cand_out_valid[0]),
    .cand_out_data       (cand_out_data[0]),
    .cand_out_ready      (column_ready[0]),
    .cand_out_hint_valid (cand_out_hint_valid[0]),
    .cand_out_hint_prio  (cand_out_hint_prio[0])
  );

  rqa_slice u_slice_1 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0][1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             ({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out            (slice_scan_out[1]),
    .slice_id            (3'd1),
    .upd_req0_valid      (upd_req_valid[0][1][0]),
    .upd_req0_flow       (upd_req_flow[0][1][0]),
    .upd_req0_bytes      (upd_req_bytes[0][1][0]),
    .upd_req0_type       (upd_req_type[0][1][0]),
    .upd_req1_valid      (upd_req_valid[0][1][1]),
    .upd_req1_flow       (upd_req_flow[0][1][1]),
    .upd_req1_bytes      (upd_req_bytes[0][1][1]),
    .upd_req1_type       (upd_req_type[0][1][1]),
    .upd_grant_valid     (upd_grant_valid[0][1]),
    .upd_grant_flow      (upd_grant_flow[0][1]),
    .upd_grant_bytes     (upd_grant_bytes[0][1]),
    .upd_credit          (upd_credit[0][1]),
    .cfg_req_valid       (slice_cfg_req_valid[0][1]),
    .cfg_req_write       (slice_cfg_req_write[0][1]),
    .cfg_req_flow        (slice_cfg_req_flow[0][1]),
    .cfg_req_wdata       (slice_cfg_req_wdata[0][1]),
    .cfg_rsp_valid       (slice_cfg_rsp_valid[0][1]),
    .cfg_rsp_rdata       (slice_cfg_rsp_rdata[0][1]),
    .init_done           (slice_init_done[0][1]),
    .cand_in_valid       (cand_out_valid[2]),
    .cand_in_data        (cand_out_data[2]),
    .cand_in_ready       (cand_in_ready[1]),
    .cand_in_hint_valid  (cand_out_hint_valid[2]),
    .cand_in_hint_prio   (cand_out_hint_prio[2]),
    .cand_out_valid      (cand_out_valid[1]),
    .cand_out_data       (cand_out_data[1]),
    .cand_out_ready      (cand_in_ready[0]),
    .cand_out_hint_valid (cand_out_hint_valid[1]),
    .cand_out_hint_prio  (cand_out_hint_prio[1])
  );

  rqa_slice u_slice_2 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0][2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             ({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out            (slice_scan_out[2]),
    .slice_id            (3'd2),
    .upd_req0_valid      (upd_req_valid[0][2][0]),
    .upd_req0_flow       (upd_req_flow[0][2][0]),
    .upd_req0_bytes      (upd_req_bytes[0][2][0]),
    .upd_req0_type       (upd_req_type[0][2][0]),
    .upd_req1_valid      (upd_req_valid[0][2][1]),
    .upd_req1_flow       (upd_req_flow[0][2][1]),
    .upd_req1_bytes      (upd_req_bytes[0][2][1]),
    .upd_req1_type       (upd_req_type[0][2][1]),
    .upd_grant_valid     (upd_grant_valid[0][2]),
    .upd_grant_flow      (upd_grant_flow[0][2]),
    .upd_grant_bytes     (upd_grant_bytes[0][2]),
    .upd_credit          (upd_credit[0][2]),
    .cfg_req_valid       (slice_cfg_req_valid[0][2]),
    .cfg_req_write       (slice_cfg_req_write[0][2]),
    .cfg_req_flow        (slice_cfg_req_flow[0][2]),
    .cfg_req_wdata       (slice_cfg_req_wdata[0][2]),
    .cfg_rsp_valid       (slice_cfg_rsp_valid[0][2]),
    .cfg_rsp_rdata       (slice_cfg_rsp_rdata[0][2]),
    .init_done           (slice_init_done[0][2]),
    .cand_in_valid       (cand_out_valid[3]),
    .cand_in_data        (cand_out_data[3]),
    .cand_in_ready       (cand_in_ready[2]),
    .cand_in_hint_valid  (cand_out_hint_valid[3]),
    .cand_in_hint_prio   (cand_out_hint_prio[3]),
    .cand_out_valid      (cand_out_valid[2]),
    .cand_out_data       (cand_out_data[2]),
    .cand_out_ready      (cand_in_ready[1]),
    .cand_out_hint_valid (cand_out_hint_valid[2]),
    .cand_out_hint_prio  (cand_out_hint_prio[2])
  );

  rqa_slice u_slice_3 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0][3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             ({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out            (slice_scan_out[3]),
    .slice_id            (3'd3),
    .upd_req0_valid      (upd_req_valid[0][3][0]),
    .upd_req0_flow       (upd_req_flow[0][3][0]),
    .upd_req0_bytes      (upd_req_bytes[0][3][0]),
    .upd_req0_type       (upd_req_type[0][3][0]),
    .upd_req1_valid      (upd_req_valid[0][3][1]),
    .upd_req1_flow       (upd_req_flow[0][3][1]),
    .upd_req1_bytes      (upd_req_bytes[0][3][1]),
    .upd_req1_type       (upd_req_type[0][3][1]),
    .upd_grant_valid     (upd_grant_valid[0][3]),
    .upd_grant_flow      (upd_grant_flow[0][3]),
    .upd_grant_bytes     (upd_grant_bytes[0][3]),
    .upd_credit          (upd_credit[0][3]),
    .cfg_req_valid       (slice_cfg_req_valid[0][3]),
    .cfg_req_write       (slice_cfg_req_write[0][3]),
    .cfg_req_flow        (slice_cfg_req_flow[0][3]),
    .cfg_req_wdata       (slice_cfg_req_wdata[0][3]),
    .cfg_rsp_valid       (slice_cfg_rsp_valid[0][3]),
    .cfg_rsp_rdata       (slice_cfg_rsp_rdata[0][3]),
    .init_done           (slice_init_done[0][3]),
    .cand_in_valid       (1'b0),
    .cand_in_data        (58'd0),
    .cand_in_ready       (cand_in_ready[3]),
    .cand_in_hint_valid  (1'b0),
    .cand_in_hint_prio   (4'd0),
    .cand_out_valid      (cand_out_valid[3]),
    .cand_out_data       (cand_out_data[3]),
    .cand_out_ready      (cand_in_ready[2]),
    .cand_out_hint_valid (cand_out_hint_valid[3]),
    .cand_out_hint_prio  (cand_out_hint_prio[3])
  );

  rqa_slice u_slice_4 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1][0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             ({slice_scan_out[4][2:0], scan_in[4]}),
    .scan_out            (slice_scan_out[4]),
    .slice_id            (3'd4),
    .upd_req0_valid      (upd_req_valid[1][0][0]),
    .upd_req0_flow       (upd_req_flow[1][0][0]),
    .upd_req0_bytes      (upd_req_bytes[1][0][0]),
    .upd_req0_type       (upd_req_type[1][0][0]),
    .upd_req1_valid      (upd_req_valid[1][0][1]),
    .upd_req1_flow       (upd_req_flow[1][0][1]),
    .upd_req1_bytes      (upd_req_bytes[1][0][1]),
    .upd_req1_type       (upd_req_type[1][0][1]),
    .upd_grant_valid     (upd_grant_valid[1][0]),
    .upd_grant_flow      (upd_grant_flow[1][0]),
    .upd_grant_bytes     (upd_grant_bytes[1][0]),
    .upd_credit          (upd_credit[1][0]),
    .cfg_req_valid       (slice_cfg_req_valid[1][0]),
    .cfg_req_write       (slice_cfg_req_write[1][0]),
    .cfg_req_flow        (slice_cfg_req_flow[1][0]),
    .cfg_req_wdata       (slice_cfg_req_wdata[1][0]),
    .cfg_rsp_valid       (slice_cfg_rsp_valid[1][0]),
    .cfg_rsp_rdata       (slice_cfg_rsp_rdata[1][0]),
    .init_done           (slice_init_done[1][0]),
    .cand_in_valid       (cand_out_valid[5]),
    .cand_in_data        (cand_out_data[5]),
    .cand_in_ready       (cand_in_ready[4]),
    .cand_in_hint_valid  (cand_out_hint_valid[5]),
    .cand_in_hint_prio   (cand_out_hint_prio[5]),
    .cand_out_valid      (cand_out_valid[4]),
    .cand_out_data       (cand_out_data[4]),
    .cand_out_ready      (column_ready[1]),
    .cand_out_hint_valid (cand_out_hint_valid[4]),
    .cand_out_hint_prio  (cand_out_hint_prio[4])
  );

  rqa_slice u_slice_5 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1][1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             ({slice_scan_out[5][2:0], scan_in[5]}),
    .scan_out            (slice_scan_out[5]),
    .slice_id            (3'd5),
    .upd_req0_valid      (upd_req_valid[1][1][0]),
    .upd_req0_flow       (upd_req_flow[1][1][0]),
    .upd_req0_bytes      (upd_req_bytes[1][1][0]),
    .upd_req0_type       (upd_req_type[1][1][0]),
    .upd_req1_valid      (upd_req_valid[1][1][1]),
    .upd_req1_flow       (upd_req_flow[1][1][1]),
    .upd_req1_bytes      (upd_req_bytes[1][1][1]),
    .upd_req1_type       (upd_req_type[1][1][1]),
    .upd_grant_valid     (upd_grant_valid[1][1]),
    .upd_grant_flow      (upd_grant_flow[1][1]),
    .upd_grant_bytes     (upd_grant_bytes[1][1]),
    .upd_credit          (upd_credit[1][1]),
    .cfg_req_valid       (slice_cfg_req_valid[1][1]),
    .cfg_req_write       (slice_cfg_req_write[1][1]),
    .cfg_req_flow        (slice_cfg_req_flow[1][1]),
    .cfg_req_wdata       (slice_cfg_req_wdata[1][1]),
    .cfg_rsp_valid       (slice_cfg_rsp_valid[1][1]),
    .cfg_rsp_rdata       (slice_cfg_rsp_rdata[1][1]),
    .init_done           (slice_init_done[1][1]),
    .cand_in_valid       (cand_out_valid[6]),
    .cand_in_data        (cand_out_data[6]),
    .cand_in_ready       (cand_in_ready[5]),
    .cand_in_hint_valid  (cand_out_hint_valid[6]),
    .cand_in_hint_prio   (cand_out_hint_prio[6]),
    .cand_out_valid      (cand_out_valid[5]),
    .cand_out_data       (cand_out_data[5]),
    .cand_out_ready      (cand_in_ready[4]),
    .cand_out_hint_valid (cand_out_hint_valid[5]),
    .cand_out_hint_prio  (cand_out_hint_prio[5])
  );

  rqa_slice u_slice_6 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1][2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             ({slice_scan_out[6][2:0], scan_in[6]}),
    .scan_out            (slice_scan_out[6]),
    .slice_id            (3'd6),
    .upd_req0_valid      (upd_req_valid[1][2][0]),
    .upd_req0_flow       (upd_req_flow[1][2][0]),
    .upd_req0_bytes      (upd_req_bytes[1][2][0]),
    .upd_req0_type       (upd_req_type[1][2][0]),
    .upd_req1_valid      (upd_req_valid[1][2][1]),
    .upd_req1_flow       (upd_req_flow[1][2][1]),
    .upd_req1_bytes      (upd_req_bytes[1][2][1]),
    .upd_req1_type       (upd_req_type[1][2][1]),
    .upd_grant_valid     (upd_grant_valid[1][2]),
    .upd_grant_flow      (upd_grant_flow[1][2]),
    .upd_grant_bytes     (upd_grant_bytes[1][2]),
    .upd_credit          (upd_credit[1][2]),
    .cfg_req_valid       (slice_cfg_req_valid[1][2]),
    .cfg_req_write       (slice_cfg_req_write[1][2]),
    .cfg_req_flow        (slice_cfg_req_flow[1][2]),
    .cfg_req_wdata       (slice_cfg_req_wdata[1][2]),
    .cfg_rsp_valid       (slice_cfg_rsp_valid[1][2]),
    .cfg_rsp_rdata       (slice_cfg_rsp_rdata[1][2]),
    .init_done           (slice_init_done[1][2]),
    .cand_in_valid       (cand_out_valid[7]),
    .cand_in_data        (cand_out_data[7]),
    .cand_in_ready       (cand_in_ready[6]),
    .cand_in_hint_valid  (cand_out_hint_valid[7]),
    .cand_in_hint_prio   (cand_out_hint_prio[7]),
    .cand_out_valid      (cand_out_valid[6]),
    .cand_out_data       (cand_out_data[6]),
    .cand_out_ready      (cand_in_ready[5]),
    .cand_out_hint_valid (cand_out_hint_valid[6]),
    .cand_out_hint_prio  (cand_out_hint_prio[6])
  );

  rqa_slice u_slice_7 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1][3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             ({slice_scan_out[7][2:0], scan_in[7]}),
    .scan_out            (slice_scan_out[7]),
    .slice_id            (3'd7),
    .upd_req0_valid      (upd_req_valid[1][3][0]),
    .upd_req0_flow       (upd_req_flow[1][3][0]),
    .upd_req0_bytes      (upd_req_bytes[1][3][0]),
    .upd_req0_type       (upd_req_type[1][3][0]),
    .upd_req1_valid      (upd_req_valid[1][3][1]),
    .upd_req1_flow       (upd_req_flow[1][3][1]),
    .upd_req1_bytes      (upd_req_bytes[1][3][1]),
    .upd_req1_type       (upd_req_type[1][3][1]),
    .upd_grant_valid     (upd_grant_valid[1][3]),
    .upd_grant_flow      (upd_grant_flow[1][3]),
    .upd_grant_bytes     (upd_grant_bytes[1][3]),
    .upd_credit          (upd_credit[1][3]),
    .cfg_req_valid       (slice_cfg_req_valid[1][3]),
    .cfg_req_write       (slice_cfg_req_write[1][3]),
    .cfg_req_flow        (slice_cfg_req_flow[1][3]),
    .cfg_req_wdata       (slice_cfg_req_wdata[1][3]),
    .cfg_rsp_valid       (slice_cfg_rsp_valid[1][3]),
    .cfg_rsp_rdata       (slice_cfg_rsp_rdata[1][3]),
    .init_done           (slice_init_done[1][3]),
    .cand_in_valid       (1'b0),
    .cand_in_data        (58'd0),
    .cand_in_ready       (cand_in_ready[7]),
    .cand_in_hint_valid  (1'b0),
    .cand_in_hint_prio   (4'd0),
    .cand_out_valid      (cand_out_valid[7]),
    .cand_out_data       (cand_out_data[7]),
    .cand_out_ready      (cand_in_ready[6]),
    .cand_out_hint_valid (cand_out_hint_valid[7]),
    .cand_out_hint_prio  (cand_out_hint_prio[7])
  );
  // COLUMN MERGE
  logic request_event;

  rqa_merge u_merge (
    .clk                  (clk),
    .rst_n                (reset_sync_n),
    .enable               (initialized_q),
    .column_valid         ({cand_out_valid[4], cand_out_valid[0]}),
    .column_data          ({cand_out_data[4], cand_out_data[0]}),
    .column_ready         (column_ready),
    .column_hint_valid    ({cand_out_hint_valid[4], cand_out_hint_valid[0]}),
    .column_hint_priority ({cand_out_hint_prio[4], cand_out_hint_prio[0]}),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_data             (req_data),
    .request_event        (request_event)
  );

  // APB BRIDGE
  logic        access_request;
  logic [13:0] access_address;
  logic        access_write;
  logic [25:0] access_wdata;
  logic        access_acknowledge;
  logic        access_busy;
  logic [31:0] response_rdata;
  logic        response_error;

  rqa_apb_slave u_apb_slave (
    .pclk               (pclk),
    .presetn            (presetn_sync),
    .main_reset_n       (main_reset_pclk_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_busy        (access_busy),
    .response_rdata     (response_rdata),
    .response_error     (response_error)
  );

  logic [31:0] burst_count;
  logic [31:0] piggyback_count;
  logic [31:0] queue_depth_count;
  logic [31:0] hcs_error_count;
  logic [31:0] truncated_count;
  logic [31:0] grant_count;
  logic [31:0] request_count;

  rqa_apb_target u_apb_target (
    .clk                (clk),
    .rst_n              (reset_sync_n),
    .initialized        (initialized_q),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_busy        (access_busy),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_flow       (cfg_req_flow),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_rdata      (cfg_rsp_rdata),
    .burst_count        (burst_count),
    .piggyback_count    (piggyback_count),
    .queue_depth_count  (queue_depth_count),
    .hcs_error_count    (hcs_error_count),
    .truncated_count    (truncated_count),
    .grant_count        (grant_count),
    .request_count      (request_count)
  );

  // STATUS COUNTERS
  rqa_status_counters u_status_counters (
    .clk                (clk),
    .rst_n              (reset_sync_n),
    .burst_start_event  (burst_start_event),
    .piggyback_event    (piggyback_event),
    .queue_depth_events (queue_depth_events),
    .hcs_error_event    (hcs_error_event),
    .truncated_event    (truncated_event),
    .grant_event        (grant_event),
    .request_event      (request_event),
    .burst_count        (burst_count),
    .piggyback_count    (piggyback_count),
    .queue_depth_count  (queue_depth_count),
    .hcs_error_count    (hcs_error_count),
    .truncated_count    (truncated_count),
    .grant_count        (grant_count),
    .request_count      (request_count)
  );

endmodule
