// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 96;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  // Both clocks shift at 100 MHz
  always #5 clk = ~clk;

  cfr_engine dut (
    .clk_cfr             (clk),
    .rst_cfr_n           (1'b1),
    .s_axis_tdata        (32'd0),
    .s_axis_tvalid       (1'b0),
    .frame_symbol_strobe (1'b0),
    .frame_symbol_index  (9'd0),
    .ring_clk            (clk),
    .ring_rst_n          (1'b1),
    .ring_in_valid       (1'b0),
    .ring_in_data        (8'd0),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_out            (scan_out)
  );

  int unsigned lengths [CHAINS];
  logic [PATTERN_BITS-1:0] patterns [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  string lengths_file;
  int longest;
  int failed;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan shift: no +lengths file given");
      $finish;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $display("scan shift: chain %0d has no length", chain);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        patterns[chain][bit_index] = $urandom;
      end
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // Shift the patterns in and compare them as they leave
    // SDFH has only QN, so a chain of odd length inverts its data.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = patterns[chain][0];
    end
    for (int edges = 1; edges <= longest + PATTERN_BITS; edges++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= lengths[chain] && edges - lengths[chain] < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (patterns[chain][edges - lengths[chain]] ^ lengths[chain][0])) begin
            if (mismatches[chain] < 4) begin
              $display("scan shift: chain %0d bit %0d out %b after %0d edges, expected %b", chain,
                       edges - lengths[chain], scan_out[chain], edges,
                       patterns[chain][edges - lengths[chain]] ^ lengths[chain][0]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = edges < PATTERN_BITS ? patterns[chain][edges] : 1'b0;
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d, %0d of %0d bits wrong", chain, lengths[chain],
               mismatches[chain], checked[chain]);
      if (mismatches[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan shift: PASS");
    end else begin
      $display("scan shift: FAIL, %0d chains", failed);
    end
    $finish;
  end

endmodule
