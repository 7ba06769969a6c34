// Configuration macro, one single-port access a cycle, its clock gated.
module rqa_cfg_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clock_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // CLOCK GATE
  // The access decision comes late in the cycle, so the gate takes a wider enable built from
  // registered terms, high in every cycle in which the macro can be accessed.
  logic macro_clk;

  rqa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

  // ASSERTIONS
  // The register starts at zero in simulation so that the check waits for the first reset from
  // any start state. It drives nothing else, and synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen_q = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // The macro is never accessed while its gate is shut
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !enable || clock_enable);

endmodule
