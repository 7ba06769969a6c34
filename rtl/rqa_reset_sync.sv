// Reset synchronizer with asynchronous assertion and synchronous release.
module rqa_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic meta_q;
  logic sync_q;

  // The only asynchronous reset of the design
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign reset_out_n = sync_q;

endmodule
