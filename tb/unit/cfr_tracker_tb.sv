// Symbol tracker unit testbench

`timescale 1ns/1ps

module cfr_tracker_tb;

  typedef struct packed {
    logic [1:0] region;
    logic [2:0] step;
    logic       detect;
    logic       near;
    logic       gate;
    logic       open;
  } tags_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_strobe = 1'b0;
  logic [8:0]  in_index = 9'd0;
  logic        in_tvalid = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [8:0]  cfg_frame_len = 9'd0;
  logic [15:0] cfg_len0_n = 16'd0;
  logic [11:0] cfg_len0_p = 12'd0;
  logic [15:0] cfg_len1_n = 16'd0;
  logic [11:0] cfg_len1_p = 12'd0;
  logic [8:0]  cfg_w_prefix = 9'd256;
  logic [8:0]  cfg_w_body = 9'd256;
  logic [8:0]  cfg_w_guard = 9'd0;
  logic [8:0]  cfg_w_uplink = 9'd0;
  logic        cfg_pol_guard = 1'b1;
  logic        cfg_pol_dmrs = 1'b1;
  logic        cfg_pol_ssb = 1'b1;
  logic [1:0]  tag_region;
  logic [2:0]  tag_step;
  logic        tag_detect;
  logic        tag_near;
  logic        tag_gate;
  logic        tag_open;
  logic        strobe_recent;
  logic        map_req = 1'b0;
  logic        map_we = 1'b0;
  logic [7:0]  map_addr = 8'd0;
  logic [63:0] map_wdata = 64'd0;
  logic        map_grant;
  logic [63:0] map_rdata;

  int          errors = 0;
  int          checked = 0;
  int          strobes = 0;
  int          timeouts = 0;
  int          near_samples = 0;
  int          settle = 0;
  logic [36:0] settings = '0;
  logic        strobe_delayed = 1'b0;

  logic [31:0] model_map [512];
  int          model_pos = 0;
  logic        model_active = 1'b0;
  logic        model_prev_prot = 1'b0;
  logic [31:0] model_cur = '0;
  logic [31:0] model_nxt = '0;
  tags_t       expected [$];

  always #0.4521 clk = !clk;

  cfr_tracker dut (.*);

  function automatic logic prot(input logic [31:0] entry);
    logic downlink;
    downlink = entry[1:0] == 2'd0;
    return (entry[0] && cfg_pol_guard) || (downlink && entry[3:2] == 2'd1 && cfg_pol_dmrs) || (downlink && entry[3:2] >= 2'd2 && cfg_pol_ssb);
  endfunction

  function automatic int length(input logic [31:0] entry);
    return entry[7] ? int'(cfg_len1_n) : int'(cfg_len0_n);
  endfunction

  function automatic int prefix(input logic [31:0] entry);
    return entry[7] ? int'(cfg_len1_p) : int'(cfg_len0_p);
  endfunction

  function automatic logic weight_nonzero(input logic [1:0] region);
    case (region)
      2'd0: return cfg_w_prefix != 9'd0;
      2'd1: return cfg_w_body != 9'd0;
      2'd2: return cfg_w_guard != 9'd0;
      default: return cfg_w_uplink != 9'd0;
    endcase
  endfunction

  // Apply the tracking rules to the sample of each cycle
  always @(posedge clk) begin
    tags_t tags;
    int frame;
    if (rst) begin
      model_active = 1'b0;
      expected.delete();
    end else begin
      if (!cfg_enable) begin
        model_active = 1'b0;
      end else if (in_strobe) begin
        model_prev_prot = model_active ? prot(model_cur) : 1'b0;
        model_pos = 0;
        model_cur = model_map[in_index];
        frame = (cfg_frame_len == 9'd0) ? 512 : int'(cfg_frame_len);
        model_nxt = model_map[(int'(in_index) + 1) % frame];
        model_active = 1'b1;
        strobes++;
      end else begin
        model_pos++;
        if (model_active && model_pos >= length(model_cur)) begin
          model_active = 1'b0;
          timeouts++;
        end
      end
      if (model_active) begin
        case (model_cur[1:0])
          2'd0: tags.region = (model_pos < prefix(model_cur)) ? 2'd0 : 2'd1;
          2'd2: tags.region = 2'd3;
          default: tags.region = 2'd2;
        endcase
        tags.step = model_cur[6:4];
        tags.detect = tags.region <= 2'd1 && in_tvalid;
        tags.near = prot(model_cur) || (model_pos < 64 && model_prev_prot) || (model_pos + 64 >= length(model_cur) && prot(model_nxt));
        tags.gate = cfg_enable && weight_nonzero(tags.region);
        tags.open = tags.region == 2'd3;
      end else begin
        tags = '{region: 2'd3, step: 3'd0, detect: 1'b0, near: 1'b0, gate: cfg_enable && cfg_w_uplink != 9'd0, open: 1'b1};
      end
      near_samples += int'(tags.near);
      expected.push_back(tags);
    end
  end

  // Skip the samples whose gate saw a setting change, because the tag stage reads the settings a cycle later
  always @(negedge clk) begin
    if ({cfg_enable, cfg_w_prefix, cfg_w_body, cfg_w_guard, cfg_w_uplink} != settings) begin
      settle = 3;
    end else if (settle > 0) begin
      settle--;
    end
    settings = {cfg_enable, cfg_w_prefix, cfg_w_body, cfg_w_guard, cfg_w_uplink};
  end

  // Compare the tags two cycles after the input register
  always @(negedge clk) begin
    tags_t want;
    tags_t got;
    if (!rst && expected.size() >= 2) begin
      want = expected.pop_front();
      got = {tag_region, tag_step, tag_detect, tag_near, tag_gate, tag_open};
      checked++;
      if (settle == 0 && got !== want) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR tags at %0t: got %b, expected %b", $time, got, want);
        end
      end
    end
  end

  // Check the strobe window of the writes-open rule
  always @(posedge clk) begin
    strobe_delayed <= in_strobe;
  end

  always @(negedge clk) begin
    if (!rst && strobe_recent !== (in_strobe || strobe_delayed)) begin
      errors++;
      $display("ERROR strobe_recent at %0t", $time);
    end
  end

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %s at %0t", what, $time);
    end
  endtask

  task automatic load_map();
    logic [63:0] word;
    for (int w = 0; w < 256; w++) begin
      word = {$urandom(), $urandom()};
      dut.u_map.macro_256x64.u_macro.memory[w] = word;
      model_map[2 * w] = word[31:0];
      model_map[2 * w + 1] = word[63:32];
    end
  endtask

  task automatic run_frame(input int symbols, input int frame_len, input logic late, input logic random_index);
    int index;
    int gap;
    int frame;
    index = 0;
    frame = (frame_len == 0) ? 512 : frame_len;
    for (int s = 0; s < symbols; s++) begin
      in_strobe = 1'b1;
      in_index = random_index ? 9'($urandom_range(0, frame - 1)) : 9'(index);
      in_tvalid = 1'($urandom_range(0, 1));
      tick();
      in_strobe = 1'b0;
      index = (index + 1) % frame;
      gap = $urandom_range(127, late ? 420 : 200);
      for (int c = 0; c < gap; c++) begin
        in_tvalid = $urandom_range(0, 3) != 0;
        in_index = 9'($urandom());
        tick();
      end
    end
  endtask

  initial begin
    tick(4);
    rst = 1'b0;
    tick(3);

    $display("strobes while disabled");
    run_frame(3, 0, 1'b0, 1'b0);

    for (int trial = 0; trial < 12; trial++) begin
      load_map();
      cfg_len0_n = 16'($urandom_range(128, 300));
      cfg_len1_n = 16'($urandom_range(128, 300));
      cfg_len0_p = 12'($urandom_range(0, 40));
      cfg_len1_p = 12'($urandom_range(0, 60));
      cfg_frame_len = 9'($urandom_range(0, 12));
      cfg_w_prefix = 9'($urandom_range(0, 3));
      cfg_w_body = 9'($urandom_range(0, 3));
      cfg_w_guard = 9'($urandom_range(0, 3));
      cfg_w_uplink = 9'($urandom_range(0, 3));
      {cfg_pol_guard, cfg_pol_dmrs, cfg_pol_ssb} = 3'($urandom());
      tick(2);
      cfg_enable = 1'b1;
      tick($urandom_range(0, 50));
      run_frame(14, int'(cfg_frame_len), 1'(trial % 2), trial % 3 == 2);
      tick(500);
      cfg_enable = (trial % 4 != 3);
      tick(3);
      $display("trial %0d: %0d samples checked, %0d errors", trial, checked, errors);
    end

    $display("map port arbitration");
    cfg_enable = 1'b1;
    map_req = 1'b1;
    map_we = 1'b1;
    map_addr = 8'h12;
    map_wdata = 64'hDEAD_BEEF_0000_0001;
    in_strobe = 1'b1;
    in_index = 9'h024;
    #0.1;
    check(map_grant === 1'b0, "grant in the strobe read");
    tick();
    in_strobe = 1'b0;
    #0.1;
    check(map_grant === 1'b0, "grant in the prefetch read");
    tick();
    #0.1;
    check(map_grant === 1'b1, "no grant on a free port");
    tick();
    map_we = 1'b0;
    check(dut.u_map.macro_256x64.u_macro.memory[8'h12] === 64'hDEAD_BEEF_0000_0001, "granted map write");
    tick();
    map_req = 1'b0;
    check(map_rdata === 64'hDEAD_BEEF_0000_0001, "granted map read");

    $display("%0d strobes, %0d timeouts, %0d near samples", strobes, timeouts, near_samples);
    if (errors == 0 && checked > 10000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
