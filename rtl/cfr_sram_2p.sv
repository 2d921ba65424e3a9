// Two-port register file

module cfr_sram_2p (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Run both ports on one clock and write whole words
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read),
    .rclk      (clk),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write),
    .wclk      (clk),
    .wmask_in  ({64{1'b1}})
  );

endmodule
