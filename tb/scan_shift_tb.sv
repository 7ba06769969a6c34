`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 16384;

  // SHIFT CLOCK
  // Every clock of the netlist takes the one shift clock of 100 MHz.
  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  // DUT
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk(clk),
`ifdef SCAN_PCLK
    .pclk(clk),
    .presetn(rst_n),
`endif
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // EXPECTED CHAINS
  int cycles;
  int delay [CHAINS];
  int polarity [CHAINS];
  int setup_errors = 0;

  initial begin
    int value;
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("FAIL no shift length given, or more than %0d cycles", MAX_CYCLES);
      setup_errors++;
      cycles = 0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($value$plusargs($sformatf("delay%0d=%%d", c), value)) begin
        delay[c] = value;
      end else begin
        $display("FAIL chain %0d has no expected delay", c);
        setup_errors++;
      end
      if ($value$plusargs($sformatf("polarity%0d=%%d", c), value)) begin
        polarity[c] = value;
      end else begin
        $display("FAIL chain %0d has no expected polarity", c);
        setup_errors++;
      end
    end
  end

  // SHIFT
  // Each bit is driven 1 ns after a rising edge and the outputs are sampled 1 ns before the next.
  logic stream_in [CHAINS][MAX_CYCLES];
  logic stream_out [CHAINS][MAX_CYCLES];
  int seed = 32'h5ca1_ab1e;

  initial begin
    #0.1;
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk);
      #1.0;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = $random(seed);
        stream_in[c][k] = scan_in[c];
      end
      @(negedge clk);
      #4.0;
      for (int c = 0; c < CHAINS; c++)
        stream_out[c][k] = scan_out[c];
    end
    check_chains();
    $finish;
  end

  // COMPARISON
  // Returns the number of samples from cycle 'shift' on that differ from the input 'shift'
  // cycles earlier, inverted when 'inverted' is set.
  function automatic int mismatches(int c, int shift, int inverted);
    int count = 0;
    for (int k = shift; k < cycles; k++)
      if (stream_out[c][k] !== (stream_in[c][k - shift] ^ inverted[0]))
        count++;
    return count;
  endfunction

  function automatic string sense(int inverted);
    return inverted ? "inverted" : "true";
  endfunction

  task automatic check_chains();
    int failed = setup_errors;
    int errors;
    int found;
    for (int c = 0; c < CHAINS && setup_errors == 0; c++) begin
      errors = mismatches(c, delay[c], polarity[c]);
      if (errors == 0) begin
        $display("pass chain %0d: %0d cycles, %s", c, delay[c], sense(polarity[c]));
        continue;
      end
      failed++;
      $display("FAIL chain %0d: %0d of %0d samples differ from %0d cycles, %s", c, errors, cycles - delay[c],
               delay[c], sense(polarity[c]));

      // Diagnosis: the delay and polarity that the stream does show, if any
      found = 0;
      for (int shift = 0; shift < cycles - 64 && !found; shift++)
        for (int inverted = 0; inverted < 2 && !found; inverted++)
          if (mismatches(c, shift, inverted) == 0) begin
            $display("     chain %0d shows %0d cycles, %s", c, shift, sense(inverted));
            found = 1;
          end
      if (!found)
        $display("     chain %0d shows no delay and polarity, last samples %b %b %b %b", c,
                 stream_out[c][cycles - 4], stream_out[c][cycles - 3], stream_out[c][cycles - 2], stream_out[c][cycles - 1]);
    end
    $display("%0d chains, %0d shift cycles", CHAINS, cycles);
    if (failed == 0 && cycles > 0)
      $display("scan shift: pass");
    else
      $display("scan shift: FAIL");
  endtask

endmodule
