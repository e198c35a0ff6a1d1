// Circuit-emulation engine with differential clock recovery.
module ces #(
  parameter int PATHS = 12
) (
  input  logic             core_clk,
  input  logic             ref_clk,
  input  logic             core_rst_n,
  input  logic             ref_rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  // Scan chains are stitched after placement, so the inputs have no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]       scan_out,

  // switch ingress
  input  logic [31:0]      s_axis_tdata,
  input  logic [3:0]       s_axis_tkeep,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  // switch egress
  output logic [31:0]      m_axis_tdata,
  output logic [3:0]       m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,

  // framer
  input  logic             fr_rx_valid,
  input  logic [4:0]       fr_rx_path,
  input  logic [7:0]       fr_rx_data,
  input  logic             fr_tx_req,
  input  logic [4:0]       fr_tx_path,
  output logic             fr_tx_valid,
  output logic [7:0]       fr_tx_data,
  output logic [PATHS-1:0] fr_rclk_en
);

  assign scan_out = '0;

  // RESET
  logic rst_n;

  ces_reset_sync core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  // Clock gates are also held open while the core is in reset, so every gated flop
  // sees clock edges with its reset asserted. Without this a gated flop whose reset
  // net never falls in simulation keeps its start value.
  logic gate_open;

  assign gate_open = scan_en | ~rst_n;

  // TIMEBASE
  logic [31:0] tsu_time;
  logic        tsu_valid;

  ces_tsu tsu (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .test_mode  (test_mode),
    .tsu_time   (tsu_time),
    .tsu_valid  (tsu_valid)
  );

  // CONFIGURATION
  logic [PATHS-1:0]       cfg_rx_enable;
  logic [PATHS-1:0]       cfg_tx_enable;
  logic [PATHS-1:0][19:0] cfg_rx_label;
  logic [PATHS-1:0][8:0]  cfg_rx_len;
  logic [PATHS-1:0][5:0]  cfg_rx_slots;
  logic [PATHS-1:0][4:0]  cfg_rx_fill;
  logic [PATHS-1:0][3:0]  cfg_lops_set;
  logic [PATHS-1:0][3:0]  cfg_lops_clear;
  logic [PATHS-1:0][8:0]  cfg_tx_len;
  logic [PATHS-1:0][5:0]  cfg_tmpl_len;
  logic [PATHS-1:0][15:0] cfg_tx_seq;
  logic [PATHS-1:0][31:0] cfg_fnom;
  logic [4:0]             cfg_kp;
  logic [4:0]             cfg_ki;
  logic [31:0]            cfg_emax;
  logic                   fnom_we;
  logic [4:0]             fnom_path;
  logic [31:0]            fnom_value;
  logic                   cfg_busy;

  logic                   cmd_valid;
  logic [31:0]            cmd_word0;
  logic [31:0]            cmd_word1;
  logic                   cmd_first;
  logic                   cmd_last;
  logic                   hdr_valid;
  logic [31:0]            hdr_data;
  logic [3:0]             hdr_keep;

  logic                   resp_valid;
  logic                   resp_ready;
  logic [31:0]            resp_data;
  logic [3:0]             resp_keep;
  logic                   resp_last;
  logic [4:0]             resp_beats;
  logic                   resp_order;
  logic                   resp_sent;
  logic                   tmpl_req;
  logic                   tmpl_we;
  logic [7:0]             tmpl_addr;
  logic [31:0]            tmpl_wdata;
  logic                   tmpl_ack;
  logic [31:0]            tmpl_rdata;
  logic                   seq_inc_valid;
  logic [4:0]             seq_inc_path;

  // COUNTERS AND STATUS
  logic                   cnt_good_valid;
  logic [4:0]             cnt_good_path;
  logic                   cnt_late_valid;
  logic [4:0]             cnt_late_path;
  logic                   cnt_dup_valid;
  logic [4:0]             cnt_dup_path;
  logic                   cnt_window_valid;
  logic [4:0]             cnt_window_path;
  logic                   cnt_length_valid;
  logic [4:0]             cnt_length_path;
  logic                   cnt_gap_valid;
  logic [4:0]             cnt_gap_path;
  logic                   cnt_overrun_valid;
  logic [4:0]             cnt_overrun_path;
  logic                   cnt_parse;
  logic                   cnt_cfgdrop;
  logic [PATHS-1:0]       pl_lops;
  logic [PATHS-1:0][1:0]  pl_state;
  logic [PATHS-1:0]       pl_last_l;
  logic [PATHS-1:0]       pl_last_r;
  logic [PATHS-1:0]       pi_offset_valid;
  logic [4:0]             read_path;
  logic [31:0]            pi_integ_read;
  logic [31:0]            nco_freq_read;

  // RECOVERY
  logic                   ev_valid;
  logic [4:0]             ev_path;
  logic [31:0]            ev_remote;
  logic [31:0]            ev_local;
  logic                   ev_newoff;
  logic                   f_we;
  logic [4:0]             f_path;
  logic [31:0]            f_value;

  // TRANSMIT
  logic                   pay_ready;
  logic [4:0]             pay_path;
  logic                   pay_half;
  logic [31:0]            pay_time;
  logic                   pay_take;
  logic                   pay_complete;
  logic                   pay_read;
  logic [8:0]             pay_read_addr;
  logic [63:0]            pay_read_data;
  logic                   pay_release;
  logic [4:0]             pay_release_path;
  logic                   pay_release_half;

  // RECEIVE
  logic                   fifo_hold;
  logic [4:0]             hc_path;
  logic                   hc_valid;
  logic [15:0]            hc_seq;
  logic                   hc_lbit;
  logic                   hc_rbit;
  logic                   rb_valid;
  logic                   rb_last;
  logic                   rb_short;
  logic                   rb_length_ok;
  logic                   rb_u_valid;
  logic [6:0]             rb_u_quad;
  logic [15:0]            rb_u_data;
  logic [1:0]             rb_u_mask;
  logic                   rb_u_fin;
  logic                   rb_u_top;
  logic                   rb_l_valid;
  logic [6:0]             rb_l_quad;
  logic [15:0]            rb_l_data;
  logic [1:0]             rb_l_mask;
  logic                   rb_l_fin;
  logic                   slot_odd;
  logic                   adopt_valid;
  logic [4:0]             adopt_path;
  logic                   chk_valid;
  logic                   chk_pass;
  logic                   chk_late;
  logic                   chk_window;
  logic                   chk_dup;
  logic [4:0]             chk_path;
  logic [4:0]             chk_dist;
  logic                   slot_pass;
  logic [11:0]            slot_word;
  logic                   dn_valid;
  logic [4:0]             dn_path;
  logic [4:0]             dn_dist;
  logic                   dn_behind;
  logic                   dn_stale;
  logic                   dn_good;
  logic                   dn_late;
  logic                   dn_dup;
  logic                   req_end;
  logic [4:0]             req_path;
  logic                   wr_valid;
  logic [5:0]             wr_index;
  logic [63:0]            wr_data;
  logic [7:0]             wr_mask;
  logic                   wr2_valid;
  logic [15:0]            wr2_data;
  logic [1:0]             wr2_mask;
  logic [7:0][2:0]        bank_count;
  logic [7:0]             bank_commit;
  logic                   rd_ts_valid;
  logic                   rd_ts_upper;
  logic [11:0]            rd_ts_word;
  logic                   rd_data_valid;
  logic [11:0]            rd_data_word;
  logic [31:0]            rd_ts_data;
  logic [63:0]            rd_data;

  ces_rx_parse #(
    .PATHS (PATHS)
  ) rx_parse (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .cfg_rx_enable (cfg_rx_enable),
    .cfg_rx_label  (cfg_rx_label),
    .cfg_rx_len    (cfg_rx_len),
    .cfg_busy      (cfg_busy),
    .fifo_hold     (fifo_hold),
    .hc_path       (hc_path),
    .hc_valid      (hc_valid),
    .hc_seq        (hc_seq),
    .hc_lbit       (hc_lbit),
    .hc_rbit       (hc_rbit),
    .rb_valid      (rb_valid),
    .rb_last       (rb_last),
    .rb_short      (rb_short),
    .rb_length_ok  (rb_length_ok),
    .rb_u_valid    (rb_u_valid),
    .rb_u_quad     (rb_u_quad),
    .rb_u_data     (rb_u_data),
    .rb_u_mask     (rb_u_mask),
    .rb_u_fin      (rb_u_fin),
    .rb_u_top      (rb_u_top),
    .rb_l_valid    (rb_l_valid),
    .rb_l_quad     (rb_l_quad),
    .rb_l_data     (rb_l_data),
    .rb_l_mask     (rb_l_mask),
    .rb_l_fin      (rb_l_fin),
    .cmd_valid     (cmd_valid),
    .cmd_word0     (cmd_word0),
    .cmd_word1     (cmd_word1),
    .cmd_first     (cmd_first),
    .cmd_last      (cmd_last),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .hdr_keep      (hdr_keep),
    .cnt_parse     (cnt_parse),
    .cnt_cfgdrop   (cnt_cfgdrop)
  );

  ces_rx_reorder #(
    .PATHS (PATHS)
  ) rx_reorder (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .rb_valid         (rb_valid),
    .rb_last          (rb_last),
    .rb_short         (rb_short),
    .rb_length_ok     (rb_length_ok),
    .rb_u_valid       (rb_u_valid),
    .rb_u_quad        (rb_u_quad),
    .rb_u_data        (rb_u_data),
    .rb_u_mask        (rb_u_mask),
    .rb_u_fin         (rb_u_fin),
    .rb_u_top         (rb_u_top),
    .rb_l_valid       (rb_l_valid),
    .rb_l_quad        (rb_l_quad),
    .rb_l_data        (rb_l_data),
    .rb_l_mask        (rb_l_mask),
    .rb_l_fin         (rb_l_fin),
    .slot_odd         (slot_odd),
    .adopt_valid      (adopt_valid),
    .adopt_path       (adopt_path),
    .chk_valid        (chk_valid),
    .chk_pass         (chk_pass),
    .chk_late         (chk_late),
    .chk_window       (chk_window),
    .chk_dup          (chk_dup),
    .chk_path         (chk_path),
    .chk_dist         (chk_dist),
    .req_end          (req_end),
    .req_path         (req_path),
    .dn_valid         (dn_valid),
    .dn_path          (dn_path),
    .dn_dist          (dn_dist),
    .dn_behind        (dn_behind),
    .dn_stale         (dn_stale),
    .dn_good          (dn_good),
    .dn_late          (dn_late),
    .dn_dup           (dn_dup),
    .wr_valid         (wr_valid),
    .wr_index         (wr_index),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .wr2_valid        (wr2_valid),
    .wr2_data         (wr2_data),
    .wr2_mask         (wr2_mask),
    .bank_count       (bank_count),
    .bank_commit      (bank_commit),
    .cnt_good_valid   (cnt_good_valid),
    .cnt_good_path    (cnt_good_path),
    .cnt_late_valid   (cnt_late_valid),
    .cnt_late_path    (cnt_late_path),
    .cnt_dup_valid    (cnt_dup_valid),
    .cnt_dup_path     (cnt_dup_path),
    .cnt_window_valid (cnt_window_valid),
    .cnt_window_path  (cnt_window_path),
    .cnt_length_valid (cnt_length_valid),
    .cnt_length_path  (cnt_length_path)
  );

  ces_jbuf jbuf (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (gate_open),
    .rd_ts_valid   (rd_ts_valid),
    .rd_ts_upper   (rd_ts_upper),
    .rd_ts_word    (rd_ts_word),
    .rd_data_valid (rd_data_valid),
    .rd_data_word  (rd_data_word),
    .rd_ts_data    (rd_ts_data),
    .rd_data       (rd_data),
    .slot_pass     (slot_pass),
    .slot_word     (slot_word),
    .wr_valid      (wr_valid),
    .wr_index      (wr_index),
    .wr_data       (wr_data),
    .wr_mask       (wr_mask),
    .wr2_valid     (wr2_valid),
    .wr2_data      (wr2_data),
    .wr2_mask      (wr2_mask),
    .bank_count    (bank_count),
    .bank_commit   (bank_commit),
    .fifo_hold     (fifo_hold)
  );

  ces_playout #(
    .PATHS (PATHS)
  ) playout (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (gate_open),
    .fr_tx_req      (fr_tx_req),
    .fr_tx_path     (fr_tx_path),
    .fr_tx_valid    (fr_tx_valid),
    .fr_tx_data     (fr_tx_data),
    .cfg_rx_enable  (cfg_rx_enable),
    .cfg_rx_len     (cfg_rx_len),
    .cfg_rx_slots   (cfg_rx_slots),
    .cfg_rx_fill    (cfg_rx_fill),
    .cfg_lops_set   (cfg_lops_set),
    .cfg_lops_clear (cfg_lops_clear),
    .tsu_time       (tsu_time),
    .hc_path        (hc_path),
    .hc_valid       (hc_valid),
    .hc_seq         (hc_seq),
    .hc_lbit        (hc_lbit),
    .hc_rbit        (hc_rbit),
    .slot_odd       (slot_odd),
    .adopt_valid    (adopt_valid),
    .adopt_path     (adopt_path),
    .chk_valid      (chk_valid),
    .chk_pass       (chk_pass),
    .chk_late       (chk_late),
    .chk_window     (chk_window),
    .chk_dup        (chk_dup),
    .chk_path       (chk_path),
    .chk_dist       (chk_dist),
    .slot_pass      (slot_pass),
    .slot_word      (slot_word),
    .dn_valid       (dn_valid),
    .dn_path        (dn_path),
    .dn_dist        (dn_dist),
    .dn_behind      (dn_behind),
    .dn_stale       (dn_stale),
    .dn_good        (dn_good),
    .dn_late        (dn_late),
    .dn_dup         (dn_dup),
    .req_end        (req_end),
    .req_path       (req_path),
    .rd_ts_valid    (rd_ts_valid),
    .rd_ts_upper    (rd_ts_upper),
    .rd_ts_word     (rd_ts_word),
    .rd_data_valid  (rd_data_valid),
    .rd_data_word   (rd_data_word),
    .rd_ts_data     (rd_ts_data),
    .rd_data        (rd_data),
    .ev_valid       (ev_valid),
    .ev_path        (ev_path),
    .ev_remote      (ev_remote),
    .ev_local       (ev_local),
    .ev_newoff      (ev_newoff),
    .pl_lops        (pl_lops),
    .pl_state       (pl_state),
    .pl_last_l      (pl_last_l),
    .pl_last_r      (pl_last_r),
    .cnt_gap_valid  (cnt_gap_valid),
    .cnt_gap_path   (cnt_gap_path)
  );

  // CLOCK RECOVERY
  ces_pi #(
    .PATHS (PATHS)
  ) pi (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (gate_open),
    .ev_valid        (ev_valid),
    .ev_path         (ev_path),
    .ev_remote       (ev_remote),
    .ev_local        (ev_local),
    .ev_newoff       (ev_newoff),
    .tsu_valid       (tsu_valid),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_emax        (cfg_emax),
    .cfg_fnom        (cfg_fnom),
    .fnom_we         (fnom_we),
    .fnom_path       (fnom_path),
    .fnom_value      (fnom_value),
    .f_we            (f_we),
    .f_path          (f_path),
    .f_value         (f_value),
    .read_path       (read_path),
    .pi_offset_valid (pi_offset_valid),
    .pi_integ_read   (pi_integ_read)
  );

  ces_nco #(
    .PATHS (PATHS)
  ) nco (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (gate_open),
    .f_we          (f_we),
    .f_path        (f_path),
    .f_value       (f_value),
    .fnom_we       (fnom_we),
    .fnom_path     (fnom_path),
    .fnom_value    (fnom_value),
    .fr_rclk_en    (fr_rclk_en),
    .read_path     (read_path),
    .nco_freq_read (nco_freq_read)
  );

  // TRANSMIT
  ces_pktz #(
    .PATHS (PATHS)
  ) pktz (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (gate_open),
    .fr_rx_valid       (fr_rx_valid),
    .fr_rx_path        (fr_rx_path),
    .fr_rx_data        (fr_rx_data),
    .cfg_tx_enable     (cfg_tx_enable),
    .cfg_tx_len        (cfg_tx_len),
    .tsu_time          (tsu_time),
    .cnt_overrun_valid (cnt_overrun_valid),
    .cnt_overrun_path  (cnt_overrun_path),
    .pay_ready         (pay_ready),
    .pay_path          (pay_path),
    .pay_half          (pay_half),
    .pay_time          (pay_time),
    .pay_take          (pay_take),
    .pay_complete      (pay_complete),
    .pay_read          (pay_read),
    .pay_read_addr     (pay_read_addr),
    .pay_read_data     (pay_read_data),
    .pay_release       (pay_release),
    .pay_release_path  (pay_release_path),
    .pay_release_half  (pay_release_half)
  );

  ces_tx_build #(
    .PATHS (PATHS)
  ) tx_build (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .pay_ready        (pay_ready),
    .pay_path         (pay_path),
    .pay_half         (pay_half),
    .pay_time         (pay_time),
    .pay_take         (pay_take),
    .pay_complete     (pay_complete),
    .pay_read         (pay_read),
    .pay_read_addr    (pay_read_addr),
    .pay_read_data    (pay_read_data),
    .pay_release      (pay_release),
    .pay_release_path (pay_release_path),
    .pay_release_half (pay_release_half),
    .cfg_tx_len       (cfg_tx_len),
    .cfg_tmpl_len     (cfg_tmpl_len),
    .cfg_tx_seq       (cfg_tx_seq),
    .seq_inc_valid    (seq_inc_valid),
    .seq_inc_path     (seq_inc_path),
    .resp_valid       (resp_valid),
    .resp_ready       (resp_ready),
    .resp_data        (resp_data),
    .resp_keep        (resp_keep),
    .resp_last        (resp_last),
    .resp_beats       (resp_beats),
    .resp_order       (resp_order),
    .resp_sent        (resp_sent),
    .tmpl_req         (tmpl_req),
    .tmpl_we          (tmpl_we),
    .tmpl_addr        (tmpl_addr),
    .tmpl_wdata       (tmpl_wdata),
    .tmpl_ack         (tmpl_ack),
    .tmpl_rdata       (tmpl_rdata)
  );

  // CONFIGURATION
  ces_cfg #(
    .PATHS (PATHS)
  ) cfg (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (gate_open),
    .cmd_valid         (cmd_valid),
    .cmd_word0         (cmd_word0),
    .cmd_word1         (cmd_word1),
    .cmd_first         (cmd_first),
    .cmd_last          (cmd_last),
    .hdr_valid         (hdr_valid),
    .hdr_data          (hdr_data),
    .hdr_keep          (hdr_keep),
    .ingress_last      (s_axis_tvalid & s_axis_tready & s_axis_tlast),
    .cfg_busy          (cfg_busy),
    .resp_valid        (resp_valid),
    .resp_ready        (resp_ready),
    .resp_data         (resp_data),
    .resp_keep         (resp_keep),
    .resp_last         (resp_last),
    .resp_beats        (resp_beats),
    .resp_order        (resp_order),
    .resp_sent         (resp_sent),
    .tmpl_req          (tmpl_req),
    .tmpl_we           (tmpl_we),
    .tmpl_addr         (tmpl_addr),
    .tmpl_wdata        (tmpl_wdata),
    .tmpl_ack          (tmpl_ack),
    .tmpl_rdata        (tmpl_rdata),
    .seq_inc_valid     (seq_inc_valid),
    .seq_inc_path      (seq_inc_path),
    .cnt_good_valid    (cnt_good_valid),
    .cnt_good_path     (cnt_good_path),
    .cnt_late_valid    (cnt_late_valid),
    .cnt_late_path     (cnt_late_path),
    .cnt_dup_valid     (cnt_dup_valid),
    .cnt_dup_path      (cnt_dup_path),
    .cnt_window_valid  (cnt_window_valid),
    .cnt_window_path   (cnt_window_path),
    .cnt_length_valid  (cnt_length_valid),
    .cnt_length_path   (cnt_length_path),
    .cnt_gap_valid     (cnt_gap_valid),
    .cnt_gap_path      (cnt_gap_path),
    .cnt_overrun_valid (cnt_overrun_valid),
    .cnt_overrun_path  (cnt_overrun_path),
    .cnt_parse         (cnt_parse),
    .cnt_cfgdrop       (cnt_cfgdrop),
    .pl_lops           (pl_lops),
    .pl_state          (pl_state),
    .pl_last_l         (pl_last_l),
    .pl_last_r         (pl_last_r),
    .pi_offset_valid   (pi_offset_valid),
    .read_path         (read_path),
    .nco_freq_read     (nco_freq_read),
    .pi_integ_read     (pi_integ_read),
    .tsu_time          (tsu_time),
    .tsu_valid         (tsu_valid),
    .cfg_rx_enable     (cfg_rx_enable),
    .cfg_tx_enable     (cfg_tx_enable),
    .cfg_rx_label      (cfg_rx_label),
    .cfg_rx_len        (cfg_rx_len),
    .cfg_rx_slots      (cfg_rx_slots),
    .cfg_rx_fill       (cfg_rx_fill),
    .cfg_lops_set      (cfg_lops_set),
    .cfg_lops_clear    (cfg_lops_clear),
    .cfg_tx_len        (cfg_tx_len),
    .cfg_tmpl_len      (cfg_tmpl_len),
    .cfg_tx_seq        (cfg_tx_seq),
    .cfg_fnom          (cfg_fnom),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .cfg_emax          (cfg_emax),
    .fnom_we           (fnom_we),
    .fnom_path         (fnom_path),
    .fnom_value        (fnom_value)
  );

endmodule
