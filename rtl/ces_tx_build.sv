// Egress builder that stamps templates, appends payloads and drives the AXI master.
module ces_tx_build
  import ces_pkg::*;
#(
  parameter int PATHS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // egress AXI4-Stream master
  output logic [31:0]            m_axis_tdata,
  output logic [3:0]             m_axis_tkeep,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,

  // completed payloads from ces_pktz
  input  logic                   pay_ready,
  input  logic [4:0]             pay_path,
  input  logic                   pay_half,
  input  logic [31:0]            pay_time,
  output logic                   pay_take,
  input  logic                   pay_complete,
  output logic                   pay_read,
  output logic [8:0]             pay_read_addr,
  input  logic [63:0]            pay_read_data,
  output logic                   pay_release,
  output logic [4:0]             pay_release_path,
  output logic                   pay_release_half,

  // configuration
  input  logic [PATHS-1:0][8:0]  cfg_tx_len,
  input  logic [PATHS-1:0][5:0]  cfg_tmpl_len,
  input  logic [PATHS-1:0][15:0] cfg_tx_seq,
  output logic                   seq_inc_valid,
  output logic [4:0]             seq_inc_path,

  // configuration responses
  input  logic                   resp_valid,
  output logic                   resp_ready,
  input  logic [31:0]            resp_data,
  input  logic [3:0]             resp_keep,
  input  logic                   resp_last,
  input  logic [4:0]             resp_beats,
  input  logic                   resp_order,
  output logic                   resp_sent,

  // template access for ces_cfg
  input  logic                   tmpl_req,
  input  logic                   tmpl_we,
  input  logic [7:0]             tmpl_addr,
  input  logic [31:0]            tmpl_wdata,
  output logic                   tmpl_ack,
  output logic [31:0]            tmpl_rdata
);

  localparam int STRIDE = template_stride(PATHS);
  localparam int HALF_WORDS = half_words(PATHS);
  localparam int QUEUE_BITS = $clog2(2 * PATHS + 1);

  // Issue counts the three pipeline stages and the five output places as taken and
  // never looks at the port's ready. With one beat at the port and three in flight
  // there is still room, so a stream of beats runs at full rate.
  localparam int OUT_DEPTH = 4;
  localparam int CAPACITY = OUT_DEPTH + 1;

  // BEAT TYPES
  typedef enum logic [3:0] {
    BEAT_RESPONSE,
    BEAT_TEMPLATE,
    BEAT_A_CONTROL,     // template bytes H, H+1 and the sequence number
    BEAT_A_RTP,         // template bytes H+2, H+3 and the sequence number
    BEAT_A_TIME,        // timestamp
    BEAT_B_CONTROL,     // sequence number and template bytes H+2, H+3
    BEAT_B_TIME,        // sequence number and upper timestamp half
    BEAT_B_TIME_LOW,    // lower timestamp half and template bytes H+4, H+5
    BEAT_B_MIX,         // template bytes H+6, H+7 and payload bytes 0, 1
    BEAT_A_PAYLOAD,
    BEAT_B_PAYLOAD
  } beat_type_t;

  typedef struct packed {
    logic       valid;
    beat_type_t kind;
    logic       upper;          // payload unit from the upper half of the word
    logic       first;
    logic       last;
    logic [3:0] keep;
    logic       response_end;
  } beat_t;

  // RESPONSE ORDER
  // A response goes after the data packets complete before its own completion edge and
  // ahead of the rest. Both kinds arrive two cycles after their edges, pay_complete for
  // a payload and resp_order for a response, so the count taken with resp_order holds
  // exactly the earlier payloads. None of the later ones can have been taken by then.
  logic                  response_seen;
  logic                  response_claimed;
  logic [QUEUE_BITS-1:0] data_waiting;
  logic [QUEUE_BITS-1:0] data_ahead;
  logic                  response_next;
  logic                  pick_response;
  logic                  pick_data;

  // NEXT PACKET
  // A data packet is prepared from the ready queue's head in the cycle it is picked.
  typedef enum logic {
    NEXT_EMPTY,
    NEXT_READY
  } next_state_t;

  next_state_t next_state;
  logic        next_response;
  logic [4:0]  next_path;
  logic        next_half;
  logic [31:0] next_time;
  logic [5:0]  next_beats;
  logic [3:0]  next_header;
  logic        next_mode_b;
  logic [3:0]  next_keep;
  logic [5:0]  next_units;
  logic [7:0]  next_template;
  logic [8:0]  next_payload;
  logic [5:0]  load_template_length;
  logic [8:0]  load_payload_length;
  logic [9:0]  load_total;

  assign response_next = response_seen & ~response_claimed & (data_ahead == '0);
  assign pick_response = response_next & resp_valid;
  assign pick_data = pay_ready & ~pay_take & ~response_next;

  always_comb begin
    load_template_length = '0;
    load_payload_length = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (pay_path == 5'(p)) begin
        load_template_length = load_template_length | cfg_tmpl_len[p];
        load_payload_length = load_payload_length | cfg_tx_len[p];
      end
    end
  end

  assign load_total = 10'(load_template_length) + 10'(load_payload_length);

  // CURRENT PACKET
  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_STAMP,
    PHASE_PAYLOAD,
    PHASE_RESPONSE
  } phase_t;

  logic        current_active;
  phase_t      current_phase;
  logic [5:0]  current_beats;
  logic [3:0]  current_header;
  logic [1:0]  current_stamp;
  logic        current_mode_b;
  logic [3:0]  current_keep;
  logic [5:0]  current_units;
  logic        current_upper;
  logic [7:0]  current_template;
  logic [8:0]  current_payload;
  logic [4:0]  current_path;
  logic        current_half;
  logic [31:0] current_time;
  logic        current_first;
  logic        issue;
  logic        issue_last;
  logic        start;
  beat_t       issue_beat;
  logic        issue_template;
  logic [7:0]  issue_template_addr;
  logic        issue_unit;

  // STAGES
  beat_t       stage1;
  beat_t       stage2;
  beat_t       stage3;
  logic [2:0]  in_flight;
  logic [2:0]  held;
  logic        room;

  // OUTPUT QUEUE
  logic [OUT_DEPTH-1:0][37:0] out_entry;
  logic [2:0]                 out_count;
  logic [1:0]                 out_head;
  logic [1:0]                 out_tail;
  logic                       out_load;
  logic                       out_push;
  logic [37:0]                formed;
  logic                       port_response_end;

  assign in_flight = 3'(stage1.valid) + 3'(stage2.valid) + 3'(stage3.valid);
  assign held = out_count + 3'(m_axis_tvalid);
  assign room = 4'(in_flight) + 4'(held) < 4'(CAPACITY);

  assign issue = current_active & room;
  assign issue_last = issue & (current_beats == 6'd1);
  assign start = (~current_active | issue_last) & (next_state == NEXT_READY);

  // ISSUE
  always_comb begin
    issue_beat = '0;
    issue_beat.valid = issue;
    issue_beat.upper = current_upper;
    issue_beat.first = current_first;
    issue_beat.last = current_beats == 6'd1;
    issue_beat.keep = (current_beats == 6'd1) ? current_keep : 4'b1111;
    issue_beat.response_end = (current_beats == 6'd1) & (current_phase == PHASE_RESPONSE);
    issue_template = 1'b0;
    issue_template_addr = current_template;
    issue_unit = 1'b0;
    case (current_phase)
      PHASE_RESPONSE: begin
        issue_beat.kind = BEAT_RESPONSE;
      end
      PHASE_HEADER: begin
        issue_beat.kind = BEAT_TEMPLATE;
        issue_template = 1'b1;
      end
      PHASE_STAMP: begin
        case (current_stamp)
          2'd0: begin
            if (current_mode_b) begin
              issue_beat.kind = BEAT_B_CONTROL;
            end else begin
              issue_beat.kind = BEAT_A_CONTROL;
            end
            issue_template = 1'b1;
          end
          2'd1: begin
            if (current_mode_b) begin
              issue_beat.kind = BEAT_B_TIME;
            end else begin
              issue_beat.kind = BEAT_A_RTP;
            end
            issue_template = ~current_mode_b;
          end
          2'd2: begin
            if (current_mode_b) begin
              issue_beat.kind = BEAT_B_TIME_LOW;
            end else begin
              issue_beat.kind = BEAT_A_TIME;
            end
            issue_template = current_mode_b;
          end
          default: begin
            if (current_mode_b) begin
              issue_beat.kind = BEAT_B_MIX;
            end else begin
              issue_beat.kind = BEAT_TEMPLATE;
            end
            issue_template = 1'b1;
            issue_unit = current_mode_b;
          end
        endcase
      end
      default: begin
        if (current_mode_b) begin
          issue_beat.kind = BEAT_B_PAYLOAD;
        end else begin
          issue_beat.kind = BEAT_A_PAYLOAD;
        end
        issue_unit = current_units != '0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_phase <= PHASE_HEADER;
      current_beats <= '0;
      current_header <= '0;
      current_stamp <= '0;
      current_mode_b <= 1'b0;
      current_keep <= '0;
      current_units <= '0;
      current_upper <= 1'b0;
      current_template <= '0;
      current_payload <= '0;
      current_path <= '0;
      current_half <= 1'b0;
      current_time <= '0;
      current_first <= 1'b0;
    end else if (start) begin
      current_active <= 1'b1;
      if (next_response) begin
        current_phase <= PHASE_RESPONSE;
      end else begin
        current_phase <= PHASE_HEADER;
      end
      current_beats <= next_beats;
      current_header <= next_header;
      current_stamp <= '0;
      current_mode_b <= next_mode_b;
      current_keep <= next_keep;
      current_units <= next_units;
      current_upper <= 1'b0;
      current_template <= next_template;
      current_payload <= next_payload;
      current_path <= next_path;
      current_half <= next_half;
      current_time <= next_time;
      current_first <= 1'b1;
    end else if (issue) begin
      current_beats <= current_beats - 6'd1;
      current_first <= 1'b0;
      if (issue_last) begin
        current_active <= 1'b0;
      end
      case (current_phase)
        PHASE_HEADER: begin
          current_template <= current_template + 8'd1;
          current_header <= current_header - 4'd1;
          if (current_header == 4'd1) begin
            current_phase <= PHASE_STAMP;
          end
        end
        PHASE_STAMP: begin
          current_stamp <= current_stamp + 2'd1;
          if (current_stamp == 2'd2) begin
            current_template <= current_template + 8'd1;
          end
          if (current_stamp == 2'd3) begin
            current_phase <= PHASE_PAYLOAD;
          end
        end
        default: ;
      endcase
      if (issue_unit) begin
        current_units <= current_units - 6'd1;
        current_upper <= ~current_upper;
        if (current_upper) begin
          current_payload <= current_payload + 9'd1;
        end
      end
    end
  end

  // PREPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_state <= NEXT_EMPTY;
      next_response <= 1'b0;
      next_path <= '0;
      next_half <= 1'b0;
      next_time <= '0;
      next_beats <= '0;
      next_header <= '0;
      next_mode_b <= 1'b0;
      next_keep <= '0;
      next_units <= '0;
      next_template <= '0;
      next_payload <= '0;
      pay_take <= 1'b0;
      response_claimed <= 1'b0;
    end else begin
      pay_take <= 1'b0;
      case (next_state)
        NEXT_EMPTY: begin
          if (pick_response) begin
            next_state <= NEXT_READY;
            next_response <= 1'b1;
            next_beats <= 6'(resp_beats);
            response_claimed <= 1'b1;
          end else if (pick_data) begin
            next_state <= NEXT_READY;
            next_response <= 1'b0;
            next_path <= pay_path;
            next_half <= pay_half;
            next_time <= pay_time;
            pay_take <= 1'b1;
            next_beats <= 6'((load_total + 10'd11) >> 2);
            next_header <= 4'((load_template_length - 6'd6) >> 2);
            next_mode_b <= load_template_length[1];
            case (load_total[1:0])
              2'd1: next_keep <= 4'b0001;
              2'd2: next_keep <= 4'b0011;
              2'd3: next_keep <= 4'b0111;
              default: next_keep <= 4'b1111;
            endcase
            next_units <= 6'((10'(load_payload_length) + 10'd3) >> 2);
            next_template <= 8'(pay_path * 8'(STRIDE));
            next_payload <= 9'(({4'd0, pay_path, 1'b0} + 10'(pay_half)) * 10'(HALF_WORDS));
          end
        end
        default: begin
          if (start) begin
            next_state <= NEXT_EMPTY;
          end
        end
      endcase
      if (resp_sent) begin
        response_claimed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_seen <= 1'b0;
      data_waiting <= '0;
      data_ahead <= '0;
    end else begin
      data_waiting <= data_waiting + QUEUE_BITS'(pay_complete) - QUEUE_BITS'(pay_take);
      if (resp_order) begin
        response_seen <= 1'b1;
        data_ahead <= data_waiting - QUEUE_BITS'(pay_take);
      end else if (pay_take && data_ahead != '0) begin
        data_ahead <= data_ahead - 1'b1;
      end
      if (resp_sent) begin
        response_seen <= 1'b0;
      end
    end
  end

  // TEMPLATE SRAM
  // The template access of a header beat is registered with the beat. A configuration
  // access takes a cycle in which no beat reads the template.
  logic        template_enable;
  logic        template_write;
  logic [7:0]  template_addr;
  logic [31:0] template_dout;
  logic [31:0] template_word;
  logic        template_read_taken;
  logic        config_busy;
  logic        config_issue;
  logic        config_stage1;
  logic        config_stage2;

  assign config_issue = tmpl_req & ~config_busy & ~(issue & issue_template);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_enable <= 1'b0;
      template_write <= 1'b0;
      template_addr <= '0;
      template_read_taken <= 1'b0;
      template_word <= '0;
      config_busy <= 1'b0;
      config_stage1 <= 1'b0;
      config_stage2 <= 1'b0;
      tmpl_ack <= 1'b0;
    end else begin
      template_enable <= (issue & issue_template) | config_issue;
      template_write <= config_issue & tmpl_we;
      template_addr <= config_issue ? tmpl_addr : issue_template_addr;
      template_read_taken <= template_enable & ~template_write;
      if (template_read_taken) begin
        template_word <= template_dout;
      end
      config_stage1 <= config_issue;
      config_stage2 <= config_stage1;
      tmpl_ack <= config_stage2;
      if (config_issue) begin
        config_busy <= 1'b1;
      end else if (tmpl_ack) begin
        config_busy <= 1'b0;
      end
    end
  end

  assign tmpl_rdata = template_word;

  ces_sram_256x32 template_sram (
    .clk        (clk),
    .enable     (template_enable),
    .write      (template_write),
    .address    (template_addr),
    .write_data (tmpl_wdata),
    .write_mask ('1),
    .read_data  (template_dout)
  );

  // PAYLOAD READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_read <= 1'b0;
      pay_read_addr <= '0;
    end else begin
      pay_read <= issue & issue_unit & ~current_upper;
      pay_read_addr <= current_payload;
    end
  end

  // PIPELINE
  logic [31:0] response_word;
  logic [3:0]  response_keep;
  logic        response_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      resp_ready <= 1'b0;
      response_word <= '0;
      response_keep <= '0;
      response_last <= 1'b0;
    end else begin
      stage1 <= issue_beat;
      stage2 <= stage1;
      stage3 <= stage2;
      resp_ready <= stage1.valid & (stage1.kind == BEAT_RESPONSE);
      if (resp_ready && resp_valid) begin
        response_word <= resp_data;
        response_keep <= resp_keep;
        response_last <= resp_last;
      end
    end
  end

  // FORMATION
  logic [15:0] stamp_seq;
  logic [31:0] stamp_time;
  logic [15:0] residual;
  logic [31:0] unit;
  logic [31:0] formed_data;
  logic [15:0] sequence_selected;

  assign unit = stage3.upper ? pay_read_data[63:32] : pay_read_data[31:0];

  always_comb begin
    sequence_selected = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (current_path == 5'(p)) begin
        sequence_selected = sequence_selected | cfg_tx_seq[p];
      end
    end
  end

  // Network byte order: lane 0 carries the first byte on the wire.
  always_comb begin
    case (stage3.kind)
      BEAT_RESPONSE:   formed_data = response_word;
      BEAT_A_CONTROL:  formed_data = {stamp_seq[7:0], stamp_seq[15:8], template_word[15:0]};
      BEAT_A_RTP:      formed_data = {stamp_seq[7:0], stamp_seq[15:8], template_word[31:16]};
      BEAT_A_TIME:     formed_data = {stamp_time[7:0], stamp_time[15:8], stamp_time[23:16], stamp_time[31:24]};
      BEAT_B_CONTROL:  formed_data = {template_word[15:0], stamp_seq[7:0], stamp_seq[15:8]};
      BEAT_B_TIME:     formed_data = {stamp_time[23:16], stamp_time[31:24], stamp_seq[7:0], stamp_seq[15:8]};
      BEAT_B_TIME_LOW: formed_data = {template_word[31:16], stamp_time[7:0], stamp_time[15:8]};
      BEAT_B_MIX:      formed_data = {unit[15:0], template_word[15:0]};
      BEAT_A_PAYLOAD:  formed_data = unit;
      BEAT_B_PAYLOAD:  formed_data = {unit[15:0], residual};
      default:         formed_data = template_word;
    endcase
  end

  assign formed = (stage3.kind == BEAT_RESPONSE) ?
                  {stage3.response_end, response_last, response_keep, formed_data} :
                  {stage3.response_end, stage3.last, stage3.keep, formed_data};

  // The sequence number is taken when a data packet's first beat is formed, at least
  // nine cycles after the previous packet of the path was counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_seq <= '0;
      stamp_time <= '0;
      residual <= '0;
      seq_inc_valid <= 1'b0;
      seq_inc_path <= '0;
    end else begin
      seq_inc_valid <= 1'b0;
      if (stage3.valid && stage3.first && stage3.kind != BEAT_RESPONSE) begin
        stamp_seq <= sequence_selected;
        stamp_time <= current_time;
        seq_inc_valid <= 1'b1;
        seq_inc_path <= current_path;
      end
      if (stage3.valid && (stage3.kind == BEAT_B_MIX || stage3.kind == BEAT_B_PAYLOAD)) begin
        residual <= unit[31:16];
      end
    end
  end

  // OUTPUT QUEUE AND PORT REGISTERS
  // The port's ready drives only the load of the port registers and of this queue. The
  // queue absorbs the beats that were issued before a stall became visible.
  logic        out_response_end;
  logic [37:0] out_next;

  assign out_load = ~m_axis_tvalid | m_axis_tready;
  assign out_push = stage3.valid & ~(out_load & (out_count == '0));
  assign out_next = out_entry[out_head];
  assign port_response_end = m_axis_tvalid & m_axis_tready & out_response_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_entry <= '0;
      out_count <= '0;
      out_head <= '0;
      out_tail <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      out_response_end <= 1'b0;
    end else begin
      if (out_push) begin
        out_entry[out_tail] <= formed;
        out_tail <= out_tail + 2'd1;
      end
      if (out_load) begin
        if (out_count != '0) begin
          {out_response_end, m_axis_tlast, m_axis_tkeep, m_axis_tdata} <= out_next;
          m_axis_tvalid <= 1'b1;
          out_head <= out_head + 2'd1;
        end else if (stage3.valid) begin
          {out_response_end, m_axis_tlast, m_axis_tkeep, m_axis_tdata} <= formed;
          m_axis_tvalid <= 1'b1;
        end else begin
          m_axis_tvalid <= 1'b0;
        end
      end
      out_count <= out_count + 3'(out_push) - 3'(out_load & (out_count != '0));
    end
  end

  // RELEASE
  // A half is released with the read of its last payload word. The next payload for it
  // is judged at the end of its first word, so its first write comes later still.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_release <= 1'b0;
      pay_release_path <= '0;
      pay_release_half <= 1'b0;
      resp_sent <= 1'b0;
    end else begin
      pay_release <= issue & issue_unit & ~current_upper & (current_units <= 6'd2);
      pay_release_path <= current_path;
      pay_release_half <= current_half;
      resp_sent <= port_response_end;
    end
  end

endmodule
