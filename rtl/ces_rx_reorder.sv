// Receive write words, waiting packets with their commit tracking, and receive drop counts.
module ces_rx_reorder #(
  parameter int PATHS = 12
) (
  input  logic            clk,
  input  logic            rst_n,

  // SLOT QUADS FROM THE PARSER
  input  logic            rb_valid,
  input  logic            rb_last,
  input  logic            rb_short,
  input  logic            rb_length_ok,
  input  logic            rb_u_valid,
  input  logic [6:0]      rb_u_quad,
  input  logic [15:0]     rb_u_data,
  input  logic [1:0]      rb_u_mask,
  input  logic            rb_u_fin,
  input  logic            rb_u_top,
  input  logic            rb_l_valid,
  input  logic [6:0]      rb_l_quad,
  input  logic [15:0]     rb_l_data,
  input  logic [1:0]      rb_l_mask,
  input  logic            rb_l_fin,

  // HEADER CHECK RESULT
  input  logic            slot_odd,
  input  logic            adopt_valid,
  input  logic [4:0]      adopt_path,
  input  logic            chk_valid,
  input  logic            chk_pass,
  input  logic            chk_late,
  input  logic            chk_window,
  input  logic            chk_dup,
  input  logic [4:0]      chk_path,
  input  logic [4:0]      chk_dist,

  // PLAYOUT REQUEST OF THIS CYCLE
  input  logic            req_end,
  input  logic [4:0]      req_path,

  // DONE CHECK
  output logic            dn_valid,
  output logic [4:0]      dn_path,
  output logic [4:0]      dn_dist,
  output logic            dn_behind,
  output logic            dn_stale,
  input  logic            dn_good,
  input  logic            dn_late,
  input  logic            dn_dup,

  // WRITE WORDS
  output logic            wr_valid,
  output logic [5:0]      wr_index,
  output logic [63:0]     wr_data,
  output logic [7:0]      wr_mask,
  output logic            wr2_valid,
  output logic [15:0]     wr2_data,
  output logic [1:0]      wr2_mask,

  // FIFO STATE
  input  logic [7:0][2:0] bank_count,
  input  logic [7:0]      bank_commit,

  // DROP COUNTS
  output logic            cnt_good_valid,
  output logic [4:0]      cnt_good_path,
  output logic            cnt_late_valid,
  output logic [4:0]      cnt_late_path,
  output logic            cnt_dup_valid,
  output logic [4:0]      cnt_dup_path,
  output logic            cnt_window_valid,
  output logic [4:0]      cnt_window_path,
  output logic            cnt_length_valid,
  output logic [4:0]      cnt_length_path
);

  // A bank is blocked by playout reads for at most 2 * PATHS cycles, and packets that
  // pass their header check are at least 9 cycles apart. Two packets wait in normal
  // traffic, and one more covers a packet whose header check meets the last done.
  localparam int WAITING = 3 + (2 * PATHS + 8) / 9;
  localparam int INDEX = $clog2(WAITING);
  localparam int BANKS = 8;

  // WORD ASSEMBLY
  // Slot quad q goes to word (q + odd) / 2 of the slot, in its upper half when q + odd is
  // odd. A word is offered when its last slot byte arrives, or at the frame's last beat.
  logic        odd_q;
  logic [15:0] part_data;       // bytes 0 and 1 of the quad that ends in the next beat
  logic [1:0]  part_mask;
  logic        open_valid;
  logic [5:0]  open_index;
  logic [63:0] open_data;
  logic [7:0]  open_mask;

  logic [5:0]  u_index;
  logic        u_upper;
  logic [5:0]  l_index;
  logic        l_upper;
  logic [31:0] u_quad_data;
  logic [3:0]  u_quad_mask;
  logic [31:0] l_quad_data;
  logic [3:0]  l_quad_mask;

  assign u_index = 6'((7'(rb_u_quad) + 7'(odd_q)) >> 1);
  assign u_upper = rb_u_quad[0] ^ odd_q;
  assign l_index = 6'((7'(rb_l_quad) + 7'(odd_q)) >> 1);
  assign l_upper = rb_l_quad[0] ^ odd_q;
  assign u_quad_data = {rb_u_data, part_data};
  assign u_quad_mask = {rb_u_mask, part_mask};
  assign l_quad_data = {16'd0, rb_l_data};
  assign l_quad_mask = {2'd0, rb_l_mask};

  function automatic logic [63:0] place_data(input logic [63:0] word, input logic [31:0] quad,
                                             input logic [3:0] mask, input logic upper);
    logic [63:0] result;
    result = word;
    for (int b = 0; b < 4; b++) begin
      if (mask[b]) begin
        if (upper) begin
          result[32+8*b +: 8] = quad[8*b +: 8];
        end else begin
          result[8*b +: 8] = quad[8*b +: 8];
        end
      end
    end
    return result;
  endfunction

  logic        w_valid;
  logic [5:0]  w_index;
  logic [63:0] w_data;
  logic [7:0]  w_mask;
  logic        u_done;
  logic        a_take;
  logic [5:0]  a_index;
  logic [63:0] a_data;
  logic [7:0]  a_mask;
  logic        b_take;
  logic [15:0] part_data_d;
  logic [1:0]  part_mask_d;
  logic        suppress;
  logic        muted;           // frame dropped after its header check passed

  assign suppress = rb_last & rb_short;

  always_comb begin
    w_valid = open_valid;
    w_index = open_index;
    w_data = open_data;
    w_mask = open_mask;
    u_done = 1'b0;
    a_take = 1'b0;
    a_index = open_index;
    a_data = open_data;
    a_mask = open_mask;
    b_take = 1'b0;
    part_data_d = part_data;
    part_mask_d = part_mask;

    if (rb_valid) begin
      // quad completed by this beat's first two lanes
      if (rb_u_valid) begin
        if (!w_valid) begin
          w_valid = 1'b1;
          w_index = u_index;
        end
        w_data = place_data(w_data, u_quad_data, u_quad_mask, u_upper);
        w_mask = w_mask | (u_upper ? {u_quad_mask, 4'd0} : {4'd0, u_quad_mask});
        u_done = rb_u_fin && (u_upper || rb_u_top);
      end
      if (u_done) begin
        a_take = 1'b1;
        a_index = w_index;
        a_data = w_data;
        a_mask = w_mask;
        w_valid = 1'b0;
        w_data = '0;
        w_mask = '0;
      end

      // quad started by this beat's last two lanes
      if (rb_l_valid) begin
        if (!rb_l_fin) begin
          part_data_d = rb_l_data;
          part_mask_d = rb_l_mask;
        end else if (w_valid && w_index == l_index) begin
          a_take = 1'b1;
          a_index = w_index;
          a_data = place_data(w_data, l_quad_data, l_quad_mask, l_upper);
          a_mask = w_mask | (l_upper ? {l_quad_mask, 4'd0} : {4'd0, l_quad_mask});
          w_valid = 1'b0;
          w_data = '0;
          w_mask = '0;
        end else if (a_take) begin
          b_take = 1'b1;
        end else begin
          a_take = 1'b1;
          a_index = l_index;
          a_data = place_data(64'd0, l_quad_data, l_quad_mask, l_upper);
          a_mask = l_upper ? {l_quad_mask, 4'd0} : {4'd0, l_quad_mask};
        end
      end

      // a word that waited for padding to end leaves with the frame
      if (rb_last && w_valid && !a_take) begin
        a_take = 1'b1;
        a_index = w_index;
        a_data = w_data;
        a_mask = w_mask;
      end
      if (rb_last) begin
        w_valid = 1'b0;
        w_data = '0;
        w_mask = '0;
        part_mask_d = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q <= 1'b0;
      part_data <= '0;
      part_mask <= '0;
      open_valid <= 1'b0;
      open_index <= '0;
      open_data <= '0;
      open_mask <= '0;
      wr_valid <= 1'b0;
      wr_index <= '0;
      wr_data <= '0;
      wr_mask <= '0;
      wr2_valid <= 1'b0;
      wr2_data <= '0;
      wr2_mask <= '0;
    end else begin
      odd_q <= slot_odd;
      part_data <= part_data_d;
      part_mask <= part_mask_d;
      open_valid <= w_valid;
      open_index <= w_index;
      open_data <= w_data;
      open_mask <= w_mask;
      wr_valid <= a_take && !suppress && !muted && a_mask != 8'd0;
      wr_index <= a_index;
      wr_data <= a_data;
      wr_mask <= a_mask;
      wr2_valid <= b_take && !suppress && !muted && rb_l_mask != 2'd0;
      wr2_data <= rb_l_data;
      wr2_mask <= rb_l_mask;
    end
  end

  // WAITING PACKETS
  // A packet takes the lowest free entry at its header check and leaves it at its done
  // check. It is ready from k_last + 9 once every FIFO word that was queued up to its own
  // last word has been written. The remain count of a bank holds those words. When two
  // packets are ready together, the lower entry goes first and the other one edge later.
  // The ready entry is chosen a cycle ahead from the next state, so that the done check
  // starts from registers.
  logic [WAITING-1:0] e_valid;
  logic [4:0]         e_path [WAITING];
  logic [4:0]         e_distance [WAITING];   // from exp_seq, while not behind
  logic [WAITING-1:0] e_behind;               // exp_seq has passed the packet
  logic [WAITING-1:0] e_stale;                // the path adopted after the header check
  logic [WAITING-1:0] e_ended;
  logic [2:0]         e_timer [WAITING];      // counts down from k_last + 2
  logic [WAITING-1:0] e_length_ok;
  logic [WAITING-1:0] e_early_end;            // ended before its payload
  logic [2:0]         e_remain [WAITING][BANKS];
  logic [WAITING-1:0] e_leaving;              // judged at the last edge, fields still held

  logic [WAITING-1:0] t_valid;
  logic [4:0]         t_path [WAITING];
  logic [4:0]         t_distance [WAITING];
  logic [WAITING-1:0] t_behind;
  logic [WAITING-1:0] t_stale;
  logic [WAITING-1:0] t_ended;
  logic [2:0]         t_timer [WAITING];
  logic [WAITING-1:0] t_length_ok;
  logic [WAITING-1:0] t_early_end;
  logic [2:0]         t_remain [WAITING][BANKS];

  logic [WAITING-1:0] n_valid;
  logic [4:0]         n_path [WAITING];
  logic [4:0]         n_distance [WAITING];
  logic [WAITING-1:0] n_behind;
  logic [WAITING-1:0] n_stale;
  logic [WAITING-1:0] n_ended;
  logic [2:0]         n_timer [WAITING];
  logic [WAITING-1:0] n_length_ok;
  logic [WAITING-1:0] n_early_end;
  logic [2:0]         n_remain [WAITING][BANKS];

  logic               take_q;
  logic [INDEX-1:0]   take_index_q;
  logic               take_length_ok_q;
  logic               take_early_end_q;
  logic [4:0]         take_path_q;
  logic [4:0]         take_distance_q;
  logic               take_behind_q;
  logic               take_stale_q;
  logic               take_d;
  logic [INDEX-1:0]   take_index_d;
  logic [INDEX-1:0]   free_index;
  logic               free_found;
  logic [INDEX-1:0]   current_index;          // entry of the frame in progress
  logic               current_valid;
  logic               end_now;
  logic               create;
  logic               new_step;
  logic [4:0]         new_distance;
  logic               new_behind;
  logic [WAITING-1:0] twin;
  logic               twin_found;
  logic               twin_drop;

  assign end_now = rb_valid & rb_last;
  assign create = chk_valid & chk_pass & !twin_found & free_found;

  // A new entry takes the request of this cycle into its distance.
  assign new_step = req_end && req_path == chk_path;
  assign new_distance = new_step ? chk_dist - 5'd1 : chk_dist;
  assign new_behind = new_step && chk_dist == 5'd0;

  // SAME SEQUENCE NUMBER IN FLIGHT
  // The distance stands in for SEQ. An entry that is neither stale nor behind follows the
  // same exp_seq as the new packet, so equal distances mean equal sequence numbers. The
  // entry judged at this edge still takes part, because a header check comes before the
  // done of the same edge. An adopting packet is never a twin, since it makes every older
  // entry of its path stale.
  always_comb begin
    for (int i = 0; i < WAITING; i++) begin
      twin[i] = (e_valid[i] || e_leaving[i]) && !e_stale[i] && !e_behind[i] &&
                e_path[i] == chk_path && e_distance[i] == chk_dist;
    end
  end

  assign twin_found = |twin && !adopt_valid;
  assign twin_drop = chk_valid && chk_pass && twin_found;

  always_comb begin
    free_index = '0;
    free_found = 1'b0;
    for (int i = WAITING - 1; i >= 0; i--) begin
      if (!e_valid[i]) begin
        free_index = INDEX'(i);
        free_found = 1'b1;
      end
    end
  end

  // Every entry follows this cycle's request, adoption, end and commits.
  always_comb begin
    for (int i = 0; i < WAITING; i++) begin
      t_valid[i] = e_valid[i] && !(take_q && take_index_q == INDEX'(i));
      t_path[i] = e_path[i];
      t_distance[i] = e_distance[i];
      t_behind[i] = e_behind[i];
      t_stale[i] = e_stale[i] || (adopt_valid && adopt_path == e_path[i]);
      t_ended[i] = e_ended[i];
      t_timer[i] = e_timer[i];
      t_length_ok[i] = e_length_ok[i];
      t_early_end[i] = e_early_end[i];

      if (req_end && req_path == e_path[i]) begin
        t_distance[i] = e_distance[i] - 5'd1;
        t_behind[i] = e_behind[i] || e_distance[i] == 5'd0;
      end

      if (e_ended[i] && e_timer[i] != 3'd0) begin
        t_timer[i] = e_timer[i] - 3'd1;
      end

      for (int b = 0; b < BANKS; b++) begin
        t_remain[i][b] = e_remain[i][b];
        if (e_ended[i] && e_timer[i] == 3'd6) begin
          t_remain[i][b] = bank_count[b] - {2'd0, bank_commit[b]};
        end else if (e_remain[i][b] != 3'd0 && bank_commit[b]) begin
          t_remain[i][b] = e_remain[i][b] - 3'd1;
        end
      end

      if (end_now && current_valid && current_index == INDEX'(i)) begin
        t_ended[i] = 1'b1;
        t_timer[i] = 3'd7;
        t_length_ok[i] = rb_length_ok;
        t_early_end[i] = rb_short;
      end
    end
  end

  // A new entry goes into the lowest free one.
  always_comb begin
    for (int i = 0; i < WAITING; i++) begin
      n_valid[i] = t_valid[i];
      n_path[i] = t_path[i];
      n_distance[i] = t_distance[i];
      n_behind[i] = t_behind[i];
      n_stale[i] = t_stale[i];
      n_ended[i] = t_ended[i];
      n_timer[i] = t_timer[i];
      n_length_ok[i] = t_length_ok[i];
      n_early_end[i] = t_early_end[i];
      for (int b = 0; b < BANKS; b++) begin
        n_remain[i][b] = t_remain[i][b];
      end

      if (create && free_index == INDEX'(i)) begin
        n_valid[i] = 1'b1;
        n_path[i] = chk_path;
        n_distance[i] = new_distance;
        n_behind[i] = new_behind;
        n_stale[i] = 1'b0;
        n_ended[i] = end_now;
        n_timer[i] = 3'd7;
        n_length_ok[i] = rb_length_ok;
        n_early_end[i] = rb_short;
        for (int b = 0; b < BANKS; b++) begin
          n_remain[i][b] = '0;
        end
      end
    end
  end

  // An entry's remain counts move only at its timer step 6, while one of them is not
  // zero, or when the entry is created, so they load only then.
  logic [WAITING-1:0] remain_load;

  always_comb begin
    for (int i = 0; i < WAITING; i++) begin
      remain_load[i] = (e_ended[i] && e_timer[i] == 3'd6) || (create && free_index == INDEX'(i));
      for (int b = 0; b < BANKS; b++) begin
        if (e_remain[i][b] != 3'd0) begin
          remain_load[i] = 1'b1;
        end
      end
    end
  end

  // Entry judged in the next cycle. A new entry is never ready, so the choice is made
  // from the tracked entries alone.
  logic [WAITING-1:0] ready_next;

  always_comb begin
    take_d = 1'b0;
    take_index_d = '0;
    for (int i = WAITING - 1; i >= 0; i--) begin
      ready_next[i] = t_valid[i] && t_ended[i] && t_timer[i] == 3'd0;
      for (int b = 0; b < BANKS; b++) begin
        if (t_remain[i][b] != 3'd0) begin
          ready_next[i] = 1'b0;
        end
      end
      if (ready_next[i]) begin
        take_d = 1'b1;
        take_index_d = INDEX'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= '0;
      e_leaving <= '0;
      muted <= 1'b0;
      e_behind <= '0;
      e_stale <= '0;
      e_ended <= '0;
      e_length_ok <= '0;
      e_early_end <= '0;
      current_index <= '0;
      current_valid <= 1'b0;
      take_q <= 1'b0;
      take_index_q <= '0;
      take_length_ok_q <= 1'b0;
      take_early_end_q <= 1'b0;
      take_path_q <= '0;
      take_distance_q <= '0;
      take_behind_q <= 1'b0;
      take_stale_q <= 1'b0;
      for (int i = 0; i < WAITING; i++) begin
        e_path[i] <= '0;
        e_distance[i] <= '0;
        e_timer[i] <= '0;
        for (int b = 0; b < BANKS; b++) begin
          e_remain[i][b] <= '0;
        end
      end
    end else begin
      e_valid <= n_valid;
      e_behind <= n_behind;
      for (int i = 0; i < WAITING; i++) begin
        e_leaving[i] <= take_q && take_index_q == INDEX'(i);
      end
      e_stale <= n_stale;
      e_ended <= n_ended;
      e_length_ok <= n_length_ok;
      e_early_end <= n_early_end;
      for (int i = 0; i < WAITING; i++) begin
        e_path[i] <= n_path[i];
        e_distance[i] <= n_distance[i];
        e_timer[i] <= n_timer[i];
        if (remain_load[i]) begin
          for (int b = 0; b < BANKS; b++) begin
            e_remain[i][b] <= n_remain[i][b];
          end
        end
      end

      if (create) begin
        current_index <= free_index;
        current_valid <= !end_now;
      end else if (end_now) begin
        current_valid <= 1'b0;
      end

      // The slot pass to the write queue stays set for a twin, so its words stop here.
      if (chk_valid) begin
        muted <= twin_drop && !end_now;
      end else if (end_now) begin
        muted <= 1'b0;
      end

      take_q <= take_d;
      take_index_q <= take_index_d;
      for (int i = 0; i < WAITING; i++) begin
        if (take_index_d == INDEX'(i)) begin
          take_length_ok_q <= t_length_ok[i];
          take_early_end_q <= t_early_end[i];
          take_path_q <= t_path[i];
          take_distance_q <= t_distance[i];
          take_behind_q <= t_behind[i];
          take_stale_q <= t_stale[i];
        end
      end
    end
  end

  // DONE CHECK OF THE READY PACKET
  logic take_length;

  assign dn_valid = take_q && take_length_ok_q && !take_early_end_q;
  assign dn_path = take_path_q;
  assign dn_dist = take_distance_q;
  assign dn_behind = take_behind_q;
  assign dn_stale = take_stale_q || (adopt_valid && adopt_path == take_path_q);
  assign take_length = take_q && !take_length_ok_q && !take_early_end_q;

  // DROP COUNTS
  // A header-check drop that meets a done-check drop of the same kind waits one edge.
  logic       late_hold;
  logic [4:0] late_hold_path;
  logic       dup_hold;
  logic [4:0] dup_hold_path;
  logic       check_dup;

  assign check_dup = chk_dup | twin_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_good_valid <= 1'b0;
      cnt_good_path <= '0;
      cnt_late_valid <= 1'b0;
      cnt_late_path <= '0;
      cnt_dup_valid <= 1'b0;
      cnt_dup_path <= '0;
      cnt_window_valid <= 1'b0;
      cnt_window_path <= '0;
      cnt_length_valid <= 1'b0;
      cnt_length_path <= '0;
      late_hold <= 1'b0;
      late_hold_path <= '0;
      dup_hold <= 1'b0;
      dup_hold_path <= '0;
    end else begin
      cnt_good_valid <= dn_good;
      cnt_good_path <= dn_path;
      cnt_length_valid <= take_length;
      cnt_length_path <= dn_path;
      cnt_window_valid <= chk_window;
      cnt_window_path <= chk_path;

      cnt_late_valid <= dn_late | late_hold | chk_late;
      if (dn_late) begin
        cnt_late_path <= dn_path;
        late_hold <= late_hold | chk_late;
        if (!late_hold) begin
          late_hold_path <= chk_path;
        end
      end else if (late_hold) begin
        cnt_late_path <= late_hold_path;
        late_hold <= chk_late;
        late_hold_path <= chk_path;
      end else begin
        cnt_late_path <= chk_path;
      end

      cnt_dup_valid <= dn_dup | dup_hold | check_dup;
      if (dn_dup) begin
        cnt_dup_path <= dn_path;
        dup_hold <= dup_hold | check_dup;
        if (!dup_hold) begin
          dup_hold_path <= chk_path;
        end
      end else if (dup_hold) begin
        cnt_dup_path <= dup_hold_path;
        dup_hold <= check_dup;
        dup_hold_path <= chk_path;
      end else begin
        cnt_dup_path <= chk_path;
      end
    end
  end

endmodule
