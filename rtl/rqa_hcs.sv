// Header check sequence over the first four or six bytes of a header.
module rqa_hcs (
  input  logic [47:0] header,       // byte 0 in 47:40
  output logic [15:0] check_four,
  output logic [15:0] check_six
);

  // Bit-serial CRC-16, polynomial 0x1021, most significant bit first
  function automatic logic [15:0] crc_serial(input logic [15:0] start, input logic [47:0] data, input int byte_count);
    logic [15:0] crc;
    logic        feedback;
    crc = start;
    for (int position = 47; position >= 48 - 8 * byte_count; position--) begin
      feedback = crc[15] ^ data[position];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  localparam logic [15:0] OFFSET_FOUR = crc_serial(16'hFFFF, 48'd0, 4);
  localparam logic [15:0] OFFSET_SIX  = crc_serial(16'hFFFF, 48'd0, 6);

  // The CRC is affine in the data, so each check bit is the XOR of a fixed set of header bits
  logic [15:0][47:0] mask_four;
  logic [15:0][47:0] mask_six;

  for (genvar position = 0; position < 48; position++) begin : g_position
    localparam logic [15:0] COLUMN_FOUR = crc_serial(16'h0000, 48'd1 << position, 4);
    localparam logic [15:0] COLUMN_SIX  = crc_serial(16'h0000, 48'd1 << position, 6);

    for (genvar row = 0; row < 16; row++) begin : g_row
      assign mask_four[row][position] = COLUMN_FOUR[row];
      assign mask_six[row][position]  = COLUMN_SIX[row];
    end
  end

  for (genvar row = 0; row < 16; row++) begin : g_check
    assign check_four[row] = OFFSET_FOUR[row] ^ (^(header & mask_four[row]));
    assign check_six[row]  = OFFSET_SIX[row] ^ (^(header & mask_six[row]));
  end

endmodule
