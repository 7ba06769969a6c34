// One demand bank with its one-cycle read-modify-write loop and forwarding.
module rqa_bank_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        op_clock_enable,
  input  logic        op_valid,
  input  logic        op_write,
  input  logic [7:0]  op_count,
  input  logic        op_request,
  input  logic        op_replace,
  input  logic        op_type,
  input  logic [6:0]  op_address,
  input  logic [22:0] op_operand,

  input  logic        clear_valid,
  input  logic [6:0]  clear_address,

  output logic [31:0] result,
  output logic        result_empty
);

  // ISSUE STAGE
  logic        valid_q;
  logic        write_q;
  logic [7:0]  count_q;
  logic        request_q;
  logic        replace_q;
  logic        type_q;
  logic [6:0]  address_q;
  logic [22:0] operand_q;
  logic        forward_q;
  logic        clear_q;
  logic [6:0]  clear_address_q;
  logic [31:0] result_q;
  logic        result_empty_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      forward_q <= 1'b0;
    end else begin
      valid_q   <= op_valid;
      forward_q <= op_valid && valid_q && write_q && (op_address == address_q);
    end
  end

  // A clear is loaded as a replace by zero, so the loop carries no extra mux for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q         <= op_write;
    count_q         <= op_count;
    request_q       <= op_request;
    replace_q       <= op_replace || clear_valid;
    type_q          <= op_type;
    address_q       <= op_address;
    operand_q       <= clear_valid ? 23'd0 : op_operand;
    clear_address_q <= clear_address;
  end

  // MODIFY STAGE
  logic [31:0] read_data;
  logic [31:0] word;
  logic [22:0] demand_next;
  logic        demand_empty;
  logic [31:0] word_next;
  logic        bank_write;
  logic [6:0]  bank_write_address;
  logic [31:0] bank_write_data;

  // The bank returns the old word while the previous operation writes it
  assign word = forward_q ? result_q : read_data;

  rqa_demand_update u_update (
    .demand       (word[22:0]),
    .operand      (operand_q),
    .replace      (replace_q),
    .demand_next  (demand_next),
    .demand_empty (demand_empty)
  );

  assign word_next[22:0]  = demand_next;
  assign word_next[23]    = request_q ? type_q : word[23];
  assign word_next[31:24] = word[31:24] + count_q;

  assign bank_write         = clear_q || (valid_q && write_q);
  assign bank_write_address = clear_q ? clear_address_q : address_q;
  assign bank_write_data    = {clear_q ? 9'd0 : word_next[31:23], demand_next};

  rqa_bank_ram u_ram (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .read_clock_enable (op_clock_enable),
    .read_enable       (op_valid),
    .read_address      (op_address),
    .read_data         (read_data),
    .write_enable      (bank_write),
    .write_address     (bank_write_address),
    .write_data        (bank_write_data)
  );

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    result_q       <= word_next;
    result_empty_q <= demand_empty;
  end

  assign result       = result_q;
  assign result_empty = result_empty_q;

endmodule
