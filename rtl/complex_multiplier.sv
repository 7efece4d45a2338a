module complex_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_cross,
  input  logic        in_product,
  input  logic [15:0] xi,
  input  logic [15:0] xq,
  input  logic [15:0] yi,
  input  logic [15:0] yq,
  output logic        in_ready,
  output logic        out_cross,
  output logic        out_product,
  output logic [32:0] out_re,
  output logic [32:0] out_im
);

  // x * conj(y) for a cross product, x * y for a product. two real
  // multipliers give the real part in one cycle and the imaginary part in
  // the next, so a request is taken every other cycle, and a cross product
  // wins when both are asked for.

  logic in_take;
  logic cross_real;
  logic cross_imag;
  logic product_real;
  logic product_imag;
  logic imag_0;
  logic cross_1;
  logic cross_2;
  logic product_1;
  logic product_2;
  logic imag_1;
  logic imag_2;
  logic step_1;
  logic step_2;

  assign in_ready = !cross_real && !product_real;
  assign in_take = in_ready && (in_cross || in_product);
  assign imag_0 = cross_imag || product_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_real <= 1'b0;
      cross_imag <= 1'b0;
      product_real <= 1'b0;
      product_imag <= 1'b0;
      cross_1 <= 1'b0;
      cross_2 <= 1'b0;
      product_1 <= 1'b0;
      product_2 <= 1'b0;
      imag_1 <= 1'b0;
      imag_2 <= 1'b0;
      step_1 <= 1'b0;
      step_2 <= 1'b0;
      out_cross <= 1'b0;
      out_product <= 1'b0;
    end else begin
      cross_real <= in_ready && in_cross;
      product_real <= in_ready && in_product && !in_cross;
      cross_imag <= cross_real;
      product_imag <= product_real;
      step_1 <= cross_real || product_real || imag_0;
      cross_1 <= cross_real || cross_imag;
      product_1 <= product_real || product_imag;
      imag_1 <= imag_0;
      step_2 <= step_1;
      cross_2 <= cross_1;
      product_2 <= product_1;
      imag_2 <= imag_1;
      out_cross <= cross_2 && imag_2;
      out_product <= product_2 && imag_2;
    end
  end

  // operand registers; the two y parts swap places after the real half, so
  // that no multiplexer sits in front of the multipliers

  logic clk_x;
  logic clk_y;

  clock_gate u_cg_x (
    .clk     (clk),
    .en      (in_take),
    .scan_en (scan_en),
    .gclk    (clk_x)
  );

  clock_gate u_cg_y (
    .clk     (clk),
    .en      (in_take || cross_real || product_real),
    .scan_en (scan_en),
    .gclk    (clk_y)
  );

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic [15:0]        b_first;
  logic [15:0]        b_second;

  always_ff @(posedge clk_x or negedge rst_n) begin
    if (!rst_n) begin
      a_i <= 16'sd0;
      a_q <= 16'sd0;
    end else begin
      a_i <= xi;
      a_q <= xq;
    end
  end

  always_ff @(posedge clk_y or negedge rst_n) begin
    if (!rst_n) begin
      b_first <= 16'd0;
      b_second <= 16'd0;
    end else if (in_take) begin
      b_first <= yi;
      b_second <= yq;
    end else begin
      b_first <= b_second;
      b_second <= b_first;
    end
  end

  // partial products: real part i*i and q*q, imaginary part i*q and q*i;
  // each 16 x 16 product is split on its second operand into a signed upper
  // byte and an unsigned lower byte

  logic signed [8:0] first_low;
  logic signed [8:0] second_low;
  logic signed [7:0] first_high;
  logic signed [7:0] second_high;

  assign first_low = {1'b0, b_first[7:0]};
  assign second_low = {1'b0, b_second[7:0]};
  assign first_high = b_first[15:8];
  assign second_high = b_second[15:8];

  logic clk_1;

  clock_gate u_cg_1 (
    .clk     (clk),
    .en      (cross_real || product_real || imag_0),
    .scan_en (scan_en),
    .gclk    (clk_1)
  );

  logic signed [24:0] p_low;
  logic signed [24:0] q_low;
  logic signed [23:0] p_high;
  logic signed [23:0] q_high;

  always_ff @(posedge clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      p_low <= 25'sd0;
      q_low <= 25'sd0;
      p_high <= 24'sd0;
      q_high <= 24'sd0;
    end else begin
      p_low <= a_i * first_low;
      q_low <= a_q * second_low;
      p_high <= a_i * first_high;
      q_high <= a_q * second_high;
    end
  end

  // real products

  logic clk_2;

  clock_gate u_cg_2 (
    .clk     (clk),
    .en      (step_1),
    .scan_en (scan_en),
    .gclk    (clk_2)
  );

  logic signed [31:0] p;
  logic signed [31:0] q;

  always_ff @(posedge clk_2 or negedge rst_n) begin
    if (!rst_n) begin
      p <= 32'sd0;
      q <= 32'sd0;
    end else begin
      p <= {p_high, 8'd0} + 32'(p_low);
      q <= {q_high, 8'd0} + 32'(q_low);
    end
  end

  // complex parts

  logic signed [32:0] p_wide;
  logic signed [32:0] q_wide;
  logic signed [32:0] part;

  assign p_wide = 33'(p);
  assign q_wide = 33'(q);

  always_comb begin
    if (product_2 == imag_2) begin
      part = p_wide + q_wide;
    end else if (product_2) begin
      part = p_wide - q_wide;
    end else begin
      part = q_wide - p_wide;
    end
  end

  logic clk_re;
  logic clk_im;

  clock_gate u_cg_re (
    .clk     (clk),
    .en      (step_2 && !imag_2),
    .scan_en (scan_en),
    .gclk    (clk_re)
  );

  clock_gate u_cg_im (
    .clk     (clk),
    .en      (step_2 && imag_2),
    .scan_en (scan_en),
    .gclk    (clk_im)
  );

  always_ff @(posedge clk_re or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= 33'd0;
    end else begin
      out_re <= part;
    end
  end

  always_ff @(posedge clk_im or negedge rst_n) begin
    if (!rst_n) begin
      out_im <= 33'd0;
    end else begin
      out_im <= part;
    end
  end

endmodule
