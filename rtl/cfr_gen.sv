// Cancellation pulse generator

module cfr_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] error,
  input  logic        tap_en,
  input  logic        tap_we,
  input  logic [7:0]  tap_addr,
  input  logic [31:0] tap_wdata,
  output logic [31:0] tap_rdata,
  output logic        gen_idle,
  output logic        out_valid,
  output logic [18:0] out_i,
  output logic [18:0] out_q
);

  logic               gated_clk;
  logic               clock_enable;
  logic               active;
  logic               first;
  logic               read_valid;
  logic               tap_valid;
  logic               product_valid;
  logic               reading;
  logic [7:0]         tap;
  logic [7:0]         read_address;
  logic               ram_enable;
  logic [7:0]         ram_address;
  logic [31:0]        ram_data;
  logic signed [11:0] tap_i_c15;
  logic signed [11:0] tap_q_c15;
  logic signed [15:0] error_i_c15;
  logic signed [15:0] error_q_c15;
  logic signed [27:0] product_ii_c16;
  logic signed [27:0] product_qq_c16;
  logic signed [27:0] product_iq_c16;
  logic signed [27:0] product_qi_c16;
  logic signed [28:0] real_sum;
  logic signed [28:0] imag_sum;
  logic signed [28:0] real_rounded;
  logic signed [28:0] imag_rounded;

  // Run the clock while starting, reading taps, draining products, serving a tap access or in reset
  assign clock_enable = start || active || read_valid || tap_valid || product_valid || tap_en || rst;

  cfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Step the tap address from 0 at the start to 128
  assign reading = start || active;
  assign read_address = start ? 8'd0 : tap + 8'd1;

  // cycle 14: tap counter, beside the address that the pulse SRAM takes at this edge
  always_ff @(posedge gated_clk) begin
    tap <= read_address;
  end

  // Track the pulse through the pipeline on the free-running clock
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      first <= 1'b0;
      read_valid <= 1'b0;
      tap_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      active <= start || (active && tap != 8'd127);
      first <= start;
      read_valid <= reading;
      tap_valid <= read_valid;
      product_valid <= tap_valid;
      out_valid <= product_valid;
    end
  end

  // Share the pulse SRAM with tap accesses while idle
  assign gen_idle = !(start || active || read_valid || tap_valid || product_valid || out_valid);
  assign ram_enable = reading || tap_en;
  assign ram_address = tap_en ? tap_addr : read_address;

  cfr_sram_sp #(
    .WIDTH (32)
  ) u_taps (
    .clk        (gated_clk),
    .enable     (ram_enable),
    .write      (tap_en && tap_we),
    .address    (ram_address),
    .write_data (tap_wdata),
    .read_data  (ram_data)
  );

  assign tap_rdata = ram_data;

  // cycle 15: tap h[k] and error e
  // Take the error one cycle after the start, from the scheduler's held copy. A generator restarted
  // 129 cycles after its last start forms the old pulse's last product in that cycle, with the old error.
  always_ff @(posedge gated_clk) begin
    tap_i_c15 <= ram_data[11:0];
    tap_q_c15 <= ram_data[27:16];
    if (first) begin
      error_i_c15 <= error[15:0];
      error_q_c15 <= error[31:16];
    end
  end

  // cycle 16: the four products of e * h
  always_ff @(posedge gated_clk) begin
    product_ii_c16 <= error_i_c15 * tap_i_c15;
    product_qq_c16 <= error_q_c15 * tap_q_c15;
    product_iq_c16 <= error_i_c15 * tap_q_c15;
    product_qi_c16 <= error_q_c15 * tap_i_c15;
  end

  // Round re and im by 10 bits, ties away from zero
  assign real_sum = 29'(product_ii_c16) - 29'(product_qq_c16);
  assign imag_sum = 29'(product_iq_c16) + 29'(product_qi_c16);
  assign real_rounded = real_sum + 29'sd511 + 29'(!real_sum[28]);
  assign imag_rounded = imag_sum + 29'sd511 + 29'(!imag_sum[28]);

  // cycle 17: generator output
  always_ff @(posedge gated_clk) begin
    out_i <= 19'(real_rounded >>> 10);
    out_q <= 19'(imag_rounded >>> 10);
  end

endmodule
