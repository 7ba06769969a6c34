// Spine register banks of one slice column, one bank for each pair of rows.
module rqa_spine (
  input  logic                  clk,
  input  logic                  rst_n,                 // synchronizer output, also sent on to the slices

  input  logic [1:0]            lane_valid,
  input  logic [1:0][1:0]       lane_row,
  input  logic [1:0][8:0]       lane_flow,
  input  logic [1:0][21:0]      lane_bytes,
  input  logic [1:0]            lane_type,
  input  logic                  grant_valid,
  input  logic [1:0]            grant_row,
  input  logic [8:0]            grant_flow,
  input  logic [21:0]           grant_bytes,
  input  logic                  cfg_valid,
  input  logic [1:0]            cfg_row,
  input  logic                  cfg_write,
  input  logic [8:0]            cfg_flow,
  input  logic [25:0]           cfg_wdata,

  output logic [3:0][1:0]       credit,
  output logic                  cfg_rsp_valid,
  output logic [25:0]           cfg_rsp_rdata,
  output logic                  init_done,

  // slice pins by row, 0 north to 3 south
  output logic [3:0]            slice_rst_n,
  output logic [3:0][1:0]       upd_req_valid,
  output logic [3:0][1:0][8:0]  upd_req_flow,
  output logic [3:0][1:0][21:0] upd_req_bytes,
  output logic [3:0][1:0]       upd_req_type,
  output logic [3:0]            upd_grant_valid,
  output logic [3:0][8:0]       upd_grant_flow,
  output logic [3:0][21:0]      upd_grant_bytes,
  input  logic [3:0][1:0]       upd_credit,
  output logic [3:0]            slice_cfg_req_valid,
  output logic [3:0]            slice_cfg_req_write,
  output logic [3:0][8:0]       slice_cfg_req_flow,
  output logic [3:0][25:0]      slice_cfg_req_wdata,
  input  logic [3:0]            slice_cfg_rsp_valid,
  input  logic [3:0][25:0]      slice_cfg_rsp_rdata,
  input  logic [3:0]            slice_init_done
);

  // ROW PAIR 0, SOUTH
  // Row numbers are decoded ahead of the bank, so every slice valid pin leaves a flop
  logic [1:0][1:0]  pair0_lane_near_q;            // [lane][row]
  logic [1:0]       pair0_lane_far_q;
  logic [1:0]       pair0_lane_far_row_q;
  logic [1:0][8:0]  pair0_lane_flow_q;
  logic [1:0][21:0] pair0_lane_bytes_q;
  logic [1:0]       pair0_lane_type_q;
  logic [1:0]       pair0_grant_near_q;
  logic             pair0_grant_far_q;
  logic             pair0_grant_far_row_q;
  logic [8:0]       pair0_grant_flow_q;
  logic [21:0]      pair0_grant_bytes_q;
  logic [1:0]       pair0_cfg_near_q;
  logic             pair0_cfg_far_q;
  logic             pair0_cfg_far_row_q;
  logic             pair0_cfg_write_q;
  logic [8:0]       pair0_cfg_flow_q;
  logic [25:0]      pair0_cfg_wdata_q;
  logic             pair0_reset_first_q;
  logic             pair0_reset_second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair0_lane_near_q  <= '0;
      pair0_lane_far_q   <= '0;
      pair0_grant_near_q <= '0;
      pair0_grant_far_q  <= 1'b0;
      pair0_cfg_near_q   <= '0;
      pair0_cfg_far_q    <= 1'b0;
    end else begin
      pair0_lane_near_q[0][0] <= lane_valid[0] && lane_row[0] == 2'd0;
      pair0_lane_near_q[0][1] <= lane_valid[0] && lane_row[0] == 2'd1;
      pair0_lane_far_q[0]     <= lane_valid[0] && lane_row[0][1];
      pair0_lane_near_q[1][0] <= lane_valid[1] && lane_row[1] == 2'd0;
      pair0_lane_near_q[1][1] <= lane_valid[1] && lane_row[1] == 2'd1;
      pair0_lane_far_q[1]     <= lane_valid[1] && lane_row[1][1];
      pair0_grant_near_q[0] <= grant_valid && grant_row == 2'd0;
      pair0_grant_near_q[1] <= grant_valid && grant_row == 2'd1;
      pair0_grant_far_q     <= grant_valid && grant_row[1];
      pair0_cfg_near_q[0]   <= cfg_valid && cfg_row == 2'd0;
      pair0_cfg_near_q[1]   <= cfg_valid && cfg_row == 2'd1;
      pair0_cfg_far_q       <= cfg_valid && cfg_row[1];
    end
  end

  always_ff @(posedge clk) begin
    pair0_lane_far_row_q  <= {lane_row[1][0], lane_row[0][0]};
    pair0_lane_flow_q     <= lane_flow;
    pair0_lane_bytes_q    <= lane_bytes;
    pair0_lane_type_q     <= lane_type;
    pair0_grant_far_row_q <= grant_row[0];
    pair0_grant_flow_q    <= grant_flow;
    pair0_grant_bytes_q   <= grant_bytes;
    pair0_cfg_far_row_q   <= cfg_row[0];
    pair0_cfg_write_q     <= cfg_write;
    pair0_cfg_flow_q      <= cfg_flow;
    pair0_cfg_wdata_q     <= cfg_wdata;
  end

  // Row pair 0 takes its reset from the second stage, so every slice sees two spine registers
  always_ff @(posedge clk) begin
    pair0_reset_first_q  <= rst_n;
    pair0_reset_second_q <= pair0_reset_first_q;
  end

  // ROW PAIR 1, SOUTH
  logic [1:0][1:0]  pair1_lane_near_q;            // [lane][row - 2]
  logic [1:0][8:0]  pair1_lane_flow_q;
  logic [1:0][21:0] pair1_lane_bytes_q;
  logic [1:0]       pair1_lane_type_q;
  logic [1:0]       pair1_grant_near_q;
  logic [8:0]       pair1_grant_flow_q;
  logic [21:0]      pair1_grant_bytes_q;
  logic [1:0]       pair1_cfg_near_q;
  logic             pair1_cfg_write_q;
  logic [8:0]       pair1_cfg_flow_q;
  logic [25:0]      pair1_cfg_wdata_q;
  logic             pair1_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair1_lane_near_q  <= '0;
      pair1_grant_near_q <= '0;
      pair1_cfg_near_q   <= '0;
    end else begin
      pair1_lane_near_q[0][0] <= pair0_lane_far_q[0] && !pair0_lane_far_row_q[0];
      pair1_lane_near_q[0][1] <= pair0_lane_far_q[0] && pair0_lane_far_row_q[0];
      pair1_lane_near_q[1][0] <= pair0_lane_far_q[1] && !pair0_lane_far_row_q[1];
      pair1_lane_near_q[1][1] <= pair0_lane_far_q[1] && pair0_lane_far_row_q[1];
      pair1_grant_near_q[0] <= pair0_grant_far_q && !pair0_grant_far_row_q;
      pair1_grant_near_q[1] <= pair0_grant_far_q && pair0_grant_far_row_q;
      pair1_cfg_near_q[0]   <= pair0_cfg_far_q && !pair0_cfg_far_row_q;
      pair1_cfg_near_q[1]   <= pair0_cfg_far_q && pair0_cfg_far_row_q;
    end
  end

  always_ff @(posedge clk) begin
    pair1_lane_flow_q   <= pair0_lane_flow_q;
    pair1_lane_bytes_q  <= pair0_lane_bytes_q;
    pair1_lane_type_q   <= pair0_lane_type_q;
    pair1_grant_flow_q  <= pair0_grant_flow_q;
    pair1_grant_bytes_q <= pair0_grant_bytes_q;
    pair1_cfg_write_q   <= pair0_cfg_write_q;
    pair1_cfg_flow_q    <= pair0_cfg_flow_q;
    pair1_cfg_wdata_q   <= pair0_cfg_wdata_q;
    pair1_reset_q       <= pair0_reset_first_q;
  end

  // SLICE PINS
  for (genvar r = 0; r < 4; r++) begin : g_row
    if (r < 2) begin : g_pair0
      for (genvar l = 0; l < 2; l++) begin : g_lane
        assign upd_req_valid[r][l] = pair0_lane_near_q[l][r];
        assign upd_req_flow[r][l]  = pair0_lane_flow_q[l];
        assign upd_req_bytes[r][l] = pair0_lane_bytes_q[l];
        assign upd_req_type[r][l]  = pair0_lane_type_q[l];
      end
      assign upd_grant_valid[r]     = pair0_grant_near_q[r];
      assign upd_grant_flow[r]      = pair0_grant_flow_q;
      assign upd_grant_bytes[r]     = pair0_grant_bytes_q;
      assign slice_cfg_req_valid[r] = pair0_cfg_near_q[r];
      assign slice_cfg_req_write[r] = pair0_cfg_write_q;
      assign slice_cfg_req_flow[r]  = pair0_cfg_flow_q;
      assign slice_cfg_req_wdata[r] = pair0_cfg_wdata_q;
      assign slice_rst_n[r]         = pair0_reset_second_q;
    end else begin : g_pair1
      for (genvar l = 0; l < 2; l++) begin : g_lane
        assign upd_req_valid[r][l] = pair1_lane_near_q[l][r - 2];
        assign upd_req_flow[r][l]  = pair1_lane_flow_q[l];
        assign upd_req_bytes[r][l] = pair1_lane_bytes_q[l];
        assign upd_req_type[r][l]  = pair1_lane_type_q[l];
      end
      assign upd_grant_valid[r]     = pair1_grant_near_q[r - 2];
      assign upd_grant_flow[r]      = pair1_grant_flow_q;
      assign upd_grant_bytes[r]     = pair1_grant_bytes_q;
      assign slice_cfg_req_valid[r] = pair1_cfg_near_q[r - 2];
      assign slice_cfg_req_write[r] = pair1_cfg_write_q;
      assign slice_cfg_req_flow[r]  = pair1_cfg_flow_q;
      assign slice_cfg_req_wdata[r] = pair1_cfg_wdata_q;
      assign slice_rst_n[r]         = pair1_reset_q;
    end
  end

  // NORTH
  // Only one configuration access is in flight, so the responses of a column merge by OR
  logic [1:0][1:0] pair1_credit_q;
  logic            pair1_rsp_valid_q;
  logic [25:0]     pair1_rsp_rdata_q;
  logic            pair1_init_q;
  logic [3:0][1:0] pair0_credit_q;
  logic            pair0_rsp_valid_q;
  logic [25:0]     pair0_rsp_rdata_q;
  logic            pair0_init_q;
  logic [3:0][25:0] response_masked;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      response_masked[r] = slice_cfg_rsp_valid[r] ? slice_cfg_rsp_rdata[r] : 26'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair1_credit_q    <= '0;
      pair1_rsp_valid_q <= 1'b0;
      pair1_init_q      <= 1'b0;
      pair0_credit_q    <= '0;
      pair0_rsp_valid_q <= 1'b0;
      pair0_init_q      <= 1'b0;
    end else begin
      pair1_credit_q    <= upd_credit[3:2];
      pair1_rsp_valid_q <= slice_cfg_rsp_valid[2] || slice_cfg_rsp_valid[3];
      pair1_init_q      <= slice_init_done[2] && slice_init_done[3];
      pair0_credit_q    <= {pair1_credit_q, upd_credit[1:0]};
      pair0_rsp_valid_q <= slice_cfg_rsp_valid[0] || slice_cfg_rsp_valid[1] || pair1_rsp_valid_q;
      pair0_init_q      <= slice_init_done[0] && slice_init_done[1] && pair1_init_q;
    end
  end

  always_ff @(posedge clk) begin
    pair1_rsp_rdata_q <= response_masked[2] | response_masked[3];
    pair0_rsp_rdata_q <= response_masked[0] | response_masked[1] | (pair1_rsp_valid_q ? pair1_rsp_rdata_q : 26'd0);
  end

  assign credit        = pair0_credit_q;
  assign cfg_rsp_valid = pair0_rsp_valid_q;
  assign cfg_rsp_rdata = pair0_rsp_rdata_q;
  assign init_done     = pair0_init_q;

endmodule
