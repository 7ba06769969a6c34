// APB3 slave on pclk that passes each access to the main clock domain over a level handshake.
module rqa_apb_slave (
  input  logic        pclk,
  input  logic        presetn,               // synchronized to pclk
  input  logic        main_reset_n,          // main reset, synchronized to pclk

  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,           // the acknowledge cannot return before the access phase
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,             // bits 1:0 ignored
  input  logic [31:0] apb_pwdata,            // only the configuration word fields are writable
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access_request,
  output logic [13:0] access_address,        // word address
  output logic        access_write,
  output logic [25:0] access_wdata,          // priority 25:22, burst limit 21:0
  input  logic        access_acknowledge,    // main clock domain
  input  logic        access_busy,           // main clock domain
  input  logic [31:0] response_rdata,        // main clock domain
  input  logic        response_error         // main clock domain
);

  typedef enum logic [1:0] {
    READY,
    REQUEST,
    CLOSE
  } state_t;

  // SYNCHRONIZERS
  logic        acknowledge_sync;
  logic        busy_sync;
  logic        error_sync;
  logic [31:0] rdata_sync;

  // The response is loaded at least one main clock cycle before the acknowledge rises
  rqa_sync #(
    .WIDTH (35)
  ) u_sync_response (
    .clk      (pclk),
    .data_in  ({access_acknowledge, access_busy, response_error, response_rdata}),
    .data_out ({acknowledge_sync, busy_sync, error_sync, rdata_sync})
  );

  // ACCESS CAPTURE
  // An access is taken in its first cycle with apb_psel high, setup or access phase, so one that
  // starts while the reset synchronizer still holds the slave is not missed.
  // During a main reset the access on the bus is taken again on every edge, because the master may
  // or may not have seen an apb_pready that the reset withdrew.
  logic        capture;
  logic        load_access;
  logic        transfer_q;
  logic        pready_q;
  logic [13:0] address_q;
  logic        write_q;
  logic [25:0] wdata_q;

  assign capture     = apb_psel && !transfer_q && !pready_q;
  assign load_access = capture || (apb_psel && !main_reset_n);

  always_ff @(posedge pclk) begin
    if (load_access) begin
      address_q <= apb_paddr[15:2];
      write_q   <= apb_pwrite;
      wdata_q   <= {apb_pwdata[27:24], apb_pwdata[21:0]};
    end
  end

  assign access_address = address_q;
  assign access_write   = write_q;
  assign access_wdata   = wdata_q;

  // HANDSHAKE
  // After a reset the slave waits in CLOSE until the main domain has dropped both levels,
  // so a response to an abandoned access is never taken for a new one.
  state_t      state_q;
  logic        pending_q;
  logic        request_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state_q    <= CLOSE;
      transfer_q <= 1'b0;
      pending_q  <= 1'b0;
      request_q  <= 1'b0;
      pready_q   <= 1'b0;
      pslverr_q  <= 1'b0;
      prdata_q   <= 32'd0;
    end else if (!main_reset_n) begin
      // From the fall of rst_n until two edges after its rise, an access on the bus stays requested and no
      // acknowledge is taken, so an acknowledge from before the reset drains from u_sync_response unused and
      // the main domain performs the access again after its initialization. Every edge sets these registers
      // from apb_psel alone, which repairs the edge at which the reset fell, where some may have missed it.
      pending_q  <= 1'b0;
      pready_q   <= 1'b0;
      transfer_q <= apb_psel;
      request_q  <= apb_psel;
      state_q    <= apb_psel ? REQUEST : CLOSE;
    end else begin
      pready_q <= 1'b0;
      if (capture) begin
        transfer_q <= 1'b1;
        pending_q  <= 1'b1;
      end
      case (state_q)
        READY: begin
          if (pending_q) begin
            pending_q <= 1'b0;
            request_q <= 1'b1;
            state_q   <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            transfer_q <= 1'b0;
            request_q  <= 1'b0;
            pready_q   <= 1'b1;
            pslverr_q  <= error_sync;
            prdata_q   <= rdata_sync;
            state_q    <= CLOSE;
          end
        end
        default: begin
          if (!acknowledge_sync && !busy_sync) begin
            state_q <= READY;
          end
        end
      endcase
    end
  end

  assign access_request = request_q;
  assign apb_pready     = pready_q && main_reset_n;     // withdrawn at once by a main reset
  assign apb_pslverr    = pslverr_q;
  assign apb_prdata     = prdata_q;

endmodule
