// Sample delay line

module cfr_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] in_sample,
  input  logic        in_valid,
  input  logic        in_gate,
  output logic [31:0] out_sample,
  output logic        out_valid,
  output logic        out_gate
);

  // A sample is written at its cycle 3 and read at its cycle 87, so the output register holds it at cycle 90
  localparam int DEPTH = 84;

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  fill;
  logic        filled;
  logic [63:0] write_data;
  logic [63:0] read_data;

  // Step both pointers every cycle, DEPTH words apart
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= 7'(128 - DEPTH);
    end
    else begin
      write_pointer <= write_pointer + 7'd1;
      read_pointer <= read_pointer + 7'd1;
    end
  end

  // Count the words written since reset, and mask reads until DEPTH of them are in
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      filled <= 1'b0;
    end
    else begin
      if (fill != 7'(DEPTH)) begin
        fill <= fill + 7'd1;
      end
      filled <= fill == 7'(DEPTH);
    end
  end

  assign write_data = {30'b0, in_gate, in_valid, in_sample};

  cfr_sram_2p u_line (
    .clk           (clk),
    .write         (1'b1),
    .write_address (write_pointer),
    .write_data    (write_data),
    .read          (1'b1),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  // cycle 88 of the sample: masked delay line output
  always_ff @(posedge clk) begin
    if (filled) begin
      out_sample <= read_data[31:0];
      out_valid <= read_data[32];
      out_gate <= read_data[33];
    end
    else begin
      out_sample <= '0;
      out_valid <= 1'b0;
      out_gate <= 1'b0;
    end
  end

endmodule
