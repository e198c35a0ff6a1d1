// Ingress parser for pseudowire and configuration frames from the switch core.
module ces_rx_parse
  import ces_pkg::CONFIG_LABEL, ces_pkg::MAX_COMMANDS;
#(
  parameter int PATHS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // AXI4-STREAM INGRESS
  input  logic [31:0]            s_axis_tdata,
  input  logic [3:0]             s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  // CONFIGURATION
  input  logic [PATHS-1:0]       cfg_rx_enable,
  input  logic [PATHS-1:0][19:0] cfg_rx_label,
  input  logic [PATHS-1:0][8:0]  cfg_rx_len,
  input  logic                   cfg_busy,
  input  logic                   fifo_hold,       // a write FIFO holds three words after the next edge

  // HEADER CHECK REQUEST
  output logic [4:0]             hc_path,
  output logic                   hc_valid,
  output logic [15:0]            hc_seq,
  output logic                   hc_lbit,
  output logic                   hc_rbit,

  // SLOT QUADS TO THE REORDER STAGE
  output logic                   rb_valid,
  output logic                   rb_last,
  output logic                   rb_short,
  output logic                   rb_length_ok,
  output logic                   rb_u_valid,
  output logic [6:0]             rb_u_quad,
  output logic [15:0]            rb_u_data,
  output logic [1:0]             rb_u_mask,
  output logic                   rb_u_fin,
  output logic                   rb_u_top,
  output logic                   rb_l_valid,
  output logic [6:0]             rb_l_quad,
  output logic [15:0]            rb_l_data,
  output logic [1:0]             rb_l_mask,
  output logic                   rb_l_fin,

  // CONFIGURATION COMMANDS
  output logic                   cmd_valid,
  output logic [31:0]            cmd_word0,
  output logic [31:0]            cmd_word1,
  output logic                   cmd_first,
  output logic                   cmd_last,
  output logic                   hdr_valid,
  output logic [31:0]            hdr_data,
  output logic [3:0]             hdr_keep,

  // DROP COUNTS
  output logic                   cnt_parse,
  output logic                   cnt_cfgdrop
);

  typedef enum logic [3:0] {
    ROLE_WAIT,
    ROLE_LABEL1,
    ROLE_LABEL2,
    ROLE_CW,
    ROLE_RTP,
    ROLE_TS,
    ROLE_SSRC,
    ROLE_PAYLOAD,
    ROLE_CMD0,
    ROLE_CMD1,
    ROLE_SKIP
  } role_t;

  // PORT REGISTERS
  logic [31:0] in_data;
  logic [3:0]  in_keep;
  logic        in_last;
  logic        in_valid;
  logic        ready_q;
  logic        ready_d;      // ready as driven in the cycle before the port edge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_keep <= '0;
      in_last <= 1'b0;
      in_valid <= 1'b0;
      ready_q <= 1'b0;
      ready_d <= 1'b0;
    end else begin
      in_data <= s_axis_tdata;
      in_keep <= s_axis_tkeep;
      in_last <= s_axis_tlast;
      in_valid <= s_axis_tvalid;
      ready_q <= !fifo_hold;
      ready_d <= ready_q;
    end
  end

  assign s_axis_tready = ready_q;

  // FRAME STATE
  logic        beat;
  logic        last_beat;
  logic [6:0]  beat_index;   // saturates, only compared against header and payload lengths
  logic [15:0] hold;         // lanes 2 and 3 of the previous beat
  logic [1:0]  hold_keep;
  role_t       role;
  logic        vlan;
  logic        two_labels;
  logic [4:0]  path_q;
  logic        no_path;
  logic        is_config;
  logic        config_taken;
  logic        pseudowire;
  logic        dropped;
  logic [5:0]  header_length;
  logic [9:0]  frame_target;    // header plus L bytes
  logic        len_zero;
  logic        len_error;
  logic [5:0]  len_payload;     // LEN - 16
  logic [8:0]  left_q;          // slot payload bytes not yet given to a quad
  logic [5:0]  limit_q;         // payload bytes before padding, when LEN is set
  logic [6:0]  quad_q;          // next payload quad
  logic        pend_valid;      // the previous beat's second quad continues in this beat
  logic [6:0]  pend_quad;
  logic [2:0]  pend_count;
  logic [2:0]  pend_within;
  logic [3:0]  command_count;
  logic [31:0] command_word0;
  logic        config_last_sent;

  assign beat = in_valid & ready_d;
  assign last_beat = beat & in_last;

  // REALIGNED WORD
  // Everything after the 14 or 18 Ethernet bytes sits two bytes off the beat grid, so a
  // header word is lanes 2 and 3 of one beat and lanes 0 and 1 of the next.
  logic [31:0] word;
  logic        word_full;

  assign word = {hold[7:0], hold[15:8], in_data[7:0], in_data[15:8]};
  assign word_full = (&hold_keep) & (&in_keep[1:0]);

  // PATH LOOKUP
  logic [19:0] label;
  logic        label_config;
  logic        match_found;
  logic [4:0]  match_path;

  assign label = word[31:12];
  assign label_config = label == CONFIG_LABEL;

  always_comb begin
    match_found = 1'b0;
    match_path = '0;
    for (int p = PATHS - 1; p >= 0; p--) begin
      if (cfg_rx_enable[p] && cfg_rx_label[p] == label) begin
        match_found = 1'b1;
        match_path = 5'(p);
      end
    end
  end

  // PAYLOAD LENGTH OF THE PATH
  logic [8:0] path_len;

  always_comb begin
    path_len = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (path_q == 5'(p)) begin
        path_len = cfg_rx_len[p];
      end
    end
  end

  // FRAME LENGTH AT THE LAST BEAT
  logic [9:0] frame_bytes;
  logic [9:0] payload_bytes;
  logic [9:0] payload_seen;
  logic       frame_short;
  logic       length_ok;

  assign frame_bytes = {1'b0, beat_index, 2'b00} + 10'(in_keep[0]) + 10'(in_keep[1]) +
                       10'(in_keep[2]) + 10'(in_keep[3]);
  assign payload_bytes = frame_bytes - 10'(header_length);
  assign frame_short = frame_bytes <= 10'(header_length);

  // With LEN set the payload is the shorter of LEN - 16 and what arrived.
  assign payload_seen = (10'(len_payload) < payload_bytes) ? 10'(len_payload) : payload_bytes;
  assign length_ok = !len_error &&
                     (len_zero ? frame_bytes == frame_target : payload_seen == 10'(path_len));

  // CONTROL WORD
  logic [5:0] cw_len;

  assign cw_len = word[21:16];

  // SLOT QUADS
  // A quad of the slot is four slot bytes. Bytes 0 and 1 arrive in lanes 2 and 3 (the
  // second quad of a beat), bytes 2 and 3 in lanes 0 and 1 of the next beat (the first).
  logic       second_ts;
  logic       second_payload;
  logic [2:0] second_count;    // slot bytes of the quad, from L
  logic [2:0] second_within;   // of these, bytes before any padding
  logic [8:0] left_next;
  logic [5:0] limit_next;

  assign second_ts = role == ROLE_RTP;
  assign second_payload = (role == ROLE_SSRC || role == ROLE_PAYLOAD) && left_q != 9'd0;

  always_comb begin
    second_count = 3'd4;
    second_within = 3'd4;
    left_next = left_q;
    limit_next = limit_q;
    if (!second_ts) begin
      second_count = (left_q >= 9'd4) ? 3'd4 : 3'(left_q);
      second_within = second_count;
      if (!len_zero && 6'(second_count) > limit_q) begin
        second_within = 3'(limit_q);
      end
      if (second_payload) begin
        left_next = left_q - 9'(second_count);
        limit_next = limit_q - 6'(second_within);
      end
    end
  end

  // Slot quad flags of this beat, registered for the reorder stage.
  logic       rb_u_valid_d;
  logic [1:0] rb_u_mask_d;
  logic       rb_u_fin_d;
  logic       rb_l_valid_d;
  logic [1:0] rb_l_mask_d;
  logic       rb_l_fin_d;

  assign rb_u_valid_d = pend_valid;
  assign rb_u_mask_d = {pend_within >= 3'd4 && in_keep[1], pend_within >= 3'd3 && in_keep[0]};
  assign rb_u_fin_d = (pend_count >= 3'd3 && pend_within == pend_count) || in_last;
  assign rb_l_valid_d = second_ts || second_payload;
  assign rb_l_mask_d = {second_within >= 3'd2 && in_keep[3], second_within >= 3'd1 && in_keep[2]};
  assign rb_l_fin_d = (second_count <= 3'd2 && second_within == second_count) || in_last;

  // NEXT FRAME STATE
  role_t       role_d;
  logic        vlan_d;
  logic        two_labels_d;
  logic        bottom_now;
  logic        drop_now;
  logic        hc_now;
  logic        no_path_now;
  logic        config_now;
  logic        command_now;
  logic        accept_config;
  logic        header_active;
  logic        end_pending;

  assign accept_config = !cfg_busy && !header_active && !end_pending;

  always_comb begin
    role_d = role;
    vlan_d = vlan;
    two_labels_d = two_labels;
    bottom_now = 1'b0;
    drop_now = 1'b0;
    hc_now = 1'b0;
    no_path_now = 1'b0;
    config_now = 1'b0;
    command_now = 1'b0;
    case (role)
      ROLE_WAIT: begin
        if (beat_index == 7'd3 && word[15:0] == 16'h8100) begin
          vlan_d = 1'b1;
        end else if (beat_index == 7'd3 || (beat_index == 7'd4 && vlan)) begin
          if (word[15:0] == 16'h8847) begin
            role_d = ROLE_LABEL1;
          end else begin
            role_d = ROLE_SKIP;
            drop_now = 1'b1;
          end
        end
      end
      ROLE_LABEL1: begin
        if (!word_full) begin
          role_d = ROLE_SKIP;
        end else if (word[8]) begin
          bottom_now = 1'b1;
        end else begin
          role_d = ROLE_LABEL2;
          two_labels_d = 1'b1;
        end
      end
      ROLE_LABEL2: begin
        if (!word_full) begin
          role_d = ROLE_SKIP;
        end else if (word[8]) begin
          bottom_now = 1'b1;
        end else begin
          role_d = ROLE_SKIP;
          drop_now = 1'b1;
        end
      end
      ROLE_CW: begin
        // The flag nibble was checked a beat earlier, when the first byte arrived.
        if (!word_full) begin
          role_d = ROLE_SKIP;
        end else if (in_last) begin
          role_d = ROLE_SKIP;
          drop_now = 1'b1;
        end else if (no_path) begin
          role_d = ROLE_SKIP;
          no_path_now = 1'b1;
        end else begin
          role_d = ROLE_RTP;
          hc_now = 1'b1;
        end
      end
      ROLE_RTP: role_d = ROLE_TS;
      ROLE_TS: role_d = ROLE_SSRC;
      ROLE_SSRC: role_d = ROLE_PAYLOAD;
      ROLE_CMD0: role_d = ROLE_CMD1;
      ROLE_CMD1: begin
        role_d = ROLE_CMD0;
        command_now = word_full && command_count != 4'(MAX_COMMANDS);
      end
      default: ;
    endcase

    if (bottom_now) begin
      if (label_config) begin
        config_now = accept_config;
        if (accept_config) begin
          role_d = ROLE_CMD0;
        end else begin
          role_d = ROLE_SKIP;
        end
      end else if (in_keep[2] && in_data[23:20] != 4'd0) begin
        role_d = ROLE_SKIP;
        drop_now = 1'b1;
      end else begin
        role_d = ROLE_CW;
      end
    end
  end

  // A frame that reached neither a configuration label nor a header check, or that ends
  // before its payload, counts as a parse drop at its last beat unless it counted already.
  logic frame_config;
  logic frame_counted;
  logic parse_end;

  assign frame_config = is_config | (bottom_now & label_config);
  assign frame_counted = dropped | drop_now | no_path_now;
  assign parse_end = last_beat && !frame_config && !frame_counted && (!pseudowire || frame_short);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
      hold <= '0;
      hold_keep <= '0;
      role <= ROLE_WAIT;
      vlan <= 1'b0;
      two_labels <= 1'b0;
      path_q <= '0;
      no_path <= 1'b0;
      is_config <= 1'b0;
      config_taken <= 1'b0;
      pseudowire <= 1'b0;
      dropped <= 1'b0;
      command_count <= '0;
      command_word0 <= '0;
    end else if (beat) begin
      hold <= in_data[31:16];
      hold_keep <= in_keep[3:2];
      if (bottom_now && !label_config) begin
        path_q <= match_path;
        no_path <= !match_found;
      end
      if (role == ROLE_CMD0) begin
        command_word0 <= word;
      end
      if (command_now) begin
        command_count <= command_count + 4'd1;
      end
      if (in_last) begin
        beat_index <= '0;
        role <= ROLE_WAIT;
        vlan <= 1'b0;
        two_labels <= 1'b0;
        no_path <= 1'b0;
        is_config <= 1'b0;
        config_taken <= 1'b0;
        pseudowire <= 1'b0;
        dropped <= 1'b0;
        command_count <= '0;
      end else begin
        beat_index <= (beat_index == 7'h7F) ? beat_index : beat_index + 7'd1;
        role <= role_d;
        vlan <= vlan_d;
        two_labels <= two_labels_d;
        is_config <= frame_config;
        config_taken <= config_taken | config_now;
        pseudowire <= pseudowire | hc_now;
        dropped <= frame_counted;
      end
    end
  end

  // PAYLOAD BOOKKEEPING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_length <= '0;
      frame_target <= '0;
      len_zero <= 1'b0;
      len_error <= 1'b0;
      len_payload <= '0;
      left_q <= '0;
      limit_q <= '0;
      quad_q <= '0;
      pend_valid <= 1'b0;
      pend_quad <= '0;
      pend_count <= '0;
      pend_within <= '0;
    end else if (beat) begin
      if (hc_now) begin
        header_length <= 6'd34 + (vlan ? 6'd4 : 6'd0) + (two_labels ? 6'd4 : 6'd0);
        frame_target <= 10'd34 + (vlan ? 10'd4 : 10'd0) + (two_labels ? 10'd4 : 10'd0) +
                        10'(path_len);
        len_zero <= cw_len == 6'd0;
        len_error <= cw_len != 6'd0 && cw_len < 6'd17;
        len_payload <= (cw_len >= 6'd17) ? cw_len - 6'd16 : 6'd0;
        left_q <= path_len;
        limit_q <= (cw_len >= 6'd17) ? cw_len - 6'd16 : 6'd0;
        quad_q <= 7'd1;
      end else begin
        left_q <= left_next;
        limit_q <= limit_next;
        if (second_payload) begin
          quad_q <= quad_q + 7'd1;
        end
      end
      pend_valid <= !in_last && (second_ts || second_payload) && !rb_l_fin_d;
      pend_quad <= second_ts ? 7'd0 : quad_q;
      pend_count <= second_count;
      pend_within <= second_within;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_last <= 1'b0;
      rb_short <= 1'b0;
      rb_length_ok <= 1'b0;
      rb_u_valid <= 1'b0;
      rb_u_quad <= '0;
      rb_u_data <= '0;
      rb_u_mask <= '0;
      rb_u_fin <= 1'b0;
      rb_u_top <= 1'b0;
      rb_l_valid <= 1'b0;
      rb_l_quad <= '0;
      rb_l_data <= '0;
      rb_l_mask <= '0;
      rb_l_fin <= 1'b0;
    end else begin
      rb_valid <= beat & pseudowire;
      rb_last <= in_last;
      rb_short <= frame_short;
      rb_length_ok <= length_ok;
      rb_u_valid <= rb_u_valid_d;
      rb_u_quad <= pend_quad;
      rb_u_data <= in_data[15:0];
      rb_u_mask <= rb_u_mask_d;
      rb_u_fin <= rb_u_fin_d;
      rb_u_top <= left_q == 9'd0;
      rb_l_valid <= rb_l_valid_d;
      rb_l_quad <= second_ts ? 7'd0 : quad_q;
      rb_l_data <= in_data[31:16];
      rb_l_mask <= rb_l_mask_d;
      rb_l_fin <= rb_l_fin_d;
    end
  end

  // HEADER CHECK REQUEST
  // The request is raised at the control-word beat and withdrawn in its own cycle when
  // the beat of that cycle ends the frame, because such a frame is a parse drop only.
  logic hc_raised;

  assign hc_valid = hc_raised & !last_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hc_path <= '0;
      hc_raised <= 1'b0;
      hc_seq <= '0;
      hc_lbit <= 1'b0;
      hc_rbit <= 1'b0;
    end else begin
      hc_raised <= beat & hc_now;
      if (beat && bottom_now && !label_config) begin
        hc_path <= match_path;
      end
      if (beat && hc_now) begin
        hc_seq <= word[15:0];
        hc_lbit <= word[27];
        hc_rbit <= word[26];
      end
    end
  end

  // RESPONSE HEADER BUFFER
  // The swapped MAC words are assembled as the bytes arrive. Bytes 2 and 3 wait one beat,
  // so that a frame right behind a short configuration frame cannot overwrite word 2
  // before it has been sent.
  logic [31:0] header_q [7];
  logic [15:0] early_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        header_q[i] <= '0;
      end
      early_bytes <= '0;
    end else if (beat) begin
      case (beat_index)
        7'd0: begin
          header_q[1][31:16] <= in_data[15:0];
          early_bytes <= in_data[31:16];
        end
        7'd1: begin
          header_q[2] <= {in_data[15:0], early_bytes};
          header_q[0][15:0] <= in_data[31:16];
        end
        7'd2: begin
          header_q[0][31:16] <= in_data[15:0];
          header_q[1][15:0] <= in_data[31:16];
        end
        7'd3: header_q[3] <= in_data;
        7'd4: header_q[4] <= in_data;
        7'd5: header_q[5] <= in_data;
        7'd6: header_q[6] <= in_data;
        default: ;
      endcase
    end
  end

  // RESPONSE HEADER WORDS
  // Word 0 leaves in the cycle that takes the label, and one word follows per cycle.
  logic [2:0]  header_index;
  logic [2:0]  header_end;
  logic [2:0]  header_select;
  logic        header_start;
  logic [31:0] header_word;

  assign header_start = beat & config_now;
  assign header_select = header_start ? 3'd0 : header_index;

  always_comb begin
    header_word = '0;
    for (int i = 0; i < 7; i++) begin
      if (header_select == 3'(i)) begin
        header_word = header_q[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_active <= 1'b0;
      header_index <= '0;
      header_end <= '0;
      hdr_valid <= 1'b0;
      hdr_data <= '0;
      hdr_keep <= '0;
    end else begin
      hdr_valid <= header_start | header_active;
      hdr_data <= header_word;
      hdr_keep <= 4'b1111;
      if (header_start) begin
        header_active <= 1'b1;
        header_index <= 3'd1;
        header_end <= beat_index[2:0];
      end else if (header_active) begin
        header_index <= header_index + 3'd1;
        if (header_index == header_end) begin
          header_active <= 1'b0;
          hdr_data <= {16'd0, header_word[15:0]};
          hdr_keep <= 4'b0011;
        end
      end
    end
  end

  // COMMANDS
  // The eighth command, or one that ends in the frame's last beat, carries cmd_last. Any
  // other packet end is marked by cmd_last alone once the header words are out.
  logic       stage_valid;
  logic       stage_first;
  logic       stage_last;
  logic [31:0] stage_word0;
  logic [31:0] stage_word1;
  logic       stage_end;
  logic       end_now;

  assign end_now = last_beat & (config_taken | config_now) & !config_last_sent &
                   !(command_now & in_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_word0 <= '0;
      stage_word1 <= '0;
      stage_end <= 1'b0;
      end_pending <= 1'b0;
      config_last_sent <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_word0 <= '0;
      cmd_word1 <= '0;
      cmd_first <= 1'b0;
      cmd_last <= 1'b0;
    end else begin
      stage_valid <= beat & command_now;
      stage_first <= command_count == 4'd0;
      stage_last <= in_last || command_count == 4'(MAX_COMMANDS - 1);
      stage_word0 <= command_word0;
      stage_word1 <= word;
      stage_end <= end_now;
      if (beat && command_now && command_count == 4'(MAX_COMMANDS - 1) && !in_last) begin
        config_last_sent <= 1'b1;
      end else if (last_beat) begin
        config_last_sent <= 1'b0;
      end
      end_pending <= (stage_end | end_pending) & header_active;
      cmd_valid <= stage_valid;
      cmd_word0 <= stage_word0;
      cmd_word1 <= stage_word1;
      cmd_first <= stage_valid & stage_first;
      cmd_last <= (stage_valid & stage_last) | ((stage_end | end_pending) & !header_active);
    end
  end

  // DROP COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_parse <= 1'b0;
      cnt_cfgdrop <= 1'b0;
    end else begin
      cnt_parse <= beat & (drop_now | no_path_now | parse_end);
      cnt_cfgdrop <= beat & bottom_now & label_config & !accept_config;
    end
  end

endmodule
