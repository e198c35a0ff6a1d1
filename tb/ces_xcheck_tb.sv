`timescale 1ns / 1ps

module ces_xcheck_tb;

  localparam int PATHS = 12;
  localparam real CORE_PERIOD = 8.5;
  localparam real REF_PERIOD = 51.44;
  localparam real REF_PHASE = 1.237;
  localparam int RESET_CYCLES = 16;
  localparam int CHECKED_CYCLES = 70;         // 50 after the slower synchronizer

  logic              core_clk = 1'b0;
  logic              ref_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              ref_rst_n = 1'b0;
  logic [7:0]        scan_out;
  logic              s_axis_tready;
  logic [31:0]       m_axis_tdata;
  logic [3:0]        m_axis_tkeep;
  logic              m_axis_tlast;
  logic              m_axis_tvalid;
  logic              fr_tx_valid;
  logic [7:0]        fr_tx_data;
  logic [PATHS-1:0]  fr_rclk_en;

  ces dut (
    .core_clk      (core_clk),
    .ref_clk       (ref_clk),
    .core_rst_n    (core_rst_n),
    .ref_rst_n     (ref_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (32'd0),
    .s_axis_tkeep  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .fr_rx_valid   (1'b0),
    .fr_rx_path    (5'd0),
    .fr_rx_data    (8'd0),
    .fr_tx_req     (1'b0),
    .fr_tx_path    (5'd0),
    .fr_tx_valid   (fr_tx_valid),
    .fr_tx_data    (fr_tx_data),
    .fr_rclk_en    (fr_rclk_en)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(REF_PHASE);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD / 2);
      ref_clk = 1'b0;
      #(REF_PERIOD / 2);
    end
  end

  // RESET AND CHECK
  int unknown_cycles;

  task automatic check_outputs(int cycle);
    string names = "";
    if ((^s_axis_tready) === 1'bx) names = {names, " s_axis_tready"};
    if ((^m_axis_tvalid) === 1'bx) names = {names, " m_axis_tvalid"};
    if ((^m_axis_tlast) === 1'bx) names = {names, " m_axis_tlast"};
    if ((^fr_tx_valid) === 1'bx) names = {names, " fr_tx_valid"};
    if ((^fr_rclk_en) === 1'bx) names = {names, " fr_rclk_en"};
    if (names != "") begin
      if (unknown_cycles < 10) begin
        $display("UNKNOWN cycle %0d after release:%s", cycle, names);
      end
      unknown_cycles++;
    end
  endtask

  initial begin
    unknown_cycles = 0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;

    // The core synchronizer releases at the second rising edge.
    repeat (2) @(posedge core_clk);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end

    if (unknown_cycles == 0) begin
      $display("XCHECK PASS: control outputs known for %0d cycles after reset", CHECKED_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule
