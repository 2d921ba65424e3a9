// Peak detector

module cfr_peak (
  input  logic             clk,
  input  logic             rst,
  input  logic [31:0]      sample_c0,
  input  logic             valid_c0,
  input  logic [2:0]       step_c2,
  input  logic             detect_c2,
  input  logic             near_c2,
  input  logic             open_c2,
  input  logic [8*15-1:0]  cfg_thresh,
  output logic [31:0]      power_c2,
  output logic [14:0]      threshold_c3,
  output logic [16:2]      speculation,
  output logic             peak_c16,
  output logic             near_c16,
  output logic             open_c16
);

  // Multiply by a slice of up to four bits as a sum of shifted rows, which maps to a shallower
  // adder tree than a Booth multiplier does for so few rows
  function automatic logic [18:0] slice_product(input logic [14:0] multiplicand, input logic [3:0] slice);
    slice_product = '0;
    for (int j = 0; j < 4; j++) begin
      slice_product = slice_product + ((19'(multiplicand) << j) & {19{slice[j]}});
    end
  endfunction

  logic signed [7:0]  i_high;
  logic signed [7:0]  q_high;
  logic signed [8:0]  i_low;
  logic signed [8:0]  q_low;
  logic [14:0]        i_square_high_c1;
  logic [14:0]        q_square_high_c1;
  logic signed [16:0] i_cross_c1;
  logic signed [16:0] q_cross_c1;
  logic [15:0]        i_square_low_c1;
  logic [15:0]        q_square_low_c1;
  logic [31:0]        power_sum;
  logic [31:0]        power_c3;
  logic [14:0]        threshold;
  logic [18:0]        threshold_square_c4 [4];
  logic [31:0]        power_c4;
  logic signed [32:0] excess;
  logic signed [32:0] excess_c5;
  logic signed [32:0] excess_c6;
  logic               rising;
  logic               rising_c6;
  logic               over_c6;
  logic [6:3]         detect_pipe;
  logic [16:7]        peak_pipe;
  logic [16:3]        near_pipe;
  logic [16:3]        open_pipe;

  // Split I and Q into a signed high byte and an unsigned low byte
  assign i_high = sample_c0[15:8];
  assign q_high = sample_c0[31:24];
  assign i_low = {1'b0, sample_c0[7:0]};
  assign q_low = {1'b0, sample_c0[23:16]};

  // cycle 1: byte products of I^2 and Q^2, zero for an invalid sample
  always_ff @(posedge clk) begin
    if (valid_c0) begin
      i_square_high_c1 <= 15'(i_high * i_high);
      q_square_high_c1 <= 15'(q_high * q_high);
      i_cross_c1 <= 17'(i_high * i_low);
      q_cross_c1 <= 17'(q_high * q_low);
      i_square_low_c1 <= sample_c0[7:0] * sample_c0[7:0];
      q_square_low_c1 <= sample_c0[23:16] * sample_c0[23:16];
    end
    else begin
      i_square_high_c1 <= '0;
      q_square_high_c1 <= '0;
      i_cross_c1 <= '0;
      q_cross_c1 <= '0;
      i_square_low_c1 <= '0;
      q_square_low_c1 <= '0;
    end
  end

  // Add the byte products at their weights
  assign power_sum = (32'(i_square_high_c1) << 16) + (32'(q_square_high_c1) << 16)
                   + (32'(i_cross_c1) << 9) + (32'(q_cross_c1) << 9)
                   + 32'(i_square_low_c1) + 32'(q_square_low_c1);

  // cycle 2: power p
  always_ff @(posedge clk) begin
    power_c2 <= power_sum;
  end

  // Select the threshold of the sample's power step
  assign threshold = cfg_thresh[15*step_c2 +: 15];

  // cycle 3: threshold T
  always_ff @(posedge clk) begin
    threshold_c3 <= threshold;
    power_c3 <= power_c2;
  end

  // cycle 4: T times each 4-bit slice of T
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      threshold_square_c4[k] <= slice_product(threshold_c3, threshold_c3[4*k +: 4]);
    end
    threshold_square_c4[3] <= slice_product(threshold_c3, {1'b0, threshold_c3[14:12]});
    power_c4 <= power_c3;
  end

  // Subtract T^2 from the power
  assign excess = $signed({1'b0, power_c4})
                - $signed(33'(threshold_square_c4[3]) << 12)
                - $signed(33'(threshold_square_c4[2]) << 8)
                - $signed(33'(threshold_square_c4[1]) << 4)
                - $signed(33'(threshold_square_c4[0]));

  // cycle 5: threshold excess d(n)
  always_ff @(posedge clk) begin
    excess_c5 <= excess;
  end

  // Compare d(n) with d(n-1), which also gives d(n-1) >= d(n) for the sample before
  assign rising = excess_c5 > excess_c6;

  // cycle 6: rise and sign of the excess, previous excess
  always_ff @(posedge clk) begin
    rising_c6 <= rising;
    over_c6 <= excess_c5 > 0;
  end

  // Start from d(n-1) = -2^32 after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      excess_c6 <= {1'b1, 32'b0};
    end
    else begin
      excess_c6 <= excess_c5;
    end
  end

  // Carry the tags to the scheduler and mark the peak once d(n+1) is seen
  always_ff @(posedge clk) begin
    if (rst) begin
      detect_pipe <= '0;
      peak_pipe <= '0;
      near_pipe <= '0;
      open_pipe <= '1;
    end
    else begin
      detect_pipe <= {detect_pipe[5:3], detect_c2};
      peak_pipe[7] <= detect_pipe[6] && over_c6 && rising_c6 && !rising;
      peak_pipe[16:8] <= peak_pipe[15:7];
      near_pipe <= {near_pipe[15:3], near_c2};
      open_pipe <= {open_pipe[15:3], open_c2};
    end
  end

  // Mark which samples may still be peaks, for the error unit's clock gates
  assign speculation = {peak_pipe[16:7], detect_pipe, detect_c2};

  assign peak_c16 = peak_pipe[16];
  assign near_c16 = near_pipe[16];
  assign open_c16 = open_pipe[16];

endmodule
