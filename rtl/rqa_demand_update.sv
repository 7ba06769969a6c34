// Net demand adder with one clamp to the demand range.
module rqa_demand_update (
  input  logic [22:0] demand,
  input  logic [22:0] operand,
  input  logic        replace,
  output logic [22:0] demand_next,
  output logic        demand_empty
);

  localparam logic [22:0] DEMAND_MAX = 23'h3F_FFFF;
  localparam logic [22:0] DEMAND_MIN = 23'h40_0001;

  logic [24:0] sum;
  logic        low_zero;
  logic        sum_zero;
  logic        above;
  logic        below;

  // The operand already holds the request bytes less the grant, so the sum is never clamped twice
  assign sum = {{2{demand[22]}}, demand} + {{2{operand[22]}}, operand};

  // A sum is zero exactly when the bitwise difference of the addends equals the carries that a
  // zero sum needs, which is found without the carry chain
  assign low_zero = ((demand[21:0] ^ operand[21:0]) == {demand[20:0] | operand[20:0], 1'b0});
  assign sum_zero = ((demand ^ operand) == {demand[21:0] | operand[21:0], 1'b0});
  assign above    = !sum[24] && (sum[23:22] != 2'b00);
  assign below    = sum[24] && ((sum[23:22] != 2'b11) || low_zero);

  always_comb begin
    if (replace) begin
      demand_next = operand;
    end else if (above) begin
      demand_next = DEMAND_MAX;
    end else if (below) begin
      demand_next = DEMAND_MIN;
    end else begin
      demand_next = sum[22:0];
    end
  end

  // No outstanding bytes remain
  assign demand_empty = replace ? (operand[22] || (operand == 23'd0)) : (sum[24] || sum_zero);

endmodule
