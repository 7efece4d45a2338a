`timescale 1ns/1ps
module pair_band_model_tb #(
  parameter int LANES = 8
);

  // NCO, tap scheduler, reference store and band 0 against the gate line
  // that the reference model computes (pair_band_vectors.py); the line is
  // read back through the stream port, so the bench also runs on a netlist

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        frm_valid = 1'b0;
  logic        frm_first = 1'b0;
  logic [95:0] frm_data = '0;
  logic [31:0] nco_freq = '0;
  logic        mix_valid;
  logic        mix_first;
  logic [95:0] mix_data;
  logic [11:0] mix_cos;
  logic [11:0] mix_sin;
  logic        dec_valid;

  logic        hist_we = 1'b0;
  logic [5:0]  hist_waddr = '0;
  logic        tap_start = 1'b0;
  logic [5:0]  tap_newest = '0;
  logic [2:0]  tap_ref = '0;
  logic        start_line_we = 1'b0;
  logic [8:0]  start_line_addr = '0;
  logic        start_xprod = 1'b0;
  logic [3:0]  pair_shift = '0;

  logic        tap_busy;
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic [5:0]  tap_hist_addr;
  logic [7:0]  tap_ref_addr;
  logic        tap_elem;
  logic        tap_line_we;
  logic [8:0]  tap_line_addr;
  logic        tap_xprod;
  logic [7:0]  ref_tap;

  logic        coef_req = 1'b0;
  logic        coef_we = 1'b0;
  logic [7:0]  coef_addr = '0;
  logic [15:0] coef_wdata = '0;
  logic        coef_ack;
  logic [15:0] coef_rdata;

  logic        xp_valid;
  logic [63:0] xp_a;
  logic [63:0] xp_b;
  logic        lb_rd_req = 1'b0;
  logic [8:0]  lb_rd_addr = '0;
  logic        lb_rd_gnt;
  logic        lb_rd_valid;
  logic [63:0] lb_rd_data;
  logic [1:0]  band_fail;
  logic        ref_fail;

  int          errors = 0;
  int          checked = 0;
  int          cycle = 0;

  nco u_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frm_valid     (frm_valid),
    .frm_first     (frm_first),
    .frm_data      (frm_data),
    .pair_nco_freq (nco_freq),
    .mix_valid     (mix_valid),
    .mix_first     (mix_first),
    .mix_data      (mix_data),
    .mix_cos       (mix_cos),
    .mix_sin       (mix_sin)
  );

  tap_scheduler #(
    .LANES (LANES)
  ) u_taps (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tap_start       (tap_start),
    .tap_newest      (tap_newest),
    .tap_ref         (tap_ref),
    .start_line_we   (start_line_we),
    .start_line_addr (start_line_addr),
    .start_xprod     (start_xprod),
    .tap_busy        (tap_busy),
    .tap_valid       (tap_valid),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_hist_addr   (tap_hist_addr),
    .tap_ref_addr    (tap_ref_addr),
    .tap_elem        (tap_elem),
    .tap_line_we     (tap_line_we),
    .tap_line_addr   (tap_line_addr),
    .tap_xprod       (tap_xprod)
  );

  ref_store u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .tap_valid    (tap_valid),
    .tap_ref_addr (tap_ref_addr),
    .ref_tap      (ref_tap),
    .coef_req     (coef_req),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata),
    .bist_sel     (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (8'd0),
    .bist_wbg     (1'b0),
    .bist_ebg     (1'b0),
    .bist_clear   (1'b0),
    .mbist_fail   (ref_fail)
  );

  pair_band #(
    .LANES (LANES)
  ) dut (
    .band_clk      (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .mix_valid     (mix_valid),
    .mix_first     (mix_first),
    .mix_data      (mix_data[23:0]),
    .mix_cos       (mix_cos),
    .mix_sin       (mix_sin),
    .dec_valid     (dec_valid),
    .hist_we       (hist_we),
    .hist_waddr    (hist_waddr),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_last      (tap_last),
    .tap_hist_addr (tap_hist_addr),
    .tap_elem      (tap_elem),
    .tap_line_we   (tap_line_we),
    .tap_line_addr (tap_line_addr),
    .tap_xprod     (tap_xprod),
    .ref_tap       (ref_tap),
    .pair_shift    (pair_shift),
    .xp_valid      (xp_valid),
    .xp_a          (xp_a),
    .xp_b          (xp_b),
    .lb_rd_req     (lb_rd_req),
    .lb_rd_addr    (lb_rd_addr),
    .lb_rd_gnt     (lb_rd_gnt),
    .lb_rd_valid   (lb_rd_valid),
    .lb_rd_data    (lb_rd_data),
    .bist_sel      (2'b00),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (9'd0),
    .bist_wbg      (1'b0),
    .bist_ebg      (1'b0),
    .bist_clear    (1'b0),
    .mbist_fail    (band_fail)
  );

  always #4.3475 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // vectors
  int          gate_delay;
  int          ref_select;
  int          shift;
  int          code_b;
  int          frames;
  logic [15:0] refs [256];
  logic [11:0] x0 [$];
  logic [11:0] x1 [$];
  logic [63:0] expected [256];

  // sequencer: a history write per decimated sample, taps in the gate
  int dec_count = 0;
  int issued = 0;
  int seq_state = 0;

  always @(posedge clk) begin
    hist_we <= 1'b0;
    tap_start <= 1'b0;
    if (frm_valid && frm_first) begin
      dec_count <= 0;
    end else if (dec_valid) begin
      dec_count <= dec_count + 1;
    end
    case (seq_state)
      1: begin
        tap_start <= (issued >= gate_delay);
        tap_newest <= 6'(issued);
        tap_ref <= 3'(ref_select);
        start_line_we <= 1'b1;
        start_line_addr <= 9'(256 * code_b + issued - gate_delay);
        start_xprod <= 1'b0;
        issued <= issued + 1;
        seq_state <= 2;
      end
      2: begin
        seq_state <= 3;
      end
      default: begin
        if (frm_valid && frm_first) begin
          issued <= 0;
        end else if ((seq_state == 0 || !tap_busy) && (dec_count + dec_valid) > issued) begin
          hist_we <= 1'b1;
          hist_waddr <= 6'(issued);
          seq_state <= 1;
        end else if (!tap_busy) begin
          seq_state <= 0;
        end
      end
    endcase
  end

  initial begin
    string path;
    int fd;
    int status;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("ERROR no +vectors file");
      $display("FAIL");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      $display("FAIL");
      $finish;
    end
    status = $fscanf(fd, "%h %d %d %d %d %d", nco_freq, gate_delay, ref_select, shift, code_b, frames);
    for (int a = 0; a < 256; a++) begin
      status = $fscanf(fd, "%h", refs[a]);
    end
    for (int k = 0; k < frames; k++) begin
      logic [11:0] a;
      logic [11:0] b;
      status = $fscanf(fd, "%h %h", a, b);
      x0.push_back(a);
      x1.push_back(b);
    end
    for (int n = 0; n < 256; n++) begin
      status = $fscanf(fd, "%h", expected[n]);
    end
    $fclose(fd);
    pair_shift = 4'(shift);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // references through the ring port
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      coef_req = 1'b1;
      coef_we = 1'b1;
      coef_addr = 8'(a);
      coef_wdata = refs[a];
      do @(negedge clk); while (!coef_ack);
      @(negedge clk);
      coef_req = 1'b0;
    end

    // one firing, frames every 4 or 5 cycles
    for (int k = 0; k < frames; k++) begin
      @(negedge clk);
      frm_valid = 1'b1;
      frm_first = (k == 0);
      frm_data = {72'd0, x1[k], x0[k]};
      @(negedge clk);
      frm_valid = 1'b0;
      frm_first = 1'b0;
      repeat ($urandom_range(2, 3)) @(negedge clk);
    end
    repeat (200) @(negedge clk);

    // read the line back through the stream port
    for (int n = 0; n < 256; n++) begin
      @(negedge clk);
      lb_rd_req = 1'b1;
      lb_rd_addr = 9'(256 * code_b + n);
      while (!lb_rd_gnt) @(negedge clk);
      @(negedge clk);
      lb_rd_req = 1'b0;
      @(negedge clk);
      if (!lb_rd_valid) begin
        if (errors < 20) $display("ERROR no lb_rd_valid two cycles after the grant");
        errors++;
      end else if (lb_rd_data !== expected[n]) begin
        if (errors < 20) $display("ERROR sample %0d: %h, model %h", n, lb_rd_data, expected[n]);
        errors++;
      end
      checked++;
    end
    $display("pair_band_model_tb LANES=%0d: %0d samples against the model, %0d errors", LANES, checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
