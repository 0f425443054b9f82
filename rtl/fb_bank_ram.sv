// ---------------------------------------------------------------
// fb_bank_ram.sv   frame buffer bank macro wrapper
// ---------------------------------------------------------------

module fb_bank_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] wr_data,
  (* keep *) output logic [63:0] rd_data,

  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_pattern
);

  logic [63:0] dout;
  logic        bist_pattern_q;
  logic        read_issued;

  // The pattern register is kept in every wrapper so that it sits beside
  // its macro, because synthesis would otherwise merge the identical copies.
  (* keep *)
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n)
      bist_pattern_q <= 1'b0;
    else
      bist_pattern_q <= bist_pattern;
  end

  // Macro clock gates
  // The macro runs on BIST_CLK while BIST_EN is high, so that pin has a
  // gate of its own, opened by BIST_MEN.
  logic macro_clk;
  logic macro_bist_clk;

  otsego_clock_gate u_cg_macro (
    .clk_in      (clk),
    .enable      (men),
    .test_enable (scan_en),
    .clk_out     (macro_clk)
  );

  otsego_clock_gate u_cg_macro_bist (
    .clk_in      (bist_clk),
    .enable      (bist_men),
    .test_enable (scan_en),
    .clk_out     (macro_bist_clk)
  );

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (macro_bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_pattern_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read capture at the pins
  // It stays on the unit clock, because the macro clock is stopped in
  // the capture cycle unless the next access follows at once. The kept
  // port name becomes the register's netlist name, so that a floorplan
  // step can find it by query and place it beside the bank's pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_issued <= 1'b0;
    else
      read_issued <= bist_en ? (bist_men & bist_ren) : (men & ren);
  end

  always_ff @(posedge clk) begin
    if (read_issued)
      rd_data <= dout;
  end

  // ---------------------------------------------------------------
  // BIST enable guard
  // ---------------------------------------------------------------

  // Both enables must stay low two cycles either side of a BIST_EN edge,
  // because the macro switches its clock and address source on that pin.
  // The history is kept in registers that reset clears, because bist_clk
  // is stopped in reset and a sample from before it would be compared.
  logic       any_enable;
  logic       bist_en_d1;
  logic       bist_en_d2;
  logic [2:0] enable_history;

  assign any_enable = men | bist_men;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_d1     <= 1'b0;
      bist_en_d2     <= 1'b0;
      enable_history <= 3'b000;
    end else begin
      bist_en_d1     <= bist_en;
      bist_en_d2     <= bist_en_d1;
      enable_history <= {enable_history[1:0], any_enable};
      if (bist_en_d1 != bist_en_d2)
        assert (!any_enable && enable_history == 3'b000);
    end
  end

endmodule
