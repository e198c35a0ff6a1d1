// Packetizer that packs framer bytes into payload halves in the payload SRAM.
module ces_pktz
  import ces_pkg::*;
#(
  parameter int PATHS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // framer receive bus
  input  logic                   fr_rx_valid,
  input  logic [4:0]             fr_rx_path,
  input  logic [7:0]             fr_rx_data,

  // configuration and timebase
  input  logic [PATHS-1:0]       cfg_tx_enable,
  input  logic [PATHS-1:0][8:0]  cfg_tx_len,
  input  logic [31:0]            tsu_time,

  output logic                   cnt_overrun_valid,
  output logic [4:0]             cnt_overrun_path,

  // completed payloads, oldest first
  output logic                   pay_ready,
  output logic [4:0]             pay_path,
  output logic                   pay_half,
  output logic [31:0]            pay_time,
  input  logic                   pay_take,
  output logic                   pay_complete,     // two cycles after a payload's completion edge

  // payload reads from ces_tx_build, data two edges after the request
  input  logic                   pay_read,
  input  logic [8:0]             pay_read_addr,
  output logic [63:0]            pay_read_data,

  // a half is free again once its last payload word has been read
  input  logic                   pay_release,
  input  logic [4:0]             pay_release_path,
  input  logic                   pay_release_half
);

  localparam int HALF_WORDS = half_words(PATHS);
  localparam int COUNT_BITS = $clog2(8 * HALF_WORDS + 1);
  localparam int WORD_BITS = $clog2(HALF_WORDS);
  localparam int QUEUE_DEPTH = 2 * PATHS;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  // Reads take at most every second SRAM cycle, so a word from every path in
  // consecutive cycles fills about PATHS / 2 entries. Four more cover the pipeline.
  localparam int WRITE_DEPTH = PATHS / 2 + 4;
  localparam int WRITE_BITS = $clog2(WRITE_DEPTH + 1);

  // PORT REGISTERS
  logic             rx_valid;
  logic [4:0]       rx_path;
  logic [7:0]       rx_data;
  logic [31:0]      rx_time;
  logic [PATHS-1:0] rx_enable;

  // The enable and the time are taken with the byte, so a byte uses the
  // configuration of the cycle in which the framer sent it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_path <= '0;
      rx_data <= '0;
      rx_time <= '0;
      rx_enable <= '0;
    end else begin
      rx_valid <= fr_rx_valid;
      rx_path <= fr_rx_path;
      rx_data <= fr_rx_data;
      rx_time <= tsu_time;
      rx_enable <= cfg_tx_enable;
    end
  end

  // WORD STAGE REGISTERS, which the byte stage's timestamps also use
  logic                  word_valid;
  logic [PATHS-1:0]      word_hit;
  logic [4:0]            word_path;
  logic                  word_half;
  logic [WORD_BITS-1:0]  word_index;
  logic [2:0]            word_lanes;
  logic                  word_last;
  logic [63:0]           word_raw;
  logic [63:0]           word_data;
  logic [8:0]            word_addr;

  // BYTE STAGE
  // Every path works out from its own state what a byte would do to it, so the
  // enables of its registers wait only for the path decode.
  logic [PATHS-1:0]                 byte_hit;
  logic [PATHS-1:0][COUNT_BITS-1:0] byte_count;
  logic [PATHS-1:0]                 current_half;
  logic [2*PATHS-1:0]               half_full;       // half h of path p at 2 * p + h
  logic [PATHS-1:0]                 dropping;
  logic [PATHS-1:0][63:0]           assembly;
  logic [PATHS-1:0][31:0]           start_time;      // the current payload's first byte
  logic [2*PATHS-1:0][31:0]         payload_time;
  logic [PATHS-1:0]                 path_start;
  logic [PATHS-1:0]                 path_last;
  logic [PATHS-1:0]                 path_word_end;
  logic [PATHS-1:0]                 path_judge;
  logic [PATHS-1:0]                 path_full;
  logic [PATHS-1:0]                 path_discard;
  logic [PATHS-1:0]                 path_blocked;
  logic [PATHS-1:0]                 path_keep;
  logic [COUNT_BITS-1:0]            byte_index;
  logic                             byte_half;
  logic                             byte_last;
  logic                             byte_word_end;
  logic                             byte_overrun;
  logic                             byte_blocked;
  logic                             byte_keep;
  logic                             write_room;

  assign byte_hit = rx_valid ? PATHS'(1) << rx_path : '0;

  // A payload is judged at the byte that ends its first word, against its half as it
  // is then, so the egress has until then to free the half. Until the judgement the
  // bytes collect in the path's assembly register and the first byte's timestamp in
  // the path's start register, neither of which belongs to a half. A word that finds
  // the write queue full also drops its payload, which takes more completions in a
  // burst than the queue is sized for.
  for (genvar p = 0; p < PATHS; p++) begin : g_decide
    assign path_start[p] = byte_count[p] == '0;
    assign path_last[p] = 9'(byte_count[p]) + 9'd1 == cfg_tx_len[p];
    assign path_word_end[p] = (byte_count[p][2:0] == 3'd7) || path_last[p];
    assign path_judge[p] = (byte_count[p][COUNT_BITS-1:3] == '0) & path_word_end[p];
    assign path_full[p] = current_half[p] ? half_full[2 * p + 1] : half_full[2 * p];
    // A payload's dropping flag is clear until its judgement, so only the judgement
    // decides from the halves, and later bytes follow the flag.
    assign path_discard[p] = path_judge[p] ? path_full[p] : dropping[p];
    assign path_blocked[p] = byte_hit[p] & rx_enable[p] & ~path_discard[p] & path_word_end[p] & ~write_room;
    assign path_keep[p] = byte_hit[p] & rx_enable[p] & ~path_discard[p] & ~(path_word_end[p] & ~write_room);
  end

  // addressed path, for the word stage and the counts
  always_comb begin
    byte_index = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (byte_hit[p]) begin
        byte_index = byte_index | byte_count[p];
      end
    end
  end

  assign byte_half = |(byte_hit & current_half);
  assign byte_last = |(byte_hit & path_last);
  assign byte_word_end = |(byte_hit & path_word_end);
  assign byte_overrun = |(byte_hit & rx_enable & path_judge & path_discard);
  assign byte_blocked = |path_blocked;
  assign byte_keep = |path_keep;

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    logic        assembly_clk;
    logic [63:0] assembly_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        byte_count[p] <= '0;
        current_half[p] <= 1'b0;
        dropping[p] <= 1'b0;
      end else if (!rx_enable[p]) begin
        byte_count[p] <= '0;
        dropping[p] <= 1'b0;
      end else if (byte_hit[p]) begin
        byte_count[p] <= path_last[p] ? '0 : byte_count[p] + 1'b1;
        dropping[p] <= ~path_last[p] & (path_discard[p] | path_blocked[p]);
        if (path_keep[p] && path_last[p]) begin
          current_half[p] <= ~current_half[p];
        end
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        time_clk;
      logic [31:0] time_word;
      logic        fill;
      logic        release_hit;

      assign fill = path_keep[p] & path_last[p] & (current_half[p] == 1'(h));
      assign release_hit = pay_release & (pay_release_path == 5'(p)) & (pay_release_half == 1'(h));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          half_full[2 * p + h] <= 1'b0;
        end else if (fill) begin
          half_full[2 * p + h] <= 1'b1;
        end else if (release_hit) begin
          half_full[2 * p + h] <= 1'b0;
        end
      end

      // TIMESTAMP
      // The half takes the start register's timestamp with the payload's first word, in
      // the word stage. The half is free then, so its last payload has been taken and
      // its timestamp is no longer read, and the path's next start cannot have written
      // the start register before this edge.
      ces_clock_gate time_gate (
        .clk       (clk),
        .enable    (word_valid & word_hit[p] & (word_index == '0) & (word_half == 1'(h))),
        .scan_en   (scan_en),
        .gated_clk (time_clk)
      );

      always_ff @(posedge time_clk or negedge rst_n) begin
        if (!rst_n) begin
          time_word <= '0;
        end else begin
          time_word <= start_time[p];
        end
      end

      assign payload_time[2 * p + h] = time_word;
    end

    // START TIMESTAMP
    // Every first byte of the path writes it, whether or not its payload is kept later.
    logic        start_clk;
    logic [31:0] start_word;

    ces_clock_gate start_gate (
      .clk       (clk),
      .enable    (byte_hit[p] & rx_enable[p] & path_start[p]),
      .scan_en   (scan_en),
      .gated_clk (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_word <= '0;
      end else begin
        start_word <= rx_time;
      end
    end

    assign start_time[p] = start_word;

    // BYTE ASSEMBLY
    // Bytes shift in from the top, so a word of k bytes sits in the upper k lanes.
    ces_clock_gate assembly_gate (
      .clk       (clk),
      .enable    (path_keep[p]),
      .scan_en   (scan_en),
      .gated_clk (assembly_clk)
    );

    always_ff @(posedge assembly_clk or negedge rst_n) begin
      if (!rst_n) begin
        assembly_word <= '0;
      end else begin
        assembly_word <= {rx_data, assembly_word[63:8]};
      end
    end

    assign assembly[p] = assembly_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_overrun_valid <= 1'b0;
      cnt_overrun_path <= '0;
    end else begin
      cnt_overrun_valid <= byte_overrun | byte_blocked;
      cnt_overrun_path <= rx_path;
    end
  end

  // WORD STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_hit <= '0;
      word_path <= '0;
      word_half <= 1'b0;
      word_index <= '0;
      word_lanes <= '0;
      word_last <= 1'b0;
    end else begin
      word_valid <= byte_keep & byte_word_end;
      word_hit <= byte_hit;
      word_path <= rx_path;
      word_half <= byte_half;
      word_index <= WORD_BITS'(byte_index >> 3);
      word_lanes <= byte_index[2:0];
      word_last <= byte_last;
    end
  end

  // The assembly register already holds the word's last byte here, and the path's next
  // byte cannot reach it before the next edge.
  always_comb begin
    word_raw = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (word_hit[p]) begin
        word_raw = word_raw | assembly[p];
      end
    end
  end

  assign word_data = word_raw >> (8 * (3'd7 - word_lanes));
  assign word_addr = 9'(({4'd0, word_path, 1'b0} + 10'(word_half)) * 10'(HALF_WORDS)) + 9'(word_index);

  // WRITE QUEUE
  logic [WRITE_DEPTH-1:0][73:0] write_entry;
  logic [WRITE_BITS-1:0]        write_count;
  logic [WRITE_BITS-1:0]        write_head;
  logic [WRITE_BITS-1:0]        write_tail;
  logic [73:0]                  write_next;
  logic                         write_pop;

  assign write_room = 32'(write_count) + 32'(word_valid) < WRITE_DEPTH;

  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : g_write
    logic        entry_clk;
    logic [73:0] entry_word;

    ces_clock_gate entry_gate (
      .clk       (clk),
      .enable    (word_valid & (write_tail == WRITE_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= {word_last, word_addr, word_data};
      end
    end

    assign write_entry[i] = entry_word;
  end

  always_comb begin
    write_next = '0;
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (write_head == WRITE_BITS'(i)) begin
        write_next = write_next | write_entry[i];
      end
    end
  end

  // SRAM ACCESS
  // Reads have priority and come at most every second cycle. Writes use the rest.
  logic        sram_enable;
  logic [8:0]  sram_addr;
  logic [63:0] sram_dout;
  logic        read_taken;

  assign write_pop = ~pay_read & (write_count != '0);
  assign sram_enable = pay_read | (write_count != '0);
  assign sram_addr = pay_read ? pay_read_addr : write_next[72:64];

  ces_sram_512x64 payload_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (~pay_read),
    .address    (sram_addr),
    .write_data (write_next[63:0]),
    .write_mask ('1),
    .read_data  (sram_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_head <= '0;
      write_tail <= '0;
      read_taken <= 1'b0;
      pay_read_data <= '0;
    end else begin
      write_count <= write_count + WRITE_BITS'(word_valid) - WRITE_BITS'(write_pop);
      if (word_valid) begin
        write_tail <= (write_tail == WRITE_BITS'(WRITE_DEPTH - 1)) ? '0 : write_tail + 1'b1;
      end
      if (write_pop) begin
        write_head <= (write_head == WRITE_BITS'(WRITE_DEPTH - 1)) ? '0 : write_head + 1'b1;
      end
      read_taken <= pay_read;
      if (read_taken) begin
        pay_read_data <= sram_dout;
      end
    end
  end

  // READY QUEUE
  // A payload is queued when its last word leaves the word stage and becomes ready
  // once that word is in the SRAM. Both happen in byte order, so a count of committed
  // entries is enough. The word reaches the SRAM at least a cycle after it is queued.
  logic [QUEUE_DEPTH-1:0][5:0]   queue_entry;
  logic [QUEUE_BITS-1:0]         queue_head;
  logic [QUEUE_BITS-1:0]         queue_tail;
  logic [QUEUE_BITS:0]           queue_committed;
  logic                          queue_push;
  logic                          queue_commit;
  logic [5:0]                    queue_next;
  logic [31:0]                   queue_time;

  assign queue_push = word_valid & word_last;
  assign queue_commit = write_pop & write_next[73];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_entry <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_committed <= '0;
    end else begin
      if (queue_push) begin
        queue_entry[queue_tail] <= {word_path, word_half};
        queue_tail <= (queue_tail == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (pay_take) begin
        queue_head <= (queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_committed <= queue_committed + (QUEUE_BITS + 1)'(queue_commit) -
                         (QUEUE_BITS + 1)'(pay_take);
    end
  end

  always_comb begin
    queue_next = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_head == QUEUE_BITS'(i)) begin
        queue_next = queue_next | queue_entry[i];
      end
    end
    queue_time = '0;
    for (int i = 0; i < 2 * PATHS; i++) begin
      if (queue_next == 6'(i)) begin
        queue_time = queue_time | payload_time[i];
      end
    end
  end

  // The head is presented again two cycles after a take, when the pointer has moved.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_ready <= 1'b0;
      pay_path <= '0;
      pay_half <= 1'b0;
      pay_time <= '0;
      pay_complete <= 1'b0;
    end else begin
      pay_ready <= (queue_committed != '0) & ~pay_take;
      pay_path <= queue_next[5:1];
      pay_half <= queue_next[0];
      pay_time <= queue_time;
      pay_complete <= queue_push;
    end
  end

endmodule
