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
  output logic [11:2]      speculation,
  output logic             peak_c12,
  output logic             near_c12,
  output logic             open_c12
);

  logic signed [7:0]  i_high;
  logic signed [7:0]  q_high;
  logic signed [8:0]  i_low;
  logic signed [8:0]  q_low;
  logic [15:0]        square_high;
  logic signed [17:0] cross_term;
  logic [15:0]        square_low;
  logic [15:0]        square_high_c1;
  logic signed [17:0] cross_term_c1;
  logic [15:0]        square_low_c1;
  logic [7:0]         q_low_c1;
  logic [31:0]        power_sum;
  logic [14:0]        threshold;
  logic [21:0]        threshold_square_high_c3;
  logic [22:0]        threshold_square_low_c3;
  logic [31:0]        power_c3;
  logic signed [32:0] excess;
  logic signed [32:0] excess_c4;
  logic signed [32:0] excess_c5;
  logic               rising;
  logic               rising_c5;
  logic               over_c5;
  logic [5:3]         detect_pipe;
  logic [12:6]        peak_pipe;
  logic [12:3]        near_pipe;
  logic [12:3]        open_pipe;

  // Split I and Q into a signed high byte and an unsigned low byte
  assign i_high = sample_c0[15:8];
  assign q_high = sample_c0[31:24];
  assign i_low = {1'b0, sample_c0[7:0]};
  assign q_low = {1'b0, sample_c0[23:16]};

  // Form the byte products of I^2 + Q^2
  assign square_high = 16'(i_high * i_high) + 16'(q_high * q_high);
  assign cross_term = 18'(i_high * i_low) + 18'(q_high * q_low);
  assign square_low = sample_c0[7:0] * sample_c0[7:0];

  // cycle 1: byte products of the power but the low Q square, zero for an invalid sample
  always_ff @(posedge clk) begin
    if (valid_c0) begin
      square_high_c1 <= square_high;
      cross_term_c1 <= cross_term;
      square_low_c1 <= square_low;
      q_low_c1 <= sample_c0[23:16];
    end
    else begin
      square_high_c1 <= '0;
      cross_term_c1 <= '0;
      square_low_c1 <= '0;
      q_low_c1 <= '0;
    end
  end

  // Add the byte products at their weights, with the low Q square
  assign power_sum = (32'(square_high_c1) << 16) + (32'(cross_term_c1) << 9) + 32'(square_low_c1) + 32'(q_low_c1) * 32'(q_low_c1);

  // cycle 2: power p
  always_ff @(posedge clk) begin
    power_c2 <= power_sum;
  end

  // Select the threshold of the sample's power step
  assign threshold = cfg_thresh[15*step_c2 +: 15];

  // cycle 3: threshold and the two halves of its square
  always_ff @(posedge clk) begin
    threshold_c3 <= threshold;
    threshold_square_high_c3 <= threshold * threshold[14:8];
    threshold_square_low_c3 <= threshold * threshold[7:0];
    power_c3 <= power_c2;
  end

  // Subtract the threshold square from the power
  assign excess = $signed({1'b0, power_c3}) - $signed({3'b0, threshold_square_high_c3, 8'b0}) - $signed({10'b0, threshold_square_low_c3});

  // cycle 4: threshold excess d(n)
  always_ff @(posedge clk) begin
    excess_c4 <= excess;
  end

  // Compare d(n) with d(n-1), which also gives d(n-1) >= d(n) for the sample before
  assign rising = excess_c4 > excess_c5;

  // cycle 5: rise and sign of the excess, previous excess
  always_ff @(posedge clk) begin
    rising_c5 <= rising;
    over_c5 <= excess_c4 > 0;
  end

  // Start from d(n-1) = -2^32 after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      excess_c5 <= {1'b1, 32'b0};
    end
    else begin
      excess_c5 <= excess_c4;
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
      detect_pipe <= {detect_pipe[4:3], detect_c2};
      peak_pipe[6] <= detect_pipe[5] && over_c5 && rising_c5 && !rising;
      peak_pipe[12:7] <= peak_pipe[11:6];
      near_pipe <= {near_pipe[11:3], near_c2};
      open_pipe <= {open_pipe[11:3], open_c2};
    end
  end

  // Mark which samples may still be peaks, for the error unit's clock gates
  assign speculation = {peak_pipe[11:6], detect_pipe, detect_c2};

  assign peak_c12 = peak_pipe[12];
  assign near_c12 = near_pipe[12];
  assign open_c12 = open_pipe[12];

endmodule
