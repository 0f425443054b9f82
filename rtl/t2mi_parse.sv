// ---------------------------------------------------------------
// t2mi_parse.sv   T2-MI packet parser and dispatcher
// ---------------------------------------------------------------

module t2mi_parse
  import otsego_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  output logic        rd_en,
  input  logic        rd_empty,
  input  logic [31:0] rd_data,
  input  logic        rd_valid,

  output logic        frame_start,
  output logic [11:0] frame_number,
  output logic [7:0]  frame_plp_id,
  output logic        frame_intl,
  output logic [12:0] frame_length,
  output logic        frame_data_valid,
  output logic [31:0] frame_data,
  output logic        frame_end,
  output logic [1:0]  frame_status,

  output logic        l1_wr_en,
  output logic [7:0]  l1_wr_addr,
  output logic [31:0] l1_wr_data,
  output logic        l1_commit,
  output logic        l1_commit_future,
  output logic        l1_discard,

  output logic        ts_stamp_valid,
  output logic [3:0]  ts_stamp_superframe,
  output logic [39:0] ts_stamp_seconds,
  output logic [26:0] ts_stamp_subsec,

  output logic        reg_wr_en,
  output logic [7:0]  reg_wr_addr,
  output logic [31:0] reg_wr_data,
  input  logic [15:0] tx_id,

  output logic        packet_error,
  output logic        clock_enable,
  output logic        stamp_wake,
  output logic        status_wake,
  output logic        register_wake
);

  localparam int         FIFO_DEPTH     = 3;
  localparam int         STAGE_ENTRIES  = 12;
  localparam logic [7:0] L1_FUTURE_BASE = 8'd192;

  // ---------------------------------------------------------------
  // Read issue and input FIFO
  // ---------------------------------------------------------------

  // Data returns two cycles after rd_en. A read is issued only when its
  // word is sure of a FIFO slot, counting the reads still in flight.
  logic [31:0] fifo_word [FIFO_DEPTH];
  logic [1:0]  fifo_count;
  logic        issued_d1;
  logic [2:0]  occupancy;
  logic        pop;
  logic        head_valid;
  logic [31:0] head;
  logic [1:0]  fifo_fill;

  assign head       = fifo_word[0];
  assign head_valid = (fifo_count != 2'd0);
  assign occupancy  = {1'b0, fifo_count} + {2'd0, issued_d1} + {2'd0, rd_valid};
  assign rd_en      = !clear && !rd_empty && ((occupancy < 3'(FIFO_DEPTH)) || (occupancy == 3'(FIFO_DEPTH) && pop));
  assign fifo_fill  = fifo_count - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      issued_d1  <= 1'b0;
    end else if (clear) begin
      fifo_count <= 2'd0;
      issued_d1  <= 1'b0;
    end else begin
      fifo_count <= fifo_fill + {1'b0, rd_valid};
      issued_d1  <= rd_en;
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic [31:0] shifted;
    if (i + 1 < FIFO_DEPTH) begin : g_shift
      assign shifted = fifo_word[i+1];
    end else begin : g_last
      assign shifted = fifo_word[i];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_word[i] <= 32'd0;
      end else if (rd_valid && fifo_fill == 2'(i)) begin
        fifo_word[i] <= rd_data;
      end else if (pop) begin
        fifo_word[i] <= shifted;
      end
    end
  end

  // ---------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_LENGTH,
    PARSE_BODY
  } parse_state_t;

  typedef enum logic [2:0] {
    IA_LENGTH,
    IA_ID_HIGH,
    IA_ID_LOW,
    IA_LOOP_LENGTH,
    IA_TAG,
    IA_FUNCTION_LENGTH,
    IA_BODY,
    IA_DONE
  } ia_state_t;

  parse_state_t parse_state;
  logic [3:0]   superframe;
  logic         type_bb;
  logic         type_l1;
  logic         type_l1_future;
  logic         type_stamp;
  logic         type_ia;
  logic         type_regw;
  logic         length_ok;
  logic         malformed;
  logic [11:0]  words_left;
  logic [3:0]   group_left;
  logic [2:0]   word_index;
  logic         serial_busy;
  logic [1:0]   lane;
  logic [6:0]   payload_left;
  logic         flush_at_end;
  logic         flush_pending;
  logic         end_pending;
  logic [23:0]  carry;
  logic [7:0]   l1_address;
  logic         frame_open;
  logic         l1_open;
  logic         bb_started;
  logic [31:0]  stamp_seconds_low;
  logic [7:0]   stamp_seconds_high;
  logic [26:0]  stamp_subsec;

  logic [2:0]   regw_phase;
  logic [31:0]  body_shift;
  ia_state_t    ia_state;
  logic [7:0]   ia_left;
  logic [7:0]   loop_left;
  logic [7:0]   body_left;
  logic [7:0]   id_high;
  logic         tx_match;
  logic [7:0]   function_tag;
  logic [7:0]   function_length;
  logic         stage_overflow;

  logic         apply_active;
  logic [3:0]   apply_index;
  logic [3:0]   stage_count;

  // Registered outputs
  logic         frame_start_q;
  logic         frame_data_valid_q;
  logic         frame_end_q;
  logic [1:0]   frame_status_q;
  logic         l1_wr_en_q;
  logic         l1_commit_q;
  logic         l1_commit_future_q;
  logic         l1_discard_q;
  logic         ts_stamp_valid_q;
  logic         packet_error_q;

  // ---------------------------------------------------------------
  // Word decode
  // ---------------------------------------------------------------

  logic         head_usable;
  logic         serial_type;
  logic         serial_mode;
  logic         bytes_pending;
  logic         is_control;
  logic         serial_word;
  logic         last_lane;
  logic         data_word;
  logic         last_word;
  logic [7:0]   serial_byte;

  assign head_usable   = head_valid && !apply_active && !clear;
  assign serial_type   = type_ia || type_regw;
  assign serial_mode   = serial_type && length_ok;
  assign bytes_pending = serial_mode && (payload_left != 7'd0);
  assign is_control    = (parse_state == PARSE_BODY) && (group_left == 4'd0);
  assign last_lane     = (lane == 2'd3) || (payload_left == 7'd1);
  assign serial_word   = head_usable && bytes_pending && ((parse_state == PARSE_LENGTH && serial_busy) || (parse_state == PARSE_BODY && !is_control));
  assign data_word     = head_usable && (parse_state == PARSE_BODY) && !is_control && pop;
  assign last_word     = (words_left == 12'd1);

  always_comb begin
    case (lane)
      2'd0:    serial_byte = head[31:24];
      2'd1:    serial_byte = head[23:16];
      2'd2:    serial_byte = head[15:8];
      default: serial_byte = head[7:0];
    endcase
  end

  always_comb begin
    pop = 1'b0;
    if (head_usable) begin
      case (parse_state)
        PARSE_HEADER: pop = 1'b1;
        PARSE_LENGTH: pop = !serial_type || (serial_busy && (!bytes_pending || last_lane));
        default:      pop = is_control || !bytes_pending || last_lane;
      endcase
    end
  end

  // Length field of word 1
  logic [15:0] length_bits;
  logic [11:0] words_after_header;
  logic [3:0]  group_after_header;
  logic [12:0] bb_length;
  logic [6:0]  payload_bytes;
  logic        length_valid;
  logic        length_known_type;
  logic        regw_length_ok;

  assign length_bits        = head[31:16];
  assign words_after_header = 12'(({1'b0, length_bits} + 17'd15) >> 5);
  assign group_after_header = (words_after_header > 12'd6) ? 4'd6 : words_after_header[3:0];
  assign bb_length          = 13'((length_bits - 16'd17) >> 3);
  assign payload_bytes      = 7'(({1'b0, length_bits} + 17'd7) >> 3);

  always_comb begin
    regw_length_ok = 1'b0;
    for (int n = 1; n <= STAGE_ENTRIES; n++) begin
      if (length_bits == 16'(40 * n)) begin
        regw_length_ok = 1'b1;
      end
    end
  end

  always_comb begin
    length_valid      = 1'b0;
    length_known_type = 1'b1;
    if (type_bb) begin
      length_valid = (length_bits >= 16'd25) && (length_bits <= 16'd53864);
    end else if (type_l1) begin
      length_valid = (length_bits <= 16'd6144);
    end else if (type_l1_future) begin
      length_valid = (length_bits <= 16'd2048);
    end else if (type_stamp) begin
      length_valid = (length_bits == 16'd88);
    end else if (type_ia) begin
      length_valid = (length_bits <= 16'd512);
    end else if (type_regw) begin
      length_valid = regw_length_ok;
    end else begin
      length_known_type = 1'b0;
    end
  end

  // Control word
  logic        continue_ok;
  logic        end_ok;
  logic        end_good;
  logic        malformed_final;

  assign continue_ok     = (head[31:30] == CW_CONTINUE) && (words_left != 12'd0);
  assign end_ok          = (head[31:30] == CW_END) && (words_left == 12'd0);
  assign end_good        = end_ok && head[0];
  assign malformed_final = malformed || stage_overflow || (type_ia && length_ok && ia_state != IA_DONE);

  // ---------------------------------------------------------------
  // Short packet bytes
  // ---------------------------------------------------------------

  logic        append;
  logic [7:0]  append_addr;
  logic [31:0] append_data;
  logic [7:0]  ia_left_next;
  logic [7:0]  loop_left_next;
  ia_state_t   ia_state_next;
  logic        ia_function_done;
  logic        ia_overrun;

  assign ia_left_next     = (ia_state == IA_LENGTH) ? serial_byte : ia_left - 8'd1;
  assign loop_left_next   = loop_left - 8'd1;
  assign ia_function_done = (ia_state == IA_BODY) && (body_left == 8'd1);

  // A loop or function longer than the bytes of ia_length after its length
  // byte, ia_left - 1, drops the packet
  assign ia_overrun = (ia_state == IA_LOOP_LENGTH || ia_state == IA_FUNCTION_LENGTH) && (serial_byte >= ia_left);

  always_comb begin
    ia_state_next = ia_state;
    case (ia_state)
      IA_LENGTH:      ia_state_next = IA_ID_HIGH;
      IA_ID_HIGH:     ia_state_next = IA_ID_LOW;
      IA_ID_LOW:      ia_state_next = IA_LOOP_LENGTH;
      IA_LOOP_LENGTH: begin
        if (serial_byte == 8'd0) begin
          ia_state_next = IA_ID_HIGH;
        end else begin
          ia_state_next = IA_TAG;
        end
      end
      IA_TAG:         ia_state_next = IA_FUNCTION_LENGTH;
      IA_FUNCTION_LENGTH: begin
        if (serial_byte == 8'd0) begin
          ia_state_next = IA_TAG;
        end else begin
          ia_state_next = IA_BODY;
        end
      end
      IA_BODY: begin
        if (ia_function_done) begin
          ia_state_next = IA_TAG;
        end
      end
      default:        ia_state_next = IA_DONE;
    endcase
    if ((ia_state == IA_TAG || ia_state == IA_FUNCTION_LENGTH || ia_state == IA_BODY) && loop_left_next == 8'd0) begin
      ia_state_next = IA_ID_HIGH;
    end
    if (ia_state != IA_DONE && ia_left_next == 8'd0) begin
      ia_state_next = IA_DONE;
    end
  end

  always_comb begin
    append      = 1'b0;
    append_addr = body_shift[31:24];
    append_data = {body_shift[23:0], serial_byte};
    if (serial_word && type_regw) begin
      append = (regw_phase == 3'd4);
    end
    if (serial_word && type_ia && ia_function_done && tx_match) begin
      if (function_tag == 8'h00 && function_length == 8'd2) begin
        append      = 1'b1;
        append_addr = REG_TX_OFFSET;
        append_data = {{16{body_shift[7]}}, body_shift[7:0], serial_byte};
      end else if (function_tag == 8'h80 && function_length == 8'd5) begin
        append = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state        <= PARSE_HEADER;
      superframe         <= 4'd0;
      type_bb            <= 1'b0;
      type_l1            <= 1'b0;
      type_l1_future     <= 1'b0;
      type_stamp         <= 1'b0;
      type_ia            <= 1'b0;
      type_regw          <= 1'b0;
      length_ok          <= 1'b0;
      malformed          <= 1'b0;
      words_left         <= 12'd0;
      group_left         <= 4'd0;
      word_index         <= 3'd0;
      serial_busy        <= 1'b0;
      lane               <= 2'd0;
      payload_left       <= 7'd0;
      flush_at_end       <= 1'b0;
      flush_pending      <= 1'b0;
      end_pending        <= 1'b0;
      carry              <= 24'd0;
      l1_address         <= 8'd0;
      frame_open         <= 1'b0;
      l1_open            <= 1'b0;
      bb_started         <= 1'b0;
      stamp_seconds_low  <= 32'd0;
      stamp_seconds_high <= 8'd0;
      stamp_subsec       <= 27'd0;
      regw_phase         <= 3'd0;
      body_shift         <= 32'd0;
      ia_state           <= IA_LENGTH;
      ia_left            <= 8'd0;
      loop_left          <= 8'd0;
      body_left          <= 8'd0;
      id_high            <= 8'd0;
      tx_match           <= 1'b0;
      function_tag       <= 8'd0;
      function_length    <= 8'd0;
      stage_overflow     <= 1'b0;
      frame_start_q      <= 1'b0;
      frame_number       <= 12'd0;
      frame_plp_id       <= 8'd0;
      frame_intl         <= 1'b0;
      frame_length       <= 13'd0;
      frame_data_valid_q <= 1'b0;
      frame_data         <= 32'd0;
      frame_end_q        <= 1'b0;
      frame_status_q     <= FRAME_GOOD;
      l1_wr_en_q         <= 1'b0;
      l1_wr_addr         <= 8'd0;
      l1_wr_data         <= 32'd0;
      l1_commit_q        <= 1'b0;
      l1_commit_future_q <= 1'b0;
      l1_discard_q       <= 1'b0;
      ts_stamp_valid_q   <= 1'b0;
      packet_error_q     <= 1'b0;
    end else if (clear) begin
      parse_state        <= PARSE_HEADER;
      superframe         <= 4'd0;
      type_bb            <= 1'b0;
      type_l1            <= 1'b0;
      type_l1_future     <= 1'b0;
      type_stamp         <= 1'b0;
      type_ia            <= 1'b0;
      type_regw          <= 1'b0;
      length_ok          <= 1'b0;
      malformed          <= 1'b0;
      words_left         <= 12'd0;
      group_left         <= 4'd0;
      word_index         <= 3'd0;
      serial_busy        <= 1'b0;
      lane               <= 2'd0;
      payload_left       <= 7'd0;
      flush_at_end       <= 1'b0;
      flush_pending      <= 1'b0;
      end_pending        <= 1'b0;
      carry              <= 24'd0;
      l1_address         <= 8'd0;
      frame_open         <= 1'b0;
      l1_open            <= 1'b0;
      bb_started         <= 1'b0;
      stamp_seconds_low  <= 32'd0;
      stamp_seconds_high <= 8'd0;
      stamp_subsec       <= 27'd0;
      regw_phase         <= 3'd0;
      body_shift         <= 32'd0;
      ia_state           <= IA_LENGTH;
      ia_left            <= 8'd0;
      loop_left          <= 8'd0;
      body_left          <= 8'd0;
      id_high            <= 8'd0;
      tx_match           <= 1'b0;
      function_tag       <= 8'd0;
      function_length    <= 8'd0;
      stage_overflow     <= 1'b0;
      frame_start_q      <= 1'b0;
      frame_number       <= 12'd0;
      frame_plp_id       <= 8'd0;
      frame_intl         <= 1'b0;
      frame_length       <= 13'd0;
      frame_data_valid_q <= 1'b0;
      frame_data         <= 32'd0;
      frame_end_q        <= 1'b0;
      frame_status_q     <= FRAME_GOOD;
      l1_wr_en_q         <= 1'b0;
      l1_wr_addr         <= 8'd0;
      l1_wr_data         <= 32'd0;
      l1_commit_q        <= 1'b0;
      l1_commit_future_q <= 1'b0;
      l1_discard_q       <= 1'b0;
      ts_stamp_valid_q   <= 1'b0;
      packet_error_q     <= 1'b0;
    end else begin
      frame_start_q      <= 1'b0;
      frame_data_valid_q <= 1'b0;
      frame_end_q        <= 1'b0;
      l1_wr_en_q         <= 1'b0;
      l1_commit_q        <= 1'b0;
      l1_commit_future_q <= 1'b0;
      l1_discard_q       <= 1'b0;
      ts_stamp_valid_q   <= 1'b0;
      packet_error_q     <= 1'b0;
      end_pending        <= 1'b0;

      // Delivered pulses open a frame or an L1 part
      if (frame_start_q) begin
        frame_open <= 1'b1;
      end
      if (l1_wr_en_q) begin
        l1_open <= 1'b1;
      end

      // End held back one cycle behind a flush word
      if (end_pending && type_bb) begin
        frame_end_q <= 1'b1;
        frame_open  <= 1'b0;
      end
      if (end_pending && type_l1) begin
        l1_commit_q <= 1'b1;
        l1_open     <= 1'b0;
      end
      if (end_pending && type_l1_future) begin
        l1_commit_future_q <= 1'b1;
        l1_open            <= 1'b0;
      end

      // Word 0: packet type
      if (head_usable && parse_state == PARSE_HEADER) begin
        parse_state    <= PARSE_LENGTH;
        superframe     <= head[15:12];
        type_bb        <= (head[31:24] == PKT_BBFRAME);
        type_l1        <= (head[31:24] == PKT_L1_CURR);
        type_l1_future <= (head[31:24] == PKT_L1_FUTURE);
        type_stamp     <= (head[31:24] == PKT_TIMESTAMP);
        type_ia        <= (head[31:24] == PKT_INDIV);
        type_regw      <= (head[31:24] == PKT_REG_WRITE);
        length_ok      <= 1'b0;
        malformed      <= 1'b0;
        serial_busy    <= 1'b0;
        lane           <= 2'd0;
        flush_pending  <= 1'b0;
        bb_started     <= 1'b0;
        regw_phase     <= 3'd0;
        ia_state       <= IA_LENGTH;
        stage_overflow <= 1'b0;
      end

      // Word 1: length, then the first payload bytes of a short packet
      if (head_usable && parse_state == PARSE_LENGTH && !serial_busy) begin
        words_left   <= words_after_header;
        group_left   <= group_after_header;
        word_index   <= 3'd2;
        length_ok    <= length_valid;
        malformed    <= length_known_type && !length_valid;
        payload_left <= payload_bytes;
        if (serial_type) begin
          serial_busy <= 1'b1;
          lane        <= 2'd2;
        end else begin
          parse_state <= PARSE_BODY;
        end
        if (type_bb) begin
          frame_number <= {superframe, head[15:8]};
          frame_plp_id <= head[7:0];
          frame_length <= bb_length;
          flush_at_end <= (bb_length[1:0] != 2'd0);
        end
        if (type_l1 || type_l1_future) begin
          carry[15:0]  <= head[15:0];
          l1_address   <= type_l1_future ? L1_FUTURE_BASE : 8'd0;
          l1_wr_addr   <= type_l1_future ? L1_FUTURE_BASE : 8'd0;
          flush_at_end <= (payload_bytes[1:0] == 2'd1) || (payload_bytes[1:0] == 2'd2);
          if (words_after_header == 12'd0) begin
            flush_pending <= (payload_bytes[1:0] == 2'd1) || (payload_bytes[1:0] == 2'd2);
          end
        end
        if (type_stamp) begin
          stamp_seconds_high <= head[7:0];
        end
      end
      if (head_usable && parse_state == PARSE_LENGTH && serial_busy && pop) begin
        serial_busy <= 1'b0;
        lane        <= 2'd0;
        parse_state <= PARSE_BODY;
      end

      // Data words
      if (data_word) begin
        words_left <= words_left - 12'd1;
        group_left <= group_left - 4'd1;
        if (word_index != 3'd7) begin
          word_index <= word_index + 3'd1;
        end
        if (type_bb && length_ok) begin
          carry <= head[23:0];
          if (word_index == 3'd2) begin
            frame_intl    <= head[31];
            frame_start_q <= 1'b1;
            bb_started    <= 1'b1;
          end else begin
            frame_data         <= {carry, head[31:24]};
            frame_data_valid_q <= 1'b1;
          end
          if (last_word) begin
            flush_pending <= flush_at_end;
          end
        end
        if ((type_l1 || type_l1_future) && length_ok) begin
          l1_wr_en_q  <= 1'b1;
          l1_wr_addr  <= l1_address;
          l1_wr_data  <= {carry[15:0], head[31:16]};
          l1_address  <= l1_address + 8'd1;
          carry[15:0] <= head[15:0];
          if (last_word) begin
            flush_pending <= flush_at_end;
          end
        end
        if (type_stamp && word_index == 3'd2) begin
          stamp_seconds_low <= head;
        end
        if (type_stamp && word_index == 3'd3) begin
          stamp_subsec <= head[31:5];
        end
      end

      // Control words
      if (head_usable && is_control && continue_ok) begin
        group_left <= (words_left > 12'd8) ? 4'd8 : words_left[3:0];
      end
      if (head_usable && is_control && !continue_ok) begin
        parse_state    <= PARSE_HEADER;
        packet_error_q <= !end_good || malformed_final;

        if (bb_started && end_ok && flush_pending) begin
          frame_data         <= {carry, 8'h00};
          frame_data_valid_q <= 1'b1;
          end_pending        <= 1'b1;
        end else if (bb_started) begin
          frame_end_q <= 1'b1;
          frame_open  <= 1'b0;
        end
        if (bb_started) begin
          if (!end_ok) begin
            frame_status_q <= FRAME_ABORTED;
          end else if (head[0]) begin
            frame_status_q <= FRAME_GOOD;
          end else begin
            frame_status_q <= FRAME_CRC_FAIL;
          end
        end

        if ((type_l1 || type_l1_future) && length_ok && end_good && flush_pending) begin
          l1_wr_en_q  <= 1'b1;
          l1_wr_addr  <= l1_address;
          l1_wr_data  <= {carry[15:0], 16'h0000};
          end_pending <= 1'b1;
        end else if ((type_l1 || type_l1_future) && length_ok && end_good) begin
          l1_commit_q        <= type_l1;
          l1_commit_future_q <= type_l1_future;
          l1_open            <= 1'b0;
        end else if ((type_l1 || type_l1_future) && (l1_open || l1_wr_en_q)) begin
          l1_discard_q <= 1'b1;
          l1_open      <= 1'b0;
        end

        if (type_stamp && length_ok && end_good) begin
          ts_stamp_valid_q <= 1'b1;
        end
      end

      // Short packet bytes
      if (serial_word) begin
        payload_left <= payload_left - 7'd1;
        lane         <= last_lane ? 2'd0 : lane + 2'd1;
        body_shift   <= {body_shift[23:0], serial_byte};
      end
      if (serial_word && type_regw) begin
        regw_phase <= (regw_phase == 3'd4) ? 3'd0 : regw_phase + 3'd1;
      end
      if (serial_word && type_ia && ia_state != IA_DONE) begin
        ia_state <= ia_state_next;
        ia_left  <= ia_left_next;
        if (ia_overrun) begin
          malformed <= 1'b1;
        end
        case (ia_state)
          IA_ID_HIGH: begin
            id_high <= serial_byte;
          end
          IA_ID_LOW: begin
            tx_match <= ({id_high, serial_byte} == tx_id);
          end
          IA_LOOP_LENGTH: begin
            loop_left <= serial_byte;
          end
          IA_TAG: begin
            function_tag <= serial_byte;
            loop_left    <= loop_left_next;
          end
          IA_FUNCTION_LENGTH: begin
            function_length <= serial_byte;
            body_left       <= serial_byte;
            loop_left       <= loop_left_next;
          end
          IA_BODY: begin
            body_left <= body_left - 8'd1;
            loop_left <= loop_left_next;
          end
          default: begin
          end
        endcase
      end
      if (append && stage_count == 4'(STAGE_ENTRIES)) begin
        stage_overflow <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Staged register writes
  // ---------------------------------------------------------------

  // Writes already committed by a good CRC are applied even while the
  // front-end reset holds the parser, so an entry that sets FE_RESET does
  // not cut off the entries after it.
  logic [7:0]  stage_addr [STAGE_ENTRIES];
  logic [31:0] stage_data [STAGE_ENTRIES];
  logic        stage_start;
  logic        stage_reset;
  logic        stage_write;

  assign stage_start = head_usable && is_control && !continue_ok && serial_mode && end_good && !malformed_final && (stage_count != 4'd0);
  assign stage_reset = head_usable && parse_state == PARSE_HEADER;
  assign stage_write = append && (stage_count != 4'(STAGE_ENTRIES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_active <= 1'b0;
      apply_index  <= 4'd0;
      stage_count  <= 4'd0;
      reg_wr_en    <= 1'b0;
      reg_wr_addr  <= 8'd0;
      reg_wr_data  <= 32'd0;
    end else begin
      reg_wr_en <= 1'b0;
      if (stage_reset) begin
        stage_count <= 4'd0;
      end
      if (stage_write) begin
        stage_count <= stage_count + 4'd1;
      end
      if (stage_start) begin
        apply_active <= 1'b1;
        apply_index  <= 4'd0;
      end
      if (apply_active) begin
        reg_wr_en   <= 1'b1;
        reg_wr_addr <= stage_addr[apply_index];
        reg_wr_data <= stage_data[apply_index];
        apply_index <= apply_index + 4'd1;
        if (apply_index == stage_count - 4'd1) begin
          apply_active <= 1'b0;
          stage_count  <= 4'd0;
        end
      end
    end
  end

  for (genvar k = 0; k < STAGE_ENTRIES; k++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_addr[k] <= 8'd0;
        stage_data[k] <= 32'd0;
      end else if (stage_write && stage_count == 4'(k)) begin
        stage_addr[k] <= append_addr;
        stage_data[k] <= append_data;
      end
    end
  end

  // ---------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------

  // The first clear cycle closes an open frame or L1 part, and masks
  // any start or data word still in the output registers.
  assign frame_start         = frame_start_q && !clear;
  assign frame_data_valid    = frame_data_valid_q && !clear;
  assign frame_end           = frame_end_q || (clear && frame_open);
  assign frame_status        = (clear && frame_open) ? FRAME_ABORTED : frame_status_q;
  assign l1_wr_en            = l1_wr_en_q && !clear;
  assign l1_commit           = l1_commit_q;
  assign l1_commit_future    = l1_commit_future_q;
  assign l1_discard          = l1_discard_q || (clear && l1_open);
  assign packet_error        = packet_error_q;

  // Timestamp fields come straight from the staging registers and are
  // valid only in the cycle of ts_stamp_valid.
  assign ts_stamp_valid      = ts_stamp_valid_q;
  assign ts_stamp_superframe = superframe;
  assign ts_stamp_seconds    = {stamp_seconds_high, stamp_seconds_low};
  assign ts_stamp_subsec     = stamp_subsec;

  // Superset of the next cycle's timestamp, packet error and register write
  assign stamp_wake    = head_usable && is_control && !continue_ok && type_stamp;
  assign status_wake   = head_usable && is_control && !continue_ok;
  assign register_wake = apply_active;

  assign clock_enable = clear
                     || !rd_empty
                     || issued_d1
                     || rd_valid
                     || head_valid
                     || apply_active
                     || end_pending
                     || frame_start_q
                     || frame_data_valid_q
                     || frame_end_q
                     || l1_wr_en_q
                     || l1_commit_q
                     || l1_commit_future_q
                     || l1_discard_q
                     || ts_stamp_valid_q
                     || reg_wr_en
                     || packet_error_q;

endmodule
