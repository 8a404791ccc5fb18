// Reset synchroniser and pipeline, high-active reset out
module reset_sync #(
  parameter SYNCHRONISE = 1,
  parameter STAGES      = 1
) (
  input  wire clk,
  input  wire reset_in,
  output wire reset_out
);

  wire first;

  // Input stage
  generate
    if (SYNCHRONISE != 0) begin : g_sync
      sync_cell u_sync (
        .clk (clk),
        .d   (reset_in),
        .q   (first)
      );
    end else begin : g_direct
      assign first = reset_in;
    end
  endgenerate

  // Pipeline
  generate
    if (STAGES > 0) begin : g_pipe
      reg [STAGES-1:0] stage;
      integer i;

      always @(posedge clk) begin
        stage[0] <= first;
        for (i = 1; i < STAGES; i = i + 1)
          stage[i] <= stage[i-1];
      end

      assign reset_out = stage[STAGES-1];
    end else begin : g_none
      assign reset_out = first;
    end
  endgenerate

endmodule
