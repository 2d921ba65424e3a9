// Two-flop synchronizer

module cfr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Keep both stages free of reset so that a reset on either side never disturbs a level in flight
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
