// ---------------------------------------------------------------
// tx_out.sv   tagged output byte stream and forwarded clock
// ---------------------------------------------------------------

module tx_out (
  input  logic       clk,
  input  logic       clk_free,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       p1_start,
  input  logic       fef_start,
  input  logic       l1_valid,
  input  logic [2:0] l1_tag,
  input  logic [7:0] l1_byte,
  input  logic       l1_last,
  output logic       l1_ready,
  input  logic       bb_valid,
  input  logic [2:0] bb_tag,
  input  logic [7:0] bb_byte,
  output logic       bb_ready,
  output logic       tx_clk_out,
  output logic [7:0] tx_data_out,
  output logic [2:0] tx_tag_out,
  output logic       tx_p1_out,
  output logic       l1_cut,
  output logic       tx_phase_out,
  output logic       clock_enable
);

  import otsego_pkg::*;

  // ---------------------------------------------------------------
  // Launch phase and forwarded clock
  // ---------------------------------------------------------------

  logic tx_phase;
  logic tx_clock;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      tx_phase <= 1'b0;
    end else begin
      tx_phase <= ~tx_phase;
    end
  end

  // The modulator samples at the rise of tx_clk, 1.5 core periods after
  // the launch edge, which is the margin the falling-edge divider buys.
  always_ff @(negedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      tx_clock <= 1'b0;
    end else begin
      tx_clock <= tx_phase;
    end
  end

  assign tx_clk_out   = tx_clock;
  assign tx_phase_out = tx_phase;

  // ---------------------------------------------------------------
  // Source selection
  // ---------------------------------------------------------------

  logic l1_mode;
  logic p1_flag;
  logic fef_pending;
  logic slot_open;
  logic bb_end;
  logic take_l1;
  logic take_bb;
  logic take_fef;

  // No byte is taken in the cycle of a P1 or FEF start, so the old
  // stream cannot slip in ahead of the new one.
  assign slot_open = tx_phase && !clear && !p1_start && !fef_start;

  // The scheduler offers the END of a cut frame with p1_start or
  // fef_start, and it goes out ahead of the P1 block or the FEF byte.
  // Before the P1 block has begun no other END can be offered, since the
  // next frame's BBHDR waits for the L1.
  assign bb_end   = bb_valid && (bb_tag == TAG_END);
  assign l1_ready = slot_open && l1_mode && !(p1_flag && bb_end);
  assign bb_ready = slot_open && (l1_mode ? (p1_flag && bb_tag == TAG_END)
                                          : (!fef_pending || bb_tag == TAG_END));
  assign take_fef = slot_open && fef_pending && !bb_end;
  assign take_l1  = l1_ready && l1_valid;
  assign take_bb  = bb_ready && bb_valid;
  assign l1_cut   = fef_start && l1_mode && !p1_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_mode     <= 1'b0;
      p1_flag     <= 1'b0;
      fef_pending <= 1'b0;
    end else if (clear) begin
      l1_mode     <= 1'b0;
      p1_flag     <= 1'b0;
      fef_pending <= 1'b0;
    end else if (p1_start) begin
      l1_mode     <= 1'b1;
      p1_flag     <= 1'b1;
      fef_pending <= 1'b0;
    end else if (fef_start) begin
      l1_mode     <= 1'b0;
      p1_flag     <= 1'b0;
      fef_pending <= 1'b1;
    end else begin
      if (take_fef) begin
        fef_pending <= 1'b0;
      end
      if (take_l1) begin
        p1_flag <= 1'b0;
        if (l1_last) begin
          l1_mode <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Output registers, loaded in the launch phase only
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data_out <= '0;
      tx_tag_out  <= TAG_IDLE;
      tx_p1_out   <= 1'b0;
    end else if (tx_phase) begin
      if (take_l1) begin
        tx_data_out <= l1_byte;
        tx_tag_out  <= l1_tag;
        tx_p1_out   <= p1_flag;
      end else if (take_bb) begin
        tx_data_out <= bb_byte;
        tx_tag_out  <= bb_tag;
        tx_p1_out   <= 1'b0;
      end else if (take_fef) begin
        tx_data_out <= 8'h00;
        tx_tag_out  <= TAG_FEF;
        tx_p1_out   <= 1'b0;
      end else begin
        tx_data_out <= 8'h00;
        tx_tag_out  <= TAG_IDLE;
        tx_p1_out   <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Clock enable
  // ---------------------------------------------------------------

  assign clock_enable = p1_start || fef_start || clear || l1_mode || fef_pending ||
                        l1_valid || bb_valid || (tx_tag_out != TAG_IDLE);

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  // The output multicycle of two holds only if the registers change
  // after launch-phase cycles. P1 must reach the output register by
  // cycle 6, where p1_start is cycle 1, also behind the END of a cut frame.
  logic [11:0] output_last;
  logic        phase_last;
  logic [2:0]  p1_cycle;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      output_last <= '0;
      phase_last  <= 1'b0;
      p1_cycle    <= '0;
    end else begin
      output_last <= {tx_data_out, tx_tag_out, tx_p1_out};
      phase_last  <= tx_phase;
      if (clear) begin
        p1_cycle <= '0;
      end else if (p1_start) begin
        p1_cycle <= 3'd2;
      end else if (tx_p1_out) begin
        p1_cycle <= '0;
      end else if (p1_cycle != 3'd0) begin
        p1_cycle <= p1_cycle + 3'd1;
      end
    end
  end

  always @(posedge clk_free) begin
    if (!phase_last) begin
      assert ({tx_data_out, tx_tag_out, tx_p1_out} == output_last);
    end
    if ((p1_cycle != 3'd0) && !tx_p1_out) begin
      assert (p1_cycle < 3'd6);
    end
  end

endmodule
