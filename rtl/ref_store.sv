module ref_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        tap_valid,
  input  logic [7:0]  tap_ref_addr,
  output logic [7:0]  ref_tap,
  input  logic        coef_req,
  input  logic        coef_we,
  input  logic [7:0]  coef_addr,
  input  logic [15:0] coef_wdata,
  output logic        coef_ack,
  output logic [15:0] coef_rdata,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbg,
  input  logic        bist_ebg,
  input  logic        bist_clear,
  output logic        mbist_fail
);

  logic        coef_take;
  logic        coef_taken;
  logic        coef_take_1;
  logic        coef_take_2;
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [15:0] mem_rdata;
  logic        coef_clk;

  // a ring access takes the first cycle without a tap read, once per request
  assign coef_take = coef_req & ~coef_taken & ~tap_valid;

  assign mem_ce = tap_valid | coef_take;
  assign mem_we = coef_take & coef_we;
  assign mem_addr = tap_valid ? tap_ref_addr : coef_addr;

  sram_256x16 u_mem (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .ce         (mem_ce),
    .we         (mem_we),
    .addr       (mem_addr),
    .wdata      (coef_wdata),
    .rdata      (mem_rdata),
    .bist_sel   (bist_sel),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wbg   (bist_wbg),
    .bist_ebg   (bist_ebg),
    .bist_clear (bist_clear),
    .mbist_fail (mbist_fail)
  );

  assign ref_tap = mem_rdata[7:0];

  // ring access handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_taken <= 1'b0;
      coef_take_1 <= 1'b0;
      coef_take_2 <= 1'b0;
      coef_ack <= 1'b0;
    end else begin
      coef_taken <= coef_req & (coef_taken | coef_take);
      coef_take_1 <= coef_take;
      coef_take_2 <= coef_take_1;
      coef_ack <= coef_take_2;
    end
  end

  clock_gate u_cg_coef (
    .clk     (clk),
    .en      (coef_take_2),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else begin
      coef_rdata <= mem_rdata;
    end
  end

endmodule
