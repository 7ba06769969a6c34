`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int MAIN_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int SYNC_CYCLES = 3;            // two synchronizer stages and the first reset flop
  localparam int INIT_TIMEOUT = 400;
  localparam int CYCLES_AFTER_INIT = 64;
  localparam int APB_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 12;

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
  // A reset named by +skip_reset= stays high from time zero, which is the bad case the check must catch.
  string skip_reset;

  initial begin
    skip_reset = "";
    void'($value$plusargs("skip_reset=%s", skip_reset));
    rst_n = (skip_reset == "rst_n");
    presetn = (skip_reset == "presetn");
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
    if (skip_reset != "")
      $display("reset %s is never asserted", skip_reset);
  end

  // RESET RELEASE
  logic main_checked = 1'b0;
  logic apb_checked = 1'b0;

  initial begin
    repeat (MAIN_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SYNC_CYCLES) @(posedge clk);
    main_checked = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    repeat (SYNC_CYCLES) @(posedge pclk);
    apb_checked = 1'b1;
  end

  // UNKNOWN OUTPUTS
  int unknown_samples = 0;
  int main_samples = 0;
  int apb_samples = 0;

  task automatic report_unknown(input string name, input string value);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT)
      $display("FAIL %0.3f ns: %s is %s", $realtime, name, value);
  endtask

  always @(posedge clk) begin
    if (main_checked) begin
      main_samples++;
      if ($isunknown(burst_ready))
        report_unknown("burst_ready", $sformatf("%b", burst_ready));
      if ($isunknown(grant_ready))
        report_unknown("grant_ready", $sformatf("%b", grant_ready));
      if ($isunknown(req_valid))
        report_unknown("req_valid", $sformatf("%b", req_valid));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(posedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // SEQUENCE
  int init_cycles;
  int apb_cycles;

  initial begin
    wait (main_checked && apb_checked);

    // Bank clear and init done
    init_cycles = 0;
    while (grant_ready !== 1'b1 && init_cycles < INIT_TIMEOUT) begin
      @(posedge clk);
      init_cycles++;
    end
    if (grant_ready !== 1'b1)
      $display("FAIL grant_ready is %b after %0d cycles, init not seen", grant_ready, init_cycles);
    else
      $display("init done %0d cycles after the check began", init_cycles);
    repeat (CYCLES_AFTER_INIT) @(posedge clk);

    // One APB read of the identification register
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = 16'h0000;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_cycles = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && apb_cycles < APB_TIMEOUT) begin
      @(posedge pclk);
      apb_cycles++;
    end
    if (apb_pready !== 1'b1)
      $display("FAIL APB read not completed in %0d pclk cycles", APB_TIMEOUT);
    else
      $display("APB read of 0x0000 gave %h after %0d wait cycles", apb_prdata, apb_cycles);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (CYCLES_AFTER_INIT) @(posedge clk);

    // VERDICT
    $display("%0d clk and %0d pclk samples, %0d unknown", main_samples, apb_samples, unknown_samples);
    if (unknown_samples == 0 && init_cycles < INIT_TIMEOUT && apb_cycles < APB_TIMEOUT)
      $display("reset xcheck: pass");
    else
      $display("reset xcheck: FAIL");
    $finish;
  end

endmodule
