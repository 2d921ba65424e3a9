// Peak error unit

module cfr_error (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [31:0] sample_c2,
  input  logic [31:0] power_c2,
  input  logic [1:0]  region_c2,
  input  logic        near_c2,
  input  logic [14:0] threshold_c3,
  input  logic [16:2] speculation,
  input  logic [8:0]  cfg_w_prefix,
  input  logic [8:0]  cfg_w_body,
  input  logic [8:0]  cfg_w_guard,
  input  logic [8:0]  cfg_w_uplink,
  input  logic        cfg_pol_scale,
  input  logic [7:0]  cfg_scale,
  output logic [31:0] error_c17
);

  // Seed y0 = round(2048 / sqrt((i + 0.5) / 128)) for index i = pn[31:25]
  function automatic logic [11:0] root_seed(input logic [6:0] index);
    case (index)
      7'd32: root_seed = 12'd4064;
      7'd33: root_seed = 12'd4003;
      7'd34: root_seed = 12'd3945;
      7'd35: root_seed = 12'd3889;
      7'd36: root_seed = 12'd3835;
      7'd37: root_seed = 12'd3784;
      7'd38: root_seed = 12'd3734;
      7'd39: root_seed = 12'd3687;
      7'd40: root_seed = 12'd3641;
      7'd41: root_seed = 12'd3597;
      7'd42: root_seed = 12'd3554;
      7'd43: root_seed = 12'd3513;
      7'd44: root_seed = 12'd3473;
      7'd45: root_seed = 12'd3435;
      7'd46: root_seed = 12'd3398;
      7'd47: root_seed = 12'd3362;
      7'd48: root_seed = 12'd3327;
      7'd49: root_seed = 12'd3293;
      7'd50: root_seed = 12'd3261;
      7'd51: root_seed = 12'd3229;
      7'd52: root_seed = 12'd3198;
      7'd53: root_seed = 12'd3168;
      7'd54: root_seed = 12'd3139;
      7'd55: root_seed = 12'd3110;
      7'd56: root_seed = 12'd3083;
      7'd57: root_seed = 12'd3056;
      7'd58: root_seed = 12'd3029;
      7'd59: root_seed = 12'd3004;
      7'd60: root_seed = 12'd2979;
      7'd61: root_seed = 12'd2955;
      7'd62: root_seed = 12'd2931;
      7'd63: root_seed = 12'd2908;
      7'd64: root_seed = 12'd2885;
      7'd65: root_seed = 12'd2863;
      7'd66: root_seed = 12'd2841;
      7'd67: root_seed = 12'd2820;
      7'd68: root_seed = 12'd2800;
      7'd69: root_seed = 12'd2779;
      7'd70: root_seed = 12'd2760;
      7'd71: root_seed = 12'd2740;
      7'd72: root_seed = 12'd2721;
      7'd73: root_seed = 12'd2703;
      7'd74: root_seed = 12'd2684;
      7'd75: root_seed = 12'd2667;
      7'd76: root_seed = 12'd2649;
      7'd77: root_seed = 12'd2632;
      7'd78: root_seed = 12'd2615;
      7'd79: root_seed = 12'd2599;
      7'd80: root_seed = 12'd2582;
      7'd81: root_seed = 12'd2567;
      7'd82: root_seed = 12'd2551;
      7'd83: root_seed = 12'd2536;
      7'd84: root_seed = 12'd2521;
      7'd85: root_seed = 12'd2506;
      7'd86: root_seed = 12'd2491;
      7'd87: root_seed = 12'd2477;
      7'd88: root_seed = 12'd2463;
      7'd89: root_seed = 12'd2449;
      7'd90: root_seed = 12'd2436;
      7'd91: root_seed = 12'd2422;
      7'd92: root_seed = 12'd2409;
      7'd93: root_seed = 12'd2396;
      7'd94: root_seed = 12'd2384;
      7'd95: root_seed = 12'd2371;
      7'd96: root_seed = 12'd2359;
      7'd97: root_seed = 12'd2347;
      7'd98: root_seed = 12'd2335;
      7'd99: root_seed = 12'd2323;
      7'd100: root_seed = 12'd2311;
      7'd101: root_seed = 12'd2300;
      7'd102: root_seed = 12'd2289;
      7'd103: root_seed = 12'd2278;
      7'd104: root_seed = 12'd2267;
      7'd105: root_seed = 12'd2256;
      7'd106: root_seed = 12'd2245;
      7'd107: root_seed = 12'd2235;
      7'd108: root_seed = 12'd2224;
      7'd109: root_seed = 12'd2214;
      7'd110: root_seed = 12'd2204;
      7'd111: root_seed = 12'd2194;
      7'd112: root_seed = 12'd2185;
      7'd113: root_seed = 12'd2175;
      7'd114: root_seed = 12'd2165;
      7'd115: root_seed = 12'd2156;
      7'd116: root_seed = 12'd2147;
      7'd117: root_seed = 12'd2138;
      7'd118: root_seed = 12'd2129;
      7'd119: root_seed = 12'd2120;
      7'd120: root_seed = 12'd2111;
      7'd121: root_seed = 12'd2102;
      7'd122: root_seed = 12'd2093;
      7'd123: root_seed = 12'd2085;
      7'd124: root_seed = 12'd2077;
      7'd125: root_seed = 12'd2068;
      7'd126: root_seed = 12'd2060;
      7'd127: root_seed = 12'd2052;
      default: root_seed = 12'd0;
    endcase
  endfunction

  // Tabulate a = round(y0 * y0, 6) by index, since it depends on the index alone
  function automatic logic [17:0] seed_square(input logic [6:0] index);
    case (index)
      7'd32: seed_square = 18'd258064;
      7'd33: seed_square = 18'd250375;
      7'd34: seed_square = 18'd243172;
      7'd35: seed_square = 18'd236318;
      7'd36: seed_square = 18'd229800;
      7'd37: seed_square = 18'd223729;
      7'd38: seed_square = 18'd217856;
      7'd39: seed_square = 18'd212406;
      7'd40: seed_square = 18'd207139;
      7'd41: seed_square = 18'd202163;
      7'd42: seed_square = 18'd197358;
      7'd43: seed_square = 18'd192831;
      7'd44: seed_square = 18'd188465;
      7'd45: seed_square = 18'd184363;
      7'd46: seed_square = 18'd180413;
      7'd47: seed_square = 18'd176610;
      7'd48: seed_square = 18'd172952;
      7'd49: seed_square = 18'd169435;
      7'd50: seed_square = 18'd166158;
      7'd51: seed_square = 18'd162913;
      7'd52: seed_square = 18'd159800;
      7'd53: seed_square = 18'd156816;
      7'd54: seed_square = 18'd153958;
      7'd55: seed_square = 18'd151127;
      7'd56: seed_square = 18'd148514;
      7'd57: seed_square = 18'd145924;
      7'd58: seed_square = 18'd143357;
      7'd59: seed_square = 18'd141000;
      7'd60: seed_square = 18'd138663;
      7'd61: seed_square = 18'd136438;
      7'd62: seed_square = 18'd134231;
      7'd63: seed_square = 18'd132132;
      7'd64: seed_square = 18'd130050;
      7'd65: seed_square = 18'd128075;
      7'd66: seed_square = 18'd126114;
      7'd67: seed_square = 18'd124256;
      7'd68: seed_square = 18'd122500;
      7'd69: seed_square = 18'd120669;
      7'd70: seed_square = 18'd119025;
      7'd71: seed_square = 18'd117306;
      7'd72: seed_square = 18'd115685;
      7'd73: seed_square = 18'd114160;
      7'd74: seed_square = 18'd112560;
      7'd75: seed_square = 18'd111139;
      7'd76: seed_square = 18'd109644;
      7'd77: seed_square = 18'd108241;
      7'd78: seed_square = 18'd106847;
      7'd79: seed_square = 18'd105544;
      7'd80: seed_square = 18'd104168;
      7'd81: seed_square = 18'd102961;
      7'd82: seed_square = 18'd101681;
      7'd83: seed_square = 18'd100489;
      7'd84: seed_square = 18'd99304;
      7'd85: seed_square = 18'd98126;
      7'd86: seed_square = 18'd96954;
      7'd87: seed_square = 18'd95868;
      7'd88: seed_square = 18'd94787;
      7'd89: seed_square = 18'd93713;
      7'd90: seed_square = 18'd92720;
      7'd91: seed_square = 18'd91658;
      7'd92: seed_square = 18'd90676;
      7'd93: seed_square = 18'd89700;
      7'd94: seed_square = 18'd88804;
      7'd95: seed_square = 18'd87838;
      7'd96: seed_square = 18'd86951;
      7'd97: seed_square = 18'd86069;
      7'd98: seed_square = 18'd85191;
      7'd99: seed_square = 18'd84318;
      7'd100: seed_square = 18'd83449;
      7'd101: seed_square = 18'd82656;
      7'd102: seed_square = 18'd81868;
      7'd103: seed_square = 18'd81083;
      7'd104: seed_square = 18'd80301;
      7'd105: seed_square = 18'd79524;
      7'd106: seed_square = 18'd78750;
      7'd107: seed_square = 18'd78050;
      7'd108: seed_square = 18'd77284;
      7'd109: seed_square = 18'd76591;
      7'd110: seed_square = 18'd75900;
      7'd111: seed_square = 18'd75213;
      7'd112: seed_square = 18'd74597;
      7'd113: seed_square = 18'd73916;
      7'd114: seed_square = 18'd73238;
      7'd115: seed_square = 18'd72630;
      7'd116: seed_square = 18'd72025;
      7'd117: seed_square = 18'd71423;
      7'd118: seed_square = 18'd70823;
      7'd119: seed_square = 18'd70225;
      7'd120: seed_square = 18'd69630;
      7'd121: seed_square = 18'd69038;
      7'd122: seed_square = 18'd68448;
      7'd123: seed_square = 18'd67925;
      7'd124: seed_square = 18'd67405;
      7'd125: seed_square = 18'd66822;
      7'd126: seed_square = 18'd66306;
      7'd127: seed_square = 18'd65792;
      default: seed_square = 18'd0;
    endcase
  endfunction

  // Multiply by a slice of up to five bits as a sum of shifted rows, which maps to a shallower
  // adder tree than a Booth multiplier does for so few rows
  function automatic logic [22:0] slice_product(input logic [17:0] multiplicand, input logic [4:0] slice);
    slice_product = '0;
    for (int j = 0; j < 5; j++) begin
      slice_product = slice_product + ((23'(multiplicand) << j) & {23{slice[j]}});
    end
  endfunction

  function automatic logic signed [21:0] signed_slice_product(input logic signed [15:0] multiplicand, input logic [4:0] slice);
    signed_slice_product = '0;
    for (int j = 0; j < 5; j++) begin
      signed_slice_product = signed_slice_product + ((22'(multiplicand) <<< j) & {22{slice[j]}});
    end
  endfunction

  // Fold the rounding of b into 3 * 2^32, so that c = (NEWTON_BIAS - f * a) >> 16
  localparam logic [35:0] NEWTON_BIAS = 36'd12884934655;

  logic [17:3]        stage_clk;
  logic [3:0]         pair_zeros;
  logic [16:0]        normalized;
  logic [8:0]         weight;
  logic [16:0]        normalized_c3;
  logic [3:0]         shift_c3;
  logic [31:0]        sample_c3;
  logic [8:0]         weight_c3;
  logic               weight_use_scaled_c3;
  logic [16:0]        normalized_c4;
  logic [3:0]         shift_c4;
  logic [31:0]        sample_c4;
  logic [8:0]         weight_c4;
  logic [16:0]        weight_scaled_c4;
  logic               weight_use_scaled_c4;
  logic [14:0]        threshold_c4;
  logic [11:0]        seed_c5;
  logic [17:0]        seed_square_c5;
  logic [16:0]        fraction_c5;
  logic [3:0]         shift_c5;
  logic [31:0]        sample_c5;
  logic [8:0]         weight_c5;
  logic [14:0]        threshold_c5;
  logic [20:0]        newton_c6 [5];
  logic [11:0]        seed_c6;
  logic [3:0]         shift_c6;
  logic [31:0]        sample_c6;
  logic [8:0]         weight_c6;
  logic [14:0]        threshold_c6;
  logic [35:0]        newton_sum;
  logic [17:0]        correction_c7;
  logic [11:0]        seed_c7;
  logic [3:0]         shift_c7;
  logic [31:0]        sample_c7;
  logic [8:0]         weight_c7;
  logic [14:0]        threshold_c7;
  logic [21:0]        refine_c8 [3];
  logic [3:0]         shift_c8;
  logic [31:0]        sample_c8;
  logic [8:0]         weight_c8;
  logic [14:0]        threshold_c8;
  logic [30:0]        refine_sum;
  logic [15:0]        inverse_root_c9;
  logic [3:0]         shift_c9;
  logic [31:0]        sample_c9;
  logic [8:0]         weight_c9;
  logic [14:0]        threshold_c9;
  logic [19:0]        ratio_c10 [4];
  logic [3:0]         shift_c10;
  logic [31:0]        sample_c10;
  logic [8:0]         weight_c10;
  logic [15:0]        ratio_rounding;
  logic [31:0]        ratio_sum_c11;
  logic [3:0]         shift_c11;
  logic [31:0]        sample_c11;
  logic [8:0]         weight_c11;
  logic [31:0]        ratio_shifted;
  logic [15:0]        ratio_c12;
  logic               ratio_kept_c12;
  logic [31:0]        sample_c12;
  logic [8:0]         weight_c12;
  logic signed [21:0] ratio_i_c13 [4];
  logic signed [21:0] ratio_q_c13 [4];
  logic [31:0]        sample_c13;
  logic               ratio_kept_c13;
  logic [8:0]         weight_c13;
  logic signed [33:0] ratio_i_high_c14;
  logic signed [33:0] ratio_q_high_c14;
  logic signed [26:0] ratio_i_low_c14;
  logic signed [26:0] ratio_q_low_c14;
  logic [31:0]        sample_c14;
  logic signed [15:0] sample_i_c14;
  logic signed [15:0] sample_q_c14;
  logic               ratio_kept_c14;
  logic [8:0]         weight_c14;
  logic signed [33:0] scaled_i_sum;
  logic signed [33:0] scaled_q_sum;
  logic signed [15:0] scaled_i_c15;
  logic signed [15:0] scaled_q_c15;
  logic [8:0]         weight_c15;
  logic signed [21:0] weighted_i_c16 [3];
  logic signed [21:0] weighted_q_c16 [3];
  logic               negative_i_c16;
  logic               negative_q_c16;
  logic signed [24:0] error_i_sum;
  logic signed [24:0] error_q_sum;

  // Gate each stage's data registers with the speculation bit of the stage before
  for (genvar k = 3; k <= 17; k++) begin : stage_gate
    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (speculation[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // Count the leading zero bit pairs of p, which gives s
  always_comb begin
    pair_zeros = 4'd15;
    for (int j = 0; j < 16; j++) begin
      if (power_c2[2*j +: 2] != 2'b00) begin
        pair_zeros = 4'(15 - j);
      end
    end
  end

  // Select the weight of the sample's region
  always_comb begin
    case (region_c2)
      2'd0: weight = cfg_w_prefix;
      2'd1: weight = cfg_w_body;
      2'd2: weight = cfg_w_guard;
      default: weight = cfg_w_uplink;
    endcase
  end

  // Normalize p so that pn >= 2^30, and keep pn[31:15]
  assign normalized = 17'((power_c2 << {pair_zeros, 1'b0}) >> 15);

  // cycle 3: pn[31:15], gain shift 15 - s, region weight
  always_ff @(posedge stage_clk[3]) begin
    normalized_c3 <= normalized;
    shift_c3 <= ~pair_zeros;
    sample_c3 <= sample_c2;
    weight_c3 <= weight;
    weight_use_scaled_c3 <= near_c2 && cfg_pol_scale;
  end

  // cycle 4: weight times POLICY.scale
  always_ff @(posedge stage_clk[4]) begin
    normalized_c4 <= normalized_c3;
    shift_c4 <= shift_c3;
    sample_c4 <= sample_c3;
    threshold_c4 <= threshold_c3;
    weight_c4 <= weight_c3;
    weight_scaled_c4 <= weight_c3 * cfg_scale;
    weight_use_scaled_c4 <= weight_use_scaled_c3;
  end

  // cycle 5: seed y0 and a from the table, f = round(pn, 16), weight w_eff
  always_ff @(posedge stage_clk[5]) begin
    seed_c5 <= root_seed(normalized_c4[16:10]);
    seed_square_c5 <= seed_square(normalized_c4[16:10]);
    fraction_c5 <= 17'(normalized_c4[16:1]) + 17'(normalized_c4[0]);
    shift_c5 <= shift_c4;
    sample_c5 <= sample_c4;
    threshold_c5 <= threshold_c4;
    if (weight_use_scaled_c4) begin
      weight_c5 <= 9'((weight_scaled_c4 + 17'd128) >> 8);
    end
    else begin
      weight_c5 <= weight_c4;
    end
  end

  // cycle 6: f times each 4-bit slice of a
  always_ff @(posedge stage_clk[6]) begin
    for (int k = 0; k < 4; k++) begin
      newton_c6[k] <= 21'(slice_product(18'(fraction_c5), {1'b0, seed_square_c5[4*k +: 4]}));
    end
    newton_c6[4] <= 21'(slice_product(18'(fraction_c5), {3'b0, seed_square_c5[17:16]}));
    seed_c6 <= seed_c5;
    shift_c6 <= shift_c5;
    sample_c6 <= sample_c5;
    weight_c6 <= weight_c5;
    threshold_c6 <= threshold_c5;
  end

  // Subtract b from 3 * 2^16, with the rounding of b folded into the bias
  assign newton_sum = NEWTON_BIAS - (36'(newton_c6[4]) << 16) - (36'(newton_c6[3]) << 12) - (36'(newton_c6[2]) << 8)
                    - (36'(newton_c6[1]) << 4) - 36'(newton_c6[0]);

  // cycle 7: Newton factor c
  always_ff @(posedge stage_clk[7]) begin
    correction_c7 <= 18'(newton_sum >> 16);
    seed_c7 <= seed_c6;
    shift_c7 <= shift_c6;
    sample_c7 <= sample_c6;
    weight_c7 <= weight_c6;
    threshold_c7 <= threshold_c6;
  end

  // cycle 8: c times each 4-bit slice of y0
  always_ff @(posedge stage_clk[8]) begin
    for (int k = 0; k < 3; k++) begin
      refine_c8[k] <= 22'(slice_product(correction_c7, {1'b0, seed_c7[4*k +: 4]}));
    end
    shift_c8 <= shift_c7;
    sample_c8 <= sample_c7;
    weight_c8 <= weight_c7;
    threshold_c8 <= threshold_c7;
  end

  // Add the slices and round by 13 bits
  assign refine_sum = (31'(refine_c8[2]) << 8) + (31'(refine_c8[1]) << 4) + 31'(refine_c8[0]) + 31'd4096;

  // cycle 9: inverse root y1
  always_ff @(posedge stage_clk[9]) begin
    inverse_root_c9 <= 16'(refine_sum >> 13);
    shift_c9 <= shift_c8;
    sample_c9 <= sample_c8;
    weight_c9 <= weight_c8;
    threshold_c9 <= threshold_c8;
  end

  // cycle 10: y1 times each slice of T
  always_ff @(posedge stage_clk[10]) begin
    for (int k = 0; k < 3; k++) begin
      ratio_c10[k] <= 20'(slice_product(18'(inverse_root_c9), {1'b0, threshold_c9[4*k +: 4]}));
    end
    ratio_c10[3] <= 20'(slice_product(18'(inverse_root_c9), {2'b0, threshold_c9[14:12]}));
    shift_c10 <= shift_c9;
    sample_c10 <= sample_c9;
    weight_c10 <= weight_c9;
  end

  // cycle 11: T * y1
  always_ff @(posedge stage_clk[11]) begin
    ratio_sum_c11 <= (32'(ratio_c10[3]) << 12) + (32'(ratio_c10[2]) << 8) + (32'(ratio_c10[1]) << 4) + 32'(ratio_c10[0]);
    shift_c11 <= shift_c10;
    sample_c11 <= sample_c10;
    weight_c11 <= weight_c10;
  end

  // Round by 15 - s bits, none when s = 15
  assign ratio_rounding = (shift_c11 == 4'd0) ? 16'd0 : 16'd1 << (shift_c11 - 4'd1);
  assign ratio_shifted = (ratio_sum_c11 + 32'(ratio_rounding)) >> shift_c11;

  // cycle 12: ratio k = T / |x|, and whether it stays below 1
  always_ff @(posedge stage_clk[12]) begin
    ratio_c12 <= ratio_shifted[15:0];
    ratio_kept_c12 <= ratio_shifted[31:16] == 16'd0;
    sample_c12 <= sample_c11;
    weight_c12 <= weight_c11;
  end

  // cycle 13: x times each 4-bit slice of k
  // The gain product is formed as x * 2^16 - x * k, which equals x * g whenever k stays below 1, so that the
  // products need not wait for the subtraction.
  always_ff @(posedge stage_clk[13]) begin
    for (int k = 0; k < 4; k++) begin
      ratio_i_c13[k] <= signed_slice_product(sample_c12[15:0], {1'b0, ratio_c12[4*k +: 4]});
      ratio_q_c13[k] <= signed_slice_product(sample_c12[31:16], {1'b0, ratio_c12[4*k +: 4]});
    end
    sample_c13 <= sample_c12;
    ratio_kept_c13 <= ratio_kept_c12;
    weight_c13 <= weight_c12;
  end

  // cycle 14: pair sums of the slices of x * k
  always_ff @(posedge stage_clk[14]) begin
    ratio_i_high_c14 <= (34'(ratio_i_c13[3]) <<< 12) + (34'(ratio_i_c13[2]) <<< 8);
    ratio_q_high_c14 <= (34'(ratio_q_c13[3]) <<< 12) + (34'(ratio_q_c13[2]) <<< 8);
    ratio_i_low_c14 <= (27'(ratio_i_c13[1]) <<< 4) + 27'(ratio_i_c13[0]);
    ratio_q_low_c14 <= (27'(ratio_q_c13[1]) <<< 4) + 27'(ratio_q_c13[0]);
    sample_c14 <= sample_c13;
    ratio_kept_c14 <= ratio_kept_c13;
    weight_c14 <= weight_c13;
  end

  assign sample_i_c14 = sample_c14[15:0];
  assign sample_q_c14 = sample_c14[31:16];

  // Subtract x * k from x * 2^16 and round by 16 bits, ties away from zero
  assign scaled_i_sum = (34'(sample_i_c14) <<< 16) - ratio_i_high_c14 - 34'(ratio_i_low_c14)
                      + 34'sd32767 + 34'(!sample_i_c14[15]);
  assign scaled_q_sum = (34'(sample_q_c14) <<< 16) - ratio_q_high_c14 - 34'(ratio_q_low_c14)
                      + 34'sd32767 + 34'(!sample_q_c14[15]);

  // cycle 15: scaled error e', zero when k >= 1
  always_ff @(posedge stage_clk[15]) begin
    if (ratio_kept_c14) begin
      scaled_i_c15 <= 16'(scaled_i_sum >>> 16);
      scaled_q_c15 <= 16'(scaled_q_sum >>> 16);
    end
    else begin
      scaled_i_c15 <= '0;
      scaled_q_c15 <= '0;
    end
    weight_c15 <= weight_c14;
  end

  // cycle 16: e' times each 3-bit slice of w_eff
  always_ff @(posedge stage_clk[16]) begin
    for (int k = 0; k < 3; k++) begin
      weighted_i_c16[k] <= signed_slice_product(scaled_i_c15, {2'b0, weight_c15[3*k +: 3]});
      weighted_q_c16[k] <= signed_slice_product(scaled_q_c15, {2'b0, weight_c15[3*k +: 3]});
    end
    negative_i_c16 <= scaled_i_c15[15];
    negative_q_c16 <= scaled_q_c15[15];
  end

  // Add the three products and round by 8 bits, ties away from zero
  assign error_i_sum = (25'(weighted_i_c16[2]) <<< 6) + (25'(weighted_i_c16[1]) <<< 3) + 25'(weighted_i_c16[0])
                     + 25'sd127 + 25'(!negative_i_c16);
  assign error_q_sum = (25'(weighted_q_c16[2]) <<< 6) + (25'(weighted_q_c16[1]) <<< 3) + 25'(weighted_q_c16[0])
                     + 25'sd127 + 25'(!negative_q_c16);

  // cycle 17: error e
  always_ff @(posedge stage_clk[17]) begin
    error_c17 <= {16'(error_q_sum >>> 8), 16'(error_i_sum >>> 8)};
  end

endmodule
