// ---------------------------------------------------------------
// fb_ctrl.sv   frame buffer queues, banks and counters
// ---------------------------------------------------------------

module fb_ctrl #(
  parameter int NUM_PLP = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 fe_abort,

  input  logic                 frame_start,
  input  logic [11:0]          frame_number,
  input  logic [7:0]           frame_plp_id,
  input  logic                 frame_intl,
  input  logic [12:0]          frame_length,
  input  logic                 frame_data_valid,
  input  logic [31:0]          frame_data,
  input  logic                 frame_end,
  input  logic [1:0]           frame_status,
  input  logic [NUM_PLP*9-1:0] plp_map,

  output logic                 index_wr_en,
  output logic [47:0]          index_wr_data,
  input  logic                 index_full,

  input  logic                 rd_req,
  input  logic [11:0]          rd_addr,
  output logic                 rd_ack,
  output logic                 rd_valid,
  output logic [63:0]          rd_data,
  output logic [11:0]          wr_ptr,
  input  logic [11:0]          free_ptr,
  output logic                 overflow,

  input  logic                 release_event,
  input  logic                 discard_event,
  input  logic [3:0]           event_context,

  input  logic                 stats_request,
  input  logic [3:0]           stats_select,
  output logic [63:0]          stats_snapshot,
  output logic                 stats_ready,

  output logic                 clock_enable,
  output logic                 index_write_wake,
  output logic                 overflow_wake,

  input  logic                 bist_clk,
  input  logic                 bist_en,
  input  logic [7:0]           bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_pattern,
  output logic [8*64-1:0]      bist_rd_data
);

  import otsego_pkg::*;

  localparam int BANKS = 8;

  // ---------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------
  // Parser events run down a three-stage line. Admission of a frame is
  // decided in the second stage, so its data reaches the packer after
  // the frame state is loaded. Frame starts are at least two cycles apart.

  logic        start_s1;
  logic        data_valid_s1;
  logic        end_s1;
  logic        abort_s1;
  logic [31:0] data_s1;
  logic [1:0]  status_s1;
  logic [11:0] number_s1;
  logic [7:0]  plp_id_s1;
  logic        intl_s1;
  logic [12:0] length_s1;

  logic        start_s2;
  logic        data_valid_s2;
  logic        end_s2;
  logic        abort_s2;
  logic [31:0] data_s2;
  logic [1:0]  status_s2;

  logic        data_valid_s3;
  logic        end_s3;
  logic        abort_s3;
  logic [31:0] data_s3;
  logic [1:0]  status_s3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_s1      <= 1'b0;
      data_valid_s1 <= 1'b0;
      end_s1        <= 1'b0;
      abort_s1      <= 1'b0;
      start_s2      <= 1'b0;
      data_valid_s2 <= 1'b0;
      end_s2        <= 1'b0;
      abort_s2      <= 1'b0;
      data_valid_s3 <= 1'b0;
      end_s3        <= 1'b0;
      abort_s3      <= 1'b0;
    end else if (clear) begin
      start_s1      <= 1'b0;
      data_valid_s1 <= 1'b0;
      end_s1        <= 1'b0;
      abort_s1      <= 1'b0;
      start_s2      <= 1'b0;
      data_valid_s2 <= 1'b0;
      end_s2        <= 1'b0;
      abort_s2      <= 1'b0;
      data_valid_s3 <= 1'b0;
      end_s3        <= 1'b0;
      abort_s3      <= 1'b0;
    end else begin
      start_s1      <= frame_start;
      data_valid_s1 <= frame_data_valid;
      end_s1        <= frame_end;
      abort_s1      <= fe_abort;
      start_s2      <= start_s1;
      data_valid_s2 <= data_valid_s1;
      end_s2        <= end_s1;
      abort_s2      <= abort_s1;
      data_valid_s3 <= data_valid_s2;
      end_s3        <= end_s2;
      abort_s3      <= abort_s2;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_data_valid)
      data_s1 <= frame_data;
    if (frame_end)
      status_s1 <= frame_status;
    if (frame_start) begin
      number_s1 <= frame_number;
      plp_id_s1 <= frame_plp_id;
      intl_s1   <= frame_intl;
      length_s1 <= frame_length;
    end
    if (data_valid_s1)
      data_s2 <= data_s1;
    if (end_s1)
      status_s2 <= status_s1;
    if (data_valid_s2)
      data_s3 <= data_s2;
    if (end_s2)
      status_s3 <= status_s2;
  end

  // ---------------------------------------------------------------
  // Context lookup and frame size
  // ---------------------------------------------------------------

  logic [NUM_PLP-1:0] map_enabled;
  logic [NUM_PLP-1:0] map_disabled;
  logic               context_found;
  logic [3:0]         context_index;
  logic               disabled_found;
  logic [3:0]         disabled_index;

  always_comb begin
    for (int k = 0; k < NUM_PLP; k++) begin
      map_enabled[k]  = plp_map[k*9+8] & (plp_map[k*9 +: 8] == plp_id_s1);
      map_disabled[k] = !plp_map[k*9+8] & (plp_map[k*9 +: 8] == plp_id_s1);
    end
  end

  // Lowest context wins
  always_comb begin
    context_found  = 1'b0;
    context_index  = 4'd0;
    disabled_found = 1'b0;
    disabled_index = 4'd0;
    for (int k = NUM_PLP - 1; k >= 0; k--) begin
      if (map_enabled[k]) begin
        context_found = 1'b1;
        context_index = 4'(k);
      end
      if (map_disabled[k]) begin
        disabled_found = 1'b1;
        disabled_index = 4'(k);
      end
    end
  end

  logic [10:0] data_words_s1;
  logic [11:0] parser_words_s1;

  assign data_words_s1   = {1'b0, length_s1[12:3]} + {10'd0, |length_s1[2:0]};
  assign parser_words_s1 = {1'b0, length_s1[12:2]} + {11'd0, |length_s1[1:0]};

  // One word is always kept spare, so that a full buffer never makes the
  // write and free pointers equal.
  logic [11:0] alloc_ptr;

  logic        context_found_s2;
  logic [3:0]  context_s2;
  logic        disabled_found_s2;
  logic [3:0]  disabled_s2;
  logic [10:0] data_words_s2;
  logic [11:0] frame_words_s2;
  logic [11:0] parser_words_s2;
  logic [11:0] available_s2;
  logic [11:0] number_s2;
  logic        intl_s2;
  logic [12:0] length_s2;

  always_ff @(posedge clk) begin
    if (start_s1) begin
      context_found_s2  <= context_found;
      context_s2        <= context_index;
      disabled_found_s2 <= disabled_found;
      disabled_s2       <= disabled_index;
      data_words_s2     <= data_words_s1;
      frame_words_s2    <= {1'b0, data_words_s1} + 12'd1;
      parser_words_s2   <= parser_words_s1;
      available_s2      <= free_ptr - alloc_ptr - 12'd1;
      number_s2         <= number_s1;
      intl_s2           <= intl_s1;
      length_s2         <= length_s1;
    end
  end

  // ---------------------------------------------------------------
  // Admission and room
  // ---------------------------------------------------------------
  // A frame is allocated its full size at once, but its last words may
  // still hold older frames. The deficit counts them and falls as free_ptr
  // moves. free_ptr also moves while this clock is stopped, so each step is
  // taken from the last value seen. The free count and free_seen are both
  // taken in the cycle before admission, and free_seen holds over it.

  logic [11:0] deficit;
  logic [11:0] free_seen;
  logic [11:0] free_step;
  logic [12:0] deficit_left;
  logic [12:0] deficit_new;
  logic [11:0] deficit_next;
  logic        room_owed;

  logic        start_valid;
  logic        admit;
  logic        drop_overflow;
  logic        drop_disabled;
  logic [11:0] alloc_next;
  logic [11:0] status_addr_next;

  assign free_step     = free_ptr - free_seen;
  assign deficit_left  = {1'b0, deficit} - {1'b0, free_step};
  assign deficit_new   = {1'b0, frame_words_s2} - {1'b0, available_s2};

  // A deficit left after the previous frame's end means that its status
  // word is still waiting, so the new frame is dropped.
  assign start_valid      = start_s2 & !abort_s2;
  assign admit            = start_valid & context_found_s2 & !room_owed & !index_full;
  assign drop_overflow    = start_valid & context_found_s2 & (room_owed | index_full);
  assign drop_disabled    = start_valid & !context_found_s2 & disabled_found_s2;
  assign alloc_next       = alloc_ptr + frame_words_s2;
  assign status_addr_next = alloc_ptr + {1'b0, data_words_s2};

  always_comb begin
    if (admit)
      deficit_next = deficit_new[12] ? 12'd0 : deficit_new[11:0];
    else
      deficit_next = deficit_left[12] ? 12'd0 : deficit_left[11:0];
  end

  // The flag that the deficit is not zero has its own register, to keep
  // the zero test off the admission and clock enable paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= 12'd0;
      deficit   <= 12'd0;
      room_owed <= 1'b0;
      free_seen <= 12'd0;
    end else if (clear) begin
      alloc_ptr <= 12'd0;
      deficit   <= 12'd0;
      room_owed <= 1'b0;
      free_seen <= 12'd0;
    end else begin
      deficit   <= deficit_next;
      room_owed <= deficit_next != 12'd0;
      if (admit)
        alloc_ptr <= alloc_next;
      else
        free_seen <= free_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (admit)
      index_wr_data <= {number_s2, context_s2, intl_s2, 2'b00, length_s2, 4'd0, alloc_ptr};
  end

  // ---------------------------------------------------------------
  // Write packing
  // ---------------------------------------------------------------

  logic        frame_open;
  logic        frame_overrun;
  logic [3:0]  frame_context;
  logic [11:0] data_ptr;
  logic [11:0] status_addr;
  logic [10:0] data_left;
  logic [11:0] words_left;
  logic        half_valid;
  logic [31:0] half_data;
  logic        status_wait;
  logic [1:0]  status_held;

  logic        close_frame;
  logic        frame_short;
  logic [1:0]  close_status;
  logic        pack_word;
  logic        write_padded;
  logic        word_ready;
  logic        word_free;
  logic        overrun;
  logic        write_data_word;
  logic        write_status;
  logic [1:0]  status_value;

  assign close_frame  = frame_open & (abort_s3 | end_s3);
  assign frame_short  = words_left != 12'd0;
  assign close_status = (abort_s3 | frame_short | frame_overrun) ? FRAME_ABORTED : status_s3;
  assign pack_word    = frame_open & !abort_s3 & data_valid_s3 & frame_short;
  assign write_padded = pack_word & !half_valid & (words_left == 12'd1);
  assign word_ready   = pack_word & (half_valid | write_padded) & !frame_overrun;

  // A data word may go only to a word that no older frame holds, which
  // are all but the last deficit words of the frame.
  assign word_free       = {1'b0, data_left} >= deficit;
  assign write_data_word = word_ready & word_free;
  assign overrun         = word_ready & !word_free;
  assign write_status    = !room_owed & (close_frame | status_wait);
  assign status_value    = status_wait ? status_held : close_status;

  logic        write_valid;
  logic [11:0] write_addr;
  logic [63:0] write_data;

  // The write pointer moves as a write is issued, a cycle before the word
  // reaches its bank. A read of that word can be acknowledged in the next
  // cycle at the earliest, and it reaches the macro after the write. While
  // a status word waits, the pointer stays at the first unwritten word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      frame_overrun <= 1'b0;
      status_wait   <= 1'b0;
      half_valid    <= 1'b0;
      write_valid   <= 1'b0;
      wr_ptr        <= 12'd0;
      index_wr_en   <= 1'b0;
      overflow      <= 1'b0;
    end else if (clear) begin
      frame_open    <= 1'b0;
      frame_overrun <= 1'b0;
      status_wait   <= 1'b0;
      half_valid    <= 1'b0;
      write_valid   <= 1'b0;
      wr_ptr        <= 12'd0;
      index_wr_en   <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      write_valid <= write_status | write_data_word;
      index_wr_en <= admit;
      overflow    <= drop_overflow | overrun;

      if (write_status)
        wr_ptr <= status_addr + 12'd1;
      else if (write_data_word)
        wr_ptr <= data_ptr + 12'd1;

      if (start_s2)
        frame_open <= admit;
      else if (close_frame)
        frame_open <= 1'b0;

      if (admit)
        frame_overrun <= 1'b0;
      else if (overrun)
        frame_overrun <= 1'b1;

      if (close_frame & room_owed)
        status_wait <= 1'b1;
      else if (write_status)
        status_wait <= 1'b0;

      if (start_s2)
        half_valid <= 1'b0;
      else if (pack_word)
        half_valid <= !half_valid & !write_padded;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      frame_context <= context_s2;
      data_ptr      <= alloc_ptr;
      status_addr   <= status_addr_next;
      data_left     <= data_words_s2;
      words_left    <= parser_words_s2;
    end else begin
      if (pack_word)
        words_left <= words_left - 12'd1;
      if (write_data_word) begin
        data_ptr  <= data_ptr + 12'd1;
        data_left <= data_left - 11'd1;
      end
    end

    if (pack_word & !half_valid)
      half_data <= data_s3;

    if (close_frame)
      status_held <= close_status;

    if (write_status) begin
      write_addr <= status_addr;
      write_data <= {62'd0, status_value};
    end else if (write_data_word) begin
      write_addr <= data_ptr;
      write_data <= half_valid ? {half_data, data_s3} : {data_s3, 32'd0};
    end
  end

  // ---------------------------------------------------------------
  // Bank issue
  // ---------------------------------------------------------------
  // The write always goes ahead. A read on the same bank is not
  // acknowledged and is retried by the scheduler in the next cycle.

  logic [2:0]       write_bank;
  logic [2:0]       read_bank;
  logic [BANKS-1:0] write_select;
  logic [BANKS-1:0] read_select;

  assign write_bank = write_addr[2:0];
  assign read_bank  = rd_addr[2:0];
  assign rd_ack     = rd_req & !clear & !(write_valid & (write_bank == read_bank));

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      write_select[i] = write_valid & (write_bank == 3'(i));
      read_select[i]  = rd_ack & (read_bank == 3'(i));
    end
  end

  logic [BANKS-1:0] bank_men;
  logic [BANKS-1:0] bank_wen;
  logic [BANKS-1:0] bank_ren;
  logic [8:0]       bank_addr [BANKS];
  logic [63:0]      bank_wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
    end else if (clear) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
    end else begin
      bank_men <= write_select | read_select;
      bank_wen <= write_select;
      bank_ren <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BANKS; i++) begin
      if (write_select[i])
        bank_addr[i] <= write_addr[11:3];
      else if (read_select[i])
        bank_addr[i] <= rd_addr[11:3];
    end
    if (write_valid)
      bank_wr_data <= write_data;
  end

  // ---------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------

  logic [63:0] bank_rd_data [BANKS];

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    fb_bank_ram u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .men          (bank_men[i]),
      .wen          (bank_wen[i]),
      .ren          (bank_ren[i]),
      .addr         (bank_addr[i]),
      .wr_data      (bank_wr_data),
      .rd_data      (bank_rd_data[i]),
      .bist_clk     (bist_clk),
      .bist_en      (bist_en),
      .bist_men     (bist_men[i]),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern)
    );

    assign bist_rd_data[i*64 +: 64] = bank_rd_data[i];
  end

  // ---------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------
  // Macro read at the end of the cycle after the ack and capture at the
  // pins one cycle later. The bank is decoded in the next cycle, and the
  // multiplexer and output register follow in the cycle after that.

  logic       read_issue;
  logic       read_capture;
  logic       read_decode;
  logic       read_return;
  logic [2:0] read_bank_issue;
  logic [2:0] read_bank_capture;
  logic [2:0] read_bank_decode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue   <= 1'b0;
      read_capture <= 1'b0;
      read_decode  <= 1'b0;
      read_return  <= 1'b0;
      rd_valid     <= 1'b0;
    end else if (clear) begin
      read_issue   <= 1'b0;
      read_capture <= 1'b0;
      read_decode  <= 1'b0;
      read_return  <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      read_issue   <= rd_ack;
      read_capture <= read_issue;
      read_decode  <= read_capture;
      read_return  <= read_decode;
      rd_valid     <= read_return;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_ack)
      read_bank_issue <= read_bank;
    if (read_issue)
      read_bank_capture <= read_bank_issue;
    if (read_capture)
      read_bank_decode <= read_bank_capture;
  end

  // Column selects
  // Banks 0 to 3 stand in the west column and 4 to 7 in the east. Each
  // column's half of the multiplexer has its own copy of the one-hot
  // select, placed beside it, so that no select net crosses the spine.
  // The copies are kept apart because synthesis would merge them.
  logic [3:0] row_decoded;
  logic [3:0] west_select;
  logic [3:0] east_select;
  logic       east_column;

  always_comb begin
    for (int k = 0; k < 4; k++)
      row_decoded[k] = read_bank_decode[1:0] == 2'(k);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (read_decode)
      west_select <= row_decoded;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (read_decode)
      east_select <= row_decoded;
  end

  always_ff @(posedge clk) begin
    if (read_decode)
      east_column <= read_bank_decode[2];
  end

  // Bank multiplexer
  logic [63:0] west_data;
  logic [63:0] east_data;

  always_comb begin
    west_data = 64'd0;
    east_data = 64'd0;
    for (int k = 0; k < 4; k++) begin
      west_data = west_data | ({64{west_select[k]}} & bank_rd_data[k]);
      east_data = east_data | ({64{east_select[k]}} & bank_rd_data[4 + k]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_return)
      rd_data <= east_column ? east_data : west_data;
  end

  // ---------------------------------------------------------------
  // Per-context counters
  // ---------------------------------------------------------------
  // Counters are cleared by chip reset only.

  logic       stored_hit;
  logic       bad_hit;
  logic       released_hit;
  logic       discarded_hit;
  logic       unmapped_hit;
  logic [3:0] stored_context;
  logic [3:0] bad_context;
  logic [3:0] released_context;
  logic [3:0] discarded_context;
  logic [3:0] unmapped_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_hit    <= 1'b0;
      bad_hit       <= 1'b0;
      released_hit  <= 1'b0;
      discarded_hit <= 1'b0;
      unmapped_hit  <= 1'b0;
    end else begin
      stored_hit    <= admit;
      bad_hit       <= close_frame & (close_status != FRAME_GOOD);
      released_hit  <= release_event;
      discarded_hit <= discard_event;
      unmapped_hit  <= drop_disabled;
    end
  end

  always_ff @(posedge clk) begin
    if (admit)
      stored_context <= context_s2;
    if (close_frame)
      bad_context <= frame_context;
    if (release_event | discard_event) begin
      released_context  <= event_context;
      discarded_context <= event_context;
    end
    if (drop_disabled)
      unmapped_context <= disabled_s2;
  end

  logic [15:0] count_stored    [NUM_PLP];
  logic [15:0] count_bad       [NUM_PLP];
  logic [15:0] count_released  [NUM_PLP];
  logic [15:0] count_discarded [NUM_PLP];

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  for (genvar k = 0; k < NUM_PLP; k++) begin : g_counter
    logic       stored_inc;
    logic       bad_inc;
    logic       released_inc;
    logic [1:0] discarded_inc;

    assign stored_inc    = stored_hit & (stored_context == 4'(k));
    assign bad_inc       = bad_hit & (bad_context == 4'(k));
    assign released_inc  = released_hit & (released_context == 4'(k));
    assign discarded_inc = {1'b0, discarded_hit & (discarded_context == 4'(k))} +
                           {1'b0, unmapped_hit & (unmapped_context == 4'(k))};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_stored[k]    <= 16'd0;
        count_bad[k]       <= 16'd0;
        count_released[k]  <= 16'd0;
        count_discarded[k] <= 16'd0;
      end else begin
        if (stored_inc)
          count_stored[k] <= saturate_add(count_stored[k], 2'd1);
        if (bad_inc)
          count_bad[k] <= saturate_add(count_bad[k], 2'd1);
        if (released_inc)
          count_released[k] <= saturate_add(count_released[k], 2'd1);
        if (discarded_inc != 2'd0)
          count_discarded[k] <= saturate_add(count_discarded[k], discarded_inc);
      end
    end
  end

  // ---------------------------------------------------------------
  // Statistics snapshot
  // ---------------------------------------------------------------

  // The context number crosses from the TAP's clock. It is held there and
  // taken in the cycle that sees the synchronized request toggle, decoded
  // one-hot straight into registers; the counters are read a cycle later
  // through the core's own multiplexer. The crossing then ends on 16
  // registers with a decoder ahead of them, not on the 64-bit snapshot
  // behind a 16:1 multiplexer.
  logic                request_seen;
  logic                snapshot_take;
  logic                snapshot_load;
  logic [NUM_PLP-1:0]  snapshot_select;
  logic [63:0]         snapshot_value;

  assign snapshot_take = stats_request != request_seen;

  always_comb begin
    snapshot_value = 64'd0;
    for (int k = 0; k < NUM_PLP; k++) begin
      if (snapshot_select[k])
        snapshot_value = snapshot_value |
                         {count_stored[k], count_released[k], count_discarded[k], count_bad[k]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen    <= 1'b0;
      snapshot_load   <= 1'b0;
      snapshot_select <= '0;
    end else begin
      snapshot_load <= snapshot_take;
      if (snapshot_take) begin
        request_seen <= stats_request;
        for (int k = 0; k < NUM_PLP; k++)
          snapshot_select[k] <= stats_select == 4'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_ready    <= 1'b0;
      stats_snapshot <= 64'd0;
    end else if (snapshot_load) begin
      stats_ready    <= !stats_ready;
      stats_snapshot <= snapshot_value;
    end
  end

  // ---------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------

  logic busy;

  assign busy = start_s1 | data_valid_s1 | end_s1 | abort_s1 |
                start_s2 | data_valid_s2 | end_s2 | abort_s2 |
                data_valid_s3 | end_s3 | abort_s3 |
                write_valid | (|bank_men) |
                read_issue | read_capture | read_decode | read_return | rd_valid |
                index_wr_en | overflow |
                stored_hit | bad_hit | released_hit | discarded_hit | unmapped_hit;

  assign index_write_wake = admit;
  assign overflow_wake    = drop_overflow | overrun;

  // A waiting status word keeps the clock running. While words are owed,
  // a move of free_ptr opens the gate too, so that the moves seen as one
  // step stay far below the 4096 words that the modular step can count.
  assign clock_enable = busy | clear | bist_en | fe_abort |
                        frame_start | frame_data_valid | frame_end |
                        rd_req | release_event | discard_event | snapshot_take |
                        snapshot_load | status_wait | (room_owed & (free_ptr != free_seen));

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // The history is kept in registers that reset clears, because this clock
  // is stopped in reset and a sample from before it would be compared.
  logic       write_issued;
  logic [2:0] write_issued_bank;
  logic       start_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_issued      <= 1'b0;
      write_issued_bank <= 3'd0;
      start_seen        <= 1'b0;
    end else begin
      // Every packed word reaches its bank in the next cycle
      if (write_issued)
        assert (bank_wen == BANKS'(1 << write_issued_bank));
      if (start_seen)
        assert (!frame_start);
      write_issued      <= write_valid & !clear;
      write_issued_bank <= write_bank;
      start_seen        <= frame_start;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !frame_end || (!frame_start && !frame_data_valid));

  assert property (@(posedge clk) disable iff (!rst_n)
    !start_s2 || !frame_open || close_frame);

  // While older frames still hold words of the open frame, the write
  // pointer stays short of free_ptr, because equal pointers read as empty.
  assert property (@(posedge clk) disable iff (!rst_n)
    deficit_left[12] || (deficit_left == 13'd0) || (wr_ptr != free_ptr));

  // The multiplexer takes a capture register one cycle after it loads, so
  // a bank is never read in two cycles in a row.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_ack && read_issue && (read_bank == read_bank_issue)));

endmodule
