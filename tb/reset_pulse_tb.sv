`timescale 1ns / 1ps

module reset_pulse_tb;

  localparam int MAIN_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int INIT_TIMEOUT = 400;
  localparam int CYCLES_AFTER_INIT = 64;
  localparam int WATCH_CYCLES = 2 * INIT_TIMEOUT;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.58825 clk = ~clk;

  // pclk starts off the clk grid, so the two domains drift against each other
  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  // DUT
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  logic burst_valid;
  wire burst_ready;
  logic [127:0] burst_data;
  logic [11:0] burst_flow;
  logic burst_sop;
  logic burst_eop;
  logic [3:0] burst_empty;
  logic grant_valid;
  logic [11:0] grant_flow;
  logic [21:0] grant_bytes;
  wire grant_ready;
  wire req_valid;
  logic req_ready;
  wire [47:0] req_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  rqa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .burst_valid(burst_valid),
    .burst_ready(burst_ready),
    .burst_data(burst_data),
    .burst_flow(burst_flow),
    .burst_sop(burst_sop),
    .burst_eop(burst_eop),
    .burst_empty(burst_empty),
    .grant_valid(grant_valid),
    .grant_flow(grant_flow),
    .grant_bytes(grant_bytes),
    .grant_ready(grant_ready),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // INPUTS AT KNOWN VALUES
  int pulse_cycles;

  initial begin
    pulse_cycles = 4;
    void'($value$plusargs("pulse_cycles=%d", pulse_cycles));
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    burst_valid = 1'b0;
    burst_data = '0;
    burst_flow = '0;
    burst_sop = 1'b0;
    burst_eop = 1'b0;
    burst_empty = '0;
    grant_valid = 1'b0;
    grant_flow = '0;
    grant_bytes = '0;
    req_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
  end

  // SEQUENCE
  int first_init;
  int rises;
  int first_rise;
  int low_cycles;
  bit failed;
  logic grant_ready_q;

  initial begin
    failed = 1'b0;

    // First reset and initialization
    repeat (MAIN_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    // Sampled as in the watch below, just after each rising edge.
    first_init = 0;
    while (grant_ready !== 1'b1 && first_init < INIT_TIMEOUT) begin
      @(posedge clk);
      #0.1;
      first_init++;
    end
    if (grant_ready !== 1'b1) begin
      $display("FAIL grant_ready is %b %0d cycles after the first reset", grant_ready, first_init);
      failed = 1'b1;
    end else begin
      $display("first initialization: grant_ready rose %0d cycles after rst_n rose", first_init);
    end
    repeat (CYCLES_AFTER_INIT) @(posedge clk);

    // The pulse
    @(negedge clk);
    rst_n = 1'b0;
    // +pulse_cycles=0 is a pulse that spans no rising edge: a quarter period after the falling edge.
    if (pulse_cycles == 0)
      #0.29;
    else
      repeat (pulse_cycles) @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n low for %0d cycles", pulse_cycles);

    // Watch grant_ready from the release on
    // A rise before a full initialization's count is a grant taken while the slices clear their banks.
    rises = 0;
    first_rise = -1;
    low_cycles = 0;
    grant_ready_q = 1'b0;
    for (int i = 1; i <= WATCH_CYCLES; i++) begin
      @(posedge clk);
      #0.1;
      if ($isunknown(grant_ready)) begin
        $display("FAIL grant_ready is %b %0d cycles after the release", grant_ready, i);
        failed = 1'b1;
      end
      if (grant_ready === 1'b0)
        low_cycles++;
      if (grant_ready === 1'b1 && grant_ready_q !== 1'b1) begin
        rises++;
        if (first_rise < 0)
          first_rise = i;
        $display("grant_ready rose %0d cycles after the release", i);
      end
      grant_ready_q = grant_ready;
    end

    // VERDICT
    if (low_cycles == 0) begin
      $display("FAIL grant_ready never fell after the pulse");
      failed = 1'b1;
    end
    if (rises != 1) begin
      $display("FAIL grant_ready rose %0d times after the pulse, once expected", rises);
      failed = 1'b1;
    end
    if (first_rise >= 0 && first_rise < first_init) begin
      $display("FAIL grant_ready rose %0d cycles after the pulse, before the %0d of a full initialization",
               first_rise, first_init);
      failed = 1'b1;
    end
    if (failed)
      $display("reset pulse: FAIL");
    else
      $display("reset pulse: pass");
    $finish;
  end

endmodule
