// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam int LATENCY = 90;
  localparam real CFR_HALF_NS = 0.4521;
  localparam real RING_HALF_NS = 4.0;
  localparam real RING_OFFSET_NS = 1.3;

  // Hold each reset past its specified minimum, 64 clk_cfr and 8 ring_clk cycles
  localparam int CFR_RESET_CYCLES = 72;
  localparam int RING_RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 400;

  // Edges counted from the first clk_cfr edge that samples the reset low
  localparam int RESET_FIRST = 1;
  localparam int RESET_RELEASE = RESET_FIRST + CFR_RESET_CYCLES;
  localparam int RESET_ACTED = RESET_FIRST + 2;
  localparam int FIRST_OUTPUT = RESET_RELEASE + 2 + LATENCY;

  logic        clk_cfr = 1'b0;
  logic        rst_cfr_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b1;
  logic        frame_symbol_strobe = 1'b0;
  logic [8:0]  frame_symbol_index = '0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  int          cfr_edges = 0;
  int          ring_edges = 0;
  int          checks = 0;
  int          errors = 0;

  cfr_engine dut (
    .clk_cfr             (clk_cfr),
    .rst_cfr_n           (rst_cfr_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .frame_symbol_strobe (frame_symbol_strobe),
    .frame_symbol_index  (frame_symbol_index),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_out            (scan_out)
  );

  // Clocks
  always #(CFR_HALF_NS) clk_cfr = !clk_cfr;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  always @(posedge clk_cfr) cfr_edges <= cfr_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  // Report a failed check
  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // Drive samples every cycle and a symbol strobe every 256 cycles, including during reset
  always @(negedge clk_cfr) begin
    s_axis_tdata <= $urandom;
    frame_symbol_strobe <= cfr_edges % 256 == 100;
    frame_symbol_index <= 9'(cfr_edges / 256);
    if (cfr_edges == CFR_RESET_CYCLES) begin
      rst_cfr_n <= 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges == RING_RESET_CYCLES) begin
      ring_rst_n <= 1'b1;
    end
  end

  // Check the clk_cfr outputs after every edge from the one where reset acts
  // Each port is tested on its own, because Icarus 13 takes any concatenation as unknown.
  always @(negedge clk_cfr) begin
    if (cfr_edges >= RESET_ACTED) begin
      checks++;
      if ($isunknown(m_axis_tvalid) || $isunknown(m_axis_tdata)) begin
        fail($sformatf("edge %0d: m_axis_tvalid %b m_axis_tdata %h", cfr_edges, m_axis_tvalid, m_axis_tdata));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("edge %0d: scan_out %b", cfr_edges, scan_out));
      end
      if (cfr_edges < FIRST_OUTPUT && (m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0)) begin
        fail($sformatf("edge %0d: output before the first sample, tvalid %b tdata %h", cfr_edges, m_axis_tvalid, m_axis_tdata));
      end
      if (cfr_edges >= FIRST_OUTPUT && m_axis_tvalid !== 1'b1) begin
        fail($sformatf("edge %0d: m_axis_tvalid %b, the first sample is due from edge %0d", cfr_edges, m_axis_tvalid, FIRST_OUTPUT));
      end
    end
  end

  // Check the ring outputs likewise on ring_clk
  always @(negedge ring_clk) begin
    if (ring_edges >= RESET_ACTED) begin
      checks++;
      if ($isunknown(ring_out_valid) || $isunknown(ring_out_data)) begin
        fail($sformatf("ring edge %0d: ring_out_valid %b ring_out_data %h", ring_edges, ring_out_valid, ring_out_data));
      end
    end
  end

  // Run, then report
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("four_state: resets %0d clk_cfr and %0d ring_clk cycles, first output due after edge %0d",
      CFR_RESET_CYCLES, RING_RESET_CYCLES, FIRST_OUTPUT);
    wait (cfr_edges == RESET_RELEASE);
    $display("four_state: clk_cfr reset released at edge %0d", cfr_edges);
    wait (cfr_edges == FIRST_OUTPUT);
    @(negedge clk_cfr);
    $display("four_state: m_axis_tvalid %b after edge %0d", m_axis_tvalid, cfr_edges);
    wait (cfr_edges == RESET_RELEASE + RUN_CYCLES);
    @(posedge clk_cfr);
    $display("four_state: %0d clk_cfr and %0d ring_clk edges, %0d checks, %0d errors", cfr_edges, ring_edges, checks, errors);
    if (errors == 0 && checks > RUN_CYCLES) begin
      $display("FOUR-STATE PASS");
    end
    else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(2.0 * CFR_HALF_NS * (RESET_RELEASE + RUN_CYCLES + 100));
    $display("FOUR-STATE FAIL: time-out at edge %0d", cfr_edges);
    $finish;
  end

endmodule
