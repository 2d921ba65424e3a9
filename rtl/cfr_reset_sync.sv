// Reset synchronizer

module cfr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic meta;

  // Assert and release on the clock edge; the second stage holds the active-high reset so that
  // other clock domains can sample it straight from a flop
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    rst <= !meta;
  end

endmodule
