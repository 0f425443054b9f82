// ---------------------------------------------------------------
// ts_rx.sv   transport stream receiver and T2-MI packet framer
// ---------------------------------------------------------------

module ts_rx
  import otsego_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [12:0] pid_cfg,

  input  logic        in_valid,
  input  logic        in_sync,
  input  logic [7:0]  in_data,

  output logic        wr_en,
  output logic [31:0] wr_data,
  input  logic        wr_full,

  output logic        ts_lock,
  output logic        clock_enable
);

  localparam logic [7:0] SYNC_BYTE     = 8'h47;
  localparam logic [7:0] STUFFING_BYTE = 8'hFF;
  localparam logic [7:0] TS_LENGTH     = 8'd188;
  localparam int         QUEUE_DEPTH   = 4;

  // MPEG-2 CRC-32, one byte MSB first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      if (value[31] ^ data[i]) begin
        value = {value[30:0], 1'b0} ^ 32'h04C11DB7;
      end else begin
        value = {value[30:0], 1'b0};
      end
    end
    return value;
  endfunction

  // ---------------------------------------------------------------
  // TS packet layer
  // ---------------------------------------------------------------

  logic [12:0] pid;
  logic        in_packet;
  logic [7:0]  position;
  logic [1:0]  good_count;
  logic        tei;
  logic        pusi;
  logic [4:0]  pid_high;
  logic        pid_match;
  logic        accept;
  logic        af_length_next;
  logic [7:0]  af_skip;
  logic        pointer_next;
  logic [3:0]  cc_prev;
  logic        cc_valid;
  logic        dup_seen;

  logic        event_byte;
  logic        event_pointer;
  logic        event_lost;
  logic [7:0]  event_data;

  logic        sync_ok;
  logic        packet_full;
  logic        sync_fail;
  logic        good_packet;
  logic        body_byte;
  logic        payload_area;
  logic        payload_byte;
  logic        payload_flag;
  logic [1:0]  afc;
  logic [3:0]  cc;
  logic        cc_next_ok;
  logic        cc_duplicate;
  logic        pointer_range_bad;
  logic [8:0]  pointer_end;

  assign sync_ok      = (in_data == SYNC_BYTE);
  assign packet_full  = (position == TS_LENGTH);
  assign good_packet  = in_valid && in_sync && sync_ok && in_packet && packet_full;
  assign sync_fail    = in_valid && ((in_sync && !sync_ok) || (in_sync && in_packet && !packet_full) || (!in_sync && in_packet && packet_full));
  assign body_byte    = in_valid && !in_sync && in_packet && !packet_full;
  assign payload_area = body_byte && accept && (position >= 8'd4);
  assign payload_byte = payload_area && !af_length_next && (af_skip == 8'd0);

  assign afc          = in_data[5:4];
  assign cc           = in_data[3:0];
  assign payload_flag = afc[0];
  assign cc_next_ok   = !cc_valid || (cc == cc_prev + 4'd1);
  assign cc_duplicate = (cc == cc_prev) && !dup_seen;

  // The pointer target must lie inside this TS packet
  assign pointer_end       = {1'b0, position} + {1'b0, in_data};
  assign pointer_range_bad = (pointer_end > 9'd186);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pid            <= PID_RESET;
      in_packet      <= 1'b0;
      position       <= 8'd0;
      good_count     <= 2'd0;
      ts_lock        <= 1'b0;
      tei            <= 1'b0;
      pusi           <= 1'b0;
      pid_high       <= 5'd0;
      pid_match      <= 1'b0;
      accept         <= 1'b0;
      af_length_next <= 1'b0;
      af_skip        <= 8'd0;
      pointer_next   <= 1'b0;
      cc_prev        <= 4'd0;
      cc_valid       <= 1'b0;
      dup_seen       <= 1'b0;
      event_byte     <= 1'b0;
      event_pointer  <= 1'b0;
      event_lost     <= 1'b0;
      event_data     <= 8'd0;
    end else if (clear) begin
      pid            <= pid_cfg;
      in_packet      <= 1'b0;
      position       <= 8'd0;
      good_count     <= 2'd0;
      ts_lock        <= 1'b0;
      tei            <= 1'b0;
      pusi           <= 1'b0;
      pid_high       <= 5'd0;
      pid_match      <= 1'b0;
      accept         <= 1'b0;
      af_length_next <= 1'b0;
      af_skip        <= 8'd0;
      pointer_next   <= 1'b0;
      cc_prev        <= 4'd0;
      cc_valid       <= 1'b0;
      dup_seen       <= 1'b0;
      event_byte     <= 1'b0;
      event_pointer  <= 1'b0;
      event_lost     <= 1'b0;
      event_data     <= 8'd0;
    end else begin
      event_byte    <= 1'b0;
      event_pointer <= 1'b0;
      event_lost    <= sync_fail;
      if (in_valid) begin
        event_data <= in_data;
      end

      // Sync and lock
      if (good_packet) begin
        if (good_count == 2'd1) begin
          ts_lock <= 1'b1;
        end
        if (good_count != 2'd2) begin
          good_count <= good_count + 2'd1;
        end
      end
      if (sync_fail) begin
        good_count <= 2'd0;
        ts_lock    <= 1'b0;
        in_packet  <= 1'b0;
      end
      if (in_valid && in_sync && sync_ok) begin
        in_packet      <= 1'b1;
        position       <= 8'd1;
        accept         <= 1'b0;
        af_length_next <= 1'b0;
        af_skip        <= 8'd0;
        pointer_next   <= 1'b0;
      end
      if (body_byte) begin
        position <= position + 8'd1;
      end

      // Header fields
      if (body_byte && position == 8'd1) begin
        tei      <= in_data[7];
        pusi     <= in_data[6];
        pid_high <= in_data[4:0];
      end
      if (body_byte && position == 8'd2) begin
        pid_match <= ({pid_high, in_data} == pid);
      end

      // Error indicator, adaptation field and continuity
      if (body_byte && position == 8'd3 && pid_match) begin
        af_length_next <= afc[1];
        pointer_next   <= pusi;
        if (tei) begin
          event_lost <= 1'b1;
          cc_valid   <= 1'b0;
        end else if (payload_flag) begin
          if (cc_next_ok) begin
            accept   <= 1'b1;
            cc_prev  <= cc;
            cc_valid <= 1'b1;
            dup_seen <= 1'b0;
          end else if (cc_duplicate) begin
            dup_seen <= 1'b1;
          end else begin
            event_lost <= 1'b1;
            cc_prev    <= cc;
            cc_valid   <= 1'b1;
            dup_seen   <= 1'b0;
          end
        end
      end

      // Payload bytes
      if (payload_area && af_length_next) begin
        af_length_next <= 1'b0;
        af_skip        <= in_data;
      end
      if (payload_area && !af_length_next && af_skip != 8'd0) begin
        af_skip <= af_skip - 8'd1;
      end
      if (payload_byte) begin
        pointer_next <= 1'b0;
        if (pointer_next && pointer_range_bad) begin
          event_lost <= 1'b1;
          accept     <= 1'b0;
        end else begin
          event_byte    <= 1'b1;
          event_pointer <= pointer_next;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // T2-MI framer
  // ---------------------------------------------------------------

  typedef enum logic [1:0] {
    FRAME_HUNT,
    FRAME_BETWEEN,
    FRAME_DATA,
    FRAME_CRC
  } frame_state_t;

  localparam logic [1:0] TOKEN_DATA = 2'b00;

  frame_state_t frame_state;
  logic         pointer_armed;
  logic [7:0]   pointer_left;
  logic [3:0]   header_index;
  logic         word_held;
  logic [13:0]  data_left;
  logic [1:0]   crc_left;
  logic [1:0]   lane;
  logic [31:0]  word_acc;
  logic [31:0]  crc;
  logic [7:0]   length_high;
  logic         abort_owed;

  logic         queue_full;
  logic         packet_open;
  logic         at_target;
  logic         start_packet;
  logic [31:0]  crc_next;
  logic [31:0]  word_next;
  logic [13:0]  data_left_next;
  logic         last_data;
  logic         length_open;
  logic         partial_flag;

  logic         want_push;
  logic [1:0]   want_kind;
  logic         want_flag;
  logic [31:0]  want_word;
  logic         push;
  logic [1:0]   push_kind;
  logic         push_flag;
  logic [31:0]  push_word;
  logic         push_dropped;

  assign packet_open  = (frame_state == FRAME_DATA) || (frame_state == FRAME_CRC);
  assign at_target    = pointer_armed && (pointer_left == 8'd0);
  assign start_packet = event_byte && !event_pointer && (at_target || (frame_state == FRAME_BETWEEN && event_data != STUFFING_BYTE));
  assign crc_next     = crc_byte(crc, event_data);

  always_comb begin
    word_next = word_acc;
    case (lane)
      2'd0:    word_next[31:24] = event_data;
      2'd1:    word_next[23:16] = event_data;
      2'd2:    word_next[15:8]  = event_data;
      default: word_next[7:0]   = event_data;
    endcase
  end

  // Remaining data bytes follow the header as written so far
  always_comb begin
    case (header_index)
      4'd4:    data_left_next = 14'd1 + {1'b0, event_data, 5'd0};
      4'd5:    data_left_next = {1'b0, length_high, event_data[7:3]} + {13'd0, (event_data[2:0] != 3'd0)};
      default: data_left_next = data_left - 14'd1;
    endcase
  end

  // Decoded from registers to keep the adder out of the push path
  assign last_data = (header_index == 4'd5) ? (length_high == 8'd0 && event_data == 8'd0) : (header_index != 4'd4 && data_left == 14'd1);

  // Word 1 waits for byte 8, the first of word 2. An abort before then
  // writes it as zeros, so the header reads payload_len 0 and the parser
  // drops the packet without reading fields that never arrived.
  assign length_open  = word_held || (header_index > 4'd4 && header_index < 4'd8);
  assign partial_flag = (lane != 2'd0) && !length_open;

  // Token request, at most one per cycle
  always_comb begin
    want_push = 1'b0;
    want_kind = TOKEN_DATA;
    want_flag = 1'b0;
    want_word = word_acc;
    if (event_lost && packet_open) begin
      want_push = 1'b1;
      want_kind = CW_ABORT;
      want_flag = partial_flag;
    end else if (event_byte && !event_pointer && at_target && packet_open) begin
      want_push = 1'b1;
      want_kind = CW_ABORT;
      want_flag = partial_flag;
    end else if (event_byte && !event_pointer && !start_packet && frame_state == FRAME_DATA && word_held) begin
      want_push = 1'b1;
    end else if (event_byte && !event_pointer && !start_packet && frame_state == FRAME_DATA) begin
      want_push = (lane == 2'd3 && header_index != 4'd7) || last_data;
      want_word = word_next;
    end else if (event_byte && !event_pointer && !start_packet && frame_state == FRAME_CRC && lane != 2'd0) begin
      want_push = 1'b1;
    end else if (event_byte && !event_pointer && !start_packet && frame_state == FRAME_CRC) begin
      want_push = (crc_left == 2'd0);
      want_kind = CW_END;
      want_flag = (crc_next == 32'd0);
    end
  end

  // A token that finds the queue full is dropped and its packet is
  // aborted as soon as the queue has room again.
  always_comb begin
    push         = 1'b0;
    push_kind    = want_kind;
    push_flag    = want_flag;
    push_word    = want_word;
    push_dropped = 1'b0;
    if (want_push && queue_full) begin
      push_dropped = 1'b1;
    end else if (want_push) begin
      push = 1'b1;
    end else if (abort_owed && !queue_full) begin
      push      = 1'b1;
      push_kind = CW_ABORT;
      push_flag = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state   <= FRAME_HUNT;
      pointer_armed <= 1'b0;
      pointer_left  <= 8'd0;
      header_index  <= 4'd0;
      word_held     <= 1'b0;
      data_left     <= 14'd0;
      crc_left      <= 2'd0;
      lane          <= 2'd0;
      word_acc      <= 32'd0;
      crc           <= 32'hFFFF_FFFF;
      length_high   <= 8'd0;
      abort_owed    <= 1'b0;
    end else if (clear) begin
      frame_state   <= FRAME_HUNT;
      pointer_armed <= 1'b0;
      pointer_left  <= 8'd0;
      header_index  <= 4'd0;
      word_held     <= 1'b0;
      data_left     <= 14'd0;
      crc_left      <= 2'd0;
      lane          <= 2'd0;
      word_acc      <= 32'd0;
      crc           <= 32'hFFFF_FFFF;
      length_high   <= 8'd0;
      abort_owed    <= 1'b0;
    end else begin

      // Lost TS packet
      if (event_lost) begin
        frame_state   <= FRAME_HUNT;
        pointer_armed <= 1'b0;
      end

      // Pointer field
      if (event_byte && event_pointer) begin
        pointer_armed <= 1'b1;
        pointer_left  <= event_data;
      end

      if (event_byte && !event_pointer) begin
        if (at_target) begin
          pointer_armed <= 1'b0;
        end else if (pointer_armed) begin
          pointer_left <= pointer_left - 8'd1;
        end

        if (start_packet) begin
          crc          <= crc_byte(32'hFFFF_FFFF, event_data);
          word_acc     <= {event_data, 24'd0};
          lane         <= 2'd1;
          header_index <= 4'd1;
          word_held    <= 1'b0;
          data_left    <= 14'd5;
          length_high  <= 8'd0;
          frame_state  <= FRAME_DATA;
        end else if (frame_state == FRAME_BETWEEN) begin
          frame_state <= FRAME_HUNT;
        end else if (frame_state == FRAME_DATA) begin
          crc       <= crc_next;
          data_left <= data_left_next;
          if (header_index == 4'd4) begin
            length_high <= event_data;
          end
          if (header_index != 4'd8) begin
            header_index <= header_index + 4'd1;
          end
          if (word_held) begin
            word_acc  <= {event_data, 24'd0};
            lane      <= 2'd1;
            word_held <= 1'b0;
          end else if (header_index == 4'd7 && !last_data) begin
            word_acc  <= word_next;
            lane      <= 2'd0;
            word_held <= 1'b1;
          end else if (lane == 2'd3 || last_data) begin
            word_acc <= 32'd0;
            lane     <= 2'd0;
          end else begin
            word_acc <= word_next;
            lane     <= lane + 2'd1;
          end
          if (last_data) begin
            frame_state <= FRAME_CRC;
            crc_left    <= 2'd3;
          end
        end else if (frame_state == FRAME_CRC) begin
          crc      <= crc_next;
          crc_left <= crc_left - 2'd1;
          // Last word of a packet whose data ends at byte 8, pushed one
          // byte late behind the held word 1
          if (lane != 2'd0) begin
            word_acc <= 32'd0;
            lane     <= 2'd0;
          end
          if (crc_left == 2'd0) begin
            frame_state <= FRAME_BETWEEN;
          end
        end
      end

      // Owed abort and dropped tokens
      if (abort_owed && !want_push && !queue_full) begin
        abort_owed <= 1'b0;
      end
      if (push_dropped) begin
        abort_owed  <= 1'b1;
        frame_state <= FRAME_HUNT;
      end
      if (start_packet && abort_owed) begin
        frame_state <= FRAME_HUNT;
      end
    end
  end

  // ---------------------------------------------------------------
  // Token queue
  // ---------------------------------------------------------------

  // Four entries hold 16 bytes of packed words while an abort is padded
  logic [1:0]  token_kind [QUEUE_DEPTH];
  logic        token_flag [QUEUE_DEPTH];
  logic [31:0] token_word [QUEUE_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic        pop;

  logic [1:0]  head_kind;
  logic        head_flag;
  logic [31:0] head_word;

  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
  assign head_kind  = token_kind[queue_read];
  assign head_flag  = token_flag[queue_read];
  assign head_word  = token_word[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else if (clear) begin
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        token_kind[i] <= TOKEN_DATA;
        token_flag[i] <= 1'b0;
        token_word[i] <= 32'd0;
      end else if (push && queue_write == 2'(i)) begin
        token_kind[i] <= push_kind;
        token_flag[i] <= push_flag;
        token_word[i] <= push_word;
      end
    end
  end

  // ---------------------------------------------------------------
  // Buffer writer
  // ---------------------------------------------------------------

  typedef enum logic [1:0] {
    WRITE_NORMAL,
    WRITE_CONTINUE,
    WRITE_PAD
  } write_mode_t;

  write_mode_t write_mode;
  logic        writer_open;
  logic        header_pending;
  logic [11:0] words_left;
  logic [3:0]  group_count;

  logic        pad_done;
  logic        group_ends;
  logic        data_write;
  logic        close_write;
  logic [11:0] words_left_next;
  logic [3:0]  group_count_next;
  logic [11:0] length_words;

  assign pad_done     = (words_left == 12'd0) || (group_count == 4'd8);
  assign group_ends   = writer_open && !header_pending && (group_count == 4'd7) && (words_left != 12'd1);
  assign length_words = 12'(({1'b0, wr_data[31:16]} + 17'd15) >> 5);

  // Words after the header follow from the length field as written
  always_comb begin
    if (!writer_open) begin
      words_left_next  = 12'd1;
      group_count_next = 4'd1;
    end else if (header_pending) begin
      words_left_next  = length_words;
      group_count_next = 4'd2;
    end else begin
      words_left_next  = words_left - 12'd1;
      group_count_next = group_count + 4'd1;
    end
  end

  always_comb begin
    wr_en       = 1'b0;
    wr_data     = 32'd0;
    pop         = 1'b0;
    data_write  = 1'b0;
    close_write = 1'b0;
    if (!wr_full && !clear) begin
      case (write_mode)
        WRITE_CONTINUE: begin
          wr_en   = 1'b1;
          wr_data = {CW_CONTINUE, 30'd0};
        end
        WRITE_PAD: begin
          wr_en = 1'b1;
          if (pad_done) begin
            wr_data     = {CW_ABORT, 30'd0};
            close_write = 1'b1;
          end else begin
            data_write = 1'b1;
          end
        end
        default: begin
          if (queue_count != 3'd0) begin
            pop = 1'b1;
            if (head_kind == CW_END) begin
              wr_en       = writer_open;
              wr_data     = {CW_END, 29'd0, head_flag};
              close_write = writer_open;
            end else if (head_kind == CW_ABORT) begin
              if (head_flag) begin
                wr_en      = 1'b1;
                wr_data    = head_word;
                data_write = 1'b1;
              end else if (writer_open && pad_done) begin
                wr_en       = 1'b1;
                wr_data     = {CW_ABORT, 30'd0};
                close_write = 1'b1;
              end else if (writer_open) begin
                wr_en      = 1'b1;
                data_write = 1'b1;
              end
            end else begin
              wr_en      = 1'b1;
              wr_data    = head_word;
              data_write = 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_mode     <= WRITE_NORMAL;
      writer_open    <= 1'b0;
      header_pending <= 1'b0;
      words_left     <= 12'd0;
      group_count    <= 4'd0;
    end else if (clear) begin
      write_mode     <= WRITE_NORMAL;
      writer_open    <= 1'b0;
      header_pending <= 1'b0;
      words_left     <= 12'd0;
      group_count    <= 4'd0;
    end else begin
      if (data_write) begin
        writer_open    <= 1'b1;
        header_pending <= !writer_open;
        words_left     <= words_left_next;
        group_count    <= group_count_next;
      end
      if (close_write) begin
        writer_open <= 1'b0;
        write_mode  <= WRITE_NORMAL;
      end
      if (write_mode == WRITE_CONTINUE && wr_en) begin
        group_count <= 4'd0;
        write_mode  <= WRITE_NORMAL;
      end
      if (pop && data_write && head_kind == TOKEN_DATA && group_ends) begin
        write_mode <= WRITE_CONTINUE;
      end
      if (pop && data_write && head_kind == CW_ABORT) begin
        write_mode <= WRITE_PAD;
      end
    end
  end

  // ---------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------

  assign clock_enable = in_valid
                     || clear
                     || event_byte
                     || event_lost
                     || abort_owed
                     || (queue_count != 3'd0)
                     || (write_mode != WRITE_NORMAL);

endmodule
