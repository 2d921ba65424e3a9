// Pulse combine and output subtraction

module cfr_combine #(
  parameter int NUM_GEN = 6
) (
  input  logic                     clk,
  input  logic [NUM_GEN-1:0]       gen_valid,
  input  logic [NUM_GEN-1:0][18:0] gen_out_i,
  input  logic [NUM_GEN-1:0][18:0] gen_out_q,
  input  logic [31:0]              sample,
  input  logic                     sample_valid,
  input  logic                     sample_gate,
  output logic [31:0]              result,
  output logic                     result_valid
);

  localparam int PAIRS = (NUM_GEN + 1) / 2;

  logic signed [18:0] masked_i [2*PAIRS];
  logic signed [18:0] masked_q [2*PAIRS];
  logic signed [19:0] pair_i_c23 [PAIRS];
  logic signed [19:0] pair_q_c23 [PAIRS];
  logic signed [21:0] total_i;
  logic signed [21:0] total_q;
  logic signed [21:0] total_i_c24;
  logic signed [21:0] total_q_c24;
  logic signed [22:0] difference_i_c25;
  logic signed [22:0] difference_q_c25;
  logic [31:0]        sample_c25;
  logic               valid_c25;
  logic               gate_c25;
  logic [15:0]        output_i;
  logic [15:0]        output_q;

  // Ignore a generator output whose valid bit is low
  for (genvar g = 0; g < 2 * PAIRS; g++) begin : mask
    if (g < NUM_GEN) begin : used
      assign masked_i[g] = gen_valid[g] ? gen_out_i[g] : '0;
      assign masked_q[g] = gen_valid[g] ? gen_out_q[g] : '0;
    end
    else begin : unused
      assign masked_i[g] = '0;
      assign masked_q[g] = '0;
    end
  end

  // cycle 23: sums of generator pairs, after the transport east
  always_ff @(posedge clk) begin
    for (int j = 0; j < PAIRS; j++) begin
      pair_i_c23[j] <= 20'(masked_i[2*j]) + 20'(masked_i[2*j+1]);
      pair_q_c23[j] <= 20'(masked_q[2*j]) + 20'(masked_q[2*j+1]);
    end
  end

  // Add the pair sums
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int j = 0; j < PAIRS; j++) begin
      total_i = total_i + 22'(pair_i_c23[j]);
      total_q = total_q + 22'(pair_q_c23[j]);
    end
  end

  // cycle 24: correction corr(m)
  always_ff @(posedge clk) begin
    total_i_c24 <= total_i;
    total_q_c24 <= total_q;
  end

  // cycle 25: sample less the correction, beside the sample and its tags
  always_ff @(posedge clk) begin
    difference_i_c25 <= 23'($signed(sample[15:0])) - 23'(total_i_c24);
    difference_q_c25 <= 23'($signed(sample[31:16])) - 23'(total_q_c24);
    sample_c25 <= sample;
    valid_c25 <= sample_valid;
    gate_c25 <= sample_gate;
  end

  // Saturate the difference to 16 bits
  always_comb begin
    if (difference_i_c25 > 23'sd32767) begin
      output_i = 16'h7fff;
    end
    else if (difference_i_c25 < -23'sd32768) begin
      output_i = 16'h8000;
    end
    else begin
      output_i = difference_i_c25[15:0];
    end
  end

  always_comb begin
    if (difference_q_c25 > 23'sd32767) begin
      output_q = 16'h7fff;
    end
    else if (difference_q_c25 < -23'sd32768) begin
      output_q = 16'h8000;
    end
    else begin
      output_q = difference_q_c25[15:0];
    end
  end

  // Pass the sample unchanged where the gate is off, and zero where it is invalid
  always_comb begin
    if (!valid_c25) begin
      result = '0;
    end
    else if (!gate_c25) begin
      result = sample_c25;
    end
    else begin
      result = {output_q, output_i};
    end
  end

  assign result_valid = valid_c25;

endmodule
