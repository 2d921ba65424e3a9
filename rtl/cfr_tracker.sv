// Symbol tracker

module cfr_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_strobe,
  input  logic [8:0]  in_index,
  input  logic        in_tvalid,
  input  logic        cfg_enable,
  input  logic [8:0]  cfg_frame_len,
  input  logic [15:0] cfg_len0_n,
  input  logic [11:0] cfg_len0_p,
  input  logic [15:0] cfg_len1_n,
  input  logic [11:0] cfg_len1_p,
  input  logic [8:0]  cfg_w_prefix,
  input  logic [8:0]  cfg_w_body,
  input  logic [8:0]  cfg_w_guard,
  input  logic [8:0]  cfg_w_uplink,
  input  logic        cfg_pol_guard,
  input  logic        cfg_pol_dmrs,
  input  logic        cfg_pol_ssb,
  output logic [1:0]  tag_region,
  output logic [2:0]  tag_step,
  output logic        tag_detect,
  output logic        tag_near,
  output logic        tag_gate,
  output logic        tag_open,
  output logic        strobe_recent,
  input  logic        map_req,
  input  logic        map_we,
  input  logic [7:0]  map_addr,
  input  logic [63:0] map_wdata,
  output logic        map_grant,
  output logic [63:0] map_rdata
);

  localparam logic [1:0] REGION_PREFIX = 2'd0;
  localparam logic [1:0] REGION_BODY = 2'd1;
  localparam logic [1:0] REGION_GUARD = 2'd2;
  localparam logic [1:0] REGION_UPLINK = 2'd3;

  // Test kind and class for a protected symbol
  function automatic logic protected_entry(
    input logic [3:0] entry,
    input logic       policy_guard,
    input logic       policy_dmrs,
    input logic       policy_ssb
  );
    logic downlink;
    downlink = entry[1:0] == 2'd0;
    protected_entry = (entry[0] && policy_guard)
                   || (downlink && entry[3:2] == 2'd1 && policy_dmrs)
                   || (downlink && entry[3] && policy_ssb);
  endfunction

  logic        read_current;
  logic        tracker_read;
  logic [8:0]  index_sum;
  logic [8:0]  index_next;
  logic [7:0]  map_address;
  logic        map_enable;
  logic        map_write;
  logic [63:0] map_word;

  logic        strobe_taken;
  logic        prefetch_taken;
  logic        strobe_seen;
  logic        index_odd;
  logic [8:0]  next_index;
  logic        next_odd;
  logic        tvalid;

  logic [15:0] pos;
  logic        active;
  logic        prev_prot;
  logic [7:0]  cur;
  logic [3:0]  nxt;

  logic [7:0]  map_current;
  logic [3:0]  map_next;
  logic [7:0]  cur_entry;
  logic [3:0]  nxt_entry;
  logic        cur_protected;
  logic        nxt_protected;
  logic        long_pair;
  logic [16:0] pos_plus_one;
  logic [16:0] pos_plus_span;
  logic        symbol_end;
  logic        in_prefix;
  logic        near_end;
  logic        downlink;
  logic        uplink;
  logic [1:0]  region_active;
  logic [1:0]  region;
  logic [3:0]  weight_nonzero;

  // Wrap the next index at the frame length
  assign index_sum = in_index + 9'd1;
  assign index_next = (index_sum == cfg_frame_len) ? 9'd0 : index_sum;

  // Give the tracker's reads priority on the map
  assign read_current = in_strobe && cfg_enable;
  assign tracker_read = read_current || strobe_taken;
  assign map_grant = !tracker_read;
  assign map_enable = tracker_read || map_req;
  assign map_write = !tracker_read && map_req && map_we;
  assign map_address = read_current ? in_index[8:1] : (strobe_taken ? next_index[8:1] : map_addr);

  cfr_sram_sp #(
    .WIDTH(64)
  ) u_map (
    .clk(clk),
    .enable(map_enable),
    .write(map_write),
    .address(map_address),
    .write_data(map_wdata),
    .read_data(map_word)
  );

  assign map_rdata = map_word;

  // Delay the strobe and read controls
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_taken <= 1'b0;
      prefetch_taken <= 1'b0;
      strobe_seen <= 1'b0;
    end else begin
      strobe_taken <= read_current;
      prefetch_taken <= strobe_taken;
      strobe_seen <= in_strobe;
    end
  end

  always_ff @(posedge clk) begin
    index_odd <= in_index[0];
    next_index <= index_next;
    next_odd <= next_index[0];
    tvalid <= in_tvalid;
  end

  assign strobe_recent = in_strobe || strobe_seen;

  // Select the entry halves straight off the map output, because the read arrives late in the cycle
  assign map_current = index_odd ? map_word[39:32] : map_word[7:0];
  assign map_next = next_odd ? map_word[35:32] : map_word[3:0];
  assign cur_entry = strobe_taken ? map_current : cur;
  assign nxt_entry = prefetch_taken ? map_next : nxt;

  assign cur_protected = protected_entry(cur_entry[3:0], cfg_pol_guard, cfg_pol_dmrs, cfg_pol_ssb);
  assign nxt_protected = protected_entry(nxt_entry, cfg_pol_guard, cfg_pol_dmrs, cfg_pol_ssb);

  // Compare the position with both length pairs ahead of the map data
  assign long_pair = cur_entry[7];
  assign pos_plus_one = {1'b0, pos} + 17'd1;
  assign pos_plus_span = {1'b0, pos} + 17'd64;
  assign symbol_end = long_pair ? (pos_plus_one >= {1'b0, cfg_len1_n}) : (pos_plus_one >= {1'b0, cfg_len0_n});
  assign in_prefix = long_pair ? (pos < {4'd0, cfg_len1_p}) : (pos < {4'd0, cfg_len0_p});
  assign near_end = long_pair ? (pos_plus_span >= {1'b0, cfg_len1_n}) : (pos_plus_span >= {1'b0, cfg_len0_n});

  // Apply the tracking rules
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (!cfg_enable) begin
      active <= 1'b0;
    end else if (in_strobe) begin
      active <= 1'b1;
    end else begin
      active <= active && !symbol_end;
    end
  end

  always_ff @(posedge clk) begin
    cur <= cur_entry;
    nxt <= nxt_entry;
    if (read_current) begin
      pos <= 16'd0;
      prev_prot <= active && cur_protected;
    end else if (active) begin
      pos <= pos_plus_one[15:0];
    end
  end

  // Find the region
  assign downlink = cur_entry[1:0] == 2'd0;
  assign uplink = cur_entry[1:0] == 2'd2;
  assign region_active = downlink ? (in_prefix ? REGION_PREFIX : REGION_BODY) : (uplink ? REGION_UPLINK : REGION_GUARD);
  assign region = active ? region_active : REGION_UPLINK;
  assign weight_nonzero = {cfg_w_uplink != 9'd0, cfg_w_guard != 9'd0, cfg_w_body != 9'd0, cfg_w_prefix != 9'd0};

  // Register the tags
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_region <= REGION_UPLINK;
      tag_step <= 3'd0;
      tag_detect <= 1'b0;
      tag_near <= 1'b0;
      tag_gate <= 1'b0;
      tag_open <= 1'b1;
    end else begin
      tag_region <= region;
      tag_step <= active ? cur_entry[6:4] : 3'd0;
      tag_detect <= active && downlink && tvalid;
      tag_near <= active && (cur_protected || (pos < 16'd64 && prev_prot) || (near_end && nxt_protected));
      tag_gate <= cfg_enable && weight_nonzero[region];
      tag_open <= !active || uplink;
    end
  end

endmodule
