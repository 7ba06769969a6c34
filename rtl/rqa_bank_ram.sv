// Demand bank macro, one read and one write port on the slice clock.
module rqa_bank_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [31:0] write_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Whole words are written and the upper half is held at zero.
  fakeregfile_128x64 u_macro (
    .rdata_out (read_word),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wdata_in  ({32'd0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .wclk      (clk)
  );

  assign read_data = read_word[31:0];

endmodule
