// Per-path playout records, on-demand jitter-buffer reads, framer answers and recovery events.
module ces_playout
  import ces_pkg::STATE_DISABLED, ces_pkg::STATE_ACQUIRE, ces_pkg::STATE_FILL, ces_pkg::STATE_PLAY,
         ces_pkg::depth_words;
#(
  parameter int PATHS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // FRAMER PLAYOUT
  input  logic                   fr_tx_req,
  input  logic [4:0]             fr_tx_path,
  output logic                   fr_tx_valid,
  output logic [7:0]             fr_tx_data,

  // CONFIGURATION
  input  logic [PATHS-1:0]       cfg_rx_enable,
  input  logic [PATHS-1:0][8:0]  cfg_rx_len,
  input  logic [PATHS-1:0][5:0]  cfg_rx_slots,
  input  logic [PATHS-1:0][4:0]  cfg_rx_fill,
  input  logic [PATHS-1:0][3:0]  cfg_lops_set,
  input  logic [PATHS-1:0][3:0]  cfg_lops_clear,
  input  logic [31:0]            tsu_time,

  // HEADER CHECK
  input  logic [4:0]             hc_path,
  input  logic                   hc_valid,
  input  logic [15:0]            hc_seq,
  input  logic                   hc_lbit,
  input  logic                   hc_rbit,
  output logic                   slot_odd,        // slot starts at lane 4, from edge h
  output logic                   adopt_valid,     // the path adopted at this edge
  output logic [4:0]             adopt_path,
  output logic                   chk_valid,       // result in cycle h
  output logic                   chk_pass,
  output logic                   chk_late,
  output logic                   chk_window,
  output logic                   chk_dup,
  output logic [4:0]             chk_path,
  output logic [4:0]             chk_dist,
  output logic                   slot_pass,       // from edge h + 1
  output logic [11:0]            slot_word,

  // DONE CHECK
  input  logic                   dn_valid,
  input  logic [4:0]             dn_path,
  input  logic [4:0]             dn_dist,
  input  logic                   dn_behind,       // the head has passed the slot
  input  logic                   dn_stale,
  output logic                   dn_good,
  output logic                   dn_late,
  output logic                   dn_dup,

  // REQUEST EFFECT ON WAITING PACKETS
  output logic                   req_end,
  output logic [4:0]             req_path,

  // JITTER-BUFFER READS
  output logic                   rd_ts_valid,
  output logic [11:0]            rd_ts_word,
  output logic                   rd_ts_upper,
  output logic                   rd_data_valid,
  output logic [11:0]            rd_data_word,
  input  logic [31:0]            rd_ts_data,
  input  logic [63:0]            rd_data,

  // RECOVERY EVENTS
  output logic                   ev_valid,
  output logic [4:0]             ev_path,
  output logic [31:0]            ev_remote,
  output logic [31:0]            ev_local,
  output logic                   ev_newoff,

  // STATUS AND COUNTS
  output logic [PATHS-1:0]       pl_lops,
  output logic [PATHS-1:0][1:0]  pl_state,
  output logic [PATHS-1:0]       pl_last_l,
  output logic [PATHS-1:0]       pl_last_r,
  output logic                   cnt_gap_valid,
  output logic [4:0]             cnt_gap_path
);

  localparam int DEPTH_WORDS = depth_words(PATHS);

  // PER-PATH SETTINGS
  logic [PATHS-1:0][7:0]  last_offset;    // L - 1
  logic [PATHS-1:0][6:0]  slot_quads;     // S / 4
  logic [PATHS-1:0][12:0] base_quad;      // first quad of the path's region

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      last_offset[p] = 8'(cfg_rx_len[p] - 9'd1);
      slot_quads[p] = 7'((10'(cfg_rx_len[p]) + 10'd7) >> 2);
      base_quad[p] = 13'(2 * DEPTH_WORDS * p);
    end
  end

  // RECORD
  // valid_q is kept relative to the head: bit i is slot (head + i) mod N, so a slot end
  // shifts it and the head slot is always bit 0.
  logic [PATHS-1:0][1:0]  state_q;
  logic [PATHS-1:0][15:0] exp_q;
  logic [PATHS-1:0][4:0]  head_q;
  logic [PATHS-1:0][12:0] quad_q;         // first quad of the head slot
  logic [PATHS-1:0][7:0]  offset_q;
  logic [PATHS-1:0]       gap_q;
  logic [PATHS-1:0][31:0] valid_q;
  logic [PATHS-1:0][3:0]  gaps_q;
  logic [PATHS-1:0][3:0]  packets_q;
  logic [PATHS-1:0]       lops_q;
  logic [PATHS-1:0]       newoff_q;
  logic [PATHS-1:0]       last_l_q;
  logic [PATHS-1:0]       last_r_q;
  logic [PATHS-1:0]       started;

  logic [PATHS-1:0]       head_valid;

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    assign started[p] = offset_q[p] != 8'd0 || gap_q[p];
    assign head_valid[p] = valid_q[p][0];
  end

  // REQUEST PORT REGISTERS
  logic        req_q;
  logic [4:0]  req_path_q;
  logic [31:0] req_time_q;     // timestamp of the request cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      req_path_q <= '0;
      req_time_q <= '0;
    end else begin
      req_q <= fr_tx_req;
      req_path_q <= fr_tx_path;
      req_time_q <= tsu_time;
    end
  end

  // REQUEST DECISION
  // Each path works out from its own record what a request would do and what the
  // record would become, so neither waits for the 16:1 read of the requested path.
  // Only the SRAM addresses and the answer go through the read.
  logic [PATHS-1:0]       hit;
  logic [PATHS-1:0]       p_playing;
  logic [PATHS-1:0]       p_packet_start;
  logic [PATHS-1:0]       p_gap_start;
  logic [PATHS-1:0]       p_data_byte;
  logic [PATHS-1:0]       p_reacquire;
  logic [PATHS-1:0]       p_slot_end;
  logic [PATHS-1:0]       p_lops_clear;
  logic [PATHS-1:0][3:0]  gaps_inc;
  logic [PATHS-1:0][3:0]  packets_inc;
  logic [PATHS-1:0][7:0]  offset_next;
  logic [PATHS-1:0][4:0]  head_next;
  logic [PATHS-1:0][12:0] quad_next;
  logic [PATHS-1:0][15:0] exp_next;
  logic [PATHS-1:0][12:0] byte_quad_next;   // quad of the byte that a request plays

  for (genvar p = 0; p < PATHS; p++) begin : g_decide
    logic at_start;
    logic head_wrap;

    assign hit[p] = req_q && req_path_q == 5'(p);
    assign at_start = offset_q[p] == 8'd0;
    assign gaps_inc[p] = (gaps_q[p] == 4'hF) ? gaps_q[p] : gaps_q[p] + 4'd1;
    assign p_playing[p] = cfg_rx_enable[p] && state_q[p] == STATE_PLAY;
    assign p_packet_start[p] = p_playing[p] && at_start && head_valid[p];
    assign p_gap_start[p] = p_playing[p] && at_start && !head_valid[p];
    assign p_data_byte[p] = p_playing[p] && !at_start && !gap_q[p];
    assign p_reacquire[p] = p_gap_start[p] && gaps_inc[p] >= cfg_lops_set[p];
    assign p_slot_end[p] = p_playing[p] && offset_q[p] == last_offset[p] && !p_reacquire[p];

    // next record values
    assign packets_inc[p] = (packets_q[p] == 4'hF) ? packets_q[p] : packets_q[p] + 4'd1;
    assign p_lops_clear[p] = lops_q[p] && packets_inc[p] >= cfg_lops_clear[p];
    assign offset_next[p] = offset_q[p] + 8'd1;
    assign head_wrap = 6'(head_q[p]) + 6'd1 == cfg_rx_slots[p];
    assign head_next[p] = head_wrap ? 5'd0 : head_q[p] + 5'd1;
    assign quad_next[p] = head_wrap ? base_quad[p] : quad_q[p] + 13'(slot_quads[p]);
    assign exp_next[p] = exp_q[p] + 16'd1;
    assign byte_quad_next[p] = quad_q[p] + 13'(offset_q[p][7:2]) + 13'd1;
  end

  logic playing;
  logic packet_start;
  logic gap_start;
  logic data_byte;
  logic reacquire;
  logic slot_end;

  assign playing = |(hit & p_playing);
  assign packet_start = |(hit & p_packet_start);
  assign gap_start = |(hit & p_gap_start);
  assign data_byte = |(hit & p_data_byte);
  assign reacquire = |(hit & p_reacquire);
  assign slot_end = |(hit & p_slot_end);

  // REQUEST RECORD READ
  logic [1:0]  m_offset;
  logic [12:0] m_quad;
  logic [12:0] byte_quad;       // quad of the played byte
  logic        m_newoff;

  always_comb begin
    m_offset = '0;
    m_quad = '0;
    byte_quad = '0;
    m_newoff = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (hit[p]) begin
        m_offset = m_offset | 2'(offset_q[p]);
        m_quad = m_quad | quad_q[p];
        byte_quad = byte_quad | byte_quad_next[p];
        m_newoff = m_newoff | newoff_q[p];
      end
    end
  end

  // REQUEST VALUES
  logic [2:0] lane;
  logic       word_cross;

  assign lane = {byte_quad[0], m_offset};
  assign word_cross = data_byte && lane == 3'd0;

  assign rd_ts_valid = packet_start;
  assign rd_ts_word = m_quad[12:1];
  assign rd_ts_upper = m_quad[0];
  assign rd_data_valid = (packet_start && m_quad[0]) || word_cross;
  assign rd_data_word = byte_quad[12:1];

  assign req_end = slot_end;
  assign req_path = req_path_q;

  // HEADER CHECK, FIRST CYCLE
  // The record is read for the packet's path before this cycle's request is applied, and
  // the view is corrected for that request. The slot index does not change when a request
  // ends a slot, because head and exp_seq move together.
  logic [PATHS-1:0] header_hit;
  logic [1:0]       h_state;
  logic [15:0]      h_exp;
  logic [31:0]      h_valid;
  logic             h_started;
  logic [4:0]       h_head;
  logic [5:0]       h_slots;
  logic [6:0]       h_slot_quads;
  logic             h_request;
  logic [15:0]      h_distance;
  logic [15:0]      h_distance_next;
  logic [5:0]       h_sum;
  logic [4:0]       h_slot;
  logic             h_adopt;

  always_comb begin
    h_state = '0;
    h_exp = '0;
    h_valid = '0;
    h_started = 1'b0;
    h_head = '0;
    h_slots = '0;
    h_slot_quads = '0;
    for (int p = 0; p < PATHS; p++) begin
      header_hit[p] = hc_path == 5'(p);
      if (header_hit[p]) begin
        h_state = h_state | state_q[p];
        h_exp = h_exp | exp_q[p];
        h_valid = h_valid | valid_q[p];
        h_started = h_started | started[p];
        h_head = h_head | head_q[p];
        h_slots = h_slots | cfg_rx_slots[p];
        h_slot_quads = h_slot_quads | slot_quads[p];
      end
    end
  end

  // A request that ends the slot moves exp_seq on by one, and the packet's valid bit is
  // then the pre-request bit at the old distance. That distance can be 32, one past the
  // bitmap, and then reads as not valid, since bit 0 is the head slot that the request frees.
  assign h_request = |(hit & header_hit);
  assign h_adopt = hc_valid && (h_state == STATE_ACQUIRE || (h_request && reacquire));
  assign h_distance = hc_seq - h_exp;
  assign h_distance_next = hc_seq - h_exp - 16'd1;
  assign h_sum = 6'(h_head) + 6'(h_distance[4:0]);
  assign h_slot = (h_sum >= h_slots) ? 5'(h_sum - h_slots) : h_sum[4:0];

  logic        view_valid;
  logic        view_adopt;
  logic [4:0]  view_path;
  logic [1:0]  view_state;
  logic [15:0] view_distance;
  logic        view_dup;
  logic        view_started;
  logic [4:0]  view_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_valid <= 1'b0;
      view_adopt <= 1'b0;
      view_path <= '0;
      view_state <= '0;
      view_distance <= '0;
      view_dup <= 1'b0;
      view_started <= 1'b0;
      view_slot <= '0;
      slot_odd <= 1'b0;
      adopt_valid <= 1'b0;
      adopt_path <= '0;
    end else begin
      view_valid <= hc_valid;
      view_adopt <= h_adopt;
      adopt_valid <= h_adopt;
      adopt_path <= hc_path;
      if (hc_valid) begin
        view_path <= hc_path;
        view_state <= h_state;
        view_distance <= (h_request && slot_end) ? h_distance_next : h_distance;
        view_dup <= h_distance[15:5] == '0 && h_valid[h_distance[4:0]];
        view_started <= h_started;
        view_slot <= h_adopt ? 5'd0 : h_slot;
        slot_odd <= !h_adopt && h_slot[0] && h_slot_quads[0];
        if (h_request && slot_end) begin
          view_started <= 1'b0;
        end else if (h_request && playing) begin
          view_started <= 1'b1;
        end
      end
    end
  end

  // HEADER CHECK, SECOND CYCLE
  logic [5:0]  v_slots;
  logic [6:0]  v_slot_quads;
  logic [12:0] v_base;
  logic        v_late;
  logic        v_window;
  logic        v_dup;
  logic        v_counted;
  logic [11:0] v_word;

  always_comb begin
    v_slots = '0;
    v_slot_quads = '0;
    v_base = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (view_path == 5'(p)) begin
        v_slots = v_slots | cfg_rx_slots[p];
        v_slot_quads = v_slot_quads | slot_quads[p];
        v_base = v_base | base_quad[p];
      end
    end
  end

  assign v_counted = !view_adopt && (view_state == STATE_FILL || view_state == STATE_PLAY);
  assign v_late = view_distance[15] || (view_distance == 16'd0 && view_started);
  assign v_window = !v_late && view_distance >= 16'(v_slots);
  assign v_dup = !v_late && !v_window && view_dup;
  assign v_word = 12'((v_base + 13'(view_slot) * 13'(v_slot_quads)) >> 1);

  assign chk_valid = view_valid;
  assign chk_pass = view_valid && (view_adopt || (v_counted && !v_late && !v_window && !v_dup));
  assign chk_late = view_valid && v_counted && v_late;
  assign chk_window = view_valid && v_counted && v_window;
  assign chk_dup = view_valid && v_counted && v_dup;
  assign chk_path = view_path;
  assign chk_dist = view_adopt ? 5'd0 : view_distance[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pass <= 1'b0;
      slot_word <= '0;
    end else if (view_valid) begin
      slot_pass <= chk_pass;
      slot_word <= v_word;
    end
  end

  // DONE CHECK
  // The reorder stage keeps the waiting packet's distance up to date. A request of the
  // same cycle is applied first. If it ends the slot, the distance drops by one and the
  // packet's valid bit is the pre-request bit at the old distance.
  logic [PATHS-1:0] done_hit;
  logic [1:0]       d_state;
  logic [31:0]      d_valid;
  logic             d_started;
  logic [4:0]       d_fill;
  logic             d_request;
  logic             d_ok;
  logic             d_late;
  logic             d_dup;
  logic [31:0]      d_set;
  logic             d_play;

  always_comb begin
    d_state = '0;
    d_valid = '0;
    d_started = 1'b0;
    d_fill = '0;
    for (int p = 0; p < PATHS; p++) begin
      done_hit[p] = dn_path == 5'(p);
      if (done_hit[p]) begin
        d_state = d_state | state_q[p];
        d_valid = d_valid | valid_q[p];
        d_started = d_started | started[p];
        d_fill = d_fill | cfg_rx_fill[p];
      end
    end
  end

  assign d_request = |(hit & done_hit);
  assign d_ok = (d_state == STATE_FILL || d_state == STATE_PLAY) && !(d_request && reacquire) &&
                !dn_stale;
  assign d_late = dn_behind || (dn_dist == 5'd0 && ((d_request && playing) || d_started));
  assign d_dup = d_valid[dn_dist];
  assign d_set = (d_request && slot_end) ? 32'd1 << (dn_dist - 5'd1) : 32'd1 << dn_dist;
  assign d_play = d_state == STATE_FILL && 6'(dn_dist) + 6'd1 >= 6'(d_fill);

  assign dn_good = dn_valid && d_ok && !d_late && !d_dup;
  assign dn_late = dn_valid && d_ok && d_late;
  assign dn_dup = dn_valid && d_ok && !d_late && d_dup;

  // RECORD UPDATE
  // Requests first, then the header check's adoption and the done check. An enable change
  // is applied last and overrides both.
  logic [PATHS-1:0][1:0]  state_d;
  logic [PATHS-1:0][15:0] exp_d;
  logic [PATHS-1:0][4:0]  head_d;
  logic [PATHS-1:0][12:0] quad_d;
  logic [PATHS-1:0][7:0]  offset_d;
  logic [PATHS-1:0]       gap_d;
  logic [PATHS-1:0][31:0] valid_d;
  logic [PATHS-1:0]       valid_load;     // valid_d differs from valid_q only when set
  logic [PATHS-1:0][3:0]  gaps_d;
  logic [PATHS-1:0][3:0]  packets_d;
  logic [PATHS-1:0]       lops_d;
  logic [PATHS-1:0]       newoff_d;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      state_d[p] = state_q[p];
      exp_d[p] = exp_q[p];
      head_d[p] = head_q[p];
      quad_d[p] = quad_q[p];
      offset_d[p] = offset_q[p];
      gap_d[p] = gap_q[p];
      valid_d[p] = valid_q[p];
      valid_load[p] = 1'b0;
      gaps_d[p] = gaps_q[p];
      packets_d[p] = packets_q[p];
      lops_d[p] = lops_q[p];
      newoff_d[p] = newoff_q[p];

      if (hit[p]) begin
        if (p_packet_start[p]) begin
          gaps_d[p] = '0;
          packets_d[p] = packets_inc[p];
          newoff_d[p] = 1'b0;
          if (p_lops_clear[p]) begin
            lops_d[p] = 1'b0;
          end
        end
        if (p_gap_start[p]) begin
          packets_d[p] = '0;
          gaps_d[p] = gaps_inc[p];
          gap_d[p] = 1'b1;
        end
        if (p_playing[p]) begin
          offset_d[p] = offset_next[p];
        end
        if (p_slot_end[p]) begin
          offset_d[p] = '0;
          gap_d[p] = 1'b0;
          head_d[p] = head_next[p];
          quad_d[p] = quad_next[p];
          exp_d[p] = exp_next[p];
          valid_d[p] = valid_q[p] >> 1;
          valid_load[p] = 1'b1;
        end
        if (p_reacquire[p]) begin
          state_d[p] = STATE_ACQUIRE;
          valid_d[p] = '0;
          valid_load[p] = 1'b1;
          offset_d[p] = '0;
          gap_d[p] = 1'b0;
          gaps_d[p] = '0;
          packets_d[p] = '0;
          lops_d[p] = 1'b1;
          newoff_d[p] = 1'b1;
        end
      end

      if (header_hit[p] && h_adopt) begin
        state_d[p] = STATE_FILL;
        exp_d[p] = hc_seq;
        head_d[p] = '0;
        quad_d[p] = base_quad[p];
        offset_d[p] = '0;
        gap_d[p] = 1'b0;
        valid_d[p] = '0;
        valid_load[p] = 1'b1;
      end

      if (done_hit[p] && dn_good) begin
        valid_d[p] = valid_d[p] | d_set;
        valid_load[p] = 1'b1;
        if (d_play) begin
          state_d[p] = STATE_PLAY;
        end
      end

      if (!cfg_rx_enable[p]) begin
        state_d[p] = STATE_DISABLED;
        valid_d[p] = '0;
        valid_load[p] = 1'b1;
        offset_d[p] = '0;
        gap_d[p] = 1'b0;
        gaps_d[p] = '0;
        packets_d[p] = '0;
        lops_d[p] = 1'b0;
      end else if (state_q[p] == STATE_DISABLED) begin
        state_d[p] = STATE_ACQUIRE;
        valid_d[p] = '0;
        valid_load[p] = 1'b1;
        offset_d[p] = '0;
        gap_d[p] = 1'b0;
        gaps_d[p] = '0;
        packets_d[p] = '0;
        newoff_d[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= '0;
      exp_q <= '0;
      head_q <= '0;
      quad_q <= '0;
      offset_q <= '0;
      gap_q <= '0;
      gaps_q <= '0;
      packets_q <= '0;
      lops_q <= '0;
      newoff_q <= '0;
      last_l_q <= '0;
      last_r_q <= '0;
    end else begin
      state_q <= state_d;
      exp_q <= exp_d;
      head_q <= head_d;
      quad_q <= quad_d;
      offset_q <= offset_d;
      gap_q <= gap_d;
      gaps_q <= gaps_d;
      packets_q <= packets_d;
      lops_q <= lops_d;
      newoff_q <= newoff_d;
      for (int p = 0; p < PATHS; p++) begin
        if (hc_valid && header_hit[p]) begin
          last_l_q[p] <= hc_lbit;
          last_r_q[p] <= hc_rbit;
        end
      end
    end
  end

  // Each path's slot bits load only in the cycles that write valid_d, so synthesis
  // puts them behind a clock gate of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (valid_load[p]) begin
          valid_q[p] <= valid_d[p];
        end
      end
    end
  end

  assign pl_state = state_q;
  assign pl_lops = lops_q;
  assign pl_last_l = last_l_q;
  assign pl_last_r = last_r_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_gap_valid <= 1'b0;
      cnt_gap_path <= '0;
    end else begin
      cnt_gap_valid <= gap_start;
      cnt_gap_path <= req_path_q;
    end
  end

  // ANSWER PIPELINE
  // Stage 1 holds the request's outcome while the SRAM is addressed, stage 3 meets the
  // capture registers, and stage 4 picks the byte from the path's current word.
  logic        s1_valid;
  logic        s1_ff;
  logic        s1_fresh;
  logic [2:0]  s1_lane;
  logic [4:0]  s1_path;
  logic        s1_event;
  logic        s1_newoff;
  logic [31:0] s1_time;
  logic        s2_valid;
  logic        s2_ff;
  logic        s2_fresh;
  logic [2:0]  s2_lane;
  logic [4:0]  s2_path;
  logic        s2_event;
  logic        s2_newoff;
  logic [31:0] s2_time;
  logic        s3_valid;
  logic        s3_ff;
  logic        s3_fresh;
  logic [2:0]  s3_lane;
  logic [4:0]  s3_path;
  logic        s4_valid;
  logic        s4_ff;
  logic [2:0]  s4_lane;
  logic [PATHS-1:0] s4_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_ff <= 1'b0;
      s1_fresh <= 1'b0;
      s1_lane <= '0;
      s1_path <= '0;
      s1_event <= 1'b0;
      s1_newoff <= 1'b0;
      s1_time <= '0;
      s2_valid <= 1'b0;
      s2_ff <= 1'b0;
      s2_fresh <= 1'b0;
      s2_lane <= '0;
      s2_path <= '0;
      s2_event <= 1'b0;
      s2_newoff <= 1'b0;
      s2_time <= '0;
      s3_valid <= 1'b0;
      s3_ff <= 1'b0;
      s3_fresh <= 1'b0;
      s3_lane <= '0;
      s3_path <= '0;
      ev_valid <= 1'b0;
      ev_local <= '0;
      ev_newoff <= 1'b0;
    end else begin
      s1_valid <= req_q;
      s1_ff <= !(packet_start || data_byte);
      s1_fresh <= packet_start || word_cross;
      s1_lane <= lane;
      s1_path <= req_path_q;
      s1_event <= packet_start;
      s1_newoff <= m_newoff;
      s1_time <= req_time_q;
      s2_valid <= s1_valid;
      s2_ff <= s1_ff;
      s2_fresh <= s1_fresh;
      s2_lane <= s1_lane;
      s2_path <= s1_path;
      s2_event <= s1_event;
      s2_newoff <= s1_newoff;
      s2_time <= s1_time;
      s3_valid <= s2_valid;
      s3_ff <= s2_ff;
      s3_fresh <= s2_fresh;
      s3_lane <= s2_lane;
      s3_path <= s2_path;
      ev_valid <= s2_event;
      ev_local <= s2_time;
      ev_newoff <= s2_newoff;
    end
  end

  assign ev_path = s3_path;

  // Slot byte 0 is the timestamp's most significant byte.
  assign ev_remote = {rd_ts_data[7:0], rd_ts_data[15:8], rd_ts_data[23:16], rd_ts_data[31:24]};

  // CURRENT WORDS
  // Lane 0 is only ever played from a fresh read, so the per-path copy keeps lanes 1 to 7.
  logic [PATHS-1:0][55:0] word_q;
  logic [7:0]             lane0_q;

  for (genvar p = 0; p < PATHS; p++) begin : g_word
    logic        word_load;
    logic        word_clk;
    logic [55:0] word_copy;

    assign word_load = s3_valid && s3_fresh && s3_path == 5'(p);

    ces_clock_gate word_gate (
      .clk       (clk),
      .enable    (word_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_copy <= '0;
      end else begin
        word_copy <= rd_data[63:8];
      end
    end

    assign word_q[p] = word_copy;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_q <= '0;
      s4_valid <= 1'b0;
      s4_ff <= 1'b0;
      s4_lane <= '0;
      s4_select <= '0;
    end else begin
      lane0_q <= rd_data[7:0];
      s4_valid <= s3_valid;
      s4_ff <= s3_ff;
      s4_lane <= s3_lane;
      for (int p = 0; p < PATHS; p++) begin
        s4_select[p] <= s3_path == 5'(p);
      end
    end
  end

  // ANSWER BYTE
  logic [55:0] answer_word;
  logic [7:0]  answer_byte;

  always_comb begin
    answer_word = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (s4_select[p]) begin
        answer_word = answer_word | word_q[p];
      end
    end
    case (s4_lane)
      3'd1: answer_byte = answer_word[7:0];
      3'd2: answer_byte = answer_word[15:8];
      3'd3: answer_byte = answer_word[23:16];
      3'd4: answer_byte = answer_word[31:24];
      3'd5: answer_byte = answer_word[39:32];
      3'd6: answer_byte = answer_word[47:40];
      3'd7: answer_byte = answer_word[55:48];
      default: answer_byte = lane0_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_tx_valid <= 1'b0;
      fr_tx_data <= '0;
    end else begin
      fr_tx_valid <= s4_valid;
      if (!s4_valid) begin
        fr_tx_data <= '0;
      end else if (s4_ff) begin
        fr_tx_data <= 8'hFF;
      end else begin
        fr_tx_data <= answer_byte;
      end
    end
  end

endmodule
