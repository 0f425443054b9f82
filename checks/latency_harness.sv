// ---------------------------------------------------------------
// latency_harness.sv   pin-to-effect latencies on the RTL
// ---------------------------------------------------------------

module latency_harness;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [12:0] T2MI_PID = 13'h1000;
  localparam logic [12:0] NULL_PID = 13'h1FFF;
  localparam real         CORE_NS  = 8.413;

  // Loss kinds
  localparam int LOSS_NONE    = 0;
  localparam int LOSS_TEI     = 1;
  localparam int LOSS_CC      = 2;
  localparam int LOSS_SHORT   = 3;
  localparam int LOSS_POINTER = 4;

  // ---------------------------------------------------------------
  // Chip and clocks
  // ---------------------------------------------------------------

  logic       clk         = 1'b0;
  logic       rst_n       = 1'b1;
  logic       ts_clk      = 1'b0;
  logic [7:0] ts_data     = 8'h00;
  logic       ts_valid    = 1'b0;
  logic       ts_sync     = 1'b0;
  logic       pps         = 1'b0;
  logic       jtag_tck    = 1'b0;
  logic       jtag_tms    = 1'b1;
  logic       jtag_tdi    = 1'b0;
  logic       jtag_trst_n = 1'b1;

  wire        tx_clk;
  wire  [7:0] tx_data;
  wire  [2:0] tx_tag;
  wire        tx_p1;
  wire        st_tb_lock;
  wire        st_ts_lock;
  wire        st_crc_err;
  wire        st_overflow;
  wire        st_late;
  wire        st_fef;
  wire        jtag_tdo;
  wire        scan_out0;
  wire        scan_out1;

  otsego_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ts_clk      (ts_clk),
    .ts_data     (ts_data),
    .ts_valid    (ts_valid),
    .ts_sync     (ts_sync),
    .pps         (pps),
    .tx_clk      (tx_clk),
    .tx_data     (tx_data),
    .tx_tag      (tx_tag),
    .tx_p1       (tx_p1),
    .st_tb_lock  (st_tb_lock),
    .st_ts_lock  (st_ts_lock),
    .st_crc_err  (st_crc_err),
    .st_overflow (st_overflow),
    .st_late     (st_late),
    .st_fef      (st_fef),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in0    (1'b0),
    .scan_in1    (1'b0),
    .scan_out0   (scan_out0),
    .scan_out1   (scan_out1)
  );

  real ts_ns     = 37.037;
  real ts_start  = 3.7;
  real tck_start = 11.0;
  bit  ts_run    = 1'b1;

  always begin
    #4.207;
    clk = 1'b1;
    #4.206;
    clk = 1'b0;
  end

  initial begin
    #(ts_start);
    forever begin
      #(ts_ns / 2.0);
      if (ts_run || ts_clk)
        ts_clk = ~ts_clk;
    end
  end

  initial begin
    #(tck_start);
    forever #50.0 jtag_tck = ~jtag_tck;
  end

  // ---------------------------------------------------------------
  // Core cycles, numbered as in the interface
  // ---------------------------------------------------------------

  longint cycle   = -1;
  bit     started = 1'b0;

  always @(posedge clk) begin
    #0.001;
    if (!rst_n) begin
      started = 1'b0;
      cycle   = -1;
    end else if (!started && dut.u_core.core_rst_n) begin
      started = 1'b1;
      cycle   = 0;
      if (dut.u_core.phase != 4'd0)
        $display("ERROR phase %0d in cycle 0", dut.u_core.phase);
    end else if (started) begin
      cycle++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.002;
  endtask

  // ---------------------------------------------------------------
  // TS byte queue and driver
  // ---------------------------------------------------------------

  bit         q_valid [$];
  bit         q_sync  [$];
  logic [7:0] q_data  [$];
  int         q_mark  [$];

  real    mark_time [int];
  int     mark_pending = -1;
  int     stop_after   = -1;
  int     stop_mark    = -1;
  int     edges_after  = 0;
  logic [3:0] cc       = 4'd0;

  always @(posedge ts_clk) begin
    if (mark_pending >= 0) begin
      mark_time[mark_pending] = $realtime;
      if (mark_pending == stop_mark)
        edges_after = 0;
      mark_pending = -1;
    end else if (stop_mark >= 0 && mark_time.exists(stop_mark)) begin
      edges_after++;
      if (edges_after == stop_after)
        ts_run = 1'b0;
    end
    #1;
    if (q_valid.size() != 0) begin
      ts_valid = q_valid.pop_front();
      ts_sync  = q_sync.pop_front();
      ts_data  = q_data.pop_front();
      mark_pending = q_mark.pop_front();
    end else begin
      ts_valid = 1'b0;
      ts_sync  = 1'b0;
      ts_data  = 8'h00;
    end
  end

  task automatic put_byte(input bit valid, input bit sync, input logic [7:0] value, input int mark);
    q_valid.push_back(valid);
    q_sync.push_back(sync);
    q_data.push_back(value);
    q_mark.push_back(mark);
  endtask

  task automatic put_idle(input int count);
    repeat (count) put_byte(1'b0, 1'b0, 8'h00, -1);
  endtask

  task automatic wait_sent();
    while (q_valid.size() != 0)
      @(posedge ts_clk);
    repeat (2) @(posedge ts_clk);
  endtask

  // ---------------------------------------------------------------
  // T2-MI packets
  // ---------------------------------------------------------------

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc;
    for (int i = 7; i >= 0; i--) begin
      if (result[31] ^ value[i])
        result = {result[30:0], 1'b0} ^ 32'h04C11DB7;
      else
        result = {result[30:0], 1'b0};
    end
    return result;
  endfunction

  logic [7:0] packet [$];
  logic [7:0] packet_count = 8'd0;

  // payload_len in bits is given apart from the payload, so that a length
  // error can be sent
  task automatic make_packet(input logic [7:0] kind, input logic [3:0] superframe, input logic [7:0] payload [$],
                             input int length_bits, input bit corrupt);
    logic [31:0] crc;
    packet.delete();
    packet.push_back(kind);
    packet.push_back(packet_count);
    packet.push_back({superframe, 4'h0});
    packet.push_back(8'h00);
    packet.push_back(8'(length_bits >> 8));
    packet.push_back(8'(length_bits));
    packet_count++;
    foreach (payload[i])
      packet.push_back(payload[i]);
    crc = 32'hFFFF_FFFF;
    foreach (packet[i])
      crc = crc_byte(crc, packet[i]);
    if (corrupt)
      crc = ~crc;
    for (int i = 3; i >= 0; i--)
      packet.push_back(crc[i*8 +: 8]);
  endtask

  // TS packets carrying the packet, which starts lead bytes after the
  // pointer of the first one. The last byte carries mark. With a loss, TS
  // packet lost_at of the send is lost and mark goes on the byte at which
  // that shows, and the send ends there.
  task automatic send_packet(input int lead, input int mark, input int lost_at, input int loss);
    int position;
    int ts_index;
    int total;
    total    = packet.size();
    position = -lead;
    ts_index = 0;
    while (position < total) begin
      bit         pusi;
      bit         tei;
      logic [3:0] counter;
      int         first;
      int         length;
      pusi    = (ts_index == 0) || (ts_index == lost_at && loss == LOSS_POINTER);
      tei     = (ts_index == lost_at && loss == LOSS_TEI);
      counter = cc;
      if (ts_index == lost_at && loss == LOSS_CC)
        counter = cc + 4'd5;
      cc     = counter + 4'd1;
      length = (ts_index == lost_at && loss == LOSS_SHORT) ? 100 : 188;
      put_byte(1'b1, 1'b1, 8'h47, -1);
      put_byte(1'b1, 1'b0, {tei, pusi, 1'b0, T2MI_PID[12:8]}, -1);
      put_byte(1'b1, 1'b0, T2MI_PID[7:0], -1);
      put_byte(1'b1, 1'b0, {4'b0001, counter}, (ts_index == lost_at && (loss == LOSS_TEI || loss == LOSS_CC)) ? mark : -1);
      first = 4;
      if (pusi) begin
        if (ts_index == lost_at && loss == LOSS_POINTER)
          put_byte(1'b1, 1'b0, 8'd200, mark);
        else
          put_byte(1'b1, 1'b0, 8'(lead), -1);
        first = 5;
      end
      for (int i = first; i < length; i++) begin
        if (position >= 0 && position < total && !(ts_index == lost_at))
          put_byte(1'b1, 1'b0, packet[position], (position == total - 1 && lost_at < 0) ? mark : -1);
        else
          put_byte(1'b1, 1'b0, 8'hFF, -1);
        if (!(ts_index == lost_at))
          position++;
      end
      if (ts_index == lost_at) begin
        // A short packet shows at the next sync byte
        if (loss == LOSS_SHORT) begin
          put_byte(1'b1, 1'b1, 8'h47, mark);
          put_byte(1'b1, 1'b0, {3'b000, NULL_PID[12:8]}, -1);
          put_byte(1'b1, 1'b0, NULL_PID[7:0], -1);
          put_byte(1'b1, 1'b0, 8'h10, -1);
          repeat (184) put_byte(1'b1, 1'b0, 8'hFF, -1);
        end
        return;
      end
      ts_index++;
    end
  endtask

  task automatic put_entry(inout logic [7:0] payload [$], input logic [7:0] address, input logic [31:0] value);
    payload.push_back(address);
    for (int i = 3; i >= 0; i--)
      payload.push_back(value[i*8 +: 8]);
  endtask

  task automatic make_writes(input logic [7:0] addresses [$], input logic [31:0] values [$], input bit corrupt);
    logic [7:0] payload [$];
    foreach (addresses[k])
      put_entry(payload, addresses[k], values[k]);
    make_packet(8'h80, 4'h0, payload, 8 * payload.size(), corrupt);
  endtask

  task automatic write_now(input logic [7:0] address, input logic [31:0] value);
    logic [7:0]  addresses [$];
    logic [31:0] values    [$];
    addresses.push_back(address);
    values.push_back(value);
    make_writes(addresses, values, 1'b0);
    send_packet(0, -1, -1, LOSS_NONE);
    put_idle(4);
    wait_sent();
    wait_cycles(60);
  endtask

  task automatic make_stamp(input logic [3:0] superframe, input logic [39:0] seconds, input logic [26:0] subsec,
                            input int length_bits);
    logic [7:0]  payload [$];
    logic [39:0] tail;
    payload.push_back(8'h00);
    for (int i = 4; i >= 0; i--)
      payload.push_back(seconds[i*8 +: 8]);
    tail = {subsec, 13'h0};
    for (int i = 4; i >= 0; i--)
      payload.push_back(tail[i*8 +: 8]);
    make_packet(8'h20, superframe, payload, length_bits, 1'b0);
  endtask

  task automatic make_frame(input logic [7:0] plp, input logic [7:0] index, input logic [3:0] superframe,
                            input int length, input bit corrupt);
    logic [7:0] payload [$];
    payload.push_back(index);
    payload.push_back(plp);
    payload.push_back(8'h00);
    for (int i = 0; i < length; i++)
      payload.push_back(8'(i * 7 + length));
    make_packet(8'h00, superframe, payload, 8 * payload.size(), corrupt);
  endtask

  // ---------------------------------------------------------------
  // Effect watch
  // ---------------------------------------------------------------

  localparam int WATCH_NONE      = 0;
  localparam int WATCH_DELAY     = 1;
  localparam int WATCH_OFFSET    = 2;
  localparam int WATCH_EMISSION  = 3;
  localparam int WATCH_CRC_ERR   = 4;
  localparam int WATCH_CRC_CLEAR = 5;
  localparam int WATCH_COMMIT    = 6;

  real         close_time = 0.0;
  int          watch_type = WATCH_NONE;
  logic [39:0] watch_value;
  real         watch_time;
  bit          watch_hit;
  bit          crc_pin_seen;
  real         crc_pin_time;

  always @(posedge clk) begin
    bit hit;
    #0.001;
    hit = 1'b0;
    case (watch_type)
      WATCH_DELAY:     hit = dut.u_core.network_delay == watch_value[26:0];
      WATCH_OFFSET:    hit = dut.u_core.tx_offset == watch_value[23:0];
      WATCH_EMISSION:  hit = dut.u_core.u_scheduler.pending && dut.u_core.u_scheduler.emission_seconds == watch_value;
      WATCH_CRC_ERR:   hit = dut.u_core.status[0];
      WATCH_CRC_CLEAR: hit = !dut.u_core.status[0];
      WATCH_COMMIT:    hit = dut.u_core.l1_commit || dut.u_core.l1_commit_future;
      default:         hit = 1'b0;
    endcase
    if (hit && !watch_hit) begin
      watch_hit  = 1'b1;
      watch_time = $realtime - 0.001;
    end
    if (watch_type == WATCH_CRC_ERR && dut.u_core.st_crc_err && !crc_pin_seen) begin
      crc_pin_seen = 1'b1;
      crc_pin_time = $realtime - 0.001;
    end
  end

  task automatic arm_watch(input int kind, input logic [39:0] value);
    watch_hit    = 1'b0;
    crc_pin_seen = 1'b0;
    watch_value  = value;
    watch_type   = kind;
  endtask

  // Reports the latency from the sampling edge of the marked byte. A run
  // that may leave the effect out clears required, and its caller reports
  // the outcome instead of a MISS.
  task automatic finish_watch(input string name, input int mark, input int count, input int limit,
                              input bit required = 1'b1);
    int waited;
    waited = 0;
    while (!mark_time.exists(mark) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    while (!watch_hit && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #0.01;
    if (!watch_hit || !mark_time.exists(mark)) begin
      if (required)
        $display("MISS %s mark %0d hit %b marked %b status %b rx_state %0d", name, mark, watch_hit, mark_time.exists(mark),
                 dut.u_core.status, dut.u_core.u_ts_rx.frame_state);
    end else begin
      real latency;
      latency = watch_time - mark_time[mark];
      $display("LAT %s n=%0d ns=%0.3f ts_ns=%0.3f after3=%0.3f close_edge=%0.2f", name, count, latency, ts_ns,
               (latency - 3.0 * ts_ns) / CORE_NS, (close_time - mark_time[mark]) / ts_ns);
      if (watch_type == WATCH_CRC_ERR && crc_pin_seen)
        $display("PIN %s st_crc_err %0.3f core periods after STATUS", name, (crc_pin_time - watch_time) / CORE_NS);
    end
    watch_type = WATCH_NONE;
  endtask

  task automatic clear_crc_err();
    if (dut.u_core.status[0]) begin
      write_now(8'h01, 32'h0000_0001);
      if (dut.u_core.status[0])
        $display("ERROR STATUS.CRC_ERR not cleared");
    end
  endtask

  int next_mark = 0;

  // ---------------------------------------------------------------
  // Packet latencies
  // ---------------------------------------------------------------

  task automatic run_writes(input int rounds);
    for (int r = 0; r < rounds; r++) begin
      logic [7:0]  addresses [$];
      logic [31:0] values    [$];
      int          count;
      int          mark;
      count = 1 + (r % 12);
      for (int k = 0; k < count; k++) begin
        addresses.push_back(8'h04);
        values.push_back(32'(r * 256 + k + 1));
      end
      make_writes(addresses, values, 1'b0);
      mark = next_mark++;
      arm_watch(WATCH_DELAY, 40'(r * 256 + count));
      put_idle($urandom_range(0, 30));
      send_packet($urandom_range(0, 40), mark, -1, LOSS_NONE);
      finish_watch("regw", mark, count, 400);
      wait_sent();
    end
  endtask

  task automatic run_addressing(input int rounds);
    for (int r = 0; r < rounds; r++) begin
      logic [7:0] payload [$];
      int         count;
      int         mark;
      int         offset_mode;
      offset_mode = r % 2;
      // Time offset functions of 4 bytes, up to 12, or register writes of 7, up to 8
      count = offset_mode ? 1 + (r / 2) % 12 : 1 + (r / 2) % 8;
      payload.push_back(8'(3 + count * (offset_mode ? 4 : 7)));
      payload.push_back(8'h00);
      payload.push_back(8'h00);
      payload.push_back(8'(count * (offset_mode ? 4 : 7)));
      for (int k = 0; k < count; k++) begin
        if (offset_mode) begin
          payload.push_back(8'h00);
          payload.push_back(8'd2);
          payload.push_back(8'(r >> 8));
          payload.push_back(8'(r * 16 + k + 1));
        end else begin
          payload.push_back(8'h80);
          payload.push_back(8'd5);
          put_entry(payload, 8'h04, 32'(32'h40000 + r * 256 + k + 1));
        end
      end
      make_packet(8'h21, 4'h0, payload, 8 * payload.size(), 1'b0);
      mark = next_mark++;
      if (offset_mode)
        arm_watch(WATCH_OFFSET, 40'({8'(r >> 8), 8'(r * 16 + count)}));
      else
        arm_watch(WATCH_DELAY, 40'(32'h40000 + r * 256 + count));
      put_idle($urandom_range(0, 30));
      send_packet($urandom_range(0, 40), mark, -1, LOSS_NONE);
      finish_watch(offset_mode ? "ia_offset" : "ia_write", mark, count, 400);
      wait_sent();
    end
  endtask

  // Two normalizing subtracts at the widest sums, then one add
  task automatic run_stamps(input int rounds);
    write_now(8'h04, 32'd63_999_999);
    write_now(8'h05, 32'h007F_FFFF);
    for (int r = 0; r < rounds; r++) begin
      int          mark;
      bit          add;
      logic [26:0] subsec;
      logic [39:0] seconds;
      add = (r >= rounds / 2);
      if (r == rounds / 2) begin
        write_now(8'h04, 32'd0);
        write_now(8'h05, 32'h00FF_FF00);
      end
      seconds = 40'd1000 + 40'(r * 10);
      subsec  = add ? 27'd10 : 27'd63_999_999;
      make_stamp(4'h1, seconds, subsec, 88);
      mark = next_mark++;
      arm_watch(WATCH_EMISSION, add ? seconds - 40'd1 : seconds + 40'd2);
      put_idle($urandom_range(0, 30));
      send_packet($urandom_range(0, 40), mark, -1, LOSS_NONE);
      finish_watch(add ? "stamp_add" : "stamp_sub2", mark, 1, 400);
      wait_sent();
    end
  endtask

  task automatic run_crc(input int rounds);
    for (int r = 0; r < rounds; r++) begin
      logic [7:0]  addresses [$];
      logic [31:0] values    [$];
      int          mark;
      clear_crc_err();
      if (r % 2 == 0) begin
        addresses.push_back(8'h04);
        values.push_back(32'h123);
        make_writes(addresses, values, 1'b1);
      end else begin
        make_frame(8'hEE, 8'h00, 4'h0, 20 + r, 1'b1);
      end
      mark = next_mark++;
      arm_watch(WATCH_CRC_ERR, 40'd0);
      put_idle($urandom_range(0, 30));
      send_packet($urandom_range(0, 40), mark, -1, LOSS_NONE);
      finish_watch(r % 2 == 0 ? "crc_regw" : "crc_frame", mark, 1, 400);
      wait_sent();
    end
  endtask

  // A frame that no context takes, lost part way in one of its TS packets
  task automatic run_lost(input int rounds);
    for (int r = 0; r < rounds; r++) begin
      int mark;
      int loss;
      int lead;
      int length;
      clear_crc_err();
      loss   = 1 + (r % 4);
      lead   = $urandom_range(0, 182);
      length = $urandom_range(300, 500);
      make_frame(8'hEE, 8'h00, 4'h0, length, 1'b0);
      mark = next_mark++;
      arm_watch(WATCH_CRC_ERR, 40'd0);
      put_idle($urandom_range(0, 30));
      send_packet(lead, mark, 1, loss);
      case (loss)
        LOSS_TEI:     finish_watch("lost_tei", mark, lead, 400);
        LOSS_CC:      finish_watch("lost_cc", mark, lead, 400);
        LOSS_SHORT:   finish_watch("bad_short", mark, lead, 400);
        default:      finish_watch("lost_pointer", mark, lead, 400);
      endcase
      wait_sent();
    end
  endtask

  // A packet straight after one that the next pointer target aborts. With
  // tiny, it is an L1-future packet of tiny - 1 payload bytes and the cut
  // falls where a group of eight words has just been written.
  task automatic behind_abort(input int r, input int tiny, input int cut_at, input int mark);
    logic [7:0]  addresses [$];
    logic [31:0] values    [$];
    logic [7:0]  frame     [$];
    int          count;
    int          position;
    make_frame(8'hEE, 8'h00, 4'h0, 300, 1'b0);
    frame = packet;
    count = 1 + (r % 12);
    if (tiny > 0) begin
      logic [7:0] payload [$];
      for (int i = 0; i < tiny - 1; i++)
        payload.push_back(8'h5A);
      make_packet(8'h11, 4'h0, payload, 8 * payload.size(), 1'b0);
      arm_watch(WATCH_COMMIT, 40'd0);
    end else begin
      for (int k = 0; k < count; k++) begin
        addresses.push_back(8'h04);
        values.push_back(32'(32'h80000 + r * 256 + k + 1));
      end
      make_writes(addresses, values, 1'b0);
      arm_watch(WATCH_DELAY, 40'(32'h80000 + r * 256 + count));
    end
    // TS packet 0 holds the frame's first 183 bytes, and packet 1 points at
    // the next packet, which cuts the frame there
    position = 0;
    put_byte(1'b1, 1'b1, 8'h47, -1);
    put_byte(1'b1, 1'b0, {3'b010, T2MI_PID[12:8]}, -1);
    put_byte(1'b1, 1'b0, T2MI_PID[7:0], -1);
    put_byte(1'b1, 1'b0, {4'b0001, cc}, -1);
    cc++;
    put_byte(1'b1, 1'b0, 8'd0, -1);
    for (int i = 5; i < 188; i++)
      put_byte(1'b1, 1'b0, frame[position++], -1);
    put_byte(1'b1, 1'b1, 8'h47, -1);
    put_byte(1'b1, 1'b0, {3'b010, T2MI_PID[12:8]}, -1);
    put_byte(1'b1, 1'b0, T2MI_PID[7:0], -1);
    put_byte(1'b1, 1'b0, {4'b0001, cc}, -1);
    cc++;
    put_byte(1'b1, 1'b0, 8'(cut_at - 183), -1);
    for (int i = 0; i < cut_at - 183; i++)
      put_byte(1'b1, 1'b0, frame[position++], -1);
    foreach (packet[i])
      put_byte(1'b1, 1'b0, packet[i], (i == packet.size() - 1) ? mark : -1);
    for (int i = 5 + (cut_at - 183) + packet.size(); i < 188; i++)
      put_byte(1'b1, 1'b0, 8'hFF, -1);
  endtask

  task automatic run_behind_abort(input int rounds, input int tiny);
    for (int r = 0; r < rounds; r++) begin
      int mark;
      int cut_at;
      clear_crc_err();
      if (tiny > 0 && sweep)
        cut_at = 183 + r % 108;
      else if (tiny > 0)
        cut_at = 192 + 32 * (r % 4) + (r / 4) % 3 - 1;
      else
        cut_at = $urandom_range(183, 290);
      mark = next_mark++;
      put_idle($urandom_range(0, 30));
      behind_abort(r, tiny, cut_at, mark);
      finish_watch(tiny > 0 ? $sformatf("tiny%0d_behind_abort_cut%0d", tiny + 9, cut_at) : "regw_behind_abort",
                   mark, tiny > 0 ? cut_at : 1 + (r % 12), 400);
      wait_sent();
    end
  endtask

  // The cut of an open packet at the pointer target
  task automatic run_cut(input int rounds);
    for (int r = 0; r < rounds; r++) begin
      int mark;
      clear_crc_err();
      mark = next_mark++;
      put_idle($urandom_range(0, 30));
      behind_abort(r, 0, 183 + r % 108, -1);
      // the cutting byte is the first of the second packet after its pointer
      q_mark[q_mark.size() - (188 - 5 - (r % 108))] = mark;
      arm_watch(WATCH_CRC_ERR, 40'd0);
      finish_watch("cut_at_target", mark, 183 + r % 108, 400);
      wait_sent();
    end
  endtask

  // ---------------------------------------------------------------
  // ts_clk stopped after the last byte
  // ---------------------------------------------------------------

  task automatic run_stop(input int edges, input int tiny);
    int mark;
    mark       = next_mark++;
    stop_mark  = mark;
    stop_after = edges;
    if (tiny > 0) begin
      // The tiny packet ends its TS packet, so no byte follows its last one
      behind_abort(0, tiny, 224, mark);
      while (q_data.size() > 0 && q_mark[q_mark.size() - 1] != mark) begin
        void'(q_valid.pop_back());
        void'(q_sync.pop_back());
        void'(q_data.pop_back());
        void'(q_mark.pop_back());
      end
    end else begin
      logic [7:0]  addresses [$];
      logic [31:0] values    [$];
      addresses.push_back(8'h04);
      values.push_back(32'h5A5A5 + edges);
      make_writes(addresses, values, 1'b0);
      arm_watch(WATCH_DELAY, 40'(32'h5A5A5 + edges));
      send_packet(183 - packet.size(), mark, -1, LOSS_NONE);
    end
    finish_watch($sformatf("stop_after_%0d_edges_tiny%0d", edges, tiny), mark, 1, 2000, 1'b0);
    $display("STOP after %0d edges, tiny %0d: %s", edges, tiny, watch_hit ? "taken" : "not taken");
  endtask


  // ---------------------------------------------------------------
  // Time and frames
  // ---------------------------------------------------------------

  function automatic longint period_now();
    return cycle / 13;
  endfunction

  task automatic send_writes(input logic [7:0] addresses [$], input logic [31:0] values [$]);
    make_writes(addresses, values, 1'b0);
    send_packet(0, -1, -1, LOSS_NONE);
    put_idle(4);
  endtask

  task automatic send_stamp(input logic [3:0] superframe, input longint period);
    make_stamp(superframe, 40'd0, 27'(7 * period), 88);
    send_packet(0, -1, -1, LOSS_NONE);
    put_idle(4);
  endtask

  task automatic send_frame(input logic [7:0] plp, input logic [7:0] index, input logic [3:0] superframe,
                            input int length);
    make_frame(plp, index, superframe, length, 1'b0);
    send_packet(0, -1, -1, LOSS_NONE);
    put_idle(2);
  endtask

  // Segment and status events, by core cycle
  bit     log_frames = 1'b0;
  longint last_p1_cycle;
  logic   last_fef_active = 1'b0;
  logic   last_st_fef     = 1'b0;
  logic   last_tag_fef    = 1'b0;
  logic   last_running    = 1'b0;

  always @(posedge clk) begin
    #0.002;
    if (log_frames) begin
      if (dut.u_core.u_scheduler.p1_start)
        $display("EV p1_start cycle %0d phase %0d rtl_phase %0d frame_idx %0d", cycle, cycle % 13, dut.u_core.phase,
                 dut.u_core.u_scheduler.frame_idx);
      if (dut.u_core.u_scheduler.fire_q)
        $display("EV fire_q cycle %0d phase %0d rtl_phase %0d late %b", cycle, cycle % 13, dut.u_core.phase, dut.u_core.u_scheduler.late_q);
      if (dut.u_core.u_scheduler.fef_start)
        $display("EV fef_start cycle %0d phase %0d after frame %0d", cycle, cycle % 13, dut.u_core.u_scheduler.frame_idx);
      if (dut.u_core.u_scheduler.fef_active != last_fef_active)
        $display("EV fef_active %b cycle %0d phase %0d", dut.u_core.u_scheduler.fef_active, cycle, cycle % 13);
      if (dut.u_core.st_fef != last_st_fef)
        $display("EV st_fef %b cycle %0d phase %0d", dut.u_core.st_fef, cycle, cycle % 13);
      if ((dut.u_core.u_tx_out.tx_tag_out == 3'd6) && !last_tag_fef)
        $display("EV fef_byte cycle %0d phase %0d", cycle, cycle % 13);
      if (dut.u_core.u_tx_out.tx_p1_out && dut.u_core.u_tx_out.tx_tag_out == 3'd1 && cycle != last_p1_cycle + 1)
        $display("EV tx_p1 cycle %0d phase %0d", cycle, cycle % 13);
      if (dut.u_core.u_tx_out.tx_p1_out)
        last_p1_cycle = cycle;
      if (dut.u_core.u_tx_out.tx_tag_out == 3'd7 && dut.u_core.u_tx_out.tx_phase == 1'b0)
        $display("EV end_byte %0d cycle %0d phase %0d", dut.u_core.u_tx_out.tx_data_out, cycle, cycle % 13);
      if (last_running && !dut.u_core.u_scheduler.running)
        $display("EV superframe_end cycle %0d phase %0d pending %b", cycle, cycle % 13, dut.u_core.u_scheduler.pending);
      last_fef_active = dut.u_core.u_scheduler.fef_active;
      last_st_fef     = dut.u_core.st_fef;
      last_tag_fef    = dut.u_core.u_tx_out.tx_tag_out == 3'd6;
      last_running    = dut.u_core.u_scheduler.running;
    end
  end

  // FEF parts at FRAME_LEN 40 and FEF_LEN 9, six frames a superframe, an
  // FEF part after every second frame, and from superframe 3 on after every
  // third, the new interval written during frame 2 of superframe 3
  task automatic run_fef(input int superframes);
    logic [7:0]  addresses [$];
    logic [31:0] values    [$];
    longint      start;
    int          spacing;
    addresses = '{8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h00};
    values    = '{32'd40, 32'd6, 32'd9, 32'd2, 32'h2};
    send_writes(addresses, values);
    wait_sent();
    wait_cycles(200);
    log_frames = 1'b1;
    // An odd spacing puts the FEF starts of successive superframes at both
    // phases of tx_clk
    spacing = 301;
    start = period_now() + 150;
    send_stamp(4'h0, start);
    wait_sent();
    for (int k = 0; k < superframes; k++) begin
      while (period_now() < start + spacing * k + 5)
        wait_cycles(13);
      $display("EV superframe %0d at period %0d", k, start + spacing * k);
      // A frame of T2 frame 1 of the next superframe, long enough to be cut
      // by the FEF start after it
      send_stamp(4'(k + 1), start + spacing * (k + 1));
      if ((k + 1) % 4 != 0)
        send_frame(8'h00, 8'h01, 4'(k + 1), 600);
      wait_sent();
      if (k == 3) begin
        while (dut.u_core.u_scheduler.frame_idx != 8'd2) begin
          wait_cycles(1);
        end
        addresses = '{8'h0E};
        values    = '{32'd3};
        make_writes(addresses, values, 1'b0);
        send_packet(0, -1, -1, LOSS_NONE);
        wait_sent();
        $display("EV fef_interval 3 written cycle %0d frame_idx %0d", cycle, dut.u_core.u_scheduler.frame_idx);
      end
      while (period_now() < start + spacing * k + 290)
        wait_cycles(13);
    end
    log_frames = 1'b0;
  endtask

  // Output slots, with IDLE bytes counted inside each frame
  bit     log_stream = 1'b0;
  int     frame_bytes;
  int     frame_len;
  int     idle_inside;
  int     idle_positions [$];
  bit     in_frame = 1'b0;
  longint end_take_cycle = -1;
  int     waits = 0;

  always @(posedge clk) begin
    #0.002;
    if (log_stream) begin
      // A read that waits on a write to its bank
      if (dut.u_core.u_scheduler.fb_rd_req && !dut.u_core.u_scheduler.fb_rd_ack)
        waits++;
      if (dut.u_core.u_scheduler.take_release)
        $display("WALK release cycle %0d after_end_take %0d", cycle, end_take_cycle >= 0 ? cycle - end_take_cycle : -1);
      if (dut.u_core.u_scheduler.take_discard)
        $display("WALK discard cycle %0d after_end_take %0d", cycle, end_take_cycle >= 0 ? cycle - end_take_cycle : -1);
      if (dut.u_core.u_tx_out.tx_phase && dut.u_core.u_tx_out.take_bb && dut.u_core.u_tx_out.bb_tag == 3'd7)
        end_take_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    logic [2:0] tag;
    #0.002;
    // The output register loads at the end of cycles with tx_phase 1
    if (log_stream && dut.u_core.u_tx_out.tx_phase == 1'b0) begin
      tag = dut.u_core.u_tx_out.tx_tag_out;
      if (tag == 3'd4 && !in_frame) begin
        in_frame    = 1'b1;
        frame_bytes = 1;
        idle_inside = 0;
        idle_positions.delete();
        waits = 0;
      end else if (in_frame) begin
        if (tag == 3'd4 && frame_bytes == 2)
          frame_len = 256 * (dut.u_core.u_tx_out.tx_data_out & 8'h1F);
        if (tag == 3'd4 && frame_bytes == 3)
          frame_len = frame_len + dut.u_core.u_tx_out.tx_data_out;
        if (tag == 3'd0) begin
          idle_inside++;
          idle_positions.push_back(frame_bytes);
        end else begin
          frame_bytes++;
        end
        if (tag == 3'd7) begin
          in_frame = 1'b0;
          $display("FRAME len %0d mod8 %0d end %0d idle %0d at %p waits %0d", frame_len, frame_len % 8,
                   dut.u_core.u_tx_out.tx_data_out, idle_inside, idle_positions, waits);
        end
        if (tag == 3'd1)
          in_frame = 1'b0;
      end
    end
  end

  // Frames of each superframe stored during the one before, so their data
  // is all in the buffer when they are released, and their arrival gives
  // the writes that a read can meet
  task automatic run_walk(input int superframes, input int per_frame);
    logic [7:0]  addresses [$];
    logic [31:0] values    [$];
    longint      start;
    addresses = '{8'h0B, 8'h0C, 8'h00};
    values    = '{32'd400, 32'd1, 32'h0};
    send_writes(addresses, values);
    begin
      logic [7:0] stream [$];
      for (int i = 0; i < per_frame; i++) begin
        make_frame(8'($urandom_range(0, 3)), 8'h00, 4'h0, $urandom_range(1, 60), 1'b0);
        foreach (packet[j])
          stream.push_back(packet[j]);
      end
      packet = stream;
      send_packet(0, -1, -1, LOSS_NONE);
    end
    wait_sent();
    start = period_now() + 150;
    send_stamp(4'h0, start);
    wait_sent();
    log_stream = 1'b1;
    for (int k = 0; k < superframes; k++) begin
      logic [7:0] stream [$];
      while (period_now() < start + 450 * k + 2)
        wait_cycles(13);
      send_stamp(4'(k + 1), start + 450 * (k + 1));
      // The next superframe's frames back to back, arriving while this one
      // is sent
      for (int i = 0; i < per_frame; i++) begin
        make_frame(8'($urandom_range(0, 3)), 8'h00, 4'(k + 1), $urandom_range(1, 60), 1'b0);
        foreach (packet[j])
          stream.push_back(packet[j]);
      end
      packet = stream;
      send_packet(0, -1, -1, LOSS_NONE);
      wait_sent();
      while (period_now() < start + 450 * k + 440)
        wait_cycles(13);
    end
    log_stream = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------

  task automatic tap_step(input bit tms, input bit tdi);
    @(negedge jtag_tck);
    #1.0;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_dr1(input bit value);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, value);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  real update_time;
  real done_time;
  real done_tck_time;
  bit  run_updated = 1'b0;

  always @(negedge jtag_tck) begin
    if (dut.u_core.u_jtag_tap.state == 4'd8 && dut.u_core.u_jtag_tap.instruction == 4'h2 && dut.u_core.u_jtag_tap.dr_shift[0]) begin
      update_time = $realtime;
      run_updated = 1'b1;
    end
  end

  bit background = 1'b0;

  // Frames back to back, so that a BIST start meets an open packet
  task automatic background_frames();
    while (background) begin
      logic [7:0] stream [$];
      for (int i = 0; i < 4; i++) begin
        make_frame(8'h00, 8'h00, 4'h0, $urandom_range(100, 400), 1'b0);
        foreach (packet[j])
          stream.push_back(packet[j]);
      end
      packet = stream;
      send_packet(0, -1, -1, LOSS_NONE);
      wait_sent();
    end
  endtask

  real t_run, t_request, t_ack_ts, t_ack_core, t_hold, t_bist_en, t_march;
  logic l_run, l_request, l_ack_ts, l_ack_core, l_hold, l_bist_en, l_march;

  always @(posedge clk or posedge ts_clk) begin
    #0.001;
    if (dut.u_core.bist_run && !l_run) t_run = $realtime - 0.001;
    if (dut.u_core.u_fe_reset.request && !l_request) t_request = $realtime - 0.001;
    if (dut.u_core.u_fe_reset.ack_ts && !l_ack_ts) t_ack_ts = $realtime - 0.001;
    if (dut.u_core.u_fe_reset.ack_core && !l_ack_core) t_ack_core = $realtime - 0.001;
    if (dut.u_core.bist_hold && !l_hold) t_hold = $realtime - 0.001;
    if (dut.u_core.bist_en && !l_bist_en) t_bist_en = $realtime - 0.001;
    if ((dut.u_core.u_mbist.state == 4) && !l_march) t_march = $realtime - 0.001;
    l_run      = dut.u_core.bist_run;
    l_request  = dut.u_core.u_fe_reset.request;
    l_ack_ts   = dut.u_core.u_fe_reset.ack_ts;
    l_ack_core = dut.u_core.u_fe_reset.ack_core;
    l_hold     = dut.u_core.bist_hold;
    l_bist_en  = dut.u_core.bist_en;
    l_march    = dut.u_core.u_mbist.state == 4;
  end

  task automatic run_mbist(input int rounds);
    background = 1'b1;
    fork
      background_frames();
    join_none
    tap_step(1'b0, 1'b0);
    tap_ir(4'h2);
    for (int r = 0; r < rounds; r++) begin
      int  wait_tck;
      real phase_delay;
      phase_delay = real'($urandom_range(0, 100000)) / 1000.0;
      #(phase_delay);
      run_updated = 1'b0;
      tap_dr1(1'b1);
      while (!dut.u_core.u_mbist.done)
        @(posedge clk);
      done_time = $realtime;
      while (!dut.u_core.u_jtag_tap.done_sync)
        @(posedge jtag_tck);
      done_tck_time = $realtime;
      $display("MBIST done ns=%0.3f cycles=%0.3f ts_ns=%0.3f tck_rises_to_sync=%0.1f fail=%h crc_err %b aborted %0d",
               done_time - update_time, (done_time - update_time) / CORE_NS, ts_ns,
               (done_tck_time - done_time) / 100.0 + 0.5, dut.u_core.u_mbist.fail, dut.u_core.status[0], aborted_ends);
      $display("MBIST parts: run %0.2f request %0.2f ack_ts %0.2f ts, ack_core %0.2f hold %0.2f bist_en %0.2f march %0.2f done %0.2f",
               (t_run - update_time) / CORE_NS, (t_request - t_run) / CORE_NS, (t_ack_ts - t_request) / ts_ns,
               (t_ack_core - t_ack_ts) / CORE_NS, (t_hold - t_ack_core) / CORE_NS, (t_bist_en - t_hold) / CORE_NS,
               (t_march - t_bist_en) / CORE_NS, (done_time - t_march) / CORE_NS);
      tap_dr1(1'b0);
      while (dut.u_core.bist_hold || dut.u_core.u_mbist.state != 0)
        @(posedge clk);
      wait_tck = $urandom_range(1, 40);
      repeat (wait_tck) @(posedge jtag_tck);
    end
    background = 1'b0;
    $display("MBIST end: crc_err %b", dut.u_core.status[0]);
  endtask

  // ---------------------------------------------------------------
  // L1 copies
  // ---------------------------------------------------------------

  function automatic logic next_ok(input bit future);
    logic select;
    select = dut.u_core.u_l1_sig.select;
    return future ? dut.u_core.u_l1_sig.future_ok[~select] : dut.u_core.u_l1_sig.current_ok[~select];
  endfunction

  task automatic make_l1(input bit future, input int bytes, input int length_bits);
    logic [7:0] payload [$];
    for (int i = 0; i < bytes; i++)
      payload.push_back(8'(i + 1));
    make_packet(future ? 8'h11 : 8'h10, 4'h0, payload, length_bits, 1'b0);
  endtask

  task automatic commit_l1(input bit future);
    if (future) begin
      make_l1(1'b0, 40, 320);
      send_packet(0, -1, -1, LOSS_NONE);
    end
    make_l1(future, 40, 320);
    send_packet(0, -1, -1, LOSS_NONE);
    put_idle(4);
    wait_sent();
    wait_cycles(80);
    if (!next_ok(future))
      $display("ERROR L1 %s not committed", future ? "future" : "current");
  endtask

  int l1_writes = 0;

  always @(posedge clk) begin
    #0.002;
    if (dut.u_core.l1_wr_en)
      l1_writes++;
  end

  // Sends `bytes` bytes of an L1 packet of the given payload, then loses the
  // next TS packet
  task automatic l1_abort(input bit future, input int payload_bytes, input int bytes);
    int earlier;
    commit_l1(future);
    clear_crc_err();
    make_l1(future, payload_bytes, 8 * payload_bytes);
    earlier = l1_writes;
    send_packet(183 - bytes, next_mark++, 1, LOSS_TEI);
    put_idle(4);
    wait_sent();
    wait_cycles(100);
    $display("L1ABORT %s payload %0d aborted after %0d bytes: next copy %s, writes %0d, crc_err %b",
             future ? "future" : "current", payload_bytes, bytes, next_ok(future) ? "as it was" : "invalid",
             l1_writes - earlier, dut.u_core.status[0]);
  endtask

  task automatic l1_length(input bit future, input int payload_bytes);
    int earlier;
    commit_l1(future);
    clear_crc_err();
    make_l1(future, payload_bytes, 8 * payload_bytes);
    earlier = l1_writes;
    send_packet(0, -1, -1, LOSS_NONE);
    put_idle(4);
    wait_sent();
    wait_cycles(100);
    $display("L1LENGTH %s payload %0d bytes: next copy %s, writes %0d, crc_err %b", future ? "future" : "current",
             payload_bytes, next_ok(future) ? "as it was" : "invalid", l1_writes - earlier, dut.u_core.status[0]);
  endtask

  task automatic l1_crc(input bit future, input int payload_bytes);
    int earlier;
    commit_l1(future);
    clear_crc_err();
    begin
      logic [7:0] payload [$];
      for (int i = 0; i < payload_bytes; i++)
        payload.push_back(8'(i + 1));
      make_packet(future ? 8'h11 : 8'h10, 4'h0, payload, 8 * payload_bytes, 1'b1);
    end
    earlier = l1_writes;
    send_packet(0, -1, -1, LOSS_NONE);
    put_idle(4);
    wait_sent();
    wait_cycles(100);
    $display("L1CRC %s payload %0d bytes, CRC failed: next copy %s, writes %0d, crc_err %b", future ? "future" : "current",
             payload_bytes, next_ok(future) ? "as it was" : "invalid", l1_writes - earlier, dut.u_core.status[0]);
  endtask

  task automatic run_l1();
    for (int future = 0; future < 2; future++)
      for (int bytes = 0; bytes <= 4; bytes++)
        l1_crc(future[0], bytes);
    for (int future = 0; future < 2; future++) begin
      for (int bytes = 5; bytes <= 14; bytes++)
        l1_abort(future[0], 100, bytes);
      for (int bytes = 8; bytes <= 11; bytes++)
        l1_abort(future[0], 2, bytes);
      for (int bytes = 8; bytes <= 12; bytes++)
        l1_abort(future[0], 3, bytes);
    end
    l1_length(1'b0, 768);
    l1_length(1'b0, 769);
    l1_length(1'b1, 256);
    l1_length(1'b1, 257);
  endtask

  // ---------------------------------------------------------------
  // Rules checked once
  // ---------------------------------------------------------------

  int installs = 0;
  int writes_seen = 0;
  int aborted_ends = 0;

  always @(posedge clk) begin
    #0.002;
    if (dut.u_core.u_scheduler.install)
      installs++;
    if (dut.u_core.reg_wr_en)
      writes_seen++;
    if (dut.u_core.frame_end && dut.u_core.frame_status == 2'd2)
      aborted_ends++;
  end

  task automatic check_lengths();
    for (int bits = 80; bits <= 88; bits++) begin
      int earlier;
      clear_crc_err();
      earlier = installs;
      make_stamp(4'h2, 40'd5000, 27'd100, bits);
      send_packet(0, -1, -1, LOSS_NONE);
      put_idle(4);
      wait_sent();
      wait_cycles(60);
      $display("CHECK timestamp payload_len %0d (11 bytes): installed %0d crc_err %b", bits, installs - earlier,
               dut.u_core.status[0]);
    end
    for (int n = 1; n <= 12; n += 11) begin
      for (int less = 0; less <= 8; less++) begin
        logic [7:0] payload [$];
        int earlier;
        clear_crc_err();
        earlier = writes_seen;
        for (int k = 0; k < n; k++)
          put_entry(payload, 8'h04, 32'h777);
        make_packet(8'h80, 4'h0, payload, 40 * n - less, 1'b0);
        send_packet(0, -1, -1, LOSS_NONE);
        put_idle(4);
        wait_sent();
        wait_cycles(60);
        $display("CHECK register write of %0d entries, payload_len %0d: writes %0d crc_err %b", n, 40 * n - less,
                 writes_seen - earlier, dut.u_core.status[0]);
      end
    end
  endtask

  // A register write that sets FE_RESET, followed by a filler packet of a
  // type that is dropped and then a frame or an L1 packet, so that the reset
  // meets one of them at a point set by the filler's length
  task automatic check_fe_reset();
    for (int kind = 0; kind < 2; kind++) begin
      for (int filler = 0; filler <= 40; filler += 4) begin
        logic [7:0] first  [$];
        logic [7:0] second [$];
        logic [7:0] third  [$];
        int aborted_earlier;
        int discards_earlier;
        int clears_earlier;
        clear_crc_err();
        put_entry(first, 8'h00, 32'h1);
        make_packet(8'h80, 4'h0, first, 40, 1'b0);
        first = packet;
        for (int i = 0; i < filler; i++)
          second.push_back(8'h33);
        make_packet(8'h31, 4'h0, second, 8 * filler, 1'b0);
        second = packet;
        if (kind == 0)
          make_frame(8'h00, 8'h00, 4'h0, 600, 1'b0);
        else
          make_l1(1'b0, 600, 4800);
        third  = packet;
        packet = first;
        foreach (second[i])
          packet.push_back(second[i]);
        foreach (third[i])
          packet.push_back(third[i]);
        aborted_earlier  = aborted_ends;
        discards_earlier = l1_discards;
        clears_earlier   = fe_clears;
        send_packet(0, -1, -1, LOSS_NONE);
        put_idle(4);
        wait_sent();
        wait_cycles(200);
        $display("CHECK fe_reset, %s behind a filler of %0d bytes: crc_err %b, resets %0d, frames ended aborted %0d, l1 discards %0d",
                 kind == 0 ? "frame" : "L1 packet", filler, dut.u_core.status[0], fe_clears - clears_earlier,
                 aborted_ends - aborted_earlier, l1_discards - discards_earlier);
      end
    end
  endtask

  int fe_clears = 0;
  logic last_fe_clear = 1'b0;

  always @(posedge clk) begin
    #0.002;
    if (dut.u_core.fe_core_clear && !last_fe_clear)
      fe_clears++;
    last_fe_clear = dut.u_core.fe_core_clear;
  end

  int l1_discards = 0;

  always @(posedge clk) begin
    #0.002;
    if (dut.u_core.l1_discard)
      l1_discards++;
  end

  // The superframe ends while a frame is still sent, with no emission pending
  task automatic check_superframe_end();
    logic [7:0]  addresses [$];
    logic [31:0] values    [$];
    longint      start;
    addresses = '{8'h0B, 8'h0C, 8'h00};
    values    = '{32'd30, 32'd1, 32'h0};
    send_writes(addresses, values);
    send_frame(8'h00, 8'h00, 4'h5, 300);
    send_frame(8'h00, 8'h00, 4'h5, 20);
    wait_sent();
    start = period_now() + 150;
    log_frames = 1'b1;
    log_stream = 1'b1;
    send_stamp(4'h5, start);
    wait_sent();
    // The next timestamp arrives after the superframe has ended
    while (period_now() < start + 40)
      wait_cycles(13);
    send_frame(8'h00, 8'h00, 4'h6, 10);
    send_stamp(4'h6, start + 200);
    wait_sent();
    while (period_now() < start + 250)
      wait_cycles(13);
    log_frames = 1'b0;
    log_stream = 1'b0;
    $display("CHECK superframe end: late %b", dut.u_core.status[2]);
  endtask

  task automatic pulse_pps();
    @(posedge clk);
    #1.0;
    pps = 1'b1;
    wait_cycles(4);
    pps = 1'b0;
    wait_cycles(40);
  endtask

  task automatic check_seconds_load();
    logic [7:0]  addresses [$];
    logic [31:0] values    [$];
    addresses = '{8'h06, 8'h07};
    values    = '{32'h12, 32'h5};
    send_writes(addresses, values);
    wait_sent();
    wait_cycles(60);
    pulse_pps();
    $display("CHECK HI then LO: seconds %h", dut.u_core.seconds);
    addresses = '{8'h07, 8'h06};
    values    = '{32'h7, 32'h34};
    send_writes(addresses, values);
    wait_sent();
    wait_cycles(60);
    pulse_pps();
    $display("CHECK LO then HI: seconds %h", dut.u_core.seconds);
  endtask

  // A function longer than the rest of its entry's loop, within ia_length
  task automatic check_addressing();
    logic [7:0] payload [$];
    int         earlier;
    write_now(8'h04, 32'h0);
    write_now(8'h05, 32'h0);
    earlier = writes_seen;
    // The cut write's last two bytes read as the next entry's identifier
    payload = '{8'd15,
                8'h00, 8'h00, 8'd5, 8'h80, 8'd5, 8'h04, 8'h00, 8'h11,
                8'h00, 8'h00, 8'd4, 8'h00, 8'd2, 8'h01, 8'h23};
    make_packet(8'h21, 4'h0, payload, 8 * payload.size(), 1'b0);
    send_packet(0, -1, -1, LOSS_NONE);
    put_idle(4);
    wait_sent();
    wait_cycles(60);
    $display("CHECK addressing cut function: writes %0d network_delay %h tx_offset %h crc_err %b",
             writes_seen - earlier, dut.u_core.network_delay, dut.u_core.tx_offset, dut.u_core.status[0]);
  endtask

  bit verbose = 1'b0;
  bit sweep   = 1'b0;

  always @(posedge dut.u_core.ts_rx_clk) begin
    if (dut.u_core.u_ts_rx.close_write && dut.u_core.u_ebuf.write)
      close_time = $realtime;
    if (verbose && dut.u_core.u_ebuf.write)
      $display("EBUF %0t word %h words_left %0d group %0d mode %0d", $realtime, dut.u_core.ebuf_wr_data,
               dut.u_core.u_ts_rx.words_left, dut.u_core.u_ts_rx.group_count, dut.u_core.u_ts_rx.write_mode);
  end

  always @(posedge clk) begin
    if (verbose && dut.u_core.u_t2mi_parse.head_usable && dut.u_core.u_t2mi_parse.is_control)
      $display("CTRL %0t %h words_left %0d", $realtime, dut.u_core.u_t2mi_parse.head, dut.u_core.u_t2mi_parse.words_left);
    if (verbose && dut.u_core.u_t2mi_parse.packet_error_q)
      $display("PERR %0t", $realtime);
    if (verbose && dut.u_core.reg_wr_en)
      $display("REGW %0t %h %h", $realtime, dut.u_core.reg_wr_addr, dut.u_core.reg_wr_data);
  end

  // ---------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------

  string test = "packets";
  int    seed = 1;
  int    rounds = 60;

  initial begin
    int unused;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("ts_ns=%f", ts_ns));
    verbose = $test$plusargs("verbose");
    sweep   = $test$plusargs("sweep");
    unused    = $urandom(seed);
    ts_start  = 1.0 + real'($urandom_range(0, 36000)) / 1000.0;
    tck_start = 1.0 + real'($urandom_range(0, 98000)) / 1000.0;
    $display("RUN test=%s seed=%0d ts_ns=%0.3f ts_start=%0.3f", test, seed, ts_ns, ts_start);
    // The reset synchronizers must first run high, so that the pulse
    // reaches every flop as an edge
    #(250.0);
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    #(200.0);
    jtag_trst_n = 1'b1;
    #(400.0 + real'($urandom_range(0, 8000)) / 1000.0);
    rst_n = 1'b1;
    wait_cycles(40);
    case (test)
      "packets": begin
        run_writes(rounds);
        run_addressing(rounds);
        run_stamps(rounds);
        run_crc(rounds);
        run_lost(rounds);
        run_behind_abort(rounds, 0);
        run_cut(rounds);
      end
      "tiny": begin
        for (int size = 1; size <= 9; size++)
          run_behind_abort(rounds, size);
      end
      "fef":    run_fef(rounds);
      "walk":   run_walk(rounds, 22);
      "mbist":  run_mbist(rounds);
      "l1":     run_l1();
      "checks": begin
        check_lengths();
        check_fe_reset();
        check_addressing();
        check_superframe_end();
        check_seconds_load();
      end
      "stop": begin
        int edges;
        int tiny;
        edges = 3;
        tiny  = 0;
        void'($value$plusargs("edges=%d", edges));
        void'($value$plusargs("tiny=%d", tiny));
        run_stop(edges, tiny);
      end
      default: $display("ERROR unknown test %s", test);
    endcase
    wait_cycles(100);
    $display("DEBUG ts_lock %b started %b cycle %0d pid %h state %0d ebuf_wr %0d", dut.u_core.ts_lock, started, cycle,
             dut.u_core.u_ts_rx.pid, dut.u_core.u_ts_rx.frame_state, dut.u_core.u_ebuf.wr_binary);
    $display("DONE test=%s", test);
    $finish;
  end

endmodule
