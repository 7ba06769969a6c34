// Clears the demand banks and configuration words after a main reset.
module rqa_slice_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_busy,
  output logic       bank_clear,
  output logic [7:0] clear_address,
  output logic       init_done
);

  logic [7:0] count_q;
  logic       done_q;

  // The banks take addresses 0 to 127 and the configuration macros all 256
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 8'd0;
      done_q  <= 1'b0;
    end else if (!done_q) begin
      count_q <= count_q + 8'd1;
      done_q  <= (count_q == 8'd255);
    end
  end

  assign init_busy     = !done_q;
  assign bank_clear    = !done_q && !count_q[7];
  assign clear_address = count_q;
  assign init_done     = done_q;

endmodule
