module mbist_collar #(
  parameter int ADDR_BITS = 6,
  parameter int WORD_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_sel,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic                 bist_wbg,
  input  logic                 bist_ebg,
  input  logic                 bist_clear,
  input  logic [WORD_BITS-1:0] rdata,
  output logic                 sram_en,
  output logic                 sram_men,
  output logic                 sram_wen,
  output logic                 sram_ren,
  output logic [ADDR_BITS-1:0] sram_addr,
  output logic [WORD_BITS-1:0] sram_din,
  output logic                 sram_read,
  output logic                 mbist_fail
);

  logic collar_clk;
  logic collar_en;
  logic background;
  logic clear;
  logic expect_0;
  logic expect_1;
  logic expect_2;
  logic check_1;
  logic check_2;
  logic mismatch;

  // the collar clocks only while its SRAM is selected or a result drains
  assign collar_en = bist_sel | bist_clear | sram_en | clear | check_1 | check_2;

  clock_gate u_cg_collar (
    .clk     (clk),
    .en      (collar_en),
    .scan_en (scan_en),
    .gclk    (collar_clk)
  );

  // bus register beside the SRAM
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_en <= 1'b0;
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= '0;
      background <= 1'b0;
      expect_0 <= 1'b0;
      clear <= 1'b0;
    end else begin
      sram_en <= bist_sel;
      sram_men <= bist_sel & bist_men;
      sram_wen <= bist_wen;
      sram_ren <= bist_ren;
      sram_addr <= bist_addr;
      background <= bist_wbg;
      expect_0 <= bist_ebg;
      clear <= bist_clear;
    end
  end

  assign sram_din = {WORD_BITS{background}};
  assign sram_read = sram_men & sram_ren & ~sram_wen;

  // compare on the word the wrapper registers after the read
  assign mismatch = check_2 & (rdata != {WORD_BITS{expect_2}});

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      check_1 <= sram_read;
      check_2 <= check_1;
      expect_1 <= expect_0;
      expect_2 <= expect_1;
      mbist_fail <= ~clear & (mbist_fail | mismatch);
    end
  end

endmodule
