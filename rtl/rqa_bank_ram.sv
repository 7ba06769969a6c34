// Demand bank macro, one read and one write port on the slice clock, each clock pin gated.
module rqa_bank_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [31:0] write_data
);

  // CLOCK GATES
  // The read enable is decided late in the issue cycle, so the read gate takes a wider enable
  // built from registered terms, high in every cycle in which a read can issue.
  logic read_clk;
  logic write_clk;

  rqa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  rqa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Whole words are written and the upper half is held at zero.
  fakeregfile_128x64 u_macro (
    .rdata_out (read_word),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (read_clk),
    .waddr_in  (write_address),
    .wdata_in  ({32'd0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .wclk      (write_clk)
  );

  assign read_data = read_word[31:0];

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

  // The macro is never read while its read gate is shut
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) !read_enable || read_clock_enable);

endmodule
