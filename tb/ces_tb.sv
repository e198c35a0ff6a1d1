module ces_tb;

  parameter int PATHS = 12;

  localparam int MAX_LINES = 1 << 18;
  localparam int MAX_BEATS = 4096;            // longest egress packet
  localparam int SHOWN = 8;                   // mismatches printed per kind
  localparam int ANSWER_DELAY = 6;            // playout request to answer, cycles
  localparam int REF_HALF_PS = 25720;

  // DUT PORTS
  logic              core_clk;
  logic              ref_clk;
  logic              core_rst_n;
  logic              ref_rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [7:0]        scan_in;
  logic [7:0]        scan_out;
  logic [31:0]       s_axis_tdata;
  logic [3:0]        s_axis_tkeep;
  logic              s_axis_tlast;
  logic              s_axis_tvalid;
  logic              s_axis_tready;
  logic [31:0]       m_axis_tdata;
  logic [3:0]        m_axis_tkeep;
  logic              m_axis_tlast;
  logic              m_axis_tvalid;
  logic              m_axis_tready;
  logic              fr_rx_valid;
  logic [4:0]        fr_rx_path;
  logic [7:0]        fr_rx_data;
  logic              fr_tx_req;
  logic [4:0]        fr_tx_path;
  logic              fr_tx_valid;
  logic [7:0]        fr_tx_data;
  logic [PATHS-1:0]  fr_rclk_en;

  ces dut (
    .core_clk      (core_clk),
    .ref_clk       (ref_clk),
    .core_rst_n    (core_rst_n),
    .ref_rst_n     (ref_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .fr_rx_valid   (fr_rx_valid),
    .fr_rx_path    (fr_rx_path),
    .fr_rx_data    (fr_rx_data),
    .fr_tx_req     (fr_tx_req),
    .fr_tx_path    (fr_tx_path),
    .fr_tx_valid   (fr_tx_valid),
    .fr_tx_data    (fr_tx_data),
    .fr_rclk_en    (fr_rclk_en)
  );

  // CASE FILES
  logic [31:0] meta [16];
  logic [63:0] stimulus [MAX_LINES];
  logic [39:0] expected [MAX_LINES];
  logic [39:0] egress [MAX_LINES];

  // State is set where it is declared. Verilator 5.046 at its default
  // optimization read counters that were zeroed in the main initial block
  // back as zero at the end of the run.
  string test_name;
  string case_dir;
  real   period_ns;
  longint period_ps;
  int    cycles = 0;
  int    egress_lines = 0;

  // FAILURE ACCOUNTING
  // Failures print with $display, because Verilator ends the run at the
  // first $error, before the summary and the verdict line.
  typedef enum int {SETUP, TX, RCLK, TREADY, RESET, AXI, PACKET, ORDER, KINDS} kind_t;
  string kind_name [KINDS] = '{"setup", "fr_tx", "fr_rclk_en", "s_axis_tready", "reset", "axi", "packet", "order"};
  int    failures [KINDS] = '{default: 0};
  int    current_cycle = 0;
  int    last_failure = -1;                   // latest rclk, axi or packet failure

  function automatic void fail(kind_t kind, string message);
    if (failures[kind] < SHOWN) begin
      $display("ERROR %s: %s", kind_name[kind], message);
    end
    failures[kind]++;
    if (kind inside {RCLK, AXI, PACKET, ORDER}) begin
      last_failure = current_cycle;
    end
  endfunction

  function automatic int total_failures();
    int sum = 0;
    for (int k = 0; k < KINDS; k++) begin
      sum += failures[k];
    end
    return sum;
  endfunction

  // EXPECTED EGRESS STREAMS
  int stream_next [2] = '{0, 0};                        // first unmatched line of each stream
  int stream_matched [2] = '{0, 0};
  int stream_packets [2] = '{0, 0};

  function automatic int next_line_of(int stream, int from);
    int line = from;
    while (line < egress_lines && int'(egress[line][39]) != stream) begin
      line++;
    end
    return line;
  endfunction

  // OBSERVED EGRESS PACKET
  logic [31:0] beat_data [MAX_BEATS];
  logic [3:0]  beat_keep [MAX_BEATS];
  int          beat_count = 0;
  int          packet_first_cycle = 0;
  int          packets_seen = 0;
  longint      framer_payload_bytes = 0;

  function automatic int keep_bytes(logic [3:0] keep);
    return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
  endfunction

  // Compares the observed packet with the next packet of one stream and
  // returns the first differing beat, or -1 when the packet is equal.
  function automatic int packet_difference(int stream, output int expected_beats);
    int line = stream_next[stream];
    int beat = 0;
    int first = -1;
    bit done = 0;
    while (!done && line < egress_lines) begin
      if (first < 0 && beat < beat_count) begin
        logic [31:0] mask;
        for (int lane = 0; lane < 4; lane++) begin
          mask[8*lane +: 8] = {8{egress[line][32 + lane]}};
        end
        if (beat_keep[beat] !== egress[line][35:32] || (beat_data[beat] & mask) !== (egress[line][31:0] & mask)) begin
          first = beat;
        end
      end
      beat++;
      done = egress[line][38];
      line = next_line_of(stream, line + 1);
    end
    expected_beats = beat;
    if (first < 0 && beat != beat_count) begin
      first = beat < beat_count ? beat : beat_count;
    end
    return first;
  endfunction

  function automatic void skip_packet(int stream);
    int line = stream_next[stream];
    bit done = 0;
    while (!done && line < egress_lines) begin
      done = egress[line][38];
      line = next_line_of(stream, line + 1);
    end
    stream_next[stream] = line;
    stream_matched[stream]++;
  endfunction

  function automatic void close_packet();
    int differs [2];
    int lengths [2];
    int stream;
    packets_seen++;
    for (int s = 0; s < 2; s++) begin
      if (stream_next[s] < egress_lines) begin
        differs[s] = packet_difference(s, lengths[s]);
      end else begin
        differs[s] = -2;
        lengths[s] = 0;
      end
    end

    if (differs[0] == -1 || differs[1] == -1) begin
      stream = differs[0] == -1 ? 0 : 1;
      // The case lists packets of both streams in the order the interface gives them.
      if (stream_next[1 - stream] < stream_next[stream]) begin
        fail(ORDER, $sformatf("packet from cycle %0d is stream %0d packet %0d, but stream %0d packet %0d comes first",
                              packet_first_cycle, stream, stream_matched[stream], 1 - stream, stream_matched[1 - stream]));
      end
      if (stream == 0) begin
        int bytes = 0;
        for (int b = 0; b < beat_count; b++) begin
          bytes += keep_bytes(beat_keep[b]);
        end
        framer_payload_bytes += longint'(bytes) - longint'(meta[7]);
      end
      skip_packet(stream);
    end else if (differs[0] == -2 && differs[1] == -2) begin
      fail(PACKET, $sformatf("extra packet of %0d beats, first beat in cycle %0d, no packet expected", beat_count, packet_first_cycle));
    end else begin
      // Blame the stream whose next packet has the same length, so that a
      // corrupted packet does not shift every later comparison.
      stream = (differs[1] != -2 && lengths[1] == beat_count && lengths[0] != beat_count) || differs[0] == -2 ? 1 : 0;
      if (lengths[stream] == beat_count) begin
        int beat = differs[stream];
        int line = stream_next[stream];
        for (int b = 0; b < beat; b++) begin
          line = next_line_of(stream, line + 1);
        end
        fail(PACKET, $sformatf("packet from cycle %0d differs from stream %0d packet %0d at beat %0d: expected %08h keep %h, actual %08h keep %h",
                               packet_first_cycle, stream, stream_matched[stream], beat,
                               egress[line][31:0], egress[line][35:32], beat_data[beat], beat_keep[beat]));
        skip_packet(stream);
      end else begin
        fail(PACKET, $sformatf("packet of %0d beats from cycle %0d matches neither stream (next lengths %0d and %0d beats)",
                               beat_count, packet_first_cycle, lengths[0], lengths[1]));
      end
    end
    beat_count = 0;
  endfunction

  // CLOCKS
  /* verilator lint_off ZERODLY */
  task automatic run_core_clock();
    longint high_ps = period_ps / 2;
    core_clk = 1'b0;
    #(high_ps * 1ps);
    forever begin
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  endtask

  task automatic run_ref_clock(longint phase_ps);
    ref_clk = 1'b0;
    #(phase_ps * 1ps);
    forever begin
      ref_clk = 1'b1;
      #(REF_HALF_PS * 1ps);
      ref_clk = 1'b0;
      #(REF_HALF_PS * 1ps);
    end
  endtask

  // INPUT DRIVE
  task automatic drive(logic [63:0] line);
    core_rst_n = line[62];
    ref_rst_n = line[61];
    scan_en = line[60];
    test_mode = line[59];
    m_axis_tready = line[58];
    fr_tx_req = line[57];
    fr_tx_path = line[56:52];
    fr_rx_valid = line[51];
    fr_rx_path = line[50:46];
    fr_rx_data = line[45:38];
    s_axis_tvalid = line[37];
    s_axis_tlast = line[36];
    s_axis_tkeep = line[35:32];
    s_axis_tdata = line[31:0];
    scan_in = '0;
  endtask

  // FIGURES
  int  window_start = 0;
  int  window_end = 0;
  int  burst_start = 0;
  int  burst_end = 0;
  bit  figures = 1'b0;
  longint ingress_offered = 0;
  longint ingress_accepted = 0;
  longint egress_cycles = 0;
  longint egress_beats = 0;
  longint requests = 0;
  longint requests_answered = 0;
  int  rclk_checked_after_burst = 0;
  int  burst_answers [$];                     // burst requests answered correctly

  function automatic bit in_window(int cycle);
    return cycle >= window_start && cycle < window_end;
  endfunction

  function automatic string percent(longint part, longint whole);
    longint tenths = (part * 1000 + whole / 2) / whole;
    return $sformatf("%0d.%0d", tenths / 10, tenths % 10);
  endfunction

  // Every event of the burst comes from a playout request, so an event
  // counts as confirmed only if its request was answered correctly and every
  // fr_rclk_en comparison and egress packet after it passed. At least one
  // comparison of the enables must follow the burst, because a wrong
  // frequency word shows only as a later change of the enables or in a
  // later read of FREQ.
  function automatic longint events_confirmed();
    longint confirmed = 0;
    if (rclk_checked_after_burst == 0) begin
      return 0;
    end
    foreach (burst_answers[i]) begin
      if (burst_answers[i] > last_failure) begin
        confirmed++;
      end
    end
    return confirmed < longint'(meta[10]) ? confirmed : longint'(meta[10]);
  endfunction

  task automatic print_figures();
    $display("FIGURE cycles %0d", cycles);
    if (!figures) begin
      return;
    end
    if (ingress_offered > 0) begin
      $display("FIGURE ingress_pct %s", percent(ingress_accepted, ingress_offered));
    end else begin
      $display("NOTE no ingress beat offered in the window, ingress_pct not measured");
    end
    if (egress_cycles > 0) begin
      $display("FIGURE egress_pct %s", percent(egress_beats, egress_cycles));
    end else begin
      $display("NOTE no egress packet in the window, egress_pct not measured");
    end
    if (meta[6] != 0) begin
      $display("FIGURE framer_rx_pct %s", percent(framer_payload_bytes, longint'(meta[6])));
    end else begin
      $display("NOTE no framer payload offered, framer_rx_pct not measured");
    end
    if (requests > 0) begin
      $display("FIGURE framer_tx_pct %s", percent(requests_answered, requests));
    end else begin
      $display("NOTE no playout request in the window, framer_tx_pct not measured");
    end
    if (meta[10] != 0) begin
      $display("FIGURE event_pct %s", percent(events_confirmed(), longint'(meta[10])));
    end else begin
      $display("NOTE no event burst, event_pct not measured");
    end
  endtask

  // CHECKS AT THE FALLING EDGE
  task automatic compare_outputs(int cycle);
    logic [39:0] line = expected[cycle];
    logic [PATHS-1:0] rclk = line[PATHS-1:0];

    if (line[39]) begin
      if (fr_tx_valid !== line[35]) begin
        fail(TX, $sformatf("cycle %0d fr_tx_valid expected %b actual %b", cycle, line[35], fr_tx_valid));
      end else if (line[35] && fr_tx_data !== line[34:27]) begin
        fail(TX, $sformatf("cycle %0d fr_tx_data expected %02h actual %02h", cycle, line[34:27], fr_tx_data));
      end
    end

    if (line[38]) begin
      if (fr_rclk_en !== rclk) begin
        fail(RCLK, $sformatf("cycle %0d fr_rclk_en expected %h actual %h", cycle, rclk, fr_rclk_en));
      end else if (cycle > burst_end) begin
        rclk_checked_after_burst++;
      end
    end

    if (line[37] && s_axis_tready !== line[36]) begin
      fail(TREADY, $sformatf("cycle %0d s_axis_tready expected %b actual %b", cycle, line[36], s_axis_tready));
    end

    if (cycle >= ANSWER_DELAY && stimulus[cycle - ANSWER_DELAY][57]) begin
      int request = cycle - ANSWER_DELAY;
      bit correct = line[35] && fr_tx_valid === 1'b1 && fr_tx_data === line[34:27];
      if (in_window(request)) begin
        requests++;
        if (correct) begin
          requests_answered++;
        end
      end
      if (meta[10] != 0 && request >= burst_start && request <= burst_end && correct) begin
        burst_answers.push_back(request);
      end
    end
  endtask

  // CHECKS BEFORE THE RISING EDGE
  bit          reset_seen = 1'b0;
  bit          egress_stalled = 1'b0;
  logic [36:0] egress_held = '0;
  bit          packet_open = 1'b0;

  task automatic sample_transfers(int cycle);
    bit core_reset = !stimulus[cycle][62];
    bit beat = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

    if (core_reset) begin
      reset_seen = 1'b1;
      if (s_axis_tready !== 1'b0) begin
        fail(RESET, $sformatf("cycle %0d s_axis_tready %b while core_rst_n is asserted", cycle, s_axis_tready));
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail(RESET, $sformatf("cycle %0d m_axis_tvalid %b while core_rst_n is asserted", cycle, m_axis_tvalid));
      end
      if (fr_tx_valid !== 1'b0) begin
        fail(RESET, $sformatf("cycle %0d fr_tx_valid %b while core_rst_n is asserted", cycle, fr_tx_valid));
      end
      if (packet_open) begin
        $display("NOTE cycle %0d core reset cuts an egress packet after %0d beats, which is not compared", cycle, beat_count);
      end
      packet_open = 1'b0;
      beat_count = 0;
      egress_stalled = 1'b0;
      return;
    end
    if (!reset_seen) begin
      return;
    end

    // ingress
    if (in_window(cycle) && s_axis_tvalid) begin
      ingress_offered++;
      if (s_axis_tready === 1'b1) begin
        ingress_accepted++;
      end
    end

    // egress handshake rules
    if (egress_stalled) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail(AXI, $sformatf("cycle %0d m_axis_tvalid dropped while m_axis_tready was low", cycle));
      end else if ({m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== egress_held) begin
        fail(AXI, $sformatf("cycle %0d egress beat changed while stalled: was %08h keep %h last %b, now %08h keep %h last %b",
                            cycle, egress_held[31:0], egress_held[35:32], egress_held[36], m_axis_tdata, m_axis_tkeep, m_axis_tlast));
      end
    end
    egress_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    egress_held = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};

    // egress rate inside packets
    if (in_window(cycle) && m_axis_tready === 1'b1 && (packet_open || m_axis_tvalid === 1'b1)) begin
      egress_cycles++;
      if (beat) begin
        egress_beats++;
      end
    end

    // packet assembly
    if (beat) begin
      if (!m_axis_tlast && m_axis_tkeep !== 4'hf) begin
        fail(AXI, $sformatf("cycle %0d tkeep %h on a beat that is not the last", cycle, m_axis_tkeep));
      end
      if (m_axis_tlast && !(m_axis_tkeep inside {4'h1, 4'h3, 4'h7, 4'hf})) begin
        fail(AXI, $sformatf("cycle %0d tkeep %h on a last beat is not contiguous from lane 0", cycle, m_axis_tkeep));
      end
      if (!packet_open) begin
        packet_first_cycle = cycle;
      end
      packet_open = 1'b1;
      if (beat_count < MAX_BEATS) begin
        beat_data[beat_count] = m_axis_tdata;
        beat_keep[beat_count] = m_axis_tkeep;
        beat_count++;
      end else begin
        fail(PACKET, $sformatf("cycle %0d egress packet longer than %0d beats", cycle, MAX_BEATS));
      end
      if (m_axis_tlast) begin
        packet_open = 1'b0;
        close_packet();
      end
    end
  endtask

  // SETUP
  string file_names [4] = '{"meta.hex", "stim.hex", "expect.hex", "egress.hex"};

  function automatic bit load_case();
    string base = {case_dir, "/", test_name, "/"};
    int fd;

    foreach (meta[i]) begin
      meta[i] = '0;
    end
    foreach (stimulus[i]) begin
      stimulus[i] = '1;
    end
    foreach (expected[i]) begin
      expected[i] = '1;
    end
    foreach (egress[i]) begin
      egress[i] = '1;
    end

    // Every file is opened first because a missing file stops Verilator's
    // $readmemh with a fatal error before the verdict line.
    foreach (file_names[i]) begin
      fd = $fopen({base, file_names[i]}, "r");
      if (fd == 0) begin
        fail(SETUP, {"cannot open ", base, file_names[i]});
        return 0;
      end
      $fclose(fd);
    end
    $readmemh({base, "meta.hex"}, meta);
    cycles = int'(meta[0]);
    egress_lines = int'(meta[1]);
    if (meta[3] != PATHS) begin
      fail(SETUP, $sformatf("case is for %0d paths, bench is built for %0d", meta[3], PATHS));
      return 0;
    end
    if (cycles < 2 || cycles > MAX_LINES || egress_lines > MAX_LINES) begin
      fail(SETUP, $sformatf("case size out of range: %0d cycles, %0d egress lines, at most %0d", cycles, egress_lines, MAX_LINES));
      return 0;
    end

    $readmemh({base, "stim.hex"}, stimulus);
    $readmemh({base, "expect.hex"}, expected);
    $readmemh({base, "egress.hex"}, egress);

    // Each format leaves a bit at zero, and every line starts as all ones,
    // so that a short or long file is found.
    if (stimulus[cycles - 1][63] || (cycles < MAX_LINES && !stimulus[cycles][63])) begin
      fail(SETUP, $sformatf("stim.hex does not have %0d lines", cycles));
    end
    if (expected[cycles - 1][26] || (cycles < MAX_LINES && !expected[cycles][26])) begin
      fail(SETUP, $sformatf("expect.hex does not have %0d lines", cycles));
    end
    if ((egress_lines > 0 && egress[egress_lines - 1][37]) || (egress_lines < MAX_LINES && !egress[egress_lines][37])) begin
      fail(SETUP, $sformatf("egress.hex does not have %0d lines", egress_lines));
    end
    return failures[SETUP] == 0;
  endfunction

  function automatic void count_packets();
    for (int s = 0; s < 2; s++) begin
      int line = next_line_of(s, 0);
      stream_next[s] = line;
      while (line < egress_lines) begin
        if (egress[line][38]) begin
          stream_packets[s]++;
        end
        if (next_line_of(s, line + 1) >= egress_lines && !egress[line][38]) begin
          fail(SETUP, $sformatf("egress.hex stream %0d ends inside a packet", s));
        end
        line = next_line_of(s, line + 1);
      end
    end
  endfunction

  // END OF RUN
  task automatic finish_run();
    current_cycle = cycles;
    if (packet_open) begin
      fail(PACKET, $sformatf("egress packet from cycle %0d still open after %0d beats at the end", packet_first_cycle, beat_count));
    end
    for (int s = 0; s < 2; s++) begin
      if (stream_matched[s] < stream_packets[s]) begin
        fail(PACKET, $sformatf("%0d of %0d packets of stream %0d never seen", stream_packets[s] - stream_matched[s], stream_packets[s], s));
      end
    end
    $display("SUMMARY test %s: %0d cycles, %0d egress packets, data %0d of %0d and responses %0d of %0d matched",
             test_name, cycles, packets_seen, stream_matched[0], stream_packets[0], stream_matched[1], stream_packets[1]);
    for (int k = 0; k < KINDS; k++) begin
      if (failures[k] > 0) begin
        $display("SUMMARY %0d %s failures", failures[k], kind_name[k]);
      end
    end
    print_figures();
    if (total_failures() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  task automatic run_watchdog();
    longint limit = longint'(cycles) + longint'(cycles) / 8 + 1000;
    #(limit * period_ps * 1ps);
    $display("ERROR watchdog: run still going after %0d cycles", limit);
    $display("BENCH FAIL");
    $finish;
  endtask

  // MAIN
  initial begin
    bit ready;
    longint sample_ps;

    core_clk = 1'b0;
    ref_clk = 1'b0;
    drive({2'b00, 62'd0});

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.5;
    end
    period_ps = longint'(period_ns * 1000.0);
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/p12";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail(SETUP, "no +test=NAME given");
    end

    ready = failures[SETUP] == 0 && load_case();
    if (ready) begin
      count_packets();
      window_start = int'(meta[4]);
      window_end = int'(meta[5]);
      burst_start = int'(meta[8]);
      burst_end = int'(meta[9]);
      figures = meta[11] == 1;
      $display("RUN test %s from %s: %0d cycles of %0d ps, %0d paths, %0d data and %0d response packets expected",
               test_name, case_dir, cycles, period_ps, PATHS, stream_packets[0], stream_packets[1]);

      fork
        run_core_clock();
        run_ref_clock(longint'(meta[2]));
        run_watchdog();
      join_none

      // Line 0 is driven from time zero as well, so that the first rising
      // edge samples defined inputs.
      drive(stimulus[0]);
      sample_ps = period_ps / 4;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        #((cycle == 0 ? period_ps : period_ps - sample_ps) * 1ps);
        current_cycle = cycle;
        compare_outputs(cycle);
        drive(stimulus[cycle]);
        #(sample_ps * 1ps);
        sample_transfers(cycle);
      end
    end
    finish_run();
  end
  /* verilator lint_on ZERODLY */

endmodule
