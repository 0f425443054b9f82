// ---------------------------------------------------------------
// scheduler.sv   emission compare, frame timing and release
// ---------------------------------------------------------------

module scheduler #(
  parameter int NUM_PLP = 8
) (
  input  logic                 clk,
  input  logic                 clk_free,
  input  logic                 test_enable,
  input  logic                 rst_n,
  input  logic                 clear,

  input  logic [39:0]          seconds,
  input  logic [26:0]          subsec,
  input  logic                 tick,
  input  logic                 tick_ahead,
  input  logic                 tick_after,
  input  logic [26:0]          subsec_wrap,
  input  logic [3:0]           subsec_step,

  input  logic                 ts_stamp_valid,
  input  logic [3:0]           ts_stamp_superframe,
  input  logic [39:0]          ts_stamp_seconds,
  input  logic [26:0]          ts_stamp_subsec,

  input  logic [26:0]          network_delay,
  input  logic [23:0]          tx_offset,
  input  logic [23:0]          frame_len,
  input  logic [7:0]           frames_per_sf,
  input  logic                 fef_enable,
  input  logic [23:0]          fef_len,
  input  logic [7:0]           fef_interval,
  input  logic [NUM_PLP-1:0]   ctx_enable,
  input  logic [NUM_PLP*8-1:0] ctx_plp_id,

  output logic                 idx_rd_req,
  input  logic                 idx_rd_ack,
  input  logic                 idx_rd_valid,
  input  logic [47:0]          idx_rd_data,
  output logic                 idx_pop,
  input  logic                 idx_empty,

  output logic                 fb_rd_req,
  output logic [11:0]          fb_rd_addr,
  input  logic                 fb_rd_ack,
  input  logic                 fb_rd_valid,
  input  logic [63:0]          fb_rd_data,
  input  logic [11:0]          fb_wr_ptr,
  output logic [11:0]          fb_free_ptr,

  output logic                 release_event,
  output logic                 discard_event,
  output logic [3:0]           event_context,

  output logic                 p1_start,
  output logic                 superframe_start,
  output logic [7:0]           frame_idx,
  output logic                 fef_start,
  output logic                 fef_active,

  output logic                 bb_valid,
  output logic [2:0]           bb_tag,
  output logic [7:0]           bb_byte,
  input  logic                 bb_ready,

  output logic                 late,
  output logic                 clock_enable,
  output logic                 fb_wake,
  output logic                 index_wake,
  output logic                 frame_wake,
  output logic                 byte_wake,
  output logic                 late_wake
);

  import otsego_pkg::*;

  // ---------------------------------------------------------------
  // Emission time
  // ---------------------------------------------------------------
  // The sum is kept signed in 30 bits and brought into 0..SUBSEC_WRAP-1
  // by one add or subtract of the wrap per cycle.

  typedef enum logic [1:0] {
    CALC_IDLE,
    CALC_SUM,
    CALC_NORMALIZE,
    CALC_LATE
  } calc_state_t;

  calc_state_t calc_state;
  logic [29:0] sum_subsec;
  logic [39:0] sum_seconds;
  logic [3:0]  sum_superframe;

  logic [29:0] sum_minus_wrap;
  logic [29:0] sum_plus_wrap;
  logic [39:0] sum_seconds_up;
  logic [39:0] sum_seconds_down;
  logic        wrap_zero;
  logic        sum_negative;
  logic        sum_over;
  logic [27:0] late_sum;
  logic        late_carry;
  logic        install;

  assign sum_minus_wrap   = sum_subsec - {3'b000, subsec_wrap};
  assign sum_plus_wrap    = sum_subsec + {3'b000, subsec_wrap};
  assign sum_seconds_up   = sum_seconds + 40'd1;
  assign sum_seconds_down = sum_seconds - 40'd1;
  assign wrap_zero        = subsec_wrap == 27'd0;
  assign sum_negative     = sum_subsec[29];
  assign sum_over         = !sum_negative & !sum_minus_wrap[29] & !wrap_zero;
  assign late_sum         = {1'b0, sum_subsec[26:0]} + {24'd0, subsec_step};
  assign late_carry       = late_sum >= {1'b0, subsec_wrap};
  assign install          = calc_state == CALC_LATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_state <= CALC_IDLE;
    end else if (clear) begin
      calc_state <= CALC_IDLE;
    end else if (ts_stamp_valid) begin
      calc_state <= CALC_SUM;
    end else begin
      case (calc_state)
        CALC_SUM:
          calc_state <= CALC_NORMALIZE;
        CALC_NORMALIZE:
          if (!sum_negative & !sum_over)
            calc_state <= CALC_LATE;
        CALC_LATE:
          calc_state <= CALC_IDLE;
        default:
          calc_state <= CALC_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ts_stamp_valid) begin
      sum_subsec     <= {3'b000, ts_stamp_subsec};
      sum_seconds    <= ts_stamp_seconds;
      sum_superframe <= ts_stamp_superframe;
    end else if (calc_state == CALC_SUM) begin
      sum_subsec <= sum_subsec + {3'b000, network_delay} + {{6{tx_offset[23]}}, tx_offset};
    end else if (calc_state == CALC_NORMALIZE) begin
      if (sum_negative) begin
        sum_subsec  <= sum_plus_wrap;
        sum_seconds <= sum_seconds_down;
      end else if (sum_over) begin
        sum_subsec  <= sum_minus_wrap;
        sum_seconds <= sum_seconds_up;
      end
    end
  end

  logic        pending;
  logic [3:0]  pending_superframe;
  logic [39:0] emission_seconds;
  logic [26:0] emission_subsec;
  logic [39:0] late_seconds;
  logic [26:0] late_subsec;

  always_ff @(posedge clk) begin
    if (install) begin
      pending_superframe <= sum_superframe;
      emission_seconds   <= sum_seconds;
      emission_subsec    <= sum_subsec[26:0];
      if (late_carry) begin
        late_seconds <= sum_seconds_up;
        late_subsec  <= 27'(late_sum - {1'b0, subsec_wrap});
      end else begin
        late_seconds <= sum_seconds;
        late_subsec  <= late_sum[26:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Time compare
  // ---------------------------------------------------------------

  // The compare result can change only where time or the emission does:
  // in the cycle after a tick, when the new time is first seen, and in the
  // cycle after an install, so that an emission already reached fires at
  // once. The compare registers load on a gate of their own in those
  // cycles, in the install cycle itself and in the cycle after a fire.
  logic [66:0] time_now;
  logic        fire_now;
  logic        late_now;
  logic        fire_q;
  logic        late_q;
  logic        armed;
  logic [3:0]  fire_superframe;
  logic        compare_enable;
  logic        compare_clk;

  assign time_now = {seconds, subsec};
  assign fire_now = pending & (time_now >= {emission_seconds, emission_subsec});
  assign late_now = time_now >= {late_seconds, late_subsec};

  assign compare_enable = tick_after | install | armed | fire_q | late_q | clear;

  otsego_clock_gate u_cg_compare (
    .clk_in      (clk_free),
    .enable      (compare_enable),
    .test_enable (test_enable),
    .clk_out     (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      armed   <= 1'b0;
      fire_q  <= 1'b0;
      late_q  <= 1'b0;
    end else if (clear) begin
      pending <= 1'b0;
      armed   <= 1'b0;
      fire_q  <= 1'b0;
      late_q  <= 1'b0;
    end else begin
      if (install)
        pending <= 1'b1;
      else if (fire_now)
        pending <= 1'b0;
      armed  <= install;
      fire_q <= fire_now;
      late_q <= pending & late_now;
    end
  end

  always_ff @(posedge compare_clk) begin
    if (fire_now)
      fire_superframe <= pending_superframe;
  end

  // ---------------------------------------------------------------
  // Superframe sequence
  // ---------------------------------------------------------------

  logic        start_superframe;
  logic        stamp_late;
  logic        running;
  logic        in_fef;
  logic [7:0]  frame_count;
  logic [7:0]  fef_count;
  logic [3:0]  superframe_index;
  logic [23:0] remaining;
  logic        boundary_q;
  logic        segment_expire;

  assign start_superframe = fire_q & !late_q;
  assign stamp_late       = fire_q & late_q;
  assign segment_expire   = running & (remaining == 24'd0) & !boundary_q & !start_superframe;

  logic [7:0]  frames_total;
  logic [7:0]  fef_every;
  logic [8:0]  next_frame;
  logic        last_frame;
  logic        fef_due;
  logic        boundary;
  logic        go_frame;
  logic        go_fef;
  logic        go_end;
  logic        segment_start;
  logic [23:0] frame_length;
  logic [23:0] load_length;

  assign frames_total  = (frames_per_sf == 8'd0) ? 8'd1 : frames_per_sf;
  assign fef_every     = (fef_interval == 8'd0) ? 8'd1 : fef_interval;
  assign next_frame    = {1'b0, frame_count} + 9'd1;
  assign last_frame    = next_frame >= {1'b0, frames_total};
  assign fef_due       = !in_fef & fef_enable & (fef_len != 24'd0) &
                         ({1'b0, fef_count} + 9'd1 >= {1'b0, fef_every});
  assign boundary      = boundary_q & !start_superframe;
  assign go_fef        = boundary & fef_due;
  assign go_frame      = boundary & !fef_due & !last_frame;
  assign go_end        = boundary & !fef_due & last_frame;
  assign segment_start = start_superframe | go_frame | go_fef;
  assign frame_length  = (frame_len == 24'd0) ? 24'd1 : frame_len;
  assign load_length   = go_fef ? fef_len : frame_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      in_fef           <= 1'b0;
      boundary_q       <= 1'b0;
      p1_start         <= 1'b0;
      superframe_start <= 1'b0;
      fef_start        <= 1'b0;
      fef_active       <= 1'b0;
      frame_idx        <= 8'd0;
    end else if (clear) begin
      running          <= 1'b0;
      in_fef           <= 1'b0;
      boundary_q       <= 1'b0;
      p1_start         <= 1'b0;
      superframe_start <= 1'b0;
      fef_start        <= 1'b0;
      fef_active       <= 1'b0;
      frame_idx        <= 8'd0;
    end else begin
      boundary_q       <= segment_expire;
      p1_start         <= start_superframe | go_frame;
      superframe_start <= start_superframe;
      fef_start        <= go_fef;

      if (start_superframe) begin
        running    <= 1'b1;
        in_fef     <= 1'b0;
        fef_active <= 1'b0;
        frame_idx  <= 8'd0;
      end else if (go_frame) begin
        in_fef     <= 1'b0;
        fef_active <= 1'b0;
        frame_idx  <= next_frame[7:0];
      end else if (go_fef) begin
        in_fef     <= 1'b1;
        fef_active <= 1'b1;
      end else if (go_end) begin
        running    <= 1'b0;
        in_fef     <= 1'b0;
        fef_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_superframe) begin
      superframe_index <= fire_superframe;
      frame_count      <= 8'd0;
      fef_count        <= 8'd0;
    end else if (go_frame) begin
      frame_count <= next_frame[7:0];
      if (!in_fef)
        fef_count <= fef_count + 8'd1;
    end else if (go_fef) begin
      fef_count <= 8'd0;
    end

    // A segment that starts in a tick cycle has that period counted already.
    if (segment_start)
      remaining <= tick ? load_length - 24'd1 : load_length;
    else if (tick & (remaining != 24'd0))
      remaining <= remaining - 24'd1;
  end

  // ---------------------------------------------------------------
  // Index reader
  // ---------------------------------------------------------------

  typedef enum logic [1:0] {
    INDEX_IDLE,
    INDEX_REQUEST,
    INDEX_WAIT
  } index_state_t;

  index_state_t index_state;
  logic         entry_valid;
  logic [11:0]  entry_number;
  logic [3:0]   entry_context;
  logic         entry_intl;
  logic [12:0]  entry_length;
  logic [11:0]  entry_start;
  logic [11:0]  entry_end;
  logic [10:0]  entry_words;
  logic         entry_load;

  assign idx_rd_req = index_state == INDEX_REQUEST;
  assign entry_load = (index_state == INDEX_WAIT) & idx_rd_valid;

  logic [10:0] read_words;

  assign read_words = {1'b0, idx_rd_data[28:19]} + {10'd0, |idx_rd_data[18:16]};

  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_number  <= idx_rd_data[47:36];
      entry_context <= idx_rd_data[35:32];
      entry_intl    <= idx_rd_data[31];
      entry_length  <= idx_rd_data[28:16];
      entry_start   <= idx_rd_data[11:0];
      entry_words   <= read_words;
      entry_end     <= idx_rd_data[11:0] + {1'b0, read_words} + 12'd1;
    end
  end

  // ---------------------------------------------------------------
  // Release walk
  // ---------------------------------------------------------------

  logic        walk_active;
  logic        walk_stopped;
  logic [11:0] walk_frame;
  logic        send_active;
  logic        first_taken;
  logic        drop;

  logic [15:0]     enable_wide;
  logic [16*8-1:0] plp_wide;
  logic            context_enabled;
  logic            entry_after;
  logic            entry_before;
  logic            entry_equal;
  logic            decide;
  logic            take_release;
  logic            take_discard;

  assign enable_wide     = 16'(ctx_enable);
  assign plp_wide        = (16 * 8)'(ctx_plp_id);
  assign context_enabled = enable_wide[entry_context];
  // An entry is after F when a later T2 frame of the running superframe
  // or any of the next one can release it; every other entry but F itself
  // is before F, so no entry that the walk cannot release holds it.
  assign entry_equal     = entry_number == walk_frame;
  assign entry_after     = ((entry_number[11:8] == walk_frame[11:8]) &
                            (entry_number[7:0] > walk_frame[7:0]) &
                            (entry_number[7:0] < frames_total)) |
                           (entry_number[11:8] == walk_frame[11:8] + 4'd1);
  assign entry_before    = !entry_equal & !entry_after;
  assign decide          = walk_active & !walk_stopped & entry_valid & !send_active &
                           !start_superframe & !boundary_q;
  assign take_release    = decide & entry_equal & context_enabled;
  assign take_discard    = decide & (entry_before | (entry_equal & !context_enabled));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_state   <= INDEX_IDLE;
      entry_valid   <= 1'b0;
      walk_active   <= 1'b0;
      walk_stopped  <= 1'b0;
      idx_pop       <= 1'b0;
      release_event <= 1'b0;
      discard_event <= 1'b0;
    end else if (clear) begin
      index_state   <= INDEX_IDLE;
      entry_valid   <= 1'b0;
      walk_active   <= 1'b0;
      walk_stopped  <= 1'b0;
      idx_pop       <= 1'b0;
      release_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      // The pop pulse is still in flight for one cycle, so the reader
      // waits for the tail to move before it reads again.
      case (index_state)
        INDEX_IDLE:
          if (!entry_valid & !idx_empty & !idx_pop)
            index_state <= INDEX_REQUEST;
        INDEX_REQUEST:
          if (idx_rd_ack)
            index_state <= INDEX_WAIT;
        INDEX_WAIT:
          if (idx_rd_valid)
            index_state <= INDEX_IDLE;
        default:
          index_state <= INDEX_IDLE;
      endcase

      if (entry_load)
        entry_valid <= 1'b1;
      else if (take_release | take_discard)
        entry_valid <= 1'b0;

      if (start_superframe | go_frame) begin
        walk_active  <= 1'b1;
        walk_stopped <= 1'b0;
      end else if (go_fef | go_end) begin
        walk_active <= 1'b0;
      end else if (decide & !take_release & !take_discard) begin
        walk_stopped <= 1'b1;
      end

      idx_pop       <= take_release | take_discard;
      release_event <= first_taken;
      discard_event <= take_discard | drop;
    end
  end

  always_ff @(posedge clk) begin
    if (start_superframe)
      walk_frame <= {fire_superframe, 8'd0};
    else if (go_frame)
      walk_frame <= {superframe_index, next_frame[7:0]};
    // Held while the frame is sent, since the walk takes no entry then
    if (take_release | take_discard)
      event_context <= entry_context;
  end

  // ---------------------------------------------------------------
  // Frame fetch
  // ---------------------------------------------------------------
  // One read is in flight at a time. The free pointer doubles as the
  // fetch address, which is safe because the frame buffer always keeps
  // one word spare, so the write pointer equals it only when the word
  // is not written yet.
  //
  // A frame's first word is requested in the cycle of its release and
  // every later word in the cycle that empties the buffer, a cycle before
  // the send states alone would allow. That cycle covers the fifth cycle
  // of the frame buffer's read latency.

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_DATA,
    SEND_STATUS,
    SEND_DONE
  } send_state_t;

  send_state_t send_state;
  logic        bb_first;
  logic [1:0]  header_index;
  logic        header_unsent;
  logic        end_waiting;
  logic        cut;
  logic        stop;
  logic        read_req;
  logic        read_outstanding;
  logic        read_flush;
  logic        read_is_status;
  logic        outstanding_is_status;
  logic [11:0] free_ptr;
  logic [11:0] frame_end_addr;
  logic [11:0] fetch_words;
  logic        fetch_room;
  logic        fetch_go;
  logic        buffer_valid;
  logic        buffer_is_status;
  logic [63:0] buffer_data;
  logic        buffer_take;
  logic        return_accept;

  // A frame is out once tx_out has taken its first BBHDR byte, which is
  // when its release counts; a byte taken in the cycle of a segment start
  // has gone out before it. At a T2 frame or FEF start a frame that is out
  // and whose END has not been taken is cut, an END already waiting (SEND_DONE
  // holds bb_valid) turned into CUT; a frame that is not out is dropped with
  // no byte sent. Either way its words are freed to its end.
  assign send_active   = send_state != SEND_IDLE;
  assign first_taken   = bb_first & bb_ready;
  assign header_unsent = (send_state == SEND_HEADER) & !header_index[1] & !first_taken;
  assign end_waiting   = (send_state != SEND_DONE) | !bb_ready;
  assign cut           = segment_start & send_active & !header_unsent & end_waiting;
  assign drop          = segment_start & header_unsent;
  assign stop          = cut | drop;
  assign fetch_room    = !read_req & !read_outstanding & !read_flush & (!buffer_valid | buffer_take) &
                         !stop & (fb_wr_ptr != free_ptr);
  assign fetch_go      = fetch_room &
                         (take_release | (send_active & (send_state != SEND_DONE) & (fetch_words != 12'd0)));
  assign return_accept = read_outstanding & fb_rd_valid & !read_flush;
  assign fb_rd_req     = read_req;
  assign fb_free_ptr   = free_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req         <= 1'b0;
      read_outstanding <= 1'b0;
      read_flush       <= 1'b0;
      buffer_valid     <= 1'b0;
      free_ptr         <= 12'd0;
    end else if (clear) begin
      read_req         <= 1'b0;
      read_outstanding <= 1'b0;
      read_flush       <= 1'b0;
      buffer_valid     <= 1'b0;
      free_ptr         <= 12'd0;
    end else begin
      if (fetch_go)
        read_req <= 1'b1;
      else if (fb_rd_ack)
        read_req <= 1'b0;

      if (read_req & fb_rd_ack)
        read_outstanding <= 1'b1;
      else if (fb_rd_valid)
        read_outstanding <= 1'b0;

      if (stop)
        read_flush <= read_req | (read_outstanding & !fb_rd_valid);
      else if (read_outstanding & fb_rd_valid)
        read_flush <= 1'b0;

      if (stop)
        buffer_valid <= 1'b0;
      else if (return_accept)
        buffer_valid <= 1'b1;
      else if (buffer_take)
        buffer_valid <= 1'b0;

      if (stop)
        free_ptr <= frame_end_addr;
      else if (take_discard)
        free_ptr <= entry_end;
      else if (read_req & fb_rd_ack & !read_flush)
        free_ptr <= free_ptr + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      fb_rd_addr     <= free_ptr;
      read_is_status <= take_release ? (entry_words == 11'd0) : (fetch_words == 12'd1);
    end
    if (read_req & fb_rd_ack)
      outstanding_is_status <= read_is_status;
    if (return_accept) begin
      buffer_data      <= fb_rd_data;
      buffer_is_status <= outstanding_is_status;
    end

    if (take_release) begin
      fetch_words    <= {1'b0, entry_words} + 12'd1;
      frame_end_addr <= entry_end;
    end else if (read_req & fb_rd_ack & !read_flush) begin
      fetch_words <= fetch_words - 12'd1;
    end
  end

  // ---------------------------------------------------------------
  // Byte stream
  // ---------------------------------------------------------------

  logic [23:0] header_bytes;
  logic [7:0]  bb_byte_q;
  logic        header_step;
  logic [12:0] data_left;
  logic [63:0] shift_data;
  logic [3:0]  shift_count;
  logic        out_free;
  logic        byte_from_shift;
  logic        byte_from_buffer;
  logic        last_data_byte;

  // The first BBHDR byte is the context's plp_id as PLP_MAP holds it in the
  // cycle that tx_out takes the byte, so it is chosen at the output while it
  // waits there.
  assign bb_byte          = bb_first ? plp_wide[8*event_context +: 8] : bb_byte_q;
  assign out_free         = !bb_valid | bb_ready;
  assign header_step      = (send_state == SEND_HEADER) & out_free;
  assign byte_from_shift  = (send_state == SEND_DATA) & out_free & (shift_count != 4'd0);
  assign byte_from_buffer = (send_state == SEND_DATA) & out_free & (shift_count == 4'd0) &
                            buffer_valid & !buffer_is_status;
  assign last_data_byte   = data_left == 13'd1;
  assign buffer_take      = byte_from_buffer |
                            ((send_state == SEND_STATUS) & out_free & buffer_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      bb_valid   <= 1'b0;
      bb_first   <= 1'b0;
      bb_tag     <= TAG_IDLE;
      bb_byte_q  <= 8'd0;
    end else if (clear) begin
      send_state <= SEND_IDLE;
      bb_valid   <= 1'b0;
      bb_first   <= 1'b0;
      bb_tag     <= TAG_IDLE;
      bb_byte_q  <= 8'd0;
    end else if (cut) begin
      send_state <= SEND_DONE;
      bb_valid   <= 1'b1;
      bb_first   <= 1'b0;
      bb_tag     <= TAG_END;
      bb_byte_q  <= {6'd0, FRAME_CUT};
    end else if (drop) begin
      send_state <= SEND_IDLE;
      bb_valid   <= 1'b0;
      bb_first   <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (out_free)
            bb_valid <= 1'b0;
          if (take_release)
            send_state <= SEND_HEADER;
        end
        SEND_HEADER: begin
          if (out_free) begin
            bb_valid  <= 1'b1;
            bb_first  <= header_index == 2'd0;
            bb_tag    <= TAG_BBHDR;
            bb_byte_q <= header_bytes[23:16];
            if ((header_index == 2'd3) & (data_left == 13'd0))
              send_state <= SEND_STATUS;
            else if (header_index == 2'd3)
              send_state <= SEND_DATA;
          end
        end
        SEND_DATA: begin
          if (byte_from_shift | byte_from_buffer) begin
            bb_valid  <= 1'b1;
            bb_tag    <= TAG_BBDATA;
            bb_byte_q <= byte_from_shift ? shift_data[63:56] : buffer_data[63:56];
            if (last_data_byte)
              send_state <= SEND_STATUS;
          end else if (out_free) begin
            bb_valid <= 1'b0;
          end
        end
        SEND_STATUS: begin
          if (out_free) begin
            bb_valid  <= buffer_valid;
            bb_tag    <= TAG_END;
            bb_byte_q <= {6'd0, buffer_data[1:0]};
            if (buffer_valid)
              send_state <= SEND_DONE;
          end
        end
        SEND_DONE: begin
          if (out_free) begin
            bb_valid   <= 1'b0;
            send_state <= SEND_IDLE;
          end
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_release) begin
      header_bytes <= {entry_number[7:0], entry_intl, 2'b00, entry_length[12:8], entry_length[7:0]};
      header_index <= 2'd0;
      data_left    <= entry_length;
      shift_count  <= 4'd0;
    end else begin
      // The first step offers the plp_id from the output select, so the
      // bytes held here move from the second
      if (header_step) begin
        if (header_index != 2'd0)
          header_bytes <= {header_bytes[15:0], 8'd0};
        header_index <= header_index + 2'd1;
      end
      if (byte_from_shift) begin
        shift_data  <= {shift_data[55:0], 8'd0};
        shift_count <= shift_count - 4'd1;
        data_left   <= data_left - 13'd1;
      end else if (byte_from_buffer) begin
        shift_data  <= {buffer_data[55:0], 8'd0};
        shift_count <= 4'd7;
        data_left   <= data_left - 13'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Late and clock enable
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      late <= 1'b0;
    else if (clear)
      late <= 1'b0;
    else
      late <= stamp_late | (take_discard & entry_before) | stop;
  end

  // The enable is for the next cycle, as the unit gate takes it through a
  // flip-flop. A running segment needs the clock only at a tick and in the
  // cycle after its count reaches zero, because time moves only at the
  // tick. A pending emission wakes the unit from the compare, a cycle
  // before the compare register fires.
  logic busy;
  logic segment_wait;
  logic index_request_next;

  assign segment_wait = running & (tick_ahead | (tick & (remaining == 24'd1)) | (remaining == 24'd0));

  assign busy = (calc_state != CALC_IDLE) | fire_q | segment_wait | decide | boundary_q |
                p1_start | fef_start | late | idx_pop | release_event | discard_event |
                (index_state != INDEX_IDLE) | (!entry_valid & !idx_empty) |
                send_active | read_req | read_outstanding | read_flush | bb_valid;

  assign clock_enable = busy | clear | ts_stamp_valid | (compare_enable & fire_now);

  // Events for other units, one cycle ahead of the registers that carry them
  assign index_request_next = (index_state == INDEX_IDLE) & !entry_valid & !idx_empty & !idx_pop;

  assign fb_wake    = fetch_go | first_taken | take_discard | drop;
  assign index_wake = index_request_next | take_release | take_discard;
  assign frame_wake = start_superframe | go_frame | go_fef;
  assign byte_wake  = send_active;
  assign late_wake  = stamp_late | (take_discard & entry_before) | stop;

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // The history is a register that reset clears: the gated clock does not
  // tick in reset, so $past would compare against a sample from before it.
  logic start_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_history <= 1'b0;
    else
      start_history <= start_superframe & !clear;
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !start_history || p1_start);

  // A pending emission that time has reached always finds the compare open
  assert property (@(posedge clk_free) disable iff (!rst_n)
    !fire_now || compare_enable);

  assert property (@(posedge clk) disable iff (!rst_n)
    !fb_rd_req || (fb_rd_addr != fb_wr_ptr) || read_flush);

  assert property (@(posedge clk) disable iff (!rst_n)
    !take_release || (free_ptr == entry_start));

  assert property (@(posedge clk) disable iff (!rst_n)
    !entry_load || ((idx_rd_data[30:29] == 2'd0) && (idx_rd_data[15:12] == 4'd0)));

endmodule
