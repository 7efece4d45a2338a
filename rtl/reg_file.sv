module reg_file #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        rst_ctrl_n,
  input  logic        scan_en,

  input  logic        ring_req,
  input  logic        ring_we,
  input  logic [7:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        reg_ack,
  output logic        reg_ok,
  output logic [31:0] reg_rdata,
  output logic        coef_lock,

  output logic [7:0]  ctrl_elem_en,
  output logic        ctrl_core_rst,
  output logic        ctrl_cap_rst,
  output logic        ctrl_mbist_en,
  output logic [8:0]  gate_delay,
  output logic [31:0] nco_freq,
  output logic [2:0]  ref_a,
  output logic [2:0]  ref_b,
  output logic [3:0]  shift,
  output logic        cmd_restart,
  output logic        cmd_clear,
  output logic        cmd_mbist_start,

  output logic        coef_req,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [15:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [15:0] coef_rdata,

  input  logic [2:0]  seq_state,
  input  logic        next_code,
  input  logic        streaming,
  input  logic        fire_drop,
  input  logic        pair_drop,
  input  logic        frame_sent,
  input  logic        est_done,
  input  logic [15:0] phase,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [8:0]  mbist_fail
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_CMD = 8'h02;
  localparam logic [7:0] ADDR_GATE_DELAY = 8'h03;
  localparam logic [7:0] ADDR_NCO_FREQ = 8'h04;
  localparam logic [7:0] ADDR_FILTER = 8'h05;
  localparam logic [7:0] ADDR_COEF_ADDR = 8'h06;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h07;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_MBIST = 8'h09;
  localparam logic [7:0] ADDR_FIRE_DROPS = 8'h0A;
  localparam logic [7:0] ADDR_PAIR_DROPS = 8'h0B;
  localparam logic [7:0] ADDR_FRAMES = 8'h0C;
  localparam logic [7:0] ADDR_PHASE = 8'h0D;
  localparam logic [7:0] ADDR_SCRATCH = 8'h0E;

  localparam logic [31:0] ID_VALUE = {16'h4C50, 8'h01, 8'(LANES)};
  localparam logic [8:0] GATE_DELAY_MIN = 9'd35;
  localparam logic [8:0] GATE_DELAY_MAX = 9'd356;
  localparam logic [3:0] SHIFT_MAX = 4'd10;
  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  logic        req_sync;
  logic        wake;
  logic        idle;
  logic        begin_access;
  logic        decode;
  logic        coef_done;
  logic        refused;

  logic        sel_ctrl;
  logic        sel_cmd;
  logic        sel_gate_delay;
  logic        sel_nco_freq;
  logic        sel_filter;
  logic        sel_coef_addr;
  logic        sel_coef_data;
  logic        sel_scratch;

  logic [8:0]  gate_delay_value;
  logic [3:0]  shift_value;
  logic [31:0] read_value;

  logic [31:0] scratch;
  logic [15:0] fire_drops;
  logic [15:0] pair_drops;
  logic        core_rst_drop;
  logic        pair_count;
  logic [15:0] frames;
  logic [15:0] phase_value;

  logic        select_clk;
  logic        ctrl_clk;
  logic        gate_delay_clk;
  logic        nco_freq_clk;
  logic        filter_clk;
  logic        scratch_clk;
  logic        coef_addr_clk;
  logic        coef_clk;
  logic        read_clk;
  logic        fire_drops_clk;
  logic        pair_drops_clk;
  logic        frames_clk;
  logic        phase_clk;

  // Every gate passes the clock during reset. Simulation models the asynchronous reset as an edge,
  // which never comes when the reset is low from time zero, so the gated registers are reset by a clock edge.
  assign wake = ~rst_ctrl_n;

  // ring handshake
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (rst_ctrl_n),
    .d     (ring_req),
    .q     (req_sync)
  );

  assign idle = ~decode & ~coef_req & ~reg_ack;
  assign begin_access = idle & req_sync;
  assign coef_done = coef_req & coef_ack;
  // the reference store is held in the datapath reset under CORE_RST and belongs to the test under MBIST
  assign refused = sel_coef_data & (mbist_busy | ctrl_core_rst);

  always_ff @(posedge core_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      decode <= 1'b0;
      coef_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      decode <= begin_access;
      if (decode & sel_coef_data & ~refused) begin
        coef_req <= 1'b1;
      end else if (coef_done) begin
        coef_req <= 1'b0;
      end
      if ((decode & ~(sel_coef_data & ~refused)) | coef_done) begin
        reg_ack <= 1'b1;
      end else if (~req_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // access decode, registered before use so that only the synchronized request qualifies the ring fields
  clock_gate u_select_gate (
    .clk     (core_clk),
    .en      (begin_access | wake),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      sel_ctrl <= 1'b0;
      sel_cmd <= 1'b0;
      sel_gate_delay <= 1'b0;
      sel_nco_freq <= 1'b0;
      sel_filter <= 1'b0;
      sel_coef_addr <= 1'b0;
      sel_coef_data <= 1'b0;
      sel_scratch <= 1'b0;
    end else begin
      sel_ctrl <= ring_we & (ring_addr == ADDR_CTRL);
      sel_cmd <= ring_we & (ring_addr == ADDR_CMD);
      sel_gate_delay <= ring_we & (ring_addr == ADDR_GATE_DELAY);
      sel_nco_freq <= ring_we & (ring_addr == ADDR_NCO_FREQ);
      sel_filter <= ring_we & (ring_addr == ADDR_FILTER);
      sel_coef_addr <= ring_we & (ring_addr == ADDR_COEF_ADDR);
      sel_coef_data <= (ring_addr == ADDR_COEF_DATA);
      sel_scratch <= ring_we & (ring_addr == ADDR_SCRATCH);
    end
  end

  // write clamping
  always_comb begin
    gate_delay_value = ring_wdata[8:0];
    if (ring_wdata[8:0] < GATE_DELAY_MIN) begin
      gate_delay_value = GATE_DELAY_MIN;
    end else if (ring_wdata[8:0] > GATE_DELAY_MAX) begin
      gate_delay_value = GATE_DELAY_MAX;
    end
  end

  assign shift_value = (ring_wdata[11:8] > SHIFT_MAX) ? SHIFT_MAX : ring_wdata[11:8];

  // CTRL
  clock_gate u_ctrl_gate (
    .clk     (core_clk),
    .en      ((decode & sel_ctrl) | wake),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      ctrl_elem_en <= 8'hFF;
      ctrl_core_rst <= 1'b0;
      ctrl_cap_rst <= 1'b0;
      ctrl_mbist_en <= 1'b0;
    end else begin
      ctrl_elem_en <= ring_wdata[7:0];
      ctrl_core_rst <= ring_wdata[8];
      ctrl_cap_rst <= ring_wdata[9];
      ctrl_mbist_en <= ring_wdata[10];
    end
  end

  // CMD pulses
  always_ff @(posedge core_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      cmd_restart <= 1'b0;
      cmd_clear <= 1'b0;
      cmd_mbist_start <= 1'b0;
    end else begin
      cmd_restart <= decode & sel_cmd & ring_wdata[0];
      cmd_clear <= decode & sel_cmd & ring_wdata[1];
      cmd_mbist_start <= decode & sel_cmd & ring_wdata[2];
    end
  end

  // GATE_DELAY
  clock_gate u_gate_delay_gate (
    .clk     (core_clk),
    .en      ((decode & sel_gate_delay) | wake),
    .scan_en (scan_en),
    .gclk    (gate_delay_clk)
  );

  always_ff @(posedge gate_delay_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      gate_delay <= GATE_DELAY_MIN;
    end else begin
      gate_delay <= gate_delay_value;
    end
  end

  // NCO_FREQ
  clock_gate u_nco_freq_gate (
    .clk     (core_clk),
    .en      ((decode & sel_nco_freq) | wake),
    .scan_en (scan_en),
    .gclk    (nco_freq_clk)
  );

  always_ff @(posedge nco_freq_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      nco_freq <= '0;
    end else begin
      nco_freq <= ring_wdata;
    end
  end

  // FILTER
  clock_gate u_filter_gate (
    .clk     (core_clk),
    .en      ((decode & sel_filter) | wake),
    .scan_en (scan_en),
    .gclk    (filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      ref_a <= 3'd0;
      ref_b <= 3'd1;
      shift <= 4'd0;
    end else begin
      ref_a <= ring_wdata[2:0];
      ref_b <= ring_wdata[6:4];
      shift <= shift_value;
    end
  end

  // SCRATCH
  clock_gate u_scratch_gate (
    .clk     (core_clk),
    .en      ((decode & sel_scratch) | wake),
    .scan_en (scan_en),
    .gclk    (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      scratch <= '0;
    end else begin
      scratch <= ring_wdata;
    end
  end

  // COEF_ADDR, written or advanced after each COEF_DATA access
  clock_gate u_coef_addr_gate (
    .clk     (core_clk),
    .en      ((decode & sel_coef_addr) | coef_done | wake),
    .scan_en (scan_en),
    .gclk    (coef_addr_clk)
  );

  always_ff @(posedge coef_addr_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      coef_addr <= '0;
    end else if (coef_done) begin
      coef_addr <= coef_addr + 8'd1;
    end else begin
      coef_addr <= ring_wdata[7:0];
    end
  end

  // reference store access
  clock_gate u_coef_gate (
    .clk     (core_clk),
    .en      ((decode & sel_coef_data) | wake),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      coef_we <= 1'b0;
      coef_wdata <= '0;
    end else begin
      coef_we <= ring_we;
      coef_wdata <= ring_wdata[15:0];
    end
  end

  always_ff @(posedge core_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      coef_lock <= 1'b0;
    end else begin
      coef_lock <= mbist_busy | ctrl_core_rst;
    end
  end

  // counters
  clock_gate u_fire_drops_gate (
    .clk     (core_clk),
    .en      (fire_drop | cmd_clear | wake),
    .scan_en (scan_en),
    .gclk    (fire_drops_clk)
  );

  always_ff @(posedge fire_drops_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      fire_drops <= '0;
    end else if (cmd_clear) begin
      fire_drops <= '0;
    end else if (fire_drops != COUNT_MAX) begin
      fire_drops <= fire_drops + 16'd1;
    end
  end

  // a pair abandoned by CORE_RST is counted here, since the sequencer is held in reset
  always_ff @(posedge core_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      core_rst_drop <= 1'b0;
    end else begin
      core_rst_drop <= decode & sel_ctrl & ring_wdata[8] & ~ctrl_core_rst & (seq_state != 3'd0);
    end
  end

  assign pair_count = pair_drop | core_rst_drop;

  clock_gate u_pair_drops_gate (
    .clk     (core_clk),
    .en      (pair_count | cmd_clear | wake),
    .scan_en (scan_en),
    .gclk    (pair_drops_clk)
  );

  always_ff @(posedge pair_drops_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      pair_drops <= '0;
    end else if (cmd_clear) begin
      pair_drops <= '0;
    end else if (pair_drops != COUNT_MAX) begin
      pair_drops <= pair_drops + 16'd1;
    end
  end

  clock_gate u_frames_gate (
    .clk     (core_clk),
    .en      (frame_sent | cmd_clear | wake),
    .scan_en (scan_en),
    .gclk    (frames_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      frames <= '0;
    end else if (cmd_clear) begin
      frames <= '0;
    end else begin
      frames <= frames + 16'd1;
    end
  end

  // PHASE
  clock_gate u_phase_gate (
    .clk     (core_clk),
    .en      (est_done | wake),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      phase_value <= '0;
    end else begin
      phase_value <= phase;
    end
  end

  // read data
  always_comb begin
    case (ring_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {21'd0, ctrl_mbist_en, ctrl_cap_rst, ctrl_core_rst, ctrl_elem_en};
      ADDR_GATE_DELAY: read_value = {23'd0, gate_delay};
      ADDR_NCO_FREQ:   read_value = nco_freq;
      ADDR_FILTER:     read_value = {20'd0, shift, 1'b0, ref_b, 1'b0, ref_a};
      ADDR_COEF_ADDR:  read_value = {24'd0, coef_addr};
      ADDR_STATUS:     read_value = {27'd0, next_code, streaming, seq_state};
      ADDR_MBIST:      read_value = {14'd0, mbist_busy, mbist_done, 7'd0, mbist_fail};
      ADDR_FIRE_DROPS: read_value = {16'd0, fire_drops};
      ADDR_PAIR_DROPS: read_value = {16'd0, pair_drops};
      ADDR_FRAMES:     read_value = {16'd0, frames};
      ADDR_PHASE:      read_value = {16'd0, phase_value};
      ADDR_SCRATCH:    read_value = scratch;
      default:         read_value = '0;
    endcase
  end

  clock_gate u_read_gate (
    .clk     (core_clk),
    .en      (decode | coef_done | wake),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // COEF_DATA reads 0 from the table above, which is also the value of a refused access
  always_ff @(posedge read_clk or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      reg_rdata <= '0;
      reg_ok <= 1'b0;
    end else if (coef_done) begin
      reg_rdata <= {16'd0, coef_rdata};
      reg_ok <= 1'b1;
    end else begin
      reg_rdata <= read_value;
      reg_ok <= ~refused;
    end
  end

endmodule
