// Reference-clock timestamp counter carried into the core domain as Gray code.
module ces_tsu (
  input  logic        core_clk,
  input  logic        core_rst_n,   // synchronized core reset
  input  logic        ref_clk,
  input  logic        ref_rst_n,    // raw port reset
  input  logic        test_mode,
  output logic [31:0] tsu_time,
  output logic        tsu_valid
);

  // REFERENCE DOMAIN
  logic        ref_reset_n;
  logic [31:0] count;
  logic [31:0] count_next;
  logic [31:0] count_gray;

  ces_reset_sync ref_reset_sync (
    .clk         (ref_clk),
    .async_rst_n (ref_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ref_reset_n)
  );

  assign count_next = count + 32'd1;

  always_ff @(posedge ref_clk or negedge ref_reset_n) begin
    if (!ref_reset_n) begin
      count <= '0;
      count_gray <= '0;
    end else begin
      count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

  // CROSSING
  logic [31:0] gray_sync;
  logic        ref_alive;

  // The Gray register is the only datapath crossing into core_clk. The SDC bounds it
  // by a maximum delay of one core period so that at most one bit is in flight.
  ces_sync #(
    .WIDTH (32)
  ) gray_crossing (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (count_gray),
    .sync_out (gray_sync)
  );

  // Cleared by the reference reset, not by the core reset.
  ces_reset_sync ref_alive_sync (
    .clk         (core_clk),
    .async_rst_n (ref_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ref_alive)
  );

  // CORE DOMAIN
  logic [31:0] gray_binary;

  for (genvar i = 0; i < 32; i++) begin : g_binary
    assign gray_binary[i] = ^gray_sync[31:i];
  end

  // The step check compares in Gray code against the held time and its successor,
  // which keeps the Gray decode out of the compare path.
  logic [31:0] time_gray;
  logic [31:0] time_next;
  logic [31:0] time_next_gray;
  logic        step_good;
  logic        step_bad;
  logic [1:0]  good_count;

  assign time_gray = tsu_time ^ (tsu_time >> 1);
  assign time_next = tsu_time + 32'd1;
  assign time_next_gray = time_next ^ (time_next >> 1);
  assign step_good = (gray_sync == time_gray) | (gray_sync == time_next_gray);
  assign step_bad = ~ref_alive | ~step_good;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tsu_time <= '0;
      good_count <= '0;
      tsu_valid <= 1'b0;
    end else begin
      tsu_time <= gray_binary;
      tsu_valid <= ~step_bad & (good_count == 2'd3);
      if (step_bad) begin
        good_count <= '0;
      end else if (good_count != 2'd3) begin
        good_count <= good_count + 2'd1;
      end
    end
  end

endmodule
