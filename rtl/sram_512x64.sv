module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wbg,
  input  logic        bist_ebg,
  input  logic        bist_clear,
  output logic        mbist_fail
);

  logic        bist_en;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [63:0] bist_din;
  logic        bist_read;
  logic        read_pending;
  logic        rdata_clk;
  logic [63:0] dout;

  mbist_collar #(
    .ADDR_BITS (9),
    .WORD_BITS (64)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .bist_sel   (bist_sel),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wbg   (bist_wbg),
    .bist_ebg   (bist_ebg),
    .bist_clear (bist_clear),
    .rdata      (rdata),
    .sram_en    (bist_en),
    .sram_men   (bist_men_q),
    .sram_wen   (bist_wen_q),
    .sram_ren   (bist_ren_q),
    .sram_addr  (bist_addr_q),
    .sram_din   (bist_din),
    .sram_read  (bist_read),
    .mbist_fail (mbist_fail)
  );

  // enables are forced off in scan so that shift never writes the array
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (ce & ~test_mode),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men_q & ~test_mode),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data register, clocked only in the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (ce & ~we) | bist_read;
    end
  end

  clock_gate u_cg_rdata (
    .clk     (clk),
    .en      (read_pending),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

endmodule
