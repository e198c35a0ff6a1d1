// Configuration registers, in-band command execution and response assembly.
module ces_cfg
  import ces_pkg::*;
#(
  parameter int PATHS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // commands and response header from ces_rx_parse
  input  logic                   cmd_valid,
  input  logic [31:0]            cmd_word0,
  input  logic [31:0]            cmd_word1,
  input  logic                   cmd_first,
  input  logic                   cmd_last,
  input  logic                   hdr_valid,
  input  logic [31:0]            hdr_data,
  input  logic [3:0]             hdr_keep,
  input  logic                   ingress_last,     // ingress transfer with tlast, unregistered
  output logic                   cfg_busy,

  // response stream to ces_tx_build
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [31:0]            resp_data,
  output logic [3:0]             resp_keep,
  output logic                   resp_last,
  output logic [4:0]             resp_beats,
  output logic                   resp_order,
  input  logic                   resp_sent,

  // template access through ces_tx_build
  output logic                   tmpl_req,
  output logic                   tmpl_we,
  output logic [7:0]             tmpl_addr,
  output logic [31:0]            tmpl_wdata,
  input  logic                   tmpl_ack,
  input  logic [31:0]            tmpl_rdata,

  // egress sequence numbers
  input  logic                   seq_inc_valid,
  input  logic [4:0]             seq_inc_path,

  // counter strobes
  input  logic                   cnt_good_valid,
  input  logic [4:0]             cnt_good_path,
  input  logic                   cnt_late_valid,
  input  logic [4:0]             cnt_late_path,
  input  logic                   cnt_dup_valid,
  input  logic [4:0]             cnt_dup_path,
  input  logic                   cnt_window_valid,
  input  logic [4:0]             cnt_window_path,
  input  logic                   cnt_length_valid,
  input  logic [4:0]             cnt_length_path,
  input  logic                   cnt_gap_valid,
  input  logic [4:0]             cnt_gap_path,
  input  logic                   cnt_overrun_valid,
  input  logic [4:0]             cnt_overrun_path,
  input  logic                   cnt_parse,
  input  logic                   cnt_cfgdrop,

  // status for read-back
  input  logic [PATHS-1:0]       pl_lops,
  input  logic [PATHS-1:0][1:0]  pl_state,
  input  logic [PATHS-1:0]       pl_last_l,
  input  logic [PATHS-1:0]       pl_last_r,
  input  logic [PATHS-1:0]       pi_offset_valid,
  output logic [4:0]             read_path,
  input  logic [31:0]            nco_freq_read,
  input  logic [31:0]            pi_integ_read,
  input  logic [31:0]            tsu_time,
  input  logic                   tsu_valid,

  // configuration
  output logic [PATHS-1:0]       cfg_rx_enable,
  output logic [PATHS-1:0]       cfg_tx_enable,
  output logic [PATHS-1:0][19:0] cfg_rx_label,
  output logic [PATHS-1:0][8:0]  cfg_rx_len,
  output logic [PATHS-1:0][5:0]  cfg_rx_slots,
  output logic [PATHS-1:0][4:0]  cfg_rx_fill,
  output logic [PATHS-1:0][3:0]  cfg_lops_set,
  output logic [PATHS-1:0][3:0]  cfg_lops_clear,
  output logic [PATHS-1:0][8:0]  cfg_tx_len,
  output logic [PATHS-1:0][5:0]  cfg_tmpl_len,
  output logic [PATHS-1:0][15:0] cfg_tx_seq,
  output logic [PATHS-1:0][31:0] cfg_fnom,
  output logic [4:0]             cfg_kp,
  output logic [4:0]             cfg_ki,
  output logic [31:0]            cfg_emax,

  // nominal frequency load, valid in the cycle before the write edge
  output logic                   fnom_we,
  output logic [4:0]             fnom_path,
  output logic [31:0]            fnom_value
);

  localparam int STRIDE = template_stride(PATHS);
  localparam int HALF_WORDS = half_words(PATHS);
  localparam int DEPTH_WORDS = depth_words(PATHS);
  localparam int MAX_PAYLOAD = 8 * HALF_WORDS;
  localparam int RESET_PAYLOAD = (MAX_PAYLOAD < 128) ? MAX_PAYLOAD : 128;
  localparam int RESET_SLOTS = ((8 * DEPTH_WORDS / 132) < 15) ? (8 * DEPTH_WORDS / 132) : 15;
  localparam int COUNTERS = 7;

  // REGISTER INDEX
  localparam int R_CTRL = 0;
  localparam int R_LABEL = 1;
  localparam int R_RX_FORMAT = 2;
  localparam int R_LOPS = 3;
  localparam int R_FNOM = 4;
  localparam int R_TX_FORMAT = 5;
  localparam int R_TX_SEQ = 6;
  localparam int R_STATUS = 7;
  localparam int R_FREQ = 8;
  localparam int R_INTEG = 9;
  localparam int R_COUNT = 10;          // seven path counters from here
  localparam int G_GAINS = 17;
  localparam int G_EMAX = 18;
  localparam int G_ID = 19;
  localparam int G_TIME = 20;
  localparam int G_TB_STATUS = 21;
  localparam int G_PARSE = 22;
  localparam int G_CFGDROP = 23;
  localparam int REGISTERS = 24;

  localparam logic [REGISTERS-1:0] READ_ONLY = REGISTERS'((1 << R_STATUS) | (1 << R_FREQ) |
                                                          (1 << R_INTEG) | (1 << G_ID) |
                                                          (1 << G_TIME) | (1 << G_TB_STATUS));

  // COMMAND CAPTURE
  // Commands arrive at least two cycles apart, so two slots hold each one from its
  // capture until its decode three cycles later.
  logic [1:0][31:0] ring_word0;
  logic [1:0][31:0] ring_word1;
  logic             ring_next;
  logic [2:0]       slot_next;

  typedef struct packed {
    logic       valid;
    logic       ring;
    logic [2:0] slot;
    logic       last;
    logic       rx_format_ok;
    logic       lops_ok;
    logic       tx_format_ok;
  } command_tag_t;

  command_tag_t tag1;
  command_tag_t tag2;
  command_tag_t tag3;
  command_tag_t tag4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_word0 <= '0;
      ring_word1 <= '0;
      ring_next <= 1'b0;
      slot_next <= '0;
      tag1 <= '0;
    end else begin
      tag1 <= '0;
      // A packet end without a final command comes as cmd_last alone and travels
      // behind the commands, so it reaches the result stage after all of them.
      tag1.last <= cmd_last;
      if (cmd_valid) begin
        ring_word0[ring_next] <= cmd_word0;
        ring_word1[ring_next] <= cmd_word1;
        ring_next <= ~ring_next;
        slot_next <= cmd_first ? 3'd1 : slot_next + 3'd1;
        tag1.valid <= 1'b1;
        tag1.ring <= ring_next;
        tag1.slot <= cmd_first ? 3'd0 : slot_next;
      end
    end
  end

  // VALUE CHECKS
  logic [8:0]  check_length;
  logic [5:0]  check_slots;
  logic [4:0]  check_fill;
  logic [7:0]  check_blocks;
  logic [13:0] check_bytes;
  logic [8:0]  check_payload;
  logic [5:0]  check_template;
  logic [3:0]  check_set;
  logic [3:0]  check_clear;

  assign check_length = tag1.ring ? ring_word1[1][8:0] : ring_word1[0][8:0];
  assign check_slots = tag1.ring ? ring_word1[1][21:16] : ring_word1[0][21:16];
  assign check_fill = tag1.ring ? ring_word1[1][28:24] : ring_word1[0][28:24];
  assign check_blocks = 8'((10'(check_length) + 10'd7) >> 2);
  assign check_bytes = 14'(check_slots) * 14'(check_blocks);
  assign check_payload = check_length;
  assign check_template = check_slots;
  assign check_set = check_length[3:0];
  assign check_clear = check_length[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2 <= '0;
      tag3 <= '0;
      tag4 <= '0;
    end else begin
      tag2 <= tag1;
      tag2.rx_format_ok <= (check_length >= 9'd1) && (check_length <= 9'd256) &&
                           (check_slots >= 6'd2) && (check_slots <= 6'd32) &&
                           (check_fill >= 5'd1) && (6'(check_fill) < check_slots) &&
                           (check_bytes <= 14'(2 * DEPTH_WORDS));
      tag2.lops_ok <= (check_set != 4'd0) && (check_clear != 4'd0);
      tag2.tx_format_ok <= (check_payload >= 9'd1) && (check_payload <= 9'(MAX_PAYLOAD)) &&
                           !check_template[0] && (check_template >= 6'd26) &&
                           (7'(check_template) <= 7'(4 * STRIDE));
      tag3 <= tag2;
      tag4 <= tag3;
    end
  end

  // ADDRESS DECODE
  // Path and register are decoded from the word alone one cycle ahead, so the read
  // mux can start from flops in the decode cycle. The read mux gets its own select
  // flop for each path register, which drives only that register's bits.
  logic [7:0]           address_path_field;
  logic [15:0]          address_offset;
  logic                 address_global;
  logic                 address_path_ok;
  logic [REGISTERS-1:0] address_register;
  logic                 decode_global;
  logic                 decode_path_ok;
  logic [4:0]           decode_path;
  logic [PATHS-1:0]     decode_path_onehot;
  logic [REGISTERS-1:0] decode_register;
  // FREQ and INTEGRATOR bits stay unused, because those words join the second stage.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PATHS*G_GAINS-1:0] read_select;        // register r of path p at p * G_GAINS + r
  /* verilator lint_on UNUSEDSIGNAL */

  assign address_path_field = tag3.ring ? ring_word0[1][23:16] : ring_word0[0][23:16];
  assign address_offset = tag3.ring ? ring_word0[1][15:0] : ring_word0[0][15:0];
  assign address_global = address_path_field == 8'hFF;
  assign address_path_ok = address_path_field < 8'(PATHS);

  always_comb begin
    address_register = '0;
    if (address_global) begin
      case (address_offset)
        16'h0000: address_register[G_GAINS] = 1'b1;
        16'h0001: address_register[G_EMAX] = 1'b1;
        16'h0002: address_register[G_ID] = 1'b1;
        16'h0003: address_register[G_TIME] = 1'b1;
        16'h0004: address_register[G_TB_STATUS] = 1'b1;
        16'h0005: address_register[G_PARSE] = 1'b1;
        16'h0006: address_register[G_CFGDROP] = 1'b1;
        default: ;
      endcase
    end else if (address_path_ok) begin
      case (address_offset)
        16'h0000: address_register[R_CTRL] = 1'b1;
        16'h0001: address_register[R_LABEL] = 1'b1;
        16'h0002: address_register[R_RX_FORMAT] = 1'b1;
        16'h0003: address_register[R_LOPS] = 1'b1;
        16'h0004: address_register[R_FNOM] = 1'b1;
        16'h0005: address_register[R_TX_FORMAT] = 1'b1;
        16'h0006: address_register[R_TX_SEQ] = 1'b1;
        16'h0010: address_register[R_STATUS] = 1'b1;
        16'h0011: address_register[R_FREQ] = 1'b1;
        16'h0012: address_register[R_INTEG] = 1'b1;
        16'h0013: address_register[R_COUNT] = 1'b1;
        16'h0014: address_register[R_COUNT + 1] = 1'b1;
        16'h0015: address_register[R_COUNT + 2] = 1'b1;
        16'h0016: address_register[R_COUNT + 3] = 1'b1;
        16'h0017: address_register[R_COUNT + 4] = 1'b1;
        16'h0018: address_register[R_COUNT + 5] = 1'b1;
        16'h0019: address_register[R_COUNT + 6] = 1'b1;
        default: ;
      endcase
    end
  end

  // The decode inputs move only at an edge that captures a command or changes
  // tag3.ring, so the decode registers load one edge later and hold otherwise. The
  // flag resets to one, so the first edge after reset loads as before.
  logic address_moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_moved <= 1'b1;
    end else begin
      address_moved <= cmd_valid || tag2.ring != tag3.ring;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_global <= 1'b0;
      decode_path_ok <= 1'b0;
      decode_path <= '0;
      decode_path_onehot <= '0;
      decode_register <= '0;
      read_select <= '0;
    end else if (address_moved) begin
      decode_global <= address_global;
      decode_path_ok <= address_path_ok;
      decode_path <= address_path_field[4:0];
      decode_path_onehot <= address_path_ok ? PATHS'(1) << address_path_field[4:0] : '0;
      decode_register <= address_register;
      for (int p = 0; p < PATHS; p++) begin
        read_select[p * G_GAINS +: G_GAINS] <= address_register[G_GAINS-1:0] &
                                               {G_GAINS{address_path_ok && address_path_field[4:0] == 5'(p)}};
      end
    end
  end

  assign read_path = decode_path;

  // DECODE
  // Decode runs in the cycle two before the write edge. Commands are at least two
  // cycles apart, so the enable bits it checks already show every earlier write.
  logic [31:0]          decode_word1;
  logic [3:0]           decode_opcode;
  logic [15:0]          decode_addr;
  logic [2:0]           decode_status;
  logic                 decode_write;
  logic                 decode_read;
  logic                 decode_template;
  logic                 decode_rx_busy;
  logic                 decode_tx_busy;
  logic                 decode_rejected;
  logic [7:0]           decode_template_addr;

  assign decode_word1 = tag4.ring ? ring_word1[1] : ring_word1[0];
  assign decode_opcode = tag4.ring ? ring_word0[1][31:28] : ring_word0[0][31:28];
  assign decode_addr = tag4.ring ? ring_word0[1][15:0] : ring_word0[0][15:0];

  assign decode_rx_busy = |(cfg_rx_enable & decode_path_onehot);
  assign decode_tx_busy = |(cfg_tx_enable & decode_path_onehot);
  assign decode_rejected = (decode_register[R_LABEL] & decode_rx_busy) |
                           (decode_register[R_RX_FORMAT] & (decode_rx_busy | ~tag4.rx_format_ok)) |
                           (decode_register[R_LOPS] & ~tag4.lops_ok) |
                           (decode_register[R_TX_FORMAT] & (decode_tx_busy | ~tag4.tx_format_ok));

  always_comb begin
    decode_status = STATUS_OK[2:0];
    decode_write = 1'b0;
    decode_read = 1'b0;
    decode_template = 1'b0;
    case (decode_opcode)
      4'd0: ;
      4'd1, 4'd2: begin
        if (!decode_path_ok && !decode_global) begin
          decode_status = STATUS_BAD_PATH[2:0];
        end else if (decode_register == '0) begin
          decode_status = STATUS_BAD_ADDRESS[2:0];
        end else if (decode_opcode == 4'd1 && (decode_register & READ_ONLY) != '0) begin
          decode_status = STATUS_BAD_ADDRESS[2:0];
        end else if (decode_opcode == 4'd1 && decode_rejected) begin
          decode_status = STATUS_REJECTED[2:0];
        end else begin
          decode_write = decode_opcode == 4'd1;
          decode_read = decode_opcode == 4'd2;
        end
      end
      4'd3, 4'd4: begin
        if (!decode_path_ok) begin
          decode_status = STATUS_BAD_PATH[2:0];
        end else if (decode_addr >= 16'(STRIDE)) begin
          decode_status = STATUS_BAD_ADDRESS[2:0];
        end else begin
          decode_template = 1'b1;
        end
      end
      default: decode_status = STATUS_BAD_OPCODE[2:0];
    endcase
  end

  assign decode_template_addr = 8'(decode_path * 8'(STRIDE)) + decode_addr[7:0];

  // EXECUTE STAGE
  logic                 exec_valid;
  logic [2:0]           exec_slot;
  logic                 exec_last;
  logic [2:0]           exec_status;
  logic [PATHS-1:0]     exec_path;
  logic [REGISTERS-1:0] exec_write;
  logic [REGISTERS-1:0] exec_read;
  logic                 exec_is_read;
  logic                 exec_template;
  logic                 exec_template_write;
  logic [7:0]           exec_template_addr;
  logic [31:0]          exec_word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exec_valid <= 1'b0;
      exec_slot <= '0;
      exec_last <= 1'b0;
      exec_status <= '0;
      exec_path <= '0;
      exec_write <= '0;
      exec_read <= '0;
      exec_is_read <= 1'b0;
      exec_template <= 1'b0;
      exec_template_write <= 1'b0;
      exec_template_addr <= '0;
      exec_word1 <= '0;
      fnom_path <= '0;
    end else begin
      exec_valid <= tag4.valid;
      exec_slot <= tag4.slot;
      exec_last <= tag4.last;
      exec_status <= decode_status;
      exec_path <= decode_path_onehot;
      exec_write <= {REGISTERS{tag4.valid & decode_write}} & decode_register;
      exec_read <= {REGISTERS{tag4.valid & decode_read}} & decode_register;
      exec_is_read <= decode_read | (decode_template & (decode_opcode == 4'd4));
      exec_template <= tag4.valid & decode_template;
      exec_template_write <= decode_opcode == 4'd3;
      exec_template_addr <= decode_template_addr;
      // A failed read answers zero, every other command echoes its data word.
      exec_word1 <= ((decode_opcode == 4'd2 || decode_opcode == 4'd4) && decode_status != 3'd0) ?
                    32'd0 : decode_word1;
      fnom_path <= decode_path;
    end
  end

  assign fnom_we = exec_write[R_FNOM];
  assign fnom_value = exec_word1;

  // PER-PATH REGISTERS
  logic [COUNTERS-1:0]            count_strobe;
  logic [COUNTERS-1:0][4:0]       count_path;
  logic [COUNTERS-1:0][15:0]      count_next;
  logic [COUNTERS*PATHS-1:0]        count_hit;       // counter c of path p at c * PATHS + p
  logic [COUNTERS*PATHS-1:0][15:0]  count_value;
  logic [COUNTERS*PATHS-1:0]        count_zero;
  logic                           seq_pending;
  logic [4:0]                     seq_path;
  logic                           seq_defer;
  logic [15:0]                    seq_next;

  assign count_strobe = {cnt_overrun_valid, cnt_gap_valid, cnt_length_valid, cnt_window_valid,
                         cnt_dup_valid, cnt_late_valid, cnt_good_valid};
  assign count_path = {cnt_overrun_path, cnt_gap_path, cnt_length_path, cnt_window_path,
                       cnt_dup_path, cnt_late_path, cnt_good_path};

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic label_clk;
    logic rx_format_clk;
    logic lops_clk;
    logic fnom_clk;
    logic tx_format_clk;
    logic seq_clk;
    logic seq_write;
    logic seq_step;
    logic [19:0] label;
    logic [8:0]  rx_len;
    logic [5:0]  rx_slots;
    logic [4:0]  rx_fill;
    logic [3:0]  lops_set;
    logic [3:0]  lops_clear;
    logic [31:0] fnom;
    logic [8:0]  tx_len;
    logic [5:0]  tmpl_len;
    logic [15:0] tx_seq;

    // CTRL
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_rx_enable[p] <= 1'b0;
        cfg_tx_enable[p] <= 1'b0;
      end else if (exec_write[R_CTRL] & exec_path[p]) begin
        cfg_rx_enable[p] <= exec_word1[0];
        cfg_tx_enable[p] <= exec_word1[1];
      end
    end

    // RX_LABEL
    ces_clock_gate label_gate (
      .clk       (clk),
      .enable    (exec_write[R_LABEL] & exec_path[p]),
      .scan_en   (scan_en),
      .gated_clk (label_clk)
    );

    always_ff @(posedge label_clk or negedge rst_n) begin
      if (!rst_n) begin
        label <= '0;
      end else begin
        label <= exec_word1[19:0];
      end
    end

    assign cfg_rx_label[p] = label;

    // RX_FORMAT
    ces_clock_gate rx_format_gate (
      .clk       (clk),
      .enable    (exec_write[R_RX_FORMAT] & exec_path[p]),
      .scan_en   (scan_en),
      .gated_clk (rx_format_clk)
    );

    always_ff @(posedge rx_format_clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_len <= 9'd128;
        rx_slots <= 6'(RESET_SLOTS);
        rx_fill <= 5'd4;
      end else begin
        rx_len <= exec_word1[8:0];
        rx_slots <= exec_word1[21:16];
        rx_fill <= exec_word1[28:24];
      end
    end

    assign cfg_rx_len[p] = rx_len;
    assign cfg_rx_slots[p] = rx_slots;
    assign cfg_rx_fill[p] = rx_fill;

    // LOPS_CFG
    ces_clock_gate lops_gate (
      .clk       (clk),
      .enable    (exec_write[R_LOPS] & exec_path[p]),
      .scan_en   (scan_en),
      .gated_clk (lops_clk)
    );

    always_ff @(posedge lops_clk or negedge rst_n) begin
      if (!rst_n) begin
        lops_set <= 4'd3;
        lops_clear <= 4'd3;
      end else begin
        lops_set <= exec_word1[3:0];
        lops_clear <= exec_word1[7:4];
      end
    end

    assign cfg_lops_set[p] = lops_set;
    assign cfg_lops_clear[p] = lops_clear;

    // FNOM
    ces_clock_gate fnom_gate (
      .clk       (clk),
      .enable    (exec_write[R_FNOM] & exec_path[p]),
      .scan_en   (scan_en),
      .gated_clk (fnom_clk)
    );

    always_ff @(posedge fnom_clk or negedge rst_n) begin
      if (!rst_n) begin
        fnom <= '0;
      end else begin
        fnom <= exec_word1;
      end
    end

    assign cfg_fnom[p] = fnom;

    // TX_FORMAT
    ces_clock_gate tx_format_gate (
      .clk       (clk),
      .enable    (exec_write[R_TX_FORMAT] & exec_path[p]),
      .scan_en   (scan_en),
      .gated_clk (tx_format_clk)
    );

    always_ff @(posedge tx_format_clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_len <= 9'(RESET_PAYLOAD);
        tmpl_len <= 6'd34;
      end else begin
        tx_len <= exec_word1[8:0];
        tmpl_len <= exec_word1[21:16];
      end
    end

    assign cfg_tx_len[p] = tx_len;
    assign cfg_tmpl_len[p] = tmpl_len;

    // TX_SEQ
    assign seq_write = exec_write[R_TX_SEQ] & exec_path[p];
    assign seq_step = seq_pending & ~seq_defer & (seq_path == 5'(p));

    ces_clock_gate seq_gate (
      .clk       (clk),
      .enable    (seq_write | seq_step),
      .scan_en   (scan_en),
      .gated_clk (seq_clk)
    );

    always_ff @(posedge seq_clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_seq <= '0;
      end else begin
        tx_seq <= seq_next;
      end
    end

    assign cfg_tx_seq[p] = tx_seq;

    // COUNTERS
    // A clear only sets the zero flag, so the shared increment bus is never needed
    // for two paths at one edge. The next count then starts again from zero.
    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
      logic        count_clk;
      logic        count_clear;
      logic [15:0] value;
      logic        zero;

      assign count_hit[c * PATHS + p] = count_strobe[c] & (count_path[c] == 5'(p));
      assign count_clear = exec_write[R_COUNT + c] & exec_path[p];

      ces_clock_gate count_gate (
        .clk       (clk),
        .enable    (count_hit[c * PATHS + p]),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= count_next[c];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          zero <= 1'b0;
        end else if (count_clear) begin
          zero <= 1'b1;
        end else if (count_hit[c * PATHS + p]) begin
          zero <= 1'b0;
        end
      end

      assign count_value[c * PATHS + p] = value;
      assign count_zero[c * PATHS + p] = zero;
    end
  end

  // SHARED INCREMENTERS
  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      logic [15:0] selected;
      selected = '0;
      for (int p = 0; p < PATHS; p++) begin
        if (count_hit[c * PATHS + p] && !count_zero[c * PATHS + p]) begin
          selected = selected | count_value[c * PATHS + p];
        end
      end
      count_next[c] = selected + 16'd1;
    end
  end

  // A TX_SEQ write takes the sequence bus, so an increment for another path waits a
  // cycle. Packets start at least nine cycles apart, so no second one is pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_pending <= 1'b0;
      seq_path <= '0;
    end else if (seq_inc_valid) begin
      seq_pending <= 1'b1;
      seq_path <= seq_inc_path;
    end else if (!seq_defer) begin
      seq_pending <= 1'b0;
    end
  end

  always_comb begin
    logic [15:0] selected;
    selected = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (seq_path == 5'(p)) begin
        selected = selected | cfg_tx_seq[p];
      end
    end
    seq_defer = exec_write[R_TX_SEQ] & seq_pending & ~|(exec_path & (PATHS'(1) << seq_path));
    seq_next = exec_write[R_TX_SEQ] ? exec_word1[15:0] : selected + 16'd1;
  end

  // GLOBAL REGISTERS
  logic        emax_clk;
  logic [15:0] parse_count;
  logic [15:0] cfgdrop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_kp <= 5'd8;
      cfg_ki <= 5'd16;
    end else if (exec_write[G_GAINS]) begin
      cfg_kp <= exec_word1[4:0];
      cfg_ki <= exec_word1[12:8];
    end
  end

  ces_clock_gate emax_gate (
    .clk       (clk),
    .enable    (exec_write[G_EMAX]),
    .scan_en   (scan_en),
    .gated_clk (emax_clk)
  );

  always_ff @(posedge emax_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_emax <= 32'h0001_0000;
    end else begin
      cfg_emax <= exec_word1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_count <= '0;
      cfgdrop_count <= '0;
    end else begin
      if (exec_write[G_PARSE]) begin
        parse_count <= '0;
      end else if (cnt_parse) begin
        parse_count <= parse_count + 16'd1;
      end
      if (exec_write[G_CFGDROP]) begin
        cfgdrop_count <= '0;
      end else if (cnt_cfgdrop) begin
        cfgdrop_count <= cfgdrop_count + 16'd1;
      end
    end
  end

  // READ-BACK
  // The first stage runs in the decode cycle from the decoded address and takes every
  // value as loaded at the edge two before the write edge. The previous command is at
  // least two cycles earlier, so its write is already seen. FREQ and INTEGRATOR come
  // as registered words from their own units, selected by read_path, and join in the
  // second stage.
  logic [31:0] read_value;
  logic [31:0] read_stage;
  logic [31:0] read_data;

  always_comb begin
    read_value = '0;
    for (int p = 0; p < PATHS; p++) begin
      read_value = read_value | ({32{read_select[p * G_GAINS + R_CTRL]}} & {30'd0, cfg_tx_enable[p], cfg_rx_enable[p]});
      read_value = read_value | ({32{read_select[p * G_GAINS + R_LABEL]}} & {12'd0, cfg_rx_label[p]});
      read_value = read_value | ({32{read_select[p * G_GAINS + R_RX_FORMAT]}} &
                                 {3'd0, cfg_rx_fill[p], 2'd0, cfg_rx_slots[p], 7'd0, cfg_rx_len[p]});
      read_value = read_value | ({32{read_select[p * G_GAINS + R_LOPS]}} & {24'd0, cfg_lops_clear[p], cfg_lops_set[p]});
      read_value = read_value | ({32{read_select[p * G_GAINS + R_FNOM]}} & cfg_fnom[p]);
      read_value = read_value | ({32{read_select[p * G_GAINS + R_TX_FORMAT]}} &
                                 {10'd0, cfg_tmpl_len[p], 7'd0, cfg_tx_len[p]});
      read_value = read_value | ({32{read_select[p * G_GAINS + R_TX_SEQ]}} & {16'd0, cfg_tx_seq[p]});
      read_value = read_value | ({32{read_select[p * G_GAINS + R_STATUS]}} &
                                 {26'd0, pl_last_r[p], pl_last_l[p], pi_offset_valid[p],
                                  pl_state[p], pl_lops[p]});
      for (int c = 0; c < COUNTERS; c++) begin
        read_value = read_value | ({32{read_select[p * G_GAINS + R_COUNT + c] & ~count_zero[c * PATHS + p]}} &
                                   {16'd0, count_value[c * PATHS + p]});
      end
    end
    read_value = read_value | ({32{decode_register[G_GAINS]}} & {19'd0, cfg_ki, 3'd0, cfg_kp});
    read_value = read_value | ({32{decode_register[G_EMAX]}} & cfg_emax);
    read_value = read_value | ({32{decode_register[G_ID]}} & {8'hCE, 8'h01, 8'(PATHS), 8'(STRIDE)});
    read_value = read_value | ({32{decode_register[G_TIME]}} & tsu_time);
    read_value = read_value | ({32{decode_register[G_TB_STATUS]}} & {31'd0, tsu_valid});
    read_value = read_value | ({32{decode_register[G_PARSE]}} & {16'd0, parse_count});
    read_value = read_value | ({32{decode_register[G_CFGDROP]}} & {16'd0, cfgdrop_count});
  end

  // RESULT STAGE
  logic       result_valid;
  logic [2:0] result_slot;
  logic       result_last;
  logic       result_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_data <= '0;
      result_valid <= 1'b0;
      result_slot <= '0;
      result_last <= 1'b0;
      result_read <= 1'b0;
    end else begin
      read_stage <= read_value;
      read_data <= read_stage | ({32{exec_read[R_FREQ]}} & nco_freq_read) |
                   ({32{exec_read[R_INTEG]}} & pi_integ_read);
      result_valid <= exec_valid;
      result_slot <= exec_slot;
      result_last <= exec_last;
      result_read <= exec_read != '0;
    end
  end

  // RESPONSE BUFFER
  // Entries 0 to 6 hold the header, entries 7 and up a word pair per command. Each
  // entry has its own clock gate and one fixed data source.
  localparam int HEADER_ENTRIES = 7;
  localparam int ENTRIES = HEADER_ENTRIES + 2 * MAX_COMMANDS;

  logic [ENTRIES-1:0][31:0]      entry;
  logic [ENTRIES-1:0]            entry_write;
  logic [MAX_COMMANDS-1:0][2:0]  slot_status;
  logic [MAX_COMMANDS-1:0]       slot_template;
  logic [MAX_COMMANDS-1:0]       slot_template_write;
  logic [MAX_COMMANDS-1:0][7:0]  slot_template_addr;
  logic                          header_valid;
  logic [31:0]                   header_data;
  logic [2:0]                    header_bytes;
  logic [2:0]                    header_count;
  logic [2:0]                    header_last_bytes;
  logic [31:0]                   header_aligned;
  logic                          word1_write;
  logic [2:0]                    word1_slot;
  logic [31:0]                   word1_data;
  logic                          hold_valid;
  logic [2:0]                    hold_slot;
  logic [31:0]                   hold_data;
  logic                          hold_write;

  // Response header words from the parser, the last one partial.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_data <= '0;
      header_bytes <= '0;
    end else begin
      header_valid <= hdr_valid;
      header_data <= hdr_data;
      header_bytes <= 3'(hdr_keep[0]) + 3'(hdr_keep[1]) + 3'(hdr_keep[2]) + 3'(hdr_keep[3]);
    end
  end

  // A partial header word is stored in the upper lanes, so every word after it is read
  // out with the same byte shift.
  assign header_aligned = header_data << (8 * (3'd4 - header_bytes));

  // Word 1 of a command is written at the write edge, or one edge later for a read.
  // Template read data waits in the hold register for a free edge.
  always_comb begin
    word1_write = 1'b0;
    word1_slot = exec_slot;
    word1_data = exec_word1;
    hold_write = 1'b0;
    if (result_valid && result_read) begin
      word1_write = 1'b1;
      word1_slot = result_slot;
      word1_data = read_data;
    end else if (exec_valid && !exec_is_read) begin
      word1_write = 1'b1;
    end else if (hold_valid) begin
      word1_write = 1'b1;
      word1_slot = hold_slot;
      word1_data = hold_data;
      hold_write = 1'b1;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_source;
    logic [31:0] entry_word;

    if (e < HEADER_ENTRIES) begin : g_header
      assign entry_write[e] = header_valid & (header_count == 3'(e));
      assign entry_source = header_aligned;
    end else if ((e - HEADER_ENTRIES) % 2 == 0) begin : g_word0
      assign entry_write[e] = tag1.valid & (tag1.slot == 3'((e - HEADER_ENTRIES) / 2));
      assign entry_source = tag1.ring ? ring_word0[1] : ring_word0[0];
    end else begin : g_word1
      assign entry_write[e] = word1_write & (word1_slot == 3'((e - HEADER_ENTRIES) / 2));
      assign entry_source = word1_data;
    end

    ces_clock_gate entry_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= entry_source;
      end
    end

    assign entry[e] = entry_word;
  end

  // Command results kept beside the buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_status <= '0;
      slot_template <= '0;
      slot_template_write <= '0;
      slot_template_addr <= '0;
    end else if (exec_valid) begin
      slot_status[exec_slot] <= exec_status;
      slot_template[exec_slot] <= exec_template;
      slot_template_write[exec_slot] <= exec_template_write;
      slot_template_addr[exec_slot] <= exec_template_addr;
    end
  end

  // BUFFER READ PORT
  // Shared by the template engine while commands run and by the read-out after them.
  // Command words are kept as numbers and leave in network byte order, with the status
  // in bits 27 to 24 of word 0.
  logic [4:0]  buffer_index;
  logic [31:0] buffer_raw;
  logic [31:0] buffer_number;
  logic [31:0] buffer_word;
  logic [3:0]  buffer_command;

  always_comb begin
    buffer_raw = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (buffer_index == 5'(e)) begin
        buffer_raw = buffer_raw | entry[e];
      end
    end
    buffer_command = 4'(buffer_index - 5'(HEADER_ENTRIES));
    buffer_number = buffer_raw;
    if (!buffer_command[0]) begin
      buffer_number[27:24] = {1'b0, slot_status[buffer_command[3:1]]};
    end
    buffer_word = buffer_raw;
    if (buffer_index >= 5'(HEADER_ENTRIES)) begin
      buffer_word = {buffer_number[7:0], buffer_number[15:8], buffer_number[23:16], buffer_number[31:24]};
    end
  end

  // RESPONSE CONTROL
  typedef enum logic [2:0] {
    RESPONSE_IDLE,
    RESPONSE_COLLECT,
    RESPONSE_PRIME,
    RESPONSE_FORM,
    RESPONSE_SEND,
    RESPONSE_SENT
  } response_state_t;

  response_state_t response_state;
  logic [3:0]      done_count;
  logic            done_last;
  logic [3:0]      engine_slot;
  logic            engine_busy;
  logic [3:0]      engine_next;
  logic            engine_load;
  logic [4:0]      read_entry;
  logic [4:0]      read_entry_next;
  logic [4:0]      read_position;
  logic [31:0]     read_look;
  logic [31:0]     read_word;
  logic            read_shift;
  logic [3:0]      last_keep;
  logic            read_form;
  logic            read_final;
  logic            response_done;

  assign cfg_busy = response_state != RESPONSE_IDLE;
  assign resp_beats = 5'(header_count) + {done_count, 1'b0};

  // Template commands run one at a time in command order. The next one is loaded in
  // the cycle that the previous one is acknowledged.
  assign engine_next = (engine_busy && tmpl_ack) ? engine_slot + 4'd1 : engine_slot;
  assign engine_load = (response_state == RESPONSE_COLLECT) && (!engine_busy || tmpl_ack) &&
                       (engine_next < done_count) && slot_template[engine_next[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_slot <= '0;
      engine_busy <= 1'b0;
      tmpl_req <= 1'b0;
      tmpl_we <= 1'b0;
      tmpl_addr <= '0;
      tmpl_wdata <= '0;
      hold_valid <= 1'b0;
      hold_slot <= '0;
      hold_data <= '0;
    end else begin
      if (response_state == RESPONSE_IDLE) begin
        engine_slot <= '0;
      end else if (engine_load) begin
        engine_slot <= engine_next;
      end else if (engine_busy && tmpl_ack) begin
        engine_slot <= engine_next;
      end else if (!engine_busy && engine_slot < done_count) begin
        engine_slot <= engine_slot + 4'd1;
      end

      if (engine_load) begin
        engine_busy <= 1'b1;
        tmpl_req <= 1'b1;
        tmpl_we <= slot_template_write[engine_next[2:0]];
        tmpl_addr <= slot_template_addr[engine_next[2:0]];
        tmpl_wdata <= buffer_number;
      end else if (tmpl_ack) begin
        engine_busy <= 1'b0;
        tmpl_req <= 1'b0;
      end

      if (engine_busy && tmpl_ack && !tmpl_we) begin
        hold_valid <= 1'b1;
        hold_slot <= engine_slot[2:0];
        hold_data <= tmpl_rdata;
      end else if (hold_write) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // Read-out: output word k is buffer word k, or after the partial header word the
  // upper bytes of word k and the lower bytes of word k+1.
  assign read_entry_next = (read_entry == 5'(header_count) - 5'd1) ? 5'(HEADER_ENTRIES) :
                           read_entry + 5'd1;
  assign read_shift = (read_position >= 5'(header_count) - 5'd1) && (header_last_bytes != 3'd4);
  assign read_word = read_shift ?
                     ((read_look >> (8 * (3'd4 - header_last_bytes))) | (buffer_word << (8 * header_last_bytes))) :
                     read_look;

  always_comb begin
    case (header_last_bytes)
      3'd1: last_keep = 4'b0001;
      3'd2: last_keep = 4'b0011;
      3'd3: last_keep = 4'b0111;
      default: last_keep = 4'b1111;
    endcase
  end

  // The next word is formed when the read-out starts and after every transfer.
  assign read_form = (response_state == RESPONSE_FORM) ||
                     (response_state == RESPONSE_SEND && resp_ready && !resp_last);
  assign read_final = read_position + 5'd1 == resp_beats;

  assign response_done = done_last && engine_slot == done_count && !engine_busy && !hold_valid;

  always_comb begin
    buffer_index = read_entry;
    if (response_state == RESPONSE_COLLECT) begin
      buffer_index = 5'(HEADER_ENTRIES) + {engine_next[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_state <= RESPONSE_IDLE;
      header_count <= '0;
      header_last_bytes <= 3'd4;
      done_count <= '0;
      done_last <= 1'b0;
      read_entry <= '0;
      read_position <= '0;
      read_look <= '0;
      resp_valid <= 1'b0;
      resp_data <= '0;
      resp_keep <= '0;
      resp_last <= 1'b0;
    end else begin
      if (header_valid) begin
        header_count <= header_count + 3'd1;
        header_last_bytes <= header_bytes;
      end
      if (result_valid) begin
        done_count <= 4'(result_slot) + 4'd1;
      end
      if (result_last && response_state == RESPONSE_COLLECT) begin
        done_last <= 1'b1;
      end

      if (read_form) begin
        resp_data <= read_word;
        resp_last <= read_final;
        resp_keep <= read_final ? last_keep : 4'b1111;
        read_look <= buffer_word;
        read_entry <= read_entry_next;
        read_position <= read_position + 5'd1;
      end

      case (response_state)
        RESPONSE_IDLE: begin
          if (header_valid) begin
            response_state <= RESPONSE_COLLECT;
          end
        end
        RESPONSE_COLLECT: begin
          read_entry <= '0;
          if (response_done) begin
            response_state <= RESPONSE_PRIME;
          end
        end
        RESPONSE_PRIME: begin
          read_look <= buffer_word;
          read_entry <= read_entry_next;
          read_position <= '0;
          response_state <= RESPONSE_FORM;
        end
        RESPONSE_FORM: begin
          resp_valid <= 1'b1;
          response_state <= RESPONSE_SEND;
        end
        RESPONSE_SEND: begin
          if (resp_ready && resp_last) begin
            resp_valid <= 1'b0;
            response_state <= RESPONSE_SENT;
          end
        end
        RESPONSE_SENT: begin
          if (resp_sent) begin
            response_state <= RESPONSE_IDLE;
            header_count <= '0;
            header_last_bytes <= 3'd4;
            done_count <= '0;
            done_last <= 1'b0;
          end
        end
        default: response_state <= RESPONSE_IDLE;
      endcase
    end
  end

  // RESPONSE ORDER
  // resp_order marks the cycle two after the edge at which the response is complete:
  // the edge after the execution of its last command (a + 8, or the template access
  // for a template command), and without commands the edge after the request's last
  // beat. With one to seven commands that beat is at most one beat after the last
  // command, and after an eighth command later beats do not count.
  logic       frame_end;
  logic       frame_end_late;
  logic       request_open;
  logic       request_ended;
  logic [2:0] order_wait;
  logic [3:0] template_pending;
  logic       order_sent;
  logic       order_now;
  logic       request_first;

  assign request_first = hdr_valid & (response_state == RESPONSE_IDLE);
  // A command in the request's last beat reaches cmd_valid in the cycle that the frame end
  // first counts, so it holds the order for its own wait.
  assign order_now = request_ended & ~cmd_valid & (order_wait == '0) & (template_pending == '0) & ~order_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end <= 1'b0;
      frame_end_late <= 1'b0;
      request_open <= 1'b0;
      request_ended <= 1'b0;
      order_wait <= '0;
      template_pending <= '0;
      order_sent <= 1'b0;
      resp_order <= 1'b0;
    end else begin
      frame_end <= ingress_last;
      frame_end_late <= frame_end;
      resp_order <= order_now;
      template_pending <= template_pending + 4'(exec_template) - 4'(tmpl_ack);
      if (cmd_valid) begin
        order_wait <= 3'd7;
      end else if (order_wait != '0) begin
        order_wait <= order_wait - 3'd1;
      end
      if (response_state == RESPONSE_SENT && resp_sent) begin
        request_open <= 1'b0;
        request_ended <= 1'b0;
        order_sent <= 1'b0;
      end else begin
        if (request_first) begin
          request_open <= 1'b1;
        end
        if ((frame_end_late && (request_open || request_first)) || (cmd_valid && cmd_last)) begin
          request_ended <= 1'b1;
        end
        if (order_now) begin
          order_sent <= 1'b1;
        end
      end
    end
  end

endmodule
