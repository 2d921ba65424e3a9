// Single-port SRAM

module cfr_sram_sp #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // Select the kit macro by word width
  if (WIDTH == 64) begin : macro_256x64
    fakeram_256x64 u_macro (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (enable)
    );
  end
  else begin : macro_256x32
    fakeram7_256x32 u_macro (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (enable)
    );
  end

endmodule
