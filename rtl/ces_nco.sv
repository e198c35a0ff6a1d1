// Per-path phase accumulators that produce the recovered-clock enables.
module ces_nco #(
  parameter int PATHS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // frequency word from the PI engine
  input  logic                   f_we,
  input  logic [4:0]             f_path,
  input  logic [31:0]            f_value,

  // nominal frequency write
  input  logic                   fnom_we,
  input  logic [4:0]             fnom_path,
  input  logic [31:0]            fnom_value,

  output logic [PATHS-1:0]       fr_rclk_en,

  // status
  input  logic [4:0]             read_path,
  output logic [31:0]            nco_freq_read
);

  logic [PATHS-1:0][31:0] freq;
  logic [PATHS-1:0][31:0] phase;

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic        fnom_hit;
    logic        freq_load;
    logic        freq_clk;
    logic [31:0] freq_entry;
    logic [32:0] phase_sum;

    // FREQUENCY WORD
    // A configuration write wins over a PI word for the same path at the same edge.
    assign fnom_hit = fnom_we & (fnom_path == 5'(p));
    assign freq_load = fnom_hit | (f_we & (f_path == 5'(p)));

    ces_clock_gate freq_gate (
      .clk       (clk),
      .enable    (freq_load),
      .scan_en   (scan_en),
      .gated_clk (freq_clk)
    );

    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_entry <= '0;
      end else if (fnom_hit) begin
        freq_entry <= fnom_value;
      end else begin
        freq_entry <= f_value;
      end
    end

    assign freq[p] = freq_entry;

    // PHASE ACCUMULATOR
    assign phase_sum = {1'b0, phase[p]} + {1'b0, freq[p]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[p] <= '0;
        fr_rclk_en[p] <= 1'b0;
      end else begin
        phase[p] <= phase_sum[31:0];
        fr_rclk_en[p] <= phase_sum[32];
      end
    end
  end

  // STATUS
  logic [31:0] freq_selected;

  always_comb begin
    freq_selected = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (read_path == 5'(p)) begin
        freq_selected = freq[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq_read <= '0;
    end else begin
      nco_freq_read <= freq_selected;
    end
  end

endmodule
