// APB slave on pclk that forwards each access to the clk-domain registers.
// An access raises a request level with address and data held, the clk side
// performs it and raises an acknowledge, and the access ends once that is seen
// here. While the core is in reset or clearing its tables the access ends at
// once with PSLVERR, and an access already waiting is abandoned the same way.
module apb_bridge (
  input  wire        pclk,
  input  wire        preset,
  input  wire        scan_en,

  // APB
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  // Core status, asynchronous
  input  wire        core_reset_n,
  input  wire        core_clearing,

  // Handshake with the clk side
  output reg         request,
  output reg         request_write,
  output reg  [9:0]  request_addr,
  output reg  [31:0] request_wdata,
  input  wire        acknowledge,
  input  wire [31:0] response_rdata,
  input  wire        response_error
);

  wire core_reset_n_sync;
  wire core_clearing_sync;
  wire acknowledge_sync;

  sync_cell u_sync_core_reset (
    .clk (pclk),
    .d   (core_reset_n),
    .q   (core_reset_n_sync)
  );

  sync_cell u_sync_clearing (
    .clk (pclk),
    .d   (core_clearing),
    .q   (core_clearing_sync)
  );

  sync_cell u_sync_acknowledge (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  wire core_down = ~core_reset_n_sync | core_clearing_sync;

  // A new access waits until the previous handshake has fully returned to idle
  wire access_pending = apb_psel & apb_penable & ~apb_pready & ~request;
  wire start = access_pending & ~acknowledge_sync & ~core_down;
  wire refuse = access_pending & core_down;
  wire answer = request & acknowledge_sync;
  wire abandon = request & ~acknowledge_sync & core_down;

  // Request level
  always @(posedge pclk) begin
    if (preset)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (answer | abandon)
      request <= 1'b0;
  end

  // Held address and data
  wire request_clock;

  clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always @(posedge request_clock) begin
    request_write <= apb_pwrite;
    request_addr <= apb_paddr[11:2];
    request_wdata <= apb_pwdata;
  end

  // Response
  wire finish = answer | abandon | refuse;
  wire failed = abandon | refuse | response_error;

  always @(posedge pclk) begin
    if (preset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= finish & failed;
      apb_prdata <= (answer & ~response_error) ? response_rdata : 32'd0;
    end
  end

endmodule
