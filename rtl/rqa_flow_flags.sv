// Reported and clipped flags of the 512 local flows.
module rqa_flow_flags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic [8:0] modify_insert_flow,
  input  logic [8:0] modify_grant_flow,

  output logic       insert_reported,
  output logic       grant_reported,
  output logic       grant_clipped,

  input  logic       set_valid,
  input  logic [8:0] set_flow,
  input  logic       set_clipped,
  input  logic       clear_request_valid,
  input  logic [8:0] clear_request_flow,
  input  logic       clear_grant_valid,
  input  logic [8:0] clear_grant_flow
);

  localparam int GROUPS     = 16;
  localparam int GROUP_SIZE = 32;

  // WRITE COMMANDS
  // Commands are registered and written one cycle later to keep the pop decision off the array
  logic       set_valid_q;
  logic [8:0] set_flow_q;
  logic       set_clipped_q;
  logic       clear_request_valid_q;
  logic [8:0] clear_request_flow_q;
  logic       clear_grant_valid_q;
  logic [8:0] clear_grant_flow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid_q           <= 1'b0;
      clear_request_valid_q <= 1'b0;
      clear_grant_valid_q   <= 1'b0;
    end else begin
      set_valid_q           <= set_valid;
      clear_request_valid_q <= clear_request_valid;
      clear_grant_valid_q   <= clear_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_flow_q           <= set_flow;
    set_clipped_q        <= set_clipped;
    clear_request_flow_q <= clear_request_flow;
    clear_grant_flow_q   <= clear_grant_flow;
  end

  // FLAG ARRAY
  logic [511:0] reported;
  logic [511:0] clipped;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                  group_enable;
    logic                  group_clk;
    logic [GROUP_SIZE-1:0] set_hit;
    logic [GROUP_SIZE-1:0] clear_hit;
    logic [GROUP_SIZE-1:0] reported_q;
    logic [GROUP_SIZE-1:0] clipped_q;

    assign group_enable = !rst_n
                       || (set_valid_q && (set_flow_q[8:5] == 4'(g)))
                       || (clear_request_valid_q && (clear_request_flow_q[8:5] == 4'(g)))
                       || (clear_grant_valid_q && (clear_grant_flow_q[8:5] == 4'(g)));

    rqa_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (test_mode),
      .gated_clk   (group_clk)
    );

    for (genvar f = 0; f < GROUP_SIZE; f++) begin : g_flow
      assign set_hit[f]   = set_valid_q && (set_flow_q == 9'(g * GROUP_SIZE + f));
      assign clear_hit[f] = (clear_request_valid_q && (clear_request_flow_q == 9'(g * GROUP_SIZE + f)))
                         || (clear_grant_valid_q && (clear_grant_flow_q == 9'(g * GROUP_SIZE + f)));
    end

    // Flows start reported, since the scheduler already assumes the initialized figure of zero. A clear
    // wins over a set of the same flow in one cycle.
    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        reported_q <= '1;
        clipped_q  <= '0;
      end else begin
        reported_q <= ~clear_hit & (set_hit | reported_q);
        clipped_q  <= (set_hit & {GROUP_SIZE{set_clipped_q}}) | (~set_hit & clipped_q);
      end
    end

    assign reported[g * GROUP_SIZE +: GROUP_SIZE] = reported_q;
    assign clipped[g * GROUP_SIZE +: GROUP_SIZE]  = clipped_q;
  end

  // READ IN THE MODIFY STAGE
  logic insert_reported_read;
  logic grant_reported_read;
  logic grant_clipped_read;

  always_comb begin
    insert_reported_read = reported[modify_insert_flow];
    grant_reported_read  = reported[modify_grant_flow];
    grant_clipped_read   = clipped[modify_grant_flow];
    if ((clear_request_valid_q && (clear_request_flow_q == modify_insert_flow))
        || (clear_grant_valid_q && (clear_grant_flow_q == modify_insert_flow))) begin
      insert_reported_read = 1'b0;
    end else if (set_valid_q && (set_flow_q == modify_insert_flow)) begin
      insert_reported_read = 1'b1;
    end
    if ((clear_request_valid_q && (clear_request_flow_q == modify_grant_flow))
        || (clear_grant_valid_q && (clear_grant_flow_q == modify_grant_flow))) begin
      grant_reported_read = 1'b0;
    end else if (set_valid_q && (set_flow_q == modify_grant_flow)) begin
      grant_reported_read = 1'b1;
    end
    if (set_valid_q && (set_flow_q == modify_grant_flow)) begin
      grant_clipped_read = set_clipped_q;
    end
  end

  logic [8:0] list_insert_flow_q;
  logic [8:0] list_grant_flow_q;
  logic       list_insert_reported_q;
  logic       list_grant_reported_q;
  logic       list_grant_clipped_q;

  always_ff @(posedge clk) begin
    list_insert_flow_q     <= modify_insert_flow;
    list_grant_flow_q      <= modify_grant_flow;
    list_insert_reported_q <= insert_reported_read;
    list_grant_reported_q  <= grant_reported_read;
    list_grant_clipped_q   <= grant_clipped_read;
  end

  // LIST STAGE VIEW
  // The commands of the previous list cycle are not yet in the array or the read registers
  always_comb begin
    insert_reported = list_insert_reported_q;
    grant_reported  = list_grant_reported_q;
    grant_clipped   = list_grant_clipped_q;
    if ((clear_request_valid_q && (clear_request_flow_q == list_insert_flow_q))
        || (clear_grant_valid_q && (clear_grant_flow_q == list_insert_flow_q))) begin
      insert_reported = 1'b0;
    end else if (set_valid_q && (set_flow_q == list_insert_flow_q)) begin
      insert_reported = 1'b1;
    end
    if ((clear_request_valid_q && (clear_request_flow_q == list_grant_flow_q))
        || (clear_grant_valid_q && (clear_grant_flow_q == list_grant_flow_q))) begin
      grant_reported = 1'b0;
    end else if (set_valid_q && (set_flow_q == list_grant_flow_q)) begin
      grant_reported = 1'b1;
    end
    if (set_valid_q && (set_flow_q == list_grant_flow_q)) begin
      grant_clipped = set_clipped_q;
    end
  end

endmodule
