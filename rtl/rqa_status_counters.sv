// Status counters of the main clock domain, read over APB.
module rqa_status_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        burst_start_event,
  input  logic        piggyback_event,
  input  logic [1:0]  queue_depth_events,
  input  logic        hcs_error_event,
  input  logic        truncated_event,
  input  logic        grant_event,
  input  logic        request_event,

  output logic [31:0] burst_count,
  output logic [31:0] piggyback_count,
  output logic [31:0] queue_depth_count,
  output logic [31:0] hcs_error_count,
  output logic [31:0] truncated_count,
  output logic [31:0] grant_count,
  output logic [31:0] request_count
);

  // EVENT REGISTERS
  // Events are registered first because several come straight from ports
  logic       burst_start_q;
  logic       piggyback_q;
  logic [1:0] queue_depth_q;
  logic       hcs_error_q;
  logic       truncated_q;
  logic       grant_q;
  logic       request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_start_q <= 1'b0;
      piggyback_q   <= 1'b0;
      queue_depth_q <= 2'd0;
      hcs_error_q   <= 1'b0;
      truncated_q   <= 1'b0;
      grant_q       <= 1'b0;
      request_q     <= 1'b0;
    end else begin
      burst_start_q <= burst_start_event;
      piggyback_q   <= piggyback_event;
      queue_depth_q <= queue_depth_events;
      hcs_error_q   <= hcs_error_event;
      truncated_q   <= truncated_event;
      grant_q       <= grant_event;
      request_q     <= request_event;
    end
  end

  // COUNTERS
  logic [31:0] burst_count_q;
  logic [31:0] piggyback_count_q;
  logic [31:0] queue_depth_count_q;
  logic [31:0] hcs_error_count_q;
  logic [31:0] truncated_count_q;
  logic [31:0] grant_count_q;
  logic [31:0] request_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_count_q       <= 32'd0;
      piggyback_count_q   <= 32'd0;
      queue_depth_count_q <= 32'd0;
      hcs_error_count_q   <= 32'd0;
      truncated_count_q   <= 32'd0;
      grant_count_q       <= 32'd0;
      request_count_q     <= 32'd0;
    end else begin
      burst_count_q       <= burst_count_q + {31'd0, burst_start_q};
      piggyback_count_q   <= piggyback_count_q + {31'd0, piggyback_q};
      queue_depth_count_q <= queue_depth_count_q + {30'd0, queue_depth_q};
      hcs_error_count_q   <= hcs_error_count_q + {31'd0, hcs_error_q};
      truncated_count_q   <= truncated_count_q + {31'd0, truncated_q};
      grant_count_q       <= grant_count_q + {31'd0, grant_q};
      request_count_q     <= request_count_q + {31'd0, request_q};
    end
  end

  assign burst_count       = burst_count_q;
  assign piggyback_count   = piggyback_count_q;
  assign queue_depth_count = queue_depth_count_q;
  assign hcs_error_count   = hcs_error_count_q;
  assign truncated_count   = truncated_count_q;
  assign grant_count       = grant_count_q;
  assign request_count     = request_count_q;

endmodule
