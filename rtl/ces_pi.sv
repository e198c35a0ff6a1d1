// Shared PI engine that turns recovery events into per-path frequency words.
module ces_pi #(
  parameter int PATHS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // recovery events
  input  logic                   ev_valid,
  input  logic [4:0]             ev_path,
  input  logic [31:0]            ev_remote,
  input  logic [31:0]            ev_local,
  input  logic                   ev_newoff,

  // timebase
  input  logic                   tsu_valid,

  // configuration
  input  logic [4:0]             cfg_kp,
  input  logic [4:0]             cfg_ki,
  input  logic [31:0]            cfg_emax,
  input  logic [PATHS-1:0][31:0] cfg_fnom,
  input  logic                   fnom_we,
  input  logic [4:0]             fnom_path,
  input  logic [31:0]            fnom_value,

  // frequency word to the NCO bank
  output logic                   f_we,
  output logic [4:0]             f_path,
  output logic [31:0]            f_value,

  // status
  input  logic [4:0]             read_path,
  output logic [PATHS-1:0]       pi_offset_valid,
  output logic [31:0]            pi_integ_read
);

  // P0 INPUT REGISTER
  logic        p0_valid;
  logic [4:0]  p0_path;
  logic [31:0] p0_remote;
  logic [31:0] p0_local;
  logic        p0_newoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_path <= '0;
      p0_remote <= '0;
      p0_local <= '0;
      p0_newoff <= 1'b0;
    end else begin
      p0_valid <= ev_valid;
      p0_path <= ev_path;
      p0_remote <= ev_remote;
      p0_local <= ev_local;
      p0_newoff <= ev_newoff;
    end
  end

  // P0 phase difference and path decode
  logic [31:0]      p0_delta;
  logic [PATHS-1:0] p0_select;

  assign p0_delta = p0_local - p0_remote;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      p0_select[p] = (p0_path == 5'(p));
    end
  end

  // P1 REGISTER
  logic             p1_valid;
  logic [4:0]       p1_path;
  logic [PATHS-1:0] p1_select;
  logic [31:0]      p1_delta;
  logic             p1_newoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_path <= '0;
      p1_select <= '0;
      p1_delta <= '0;
      p1_newoff <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      p1_path <= p0_path;
      p1_select <= p0_select;
      p1_delta <= p0_delta;
      p1_newoff <= p0_newoff;
    end
  end

  // P1 OFFSET LOOP
  logic [PATHS-1:0][31:0] offset;
  logic [PATHS-1:0]       offset_valid;
  logic [31:0]            offset_read;
  logic                   offset_valid_read;

  always_comb begin
    offset_read = '0;
    offset_valid_read = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      offset_read = offset_read | (offset[p] & {32{p1_select[p]}});
      offset_valid_read = offset_valid_read | (offset_valid[p] & p1_select[p]);
    end
  end

  // |e| > EMAX is tested as (d - offset + EMAX) mod 2^32 > 2 * EMAX, which needs no
  // absolute value. Both three-term sums are carry-save and only their carry outs are
  // formed (the carry out of x + y is y > ~x), which leaves two parallel carry chains.
  // An EMAX of 2^31 or more can never be exceeded.
  logic [31:0] range_sum;
  logic [30:0] range_carry;
  logic [31:0] range_carry_in;
  logic        range_wrap;
  logic [31:0] range_limit;
  logic [31:0] compare_sum;
  logic [31:0] compare_carry;
  logic        compare_high;
  logic        emax_active;
  logic        out_of_range;

  assign range_sum = p1_delta ^ cfg_emax ^ ~offset_read;
  assign range_carry = (p1_delta[30:0] & cfg_emax[30:0]) | (p1_delta[30:0] & ~offset_read[30:0]) | (cfg_emax[30:0] & ~offset_read[30:0]);
  assign range_carry_in = {range_carry, 1'b1};
  assign range_wrap = range_carry_in > ~range_sum;
  assign range_limit = ~{cfg_emax[30:0], 1'b0};
  assign compare_sum = range_sum ^ range_carry_in ^ range_limit;
  assign compare_carry = (range_sum & range_carry_in) | (range_sum & range_limit) | (range_carry_in & range_limit);
  assign compare_high = compare_carry[31] ^ ({compare_carry[30:0], 1'b0} > ~compare_sum);
  assign emax_active = (cfg_emax != '0) & ~cfg_emax[31];
  assign out_of_range = emax_active & (compare_high ^ range_wrap);

  // restart and offset write
  logic             restart;
  logic             offset_load;
  logic             p1_accept;
  logic [PATHS-1:0] offset_write;

  assign restart = ~offset_valid_read | p1_newoff | out_of_range;
  assign offset_load = p1_valid & tsu_valid & restart;
  assign p1_accept = p1_valid & tsu_valid & ~restart;
  assign offset_write = p1_select & {PATHS{offset_load}};

  // offset array
  for (genvar p = 0; p < PATHS; p++) begin : g_offset
    logic        offset_clk;
    logic [31:0] offset_entry;

    ces_clock_gate offset_gate (
      .clk       (clk),
      .enable    (offset_write[p]),
      .scan_en   (scan_en),
      .gated_clk (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_entry <= '0;
      end else begin
        offset_entry <= p1_delta;
      end
    end

    assign offset[p] = offset_entry;
  end

  // offset valid flags, all dropped while the timebase is invalid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= '0;
    end else if (!tsu_valid) begin
      offset_valid <= '0;
    end else begin
      offset_valid <= offset_valid | offset_write;
    end
  end

  // scaled errors
  logic [31:0] error;
  logic [31:0] error_ki;
  logic [31:0] error_kp;

  assign error = p1_delta - offset_read;
  assign error_ki = $signed(error) >>> cfg_ki;
  assign error_kp = $signed(error) >>> cfg_kp;

  // P2 AND P3 REGISTERS
  logic             p2_valid;
  logic [4:0]       p2_path;
  logic [PATHS-1:0] p2_select;
  logic [31:0]      p2_error_ki;
  logic [31:0]      p2_error_kp;
  logic [31:0]      p2_entry;
  logic [3:0]       p2_bypass;                // one copy per byte
  logic             p3_valid;
  logic             p3_write;
  logic [4:0]       p3_path;
  logic [PATHS-1:0] p3_select;
  logic [31:0]      p3_fnom;
  logic [31:0]      p3_integ;                 // saturated sum
  logic [31:0]      p3_error_kp;

  // P1 INTEGRATOR READ
  // The sum of P2 is written to the array from P3, one edge later than its place in
  // the loop, so the add starts from flops and drives no array. The entry for P2 is
  // read here. A sum still in P3 is taken from P3, a sum of the event now in P2 is
  // taken from P3 in the next cycle, and an FNOM write at this edge clears both.
  logic [PATHS-1:0][31:0] integ;
  logic [PATHS-1:0]       fnom_clear;
  logic [31:0]            entry_read;
  logic                   read_clear;
  logic                   read_pending;
  logic                   read_bypass;

  always_comb begin
    entry_read = '0;
    for (int p = 0; p < PATHS; p++) begin
      entry_read = entry_read | (integ[p] & {32{p1_select[p]}});
    end
  end

  assign read_clear = |(fnom_clear & p1_select);
  assign read_pending = p3_write & (p3_path == p1_path);
  assign read_bypass = p2_valid & (p2_path == p1_path) & ~read_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_path <= '0;
      p2_select <= '0;
      p2_error_ki <= '0;
      p2_error_kp <= '0;
      p2_entry <= '0;
    end else begin
      p2_valid <= p1_accept;
      p2_path <= p1_path;
      p2_select <= p1_select;
      p2_error_ki <= error_ki;
      p2_error_kp <= error_kp;
      if (read_clear) begin
        p2_entry <= '0;
      end else if (read_pending) begin
        p2_entry <= p3_integ;
      end else begin
        p2_entry <= entry_read;
      end
    end
  end

  // The copies keep each select on one byte of the loop, and keep stops synthesis
  // from merging them.
  for (genvar k = 0; k < 4; k++) begin : g_bypass
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p2_bypass[k] <= 1'b0;
      end else begin
        p2_bypass[k] <= read_bypass;
      end
    end
  end

  // P2 INTEGRATOR LOOP
  logic [31:0] integ_read;
  logic [31:0] integ_step;
  logic [31:0] integ_sum;
  // Only the carry into the sign bit is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] integ_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        integ_high;
  logic        integ_low;
  logic [31:0] integ_next;

  for (genvar k = 0; k < 4; k++) begin : g_read
    assign integ_read[8*k +: 8] = p2_bypass[k] ? p3_integ[8*k +: 8] : p2_entry[8*k +: 8];
  end

  // Keep the step a separate term, because an integrator hold gates it here.
  assign integ_step = p2_error_ki;

  ces_prefix_adder #(
    .WIDTH (32)
  ) integ_adder (
    .a        (integ_read),
    .b        (integ_step),
    .carry_in (1'b0),
    .sum      (integ_sum),
    .carry    (integ_carry)
  );

  // Two positive operands with a carry into the sign bit pass the upper limit, and two
  // negative ones without it pass the lower limit. Both flags are ready one gate after
  // that carry, ahead of the sum.
  assign integ_high = ~integ_read[31] & ~integ_step[31] & integ_carry[31];
  assign integ_low = integ_read[31] & integ_step[31] & ~integ_carry[31];
  assign integ_next = integ_high ? 32'h7FFF_FFFF : (integ_low ? 32'h8000_0000 : integ_sum);

  // P2 NOMINAL FREQUENCY
  // FNOM is read here for P3. A write that lands at the edge into P3 is taken from
  // the write bus.
  logic [31:0] fnom_read;
  logic        fnom_bypass;

  always_comb begin
    fnom_read = '0;
    for (int p = 0; p < PATHS; p++) begin
      fnom_read = fnom_read | (cfg_fnom[p] & {32{p2_select[p]}});
    end
  end

  assign fnom_bypass = fnom_we & (fnom_path == p2_path);

  // P3 REGISTER
  // An FNOM write at the edge into P3 wins over the sum, so that sum is never written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_write <= 1'b0;
      p3_path <= '0;
      p3_select <= '0;
      p3_fnom <= '0;
      p3_integ <= '0;
      p3_error_kp <= '0;
    end else begin
      p3_valid <= p2_valid;
      p3_write <= p2_valid & ~|(fnom_clear & p2_select);
      p3_path <= p2_path;
      p3_select <= p2_select;
      p3_fnom <= fnom_bypass ? fnom_value : fnom_read;
      p3_integ <= integ_next;
      p3_error_kp <= p2_error_kp;
    end
  end

  // P3 FREQUENCY WORD
  logic [33:0] freq_fnom;
  logic [33:0] freq_integ;
  logic [33:0] freq_error;
  logic [33:0] freq_sum;
  logic [32:0] freq_carry;
  logic [33:0] freq_total;

  assign freq_fnom = {2'b00, p3_fnom};
  assign freq_integ = {{2{p3_integ[31]}}, p3_integ};
  assign freq_error = {{2{p3_error_kp[31]}}, p3_error_kp};
  assign freq_sum = freq_fnom ^ freq_integ ^ freq_error;
  assign freq_carry = (freq_fnom[32:0] & freq_integ[32:0]) | (freq_fnom[32:0] & freq_error[32:0]) | (freq_integ[32:0] & freq_error[32:0]);
  assign freq_total = freq_sum + {freq_carry, 1'b0};

  // clamp to the unsigned word
  always_comb begin
    if (freq_total[33]) begin
      f_value = '0;
    end else if (freq_total[32]) begin
      f_value = '1;
    end else begin
      f_value = freq_total[31:0];
    end
  end

  assign f_we = p3_valid;
  assign f_path = p3_path;

  // INTEGRATOR ARRAY
  // Written from P3 and cleared by an FNOM write, which wins at the same edge.
  logic [PATHS-1:0] integ_write;

  for (genvar p = 0; p < PATHS; p++) begin : g_integ
    logic        integ_clk;
    logic [31:0] integ_entry;

    assign fnom_clear[p] = fnom_we & (fnom_path == 5'(p));
    assign integ_write[p] = (p3_write & p3_select[p]) | fnom_clear[p];

    ces_clock_gate integ_gate (
      .clk       (clk),
      .enable    (integ_write[p]),
      .scan_en   (scan_en),
      .gated_clk (integ_clk)
    );

    always_ff @(posedge integ_clk or negedge rst_n) begin
      if (!rst_n) begin
        integ_entry <= '0;
      end else begin
        integ_entry <= p3_integ & {32{~fnom_clear[p]}};
      end
    end

    assign integ[p] = integ_entry;
  end

  // STATUS
  assign pi_offset_valid = offset_valid;

  logic [31:0] integ_selected;

  always_comb begin
    integ_selected = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (read_path == 5'(p)) begin
        integ_selected = integ[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pi_integ_read <= '0;
    end else begin
      pi_integ_read <= integ_selected;
    end
  end

endmodule
