module capture (
  input  logic        adc_clk,
  input  logic        rst_cap_n,
  input  logic        scan_en,
  input  logic [23:0] adc_data,
  input  logic        adc_frame,
  input  logic        fire,
  input  logic        capture_req,
  output logic        cap_clk,
  output logic        cap_we,
  output logic [96:0] cap_word
);

  localparam logic [2:0] FILTER_LAST = 3'd5;
  localparam logic [5:0] HOLD_CYCLES = 6'd32;

  logic        fire_sync;
  logic [2:0]  run_count;
  logic        armed;
  logic        strobe;
  logic        strobe_d1;
  logic        strobe_d2;
  logic        mark_pending;
  logic [5:0]  hold_count;
  logic        req_sync;
  logic        gate_en;
  logic        half_clk;

  logic [23:0] fall_data;
  logic        fall_frame;
  logic [23:0] rise_data;
  logic        rise_frame;

  logic        frame_start;
  logic [23:0] early_data;
  logic        early_start;
  logic        early_mark;
  logic [23:0] first_even;
  logic [23:0] first_odd;
  logic        first_mark;

  // fire filter on the free-running clock
  // The synchronizer resets to 1 so that its reset value never counts as a low sample toward arming.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_fire_sync (
    .clk   (adc_clk),
    .rst_n (rst_cap_n),
    .d     (fire),
    .q     (fire_sync)
  );

  assign strobe = armed & fire_sync & (run_count == FILTER_LAST);

  // armed waits for six highs, disarmed for six lows
  always_ff @(posedge adc_clk or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      run_count <= '0;
      armed <= 1'b0;
    end else if (fire_sync != armed) begin
      run_count <= '0;
    end else if (run_count == FILTER_LAST) begin
      run_count <= '0;
      armed <= ~armed;
    end else begin
      run_count <= run_count + 3'd1;
    end
  end

  // frame marking
  // The strobe is seen at S8, two stages set mark_pending at S10, and the first frame start
  // sampled after that (launched on S10 or S11) takes the mark.
  always_ff @(posedge adc_clk or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      strobe_d1 <= 1'b0;
      strobe_d2 <= 1'b0;
      mark_pending <= 1'b0;
    end else begin
      strobe_d1 <= strobe;
      strobe_d2 <= strobe_d1;
      if (strobe_d2) begin
        mark_pending <= 1'b1;
      end else if (frame_start) begin
        mark_pending <= 1'b0;
      end
    end
  end

  // capture clock gate
  // Each strobe holds the gate open for 32 cycles, so the marked frame reaches the FIFO whether or not
  // the sequencer has raised capture_req.
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (adc_clk),
    .rst_n (rst_cap_n),
    .d     (capture_req),
    .q     (req_sync)
  );

  always_ff @(posedge adc_clk or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      hold_count <= '0;
    end else if (strobe) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 6'd1;
    end
  end

  // Every gate in this unit passes the clock during reset. Simulation models the asynchronous reset as
  // an edge, which never comes when the reset is low from time zero, so the gated flops are reset by a clock edge.
  assign gate_en = req_sync | (hold_count != '0) | ~rst_cap_n;

  clock_gate u_cap_gate (
    .clk     (adc_clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (cap_clk)
  );

  // pad flops
  always_ff @(negedge cap_clk or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      fall_data <= '0;
      fall_frame <= 1'b0;
    end else begin
      fall_data <= adc_data;
      fall_frame <= adc_frame;
    end
  end

  always_ff @(posedge cap_clk or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      rise_data <= '0;
      rise_frame <= 1'b0;
    end else begin
      rise_data <= adc_data;
      rise_frame <= adc_frame;
    end
  end

  // frame assembly
  // A frame starts where adc_frame, low in the last bit time, is high in the first.
  assign frame_start = fall_frame & ~rise_frame;

  always_ff @(posedge cap_clk or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      early_data <= '0;
      early_start <= 1'b0;
      early_mark <= 1'b0;
      cap_we <= 1'b0;
    end else begin
      early_data <= fall_data;
      early_start <= frame_start;
      early_mark <= frame_start & mark_pending;
      cap_we <= early_start;
    end
  end

  clock_gate u_half_gate (
    .clk     (cap_clk),
    .en      (early_start | ~rst_cap_n),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      first_even <= '0;
      first_odd <= '0;
      first_mark <= 1'b0;
    end else begin
      first_even <= early_data;
      first_odd <= rise_data;
      first_mark <= early_mark;
    end
  end

  // channel e in bits 12e+11:12e, mark in bit 96
  assign cap_word = {first_mark,
                     rise_data[23:12], early_data[23:12], first_odd[23:12], first_even[23:12],
                     rise_data[11:0], early_data[11:0], first_odd[11:0], first_even[11:0]};

endmodule
