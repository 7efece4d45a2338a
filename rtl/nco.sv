module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frm_valid,
  input  logic        frm_first,
  input  logic [95:0] frm_data,
  input  logic [31:0] pair_nco_freq,
  output logic        mix_valid,
  output logic        mix_first,
  output logic [95:0] mix_data,
  output logic [11:0] mix_cos,
  output logic [11:0] mix_sin
);

  // 2047 sin(2 pi q / 1024) rounded, for q = 0 to 256, in 64-bit fixed point
  // with 30 fraction bits; the nearest table value lies 2.4e-4 from a
  // rounding step, far above the series error
  function automatic logic [10:0] sine_value(input int q);
    longint angle;
    longint angle_squared;
    longint term;
    longint sum;
    longint divisor;
    angle = 64'sd3373259426 * q;
    angle = angle / 512;
    angle_squared = angle * angle;
    angle_squared = angle_squared >>> 30;
    term = angle;
    sum = angle;
    for (int n = 1; n < 10; n++) begin
      divisor = 4 * n * n + 2 * n;
      term = term * angle_squared;
      term = term >>> 30;
      term = -term / divisor;
      sum = sum + term;
    end
    sum = 2047 * sum + 64'sd536870912;
    sum = sum >>> 30;
    return sum[10:0];
  endfunction

  function automatic logic [2815:0] quarter_table(input logic cosine);
    logic [2815:0] values;
    for (int q = 0; q < 256; q++) begin
      values[11 * q +: 11] = sine_value(cosine ? 256 - q : q);
    end
    return values;
  endfunction

  localparam logic [2815:0] SINE_TABLE = quarter_table(1'b0);
  localparam logic [2815:0] COSINE_TABLE = quarter_table(1'b1);

  logic        frame_clk;
  logic        table_clk;
  logic        output_clk;
  logic [31:0] phase_acc;
  logic [9:0]  phase;
  logic        phase_valid;
  logic        phase_first;
  logic [10:0] sine_mag;
  logic [10:0] cosine_mag;
  logic [1:0]  quadrant;
  logic        table_valid;
  logic        table_first;
  logic [11:0] sine_pos;
  logic [11:0] sine_neg;
  logic [11:0] cosine_pos;
  logic [11:0] cosine_neg;

  // phase of each frame, cleared for frame 0
  clock_gate u_cg_frame (
    .clk     (clk),
    .en      (frm_valid),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_acc <= '0;
      phase <= '0;
      mix_data <= '0;
    end else begin
      if (frm_first) begin
        phase_acc <= pair_nco_freq;
        phase <= '0;
      end else begin
        phase_acc <= phase_acc + pair_nco_freq;
        phase <= phase_acc[31:22];
      end
      mix_data <= frm_data;
    end
  end

  // quarter-wave lookup
  clock_gate u_cg_table (
    .clk     (clk),
    .en      (phase_valid),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_mag <= '0;
      cosine_mag <= '0;
      quadrant <= '0;
    end else begin
      sine_mag <= SINE_TABLE[11 * phase[7:0] +: 11];
      cosine_mag <= COSINE_TABLE[11 * phase[7:0] +: 11];
      quadrant <= phase[9:8];
    end
  end

  // quadrant signs
  assign sine_pos = {1'b0, sine_mag};
  assign sine_neg = -{1'b0, sine_mag};
  assign cosine_pos = {1'b0, cosine_mag};
  assign cosine_neg = -{1'b0, cosine_mag};

  clock_gate u_cg_output (
    .clk     (clk),
    .en      (table_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_cos <= '0;
      mix_sin <= '0;
    end else begin
      case (quadrant)
        2'd0: begin
          mix_cos <= cosine_pos;
          mix_sin <= sine_pos;
        end
        2'd1: begin
          mix_cos <= sine_neg;
          mix_sin <= cosine_pos;
        end
        2'd2: begin
          mix_cos <= cosine_neg;
          mix_sin <= sine_neg;
        end
        default: begin
          mix_cos <= sine_pos;
          mix_sin <= cosine_neg;
        end
      endcase
    end
  end

  // frame strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_first <= 1'b0;
      table_valid <= 1'b0;
      table_first <= 1'b0;
      mix_valid <= 1'b0;
      mix_first <= 1'b0;
    end else begin
      phase_valid <= frm_valid;
      phase_first <= frm_valid & frm_first;
      table_valid <= phase_valid;
      table_first <= phase_first;
      mix_valid <= table_valid;
      mix_first <= table_first;
    end
  end

endmodule
