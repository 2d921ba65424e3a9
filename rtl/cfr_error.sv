// Peak error unit

module cfr_error (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [31:0] sample_c2,
  input  logic [31:0] power_c2,
  input  logic [1:0]  region_c2,
  input  logic        near_c2,
  input  logic [14:0] threshold_c3,
  input  logic [11:2] speculation,
  input  logic [8:0]  cfg_w_prefix,
  input  logic [8:0]  cfg_w_body,
  input  logic [8:0]  cfg_w_guard,
  input  logic [8:0]  cfg_w_uplink,
  input  logic        cfg_pol_scale,
  input  logic [7:0]  cfg_scale,
  output logic [31:0] error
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

  // Fold the rounding of b into 3 * 2^32, so that c = (NEWTON_BIAS - f * a) >> 16
  localparam logic [35:0] NEWTON_BIAS = 36'd12884934655;

  logic [12:3]        stage_clk;
  logic [3:0]         pair_zeros;
  logic [31:0]        normalized;
  logic [8:0]         weight;
  logic [11:0]        seed_c3;
  logic [17:0]        seed_square_c3;
  logic [16:0]        fraction_c3;
  logic [3:0]         shift_c3;
  logic [31:0]        sample_c3;
  logic [8:0]         weight_c3;
  logic [16:0]        weight_scaled_c3;
  logic               weight_use_scaled_c3;
  logic [25:0]        newton_high_c4;
  logic [16:0]        fraction_c4;
  logic [8:0]         seed_square_low_c4;
  logic [11:0]        seed_c4;
  logic [3:0]         shift_c4;
  logic [31:0]        sample_c4;
  logic [8:0]         weight_c4;
  logic [14:0]        threshold_c4;
  logic [35:0]        newton_sum;
  logic [17:0]        correction_c5;
  logic [11:0]        seed_c5;
  logic [3:0]         shift_c5;
  logic [31:0]        sample_c5;
  logic [8:0]         weight_c5;
  logic [14:0]        threshold_c5;
  logic [20:0]        refine_high_c6;
  logic [11:0]        seed_c6;
  logic [8:0]         correction_low_c6;
  logic [3:0]         shift_c6;
  logic [31:0]        sample_c6;
  logic [8:0]         weight_c6;
  logic [14:0]        threshold_c6;
  logic [30:0]        refine_sum;
  logic [15:0]        inverse_root_c7;
  logic [3:0]         shift_c7;
  logic [31:0]        sample_c7;
  logic [8:0]         weight_c7;
  logic [14:0]        threshold_c7;
  logic [22:0]        ratio_high_c8;
  logic [22:0]        ratio_low_c8;
  logic [3:0]         shift_c8;
  logic [31:0]        sample_c8;
  logic [8:0]         weight_c8;
  logic [15:0]        ratio_rounding;
  logic [31:0]        ratio_sum;
  logic [31:0]        ratio_shifted;
  logic [15:0]        ratio_c9;
  logic               ratio_kept_c9;
  logic [31:0]        sample_c9;
  logic [8:0]         weight_c9;
  logic signed [15:0] sample_i_c9;
  logic signed [15:0] sample_q_c9;
  logic signed [23:0] scale_i_high_c10;
  logic signed [23:0] scale_q_high_c10;
  logic [7:0]         ratio_low_c10;
  logic signed [15:0] base_i_c10;
  logic signed [15:0] base_q_c10;
  logic               negative_i_c10;
  logic               negative_q_c10;
  logic [8:0]         weight_c10;
  logic signed [33:0] scaled_i_sum;
  logic signed [33:0] scaled_q_sum;
  logic signed [15:0] scaled_i_c11;
  logic signed [15:0] scaled_q_c11;
  logic [8:0]         weight_c11;
  logic signed [20:0] weighted_i_c12;
  logic signed [20:0] weighted_q_c12;
  logic signed [15:0] scaled_i_c12;
  logic signed [15:0] scaled_q_c12;
  logic [3:0]         weight_low_c12;
  logic signed [24:0] error_i_sum;
  logic signed [24:0] error_q_sum;

  // Gate each stage's data registers with the speculation bit of the stage before
  for (genvar k = 3; k <= 12; k++) begin : stage_gate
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

  // Normalize p so that pn >= 2^30
  assign normalized = power_c2 << {pair_zeros, 1'b0};

  // Select the weight of the sample's region
  always_comb begin
    case (region_c2)
      2'd0: weight = cfg_w_prefix;
      2'd1: weight = cfg_w_body;
      2'd2: weight = cfg_w_guard;
      default: weight = cfg_w_uplink;
    endcase
  end

  // cycle 3: seed y0, a from the table, f = round(pn, 16), gain shift 15 - s
  always_ff @(posedge stage_clk[3]) begin
    seed_c3 <= root_seed(7'(normalized >> 25));
    seed_square_c3 <= seed_square(7'(normalized >> 25));
    fraction_c3 <= 17'((33'(normalized) + 33'd32768) >> 16);
    shift_c3 <= ~pair_zeros;
    sample_c3 <= sample_c2;
    weight_c3 <= weight;
    weight_scaled_c3 <= weight * cfg_scale;
    weight_use_scaled_c3 <= near_c2 && cfg_pol_scale;
  end

  // cycle 4: f times the high half of a, weight w_eff
  always_ff @(posedge stage_clk[4]) begin
    newton_high_c4 <= fraction_c3 * seed_square_c3[17:9];
    fraction_c4 <= fraction_c3;
    seed_square_low_c4 <= seed_square_c3[8:0];
    seed_c4 <= seed_c3;
    shift_c4 <= shift_c3;
    sample_c4 <= sample_c3;
    threshold_c4 <= threshold_c3;
    if (weight_use_scaled_c3) begin
      weight_c4 <= 9'((weight_scaled_c3 + 17'd128) >> 8);
    end
    else begin
      weight_c4 <= weight_c3;
    end
  end

  // Add f times the low half of a, and subtract b from 3 * 2^16 with the rounding of b folded into the bias
  assign newton_sum = NEWTON_BIAS - {newton_high_c4, 9'b0} - 36'(fraction_c4) * 36'(seed_square_low_c4);

  // cycle 5: Newton factor c
  always_ff @(posedge stage_clk[5]) begin
    correction_c5 <= 18'(newton_sum >> 16);
    seed_c5 <= seed_c4;
    shift_c5 <= shift_c4;
    sample_c5 <= sample_c4;
    weight_c5 <= weight_c4;
    threshold_c5 <= threshold_c4;
  end

  // cycle 6: y0 times the high half of c
  always_ff @(posedge stage_clk[6]) begin
    refine_high_c6 <= seed_c5 * correction_c5[17:9];
    seed_c6 <= seed_c5;
    correction_low_c6 <= correction_c5[8:0];
    shift_c6 <= shift_c5;
    sample_c6 <= sample_c5;
    weight_c6 <= weight_c5;
    threshold_c6 <= threshold_c5;
  end

  // Add y0 times the low half of c and round by 13 bits
  assign refine_sum = {refine_high_c6, 9'b0} + 31'(seed_c6) * 31'(correction_low_c6) + 31'd4096;

  // cycle 7: inverse root y1
  always_ff @(posedge stage_clk[7]) begin
    inverse_root_c7 <= 16'(refine_sum >> 13);
    shift_c7 <= shift_c6;
    sample_c7 <= sample_c6;
    weight_c7 <= weight_c6;
    threshold_c7 <= threshold_c6;
  end

  // cycle 8: T * y1 in two halves
  always_ff @(posedge stage_clk[8]) begin
    ratio_high_c8 <= threshold_c7 * inverse_root_c7[15:8];
    ratio_low_c8 <= threshold_c7 * inverse_root_c7[7:0];
    shift_c8 <= shift_c7;
    sample_c8 <= sample_c7;
    weight_c8 <= weight_c7;
  end

  // Round T * y1 by 15 - s bits, not at all when s = 15
  assign ratio_rounding = (shift_c8 == 4'd0) ? 16'd0 : 16'd1 << (shift_c8 - 4'd1);
  assign ratio_sum = {ratio_high_c8, 8'b0} + 32'(ratio_low_c8) + 32'(ratio_rounding);
  assign ratio_shifted = ratio_sum >> shift_c8;

  // cycle 9: ratio k = T / |x|, zero when the gain clamps to 0
  always_ff @(posedge stage_clk[9]) begin
    if (ratio_shifted[31:16] == 16'd0) begin
      ratio_c9 <= ratio_shifted[15:0];
      ratio_kept_c9 <= 1'b1;
    end
    else begin
      ratio_c9 <= '0;
      ratio_kept_c9 <= 1'b0;
    end
    sample_c9 <= sample_c8;
    weight_c9 <= weight_c8;
  end

  assign sample_i_c9 = sample_c9[15:0];
  assign sample_q_c9 = sample_c9[31:16];

  // cycle 10: x times the high half of k, x kept for x * 2^16 unless g = 0
  always_ff @(posedge stage_clk[10]) begin
    scale_i_high_c10 <= sample_i_c9 * $signed({1'b0, ratio_c9[15:8]});
    scale_q_high_c10 <= sample_q_c9 * $signed({1'b0, ratio_c9[15:8]});
    ratio_low_c10 <= ratio_c9[7:0];
    if (ratio_kept_c9) begin
      base_i_c10 <= sample_i_c9;
      base_q_c10 <= sample_q_c9;
    end
    else begin
      base_i_c10 <= '0;
      base_q_c10 <= '0;
    end
    negative_i_c10 <= sample_i_c9[15];
    negative_q_c10 <= sample_q_c9[15];
    weight_c10 <= weight_c9;
  end

  // Form x * g = x * 2^16 - x * k with the low half of k, and round by 16 bits, ties away from zero
  assign scaled_i_sum = (34'(base_i_c10) <<< 16) - (34'(scale_i_high_c10) <<< 8) - 34'(base_i_c10) * $signed({26'b0, ratio_low_c10}) + 34'sd32768 - 34'(negative_i_c10);
  assign scaled_q_sum = (34'(base_q_c10) <<< 16) - (34'(scale_q_high_c10) <<< 8) - 34'(base_q_c10) * $signed({26'b0, ratio_low_c10}) + 34'sd32768 - 34'(negative_q_c10);

  // cycle 11: scaled error e'
  always_ff @(posedge stage_clk[11]) begin
    scaled_i_c11 <= 16'(scaled_i_sum >>> 16);
    scaled_q_c11 <= 16'(scaled_q_sum >>> 16);
    weight_c11 <= weight_c10;
  end

  // cycle 12: e' times the high bits of w_eff
  always_ff @(posedge stage_clk[12]) begin
    weighted_i_c12 <= scaled_i_c11 * $signed({1'b0, weight_c11[8:4]});
    weighted_q_c12 <= scaled_q_c11 * $signed({1'b0, weight_c11[8:4]});
    scaled_i_c12 <= scaled_i_c11;
    scaled_q_c12 <= scaled_q_c11;
    weight_low_c12 <= weight_c11[3:0];
  end

  // Add e' times the low bits of w_eff and round by 8 bits, ties away from zero
  assign error_i_sum = (25'(weighted_i_c12) <<< 4) + 25'(scaled_i_c12) * $signed({21'b0, weight_low_c12}) + 25'sd127 + 25'(!scaled_i_c12[15]);
  assign error_q_sum = (25'(weighted_q_c12) <<< 4) + 25'(scaled_q_c12) * $signed({21'b0, weight_low_c12}) + 25'sd127 + 25'(!scaled_q_c12[15]);
  assign error = {16'(error_q_sum >>> 8), 16'(error_i_sum >>> 8)};

endmodule
