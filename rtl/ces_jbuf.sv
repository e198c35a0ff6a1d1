// Jitter-buffer SRAMs with their receive write FIFOs and playout read ports.
module ces_jbuf (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // PLAYOUT READS (cycle after the request edge)
  input  logic            rd_ts_valid,
  input  logic [11:0]     rd_ts_word,
  input  logic            rd_ts_upper,     // the timestamp is in lanes 4 to 7
  input  logic            rd_data_valid,
  input  logic [11:0]     rd_data_word,
  output logic [31:0]     rd_ts_data,      // slot bytes 0 to 3 in lane order, cycle after the capture edge
  output logic [63:0]     rd_data,         // word of the answer byte, same cycle as rd_ts_data

  // SLOT OF THE PACKET BEING WRITTEN
  input  logic            slot_pass,
  input  logic [11:0]     slot_word,

  // WRITE OFFERS
  input  logic            wr_valid,
  input  logic [5:0]      wr_index,
  input  logic [63:0]     wr_data,
  input  logic [7:0]      wr_mask,
  input  logic            wr2_valid,       // second word, wr_index + 1, lanes 0 and 1 only
  input  logic [15:0]     wr2_data,
  input  logic [1:0]      wr2_mask,

  // FIFO STATE
  output logic [7:0][2:0] bank_count,
  output logic [7:0]      bank_commit,     // the bank writes its FIFO head at the next edge
  output logic            fifo_hold
);

  localparam int BANKS = 8;
  localparam int ENTRIES = 4;

  // PUSH DECODE
  logic [11:0]      push_word;
  logic [11:0]      push2_word;
  logic [BANKS-1:0] push;
  logic [BANKS-1:0] push_second;

  assign push_word = slot_word + 12'(wr_index);
  assign push2_word = slot_word + 12'(wr_index) + 12'd1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push_second[b] = wr2_valid && push2_word[2:0] == 3'(b);
      push[b] = slot_pass && ((wr_valid && push_word[2:0] == 3'(b)) || push_second[b]);
    end
  end

  // READ DECODE
  logic [BANKS-1:0] read_ts;
  logic [BANKS-1:0] read_data;
  logic [BANKS-1:0] select_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_ts[b] = rd_ts_valid && rd_ts_word[2:0] == 3'(b);
      read_data[b] = rd_data_valid && rd_data_word[2:0] == 3'(b);
    end
  end

  // A packet start whose two slot bytes share one word takes the answer from the
  // timestamp read.
  assign select_data = rd_data_valid ? read_data : read_ts;

  // BANK COMMANDS
  // Occupancy and commits are kept here for all banks, so that the done tracking sees a
  // commit one edge before it happens. A bank writes when its FIFO is not empty after
  // the next edge and playout does not read it.
  logic [BANKS-1:0][2:0] count_q;
  logic [BANKS-1:0][2:0] count_d;
  logic [BANKS-1:0]      write_q;
  logic [BANKS-1:0]      write_d;
  logic [BANKS-1:0]      read_ts_q;
  logic [BANKS-1:0]      read_data_q;
  logic [8:0]            address_ts_q;
  logic [8:0]            address_data_q;
  logic [BANKS-1:0]      ts_select_2;
  logic [BANKS-1:0]      data_select_2;
  logic [BANKS-1:0]      ts_select_3;
  logic [BANKS-1:0]      data_select_3;
  logic [BANKS-1:0]      data_select_1;
  logic [2:0]            upper_q;

  always_comb begin
    fifo_hold = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      count_d[b] = count_q[b] + 3'(push[b]) - 3'(write_q[b]);
      write_d[b] = count_d[b] != 3'd0 && !read_ts[b] && !read_data[b];
      fifo_hold = fifo_hold | (count_d[b] >= 3'd3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      write_q <= '0;
      read_ts_q <= '0;
      read_data_q <= '0;
      address_ts_q <= '0;
      address_data_q <= '0;
      data_select_1 <= '0;
      ts_select_2 <= '0;
      data_select_2 <= '0;
      ts_select_3 <= '0;
      data_select_3 <= '0;
      upper_q <= '0;
    end else begin
      count_q <= count_d;
      write_q <= write_d;
      read_ts_q <= read_ts;
      read_data_q <= read_data;
      address_ts_q <= rd_ts_word[11:3];
      address_data_q <= rd_data_word[11:3];
      data_select_1 <= select_data;
      ts_select_2 <= read_ts_q;
      data_select_2 <= data_select_1;
      ts_select_3 <= ts_select_2;
      data_select_3 <= data_select_2;
      upper_q <= {upper_q[1:0], rd_ts_upper};
    end
  end

  assign bank_count = count_q;
  assign bank_commit = write_q;

  // FIFO INPUT
  logic [8:0]  entry_address_in [BANKS];
  logic [63:0] entry_data_in [BANKS];
  logic [7:0]  entry_mask_in [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (push_second[b]) begin
        entry_address_in[b] = push2_word[11:3];
        entry_data_in[b] = {48'd0, wr2_data};
        entry_mask_in[b] = {6'd0, wr2_mask};
      end else begin
        entry_address_in[b] = push_word[11:3];
        entry_data_in[b] = wr_data;
        entry_mask_in[b] = wr_mask;
      end
    end
  end

  // BANKS
  logic [BANKS-1:0][63:0] capture;
  logic [BANKS-1:0][31:0] capture_half;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0]                fill_q;      // next entry to fill
    logic [1:0]                drain_q;     // entry at the head
    logic [ENTRIES-1:0]        entry_load;
    logic [8:0]                entry_address [ENTRIES];
    logic [63:0]               entry_data [ENTRIES];
    logic [7:0]                entry_mask [ENTRIES];
    logic [8:0]                head_address;
    logic [63:0]               head_data;
    logic [7:0]                head_lanes;
    logic [63:0]               head_mask;
    logic                      sram_enable;
    logic [8:0]                sram_address;
    logic [63:0]               sram_read;
    logic [63:0]               capture_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_q <= '0;
        drain_q <= '0;
      end else begin
        if (push[b]) begin
          fill_q <= fill_q + 2'd1;
        end
        if (write_q[b]) begin
          drain_q <= drain_q + 2'd1;
        end
      end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic entry_clk;

      assign entry_load[e] = push[b] && fill_q == 2'(e);

      ces_clock_gate entry_gate (
        .clk       (clk),
        .enable    (entry_load[e]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_address[e] <= '0;
          entry_data[e] <= '0;
          entry_mask[e] <= '0;
        end else begin
          entry_address[e] <= entry_address_in[b];
          entry_data[e] <= entry_data_in[b];
          entry_mask[e] <= entry_mask_in[b];
        end
      end
    end

    always_comb begin
      head_address = '0;
      head_data = '0;
      head_lanes = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (drain_q == 2'(e)) begin
          head_address = entry_address[e];
          head_data = entry_data[e];
          head_lanes = entry_mask[e];
        end
      end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_mask
      assign head_mask[8*lane+7:8*lane] = {8{head_lanes[lane]}};
    end

    // SRAM PORT
    assign sram_enable = read_ts_q[b] | read_data_q[b] | write_q[b];

    always_comb begin
      if (read_ts_q[b]) begin
        sram_address = address_ts_q;
      end else if (read_data_q[b]) begin
        sram_address = address_data_q;
      end else begin
        sram_address = head_address;
      end
    end

    ces_sram_512x64 sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (write_q[b]),
      .address    (sram_address),
      .write_data (head_data),
      .write_mask (head_mask),
      .read_data  (sram_read)
    );

    // DOUT CAPTURE
    // Loaded straight from the macro, with no logic in front. The macro output moves
    // only after an edge that accesses it, so the capture is clocked one edge after
    // each access. The flag resets to one, so the first edge after reset loads as before.
    logic access_q;
    logic capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_q <= 1'b1;
      end else begin
        access_q <= sram_enable;
      end
    end

    ces_clock_gate capture_gate (
      .clk       (clk),
      .enable    (access_q),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_q <= '0;
      end else begin
        capture_q <= sram_read;
      end
    end

    assign capture[b] = capture_q;
    assign capture_half[b] = upper_q[2] ? capture_q[63:32] : capture_q[31:0];
  end

  // READ RETURN
  always_comb begin
    rd_ts_data = '0;
    rd_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (ts_select_3[b]) begin
        rd_ts_data = rd_ts_data | capture_half[b];
      end
      if (data_select_3[b]) begin
        rd_data = rd_data | capture[b];
      end
    end
  end

endmodule
