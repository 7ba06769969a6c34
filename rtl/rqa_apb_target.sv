// Main-domain side of the APB bridge with the register decode and the configuration bus master.
module rqa_apb_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        initialized,

  input  logic        access_request,        // pclk domain
  input  logic [13:0] access_address,        // pclk domain, word address
  input  logic        access_write,          // pclk domain
  input  logic [25:0] access_wdata,          // pclk domain
  output logic        access_acknowledge,
  output logic        access_busy,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [11:0] cfg_req_flow,
  output logic [25:0] cfg_req_wdata,
  input  logic        cfg_rsp_valid,
  input  logic [25:0] cfg_rsp_rdata,

  input  logic [31:0] burst_count,
  input  logic [31:0] piggyback_count,
  input  logic [31:0] queue_depth_count,
  input  logic [31:0] hcs_error_count,
  input  logic [31:0] truncated_count,
  input  logic [31:0] grant_count,
  input  logic [31:0] request_count
);

  localparam logic [31:0] ID_VALUE = 32'h5251_4101;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    CONFIG,
    RESPOND,
    DONE
  } state_t;

  // SYNCHRONIZERS
  logic        request_sync;
  logic        write_sync;
  logic [13:0] address_sync;
  logic [25:0] wdata_sync;

  // Address and data settle a full pclk cycle before the request rises
  rqa_sync #(
    .WIDTH (42)
  ) u_sync_access (
    .clk      (clk),
    .data_in  ({access_request, access_write, access_address, access_wdata}),
    .data_out ({request_sync, write_sync, address_sync, wdata_sync})
  );

  // DECODE
  logic [13:0] address_q;
  logic        write_q;
  logic [25:0] wdata_q;
  logic        config_access;
  logic        register_hit;
  logic [31:0] register_value;

  assign config_access = address_q[13:12] == 2'b01;

  always_comb begin
    register_hit   = 1'b1;
    register_value = 32'd0;
    case (address_q)
      14'h0000: register_value = ID_VALUE;
      14'h0001: register_value = {31'd0, initialized};
      14'h0004: register_value = burst_count;
      14'h0005: register_value = piggyback_count;
      14'h0006: register_value = queue_depth_count;
      14'h0007: register_value = hcs_error_count;
      14'h0008: register_value = truncated_count;
      14'h0009: register_value = grant_count;
      14'h000A: register_value = request_count;
      default:  register_hit   = 1'b0;
    endcase
  end

  // ACCESS SEQUENCE
  state_t      state_q;
  state_t      state_next;
  logic        acknowledge_q;
  logic        busy_q;
  logic        cfg_valid_q;
  logic [31:0] rdata_q;
  logic        error_q;

  // An access starts only after initialization, and one abandoned by an APB reset finishes without an acknowledge
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (request_sync && initialized) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (config_access) begin
          state_next = CONFIG;
        end else begin
          state_next = RESPOND;
        end
      end
      CONFIG: begin
        if (cfg_rsp_valid) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (request_sync) begin
          state_next = DONE;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      acknowledge_q <= 1'b0;
      busy_q        <= 1'b0;
      cfg_valid_q   <= 1'b0;
    end else begin
      state_q       <= state_next;
      acknowledge_q <= state_next == DONE;
      busy_q        <= state_next != IDLE;
      cfg_valid_q   <= state_q == EXECUTE && config_access;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      address_q <= address_sync;
      write_q   <= write_sync;
      wdata_q   <= wdata_sync;
    end
  end

  // Unlisted addresses and writes to read-only registers end in an error and change nothing.
  // The response has no reset. It must not move while pclk can still sample the acknowledge, and a main reset
  // clears the acknowledge on the same edge.
  always_ff @(posedge clk) begin
    if (state_q == EXECUTE && !config_access) begin
      rdata_q <= (register_hit && !write_q) ? register_value : 32'd0;
      error_q <= !register_hit || write_q;
    end else if (state_q == CONFIG && cfg_rsp_valid) begin
      rdata_q <= write_q ? 32'd0 : {4'd0, cfg_rsp_rdata[25:22], 2'd0, cfg_rsp_rdata[21:0]};
      error_q <= 1'b0;
    end
  end

  assign access_acknowledge = acknowledge_q;
  assign access_busy        = busy_q;
  assign response_rdata     = rdata_q;
  assign response_error     = error_q;

  assign cfg_req_valid = cfg_valid_q;
  assign cfg_req_write = write_q;
  assign cfg_req_flow  = address_q[11:0];
  assign cfg_req_wdata = wdata_q;

endmodule
