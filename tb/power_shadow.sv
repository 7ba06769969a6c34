`timescale 1ns / 1ps

module power_shadow;

  // BENCH
  rqa_tb bench ();

  `define SLICE bench.dut.u_slice_0

  // SHADOW
  // The placed netlist of the slice sees exactly the inputs of slice 0 in the bench.
  wire [3:0]  scan_out;
  wire [1:0]  upd_credit;
  wire        cfg_rsp_valid;
  wire [25:0] cfg_rsp_rdata;
  wire        init_done;
  wire        cand_in_ready;
  wire        cand_out_valid;
  wire [57:0] cand_out_data;
  wire        cand_out_hint_valid;
  wire [3:0]  cand_out_hint_prio;

  rqa_slice_shadow u_shadow (
    .clk                 (`SLICE.clk),
    .rst_n               (`SLICE.rst_n),
    .scan_en             (`SLICE.scan_en),
    .test_mode           (`SLICE.test_mode),
    .scan_in             (`SLICE.scan_in),
    .scan_out            (scan_out),
    .slice_id            (`SLICE.slice_id),
    .upd_req0_valid      (`SLICE.upd_req0_valid),
    .upd_req0_flow       (`SLICE.upd_req0_flow),
    .upd_req0_bytes      (`SLICE.upd_req0_bytes),
    .upd_req0_type       (`SLICE.upd_req0_type),
    .upd_req1_valid      (`SLICE.upd_req1_valid),
    .upd_req1_flow       (`SLICE.upd_req1_flow),
    .upd_req1_bytes      (`SLICE.upd_req1_bytes),
    .upd_req1_type       (`SLICE.upd_req1_type),
    .upd_grant_valid     (`SLICE.upd_grant_valid),
    .upd_grant_flow      (`SLICE.upd_grant_flow),
    .upd_grant_bytes     (`SLICE.upd_grant_bytes),
    .upd_credit          (upd_credit),
    .cfg_req_valid       (`SLICE.cfg_req_valid),
    .cfg_req_write       (`SLICE.cfg_req_write),
    .cfg_req_flow        (`SLICE.cfg_req_flow),
    .cfg_req_wdata       (`SLICE.cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_rdata       (cfg_rsp_rdata),
    .init_done           (init_done),
    .cand_in_valid       (`SLICE.cand_in_valid),
    .cand_in_data        (`SLICE.cand_in_data),
    .cand_in_ready       (cand_in_ready),
    .cand_in_hint_valid  (`SLICE.cand_in_hint_valid),
    .cand_in_hint_prio   (`SLICE.cand_in_hint_prio),
    .cand_out_valid      (cand_out_valid),
    .cand_out_data       (cand_out_data),
    .cand_out_ready      (`SLICE.cand_out_ready),
    .cand_out_hint_valid (cand_out_hint_valid),
    .cand_out_hint_prio  (cand_out_hint_prio)
  );

  // OUTPUT CHECK
  // Once a reset has settled both copies, every control output must match slice 0, and each data
  // output too while its valid is high. Data under a low valid comes from macro words that the two
  // copies start with at random, so it is only counted. The RTL ties scan_out low, and the netlist
  // drives it from the last flop of each chain, so it stays out.
  int reset_cycles = 0;
  int compared = 0;
  int mismatches = 0;
  int idle_data_differs = 0;
  logic [36:0] shadow_control;
  logic [36:0] slice_control;
  logic [87:0] shadow_data;
  logic [87:0] slice_data;

  assign shadow_control = {upd_credit, cfg_rsp_valid, init_done, cand_in_ready, cand_out_valid, cand_out_hint_valid,
                           cfg_rsp_valid ? cfg_rsp_rdata : 26'd0, cand_out_hint_valid ? cand_out_hint_prio : 4'd0};
  assign slice_control = {`SLICE.upd_credit, `SLICE.cfg_rsp_valid, `SLICE.init_done, `SLICE.cand_in_ready,
                          `SLICE.cand_out_valid, `SLICE.cand_out_hint_valid,
                          `SLICE.cfg_rsp_valid ? `SLICE.cfg_rsp_rdata : 26'd0,
                          `SLICE.cand_out_hint_valid ? `SLICE.cand_out_hint_prio : 4'd0};
  assign shadow_data = {cand_out_data, cand_out_hint_prio, cfg_rsp_rdata};
  assign slice_data = {`SLICE.cand_out_data, `SLICE.cand_out_hint_prio, `SLICE.cfg_rsp_rdata};

  always @(negedge `SLICE.clk) begin
    if (`SLICE.rst_n !== 1'b1) begin
      reset_cycles++;
    end else if (reset_cycles >= 4) begin
      compared++;
      if (shadow_control !== slice_control || cand_out_valid && cand_out_data !== `SLICE.cand_out_data) begin
        mismatches++;
        if (mismatches <= 10)
          $display("shadow mismatch at %0t: control %h against %h, cand_out_data %h against %h", $time, shadow_control,
                   slice_control, cand_out_data, `SLICE.cand_out_data);
      end else if (shadow_data !== slice_data) begin
        idle_data_differs++;
      end
    end
  end

  // ACTIVITY DUMP
  // By default the dump spans the bench's throughput window. With +power_window=run it spans the whole
  // run, reset and initialization included, as the sign-off power check counts it.
  string dump_file;
  string window;
  realtime window_start = 0.0;
  realtime window_end = 0.0;

  initial begin
    if (!$value$plusargs("power_window=%s", window))
      window = "throughput";
    if ($value$plusargs("power_vcd=%s", dump_file)) begin
      if (window == "throughput")
        wait (bench.window_on);
      $dumpfile(dump_file);
      $dumpvars(0, u_shadow);
      window_start = $realtime;
      if (window == "throughput") begin
        wait (!bench.window_on);
        window_end = $realtime;
      end
    end
  end

  final begin
    if (window_end == 0.0)
      window_end = $realtime;
    $display("power window %s from %0.3f ns to %0.3f ns", window, window_start, window_end);
    $display("power shadow: %0d cycles compared, %0d mismatches", compared, mismatches);
    $display("power shadow: data under a low valid differs in %0d cycles", idle_data_differs);
  end

endmodule
