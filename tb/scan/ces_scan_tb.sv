`timescale 1ns / 10ps

module ces_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;              // 25 MHz shift
  localparam int RESET_CYCLES = 4;
  localparam int CHECKED_BITS = 256;          // per chain, after its first bit comes out
  localparam int MAX_LENGTH = 8192;

  logic        core_clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ref_rst_n = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  ces dut (
    .core_clk      (core_clk),
    .ref_clk       (ref_clk),
    .core_rst_n    (core_rst_n),
    .ref_rst_n     (ref_rst_n),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (32'd0),
    .s_axis_tkeep  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tlast  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .fr_rx_valid   (1'b0),
    .fr_rx_path    (5'd0),
    .fr_rx_data    (8'd0),
    .fr_tx_req     (1'b0),
    .fr_tx_path    (5'd0),
    .fr_tx_valid   (),
    .fr_tx_data    (),
    .fr_rclk_en    ()
  );

  // CHAIN TABLE
  // Each chain's traced length and output polarity arrive as plusargs, for
  // example +length3=2282 +invert3=0.
  int   length [CHAINS];
  bit   invert [CHAINS];
  int   cycles;
  int   seed = 1;

  initial begin
    int value;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d has no valid +length%0d", chain, chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value != 0;
      if (length[chain] + CHECKED_BITS > cycles) begin
        cycles = length[chain] + CHECKED_BITS;
      end
    end
    void'($value$plusargs("seed=%d", seed));
  end

  // CLOCKS
  // Both clock ports run at the shift rate in phase, as the tester drives them.
  bit running = 1'b0;

  always begin
    #(PERIOD / 2);
    if (running) begin
      core_clk = ~core_clk;
      ref_clk = ~ref_clk;
    end
  end

  // SHIFT AND COMPARE
  // Bit k enters scan_in before rising edge k + 1 and must appear on scan_out
  // after edge k + length, sampled at the following falling edge.
  bit   sent [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int   errors [CHAINS];
  int   checked [CHAINS];
  int   total_errors;

  initial begin
    #1;
    running = 1'b1;

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);

    for (int edges = 0; edges <= cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] && edges - length[chain] < CHECKED_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][edges - length[chain]] ^ invert[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 4) begin
              $display("MISMATCH chain %0d bit %0d: scan_out %b, expected %b", chain, edges - length[chain],
                       scan_out[chain], sent[chain][edges - length[chain]] ^ invert[chain]);
            end
          end
        end
      end
      if (edges == cycles) begin
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edges] = $random(seed) & 1;
        scan_in[chain] = sent[chain][edges];
      end
      @(negedge core_clk);
    end

    // VERDICT
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d mismatches", chain, length[chain], checked[chain],
               errors[chain]);
      total_errors += errors[chain];
      if (checked[chain] != CHECKED_BITS) begin
        total_errors++;
      end
    end
    $display("SCAN %s", total_errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
