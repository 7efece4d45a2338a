module output_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [11:0] word_data,
  output logic        out_phase,
  output logic        frame_sent,

  output logic        out_clk,
  output logic [11:0] out_data,
  output logic        out_frame,
  output logic        out_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk <= 1'b0;
    end else begin
      out_clk <= !out_clk;
    end
  end

  assign out_phase = out_clk;

  // the data registers load only on core edges that raise out_clk, and only
  // while a frame runs. they stay out of the datapath reset, so that
  // CORE_RST, which clears the stream, ends a frame on the next out_clk rise
  // and not between two of them.

  logic word_clk;

  clock_gate u_cg_word (
    .clk     (clk),
    .en      (!out_clk && (word_valid || out_valid)),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 12'd0;
      out_frame <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_data <= word_valid ? word_data : 12'd0;
      out_frame <= word_valid && word_first;
      out_valid <= word_valid;
    end
  end

  // a frame is counted once its last word is in the output registers, which CORE_RST leaves alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= !out_clk && word_valid && word_last;
    end
  end

endmodule
