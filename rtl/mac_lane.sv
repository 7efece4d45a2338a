module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tap_valid,
  input  logic        tap_first,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [3:0]  coef_i,
  input  logic [3:0]  coef_q,
  output logic [25:0] acc_i,
  output logic [25:0] acc_q
);

  logic               product_clk;
  logic               acc_clk;
  logic signed [19:0] term_ii;
  logic signed [19:0] term_qq;
  logic signed [19:0] term_iq;
  logic signed [19:0] term_qi;
  logic signed [20:0] product_i;
  logic signed [20:0] product_q;
  logic               product_valid;
  logic               product_first;

  // complex product
  assign term_ii = $signed(sample_i) * $signed(coef_i);
  assign term_qq = $signed(sample_q) * $signed(coef_q);
  assign term_iq = $signed(sample_i) * $signed(coef_q);
  assign term_qi = $signed(sample_q) * $signed(coef_i);

  clock_gate u_cg_product (
    .clk     (clk),
    .en      (tap_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= 21'(term_ii) - 21'(term_qq);
      product_q <= 21'(term_iq) + 21'(term_qi);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= tap_valid;
      product_first <= tap_first;
    end
  end

  // accumulate; this add is the one-cycle loop of the filter, keep it bare
  clock_gate u_cg_acc (
    .clk     (clk),
    .en      (product_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (product_first) begin
      acc_i <= 26'(product_i);
      acc_q <= 26'(product_q);
    end else begin
      acc_i <= acc_i + 26'(product_i);
      acc_q <= acc_q + 26'(product_q);
    end
  end

endmodule
