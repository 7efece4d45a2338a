module ring_port (
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        rst_fwd_n,
  input  logic        scan_en,
  input  logic        ring_din,
  input  logic        reg_ack,
  input  logic        reg_ok,
  input  logic [31:0] reg_rdata,
  input  logic        coef_lock,
  output logic        ring_dout,
  output logic        ring_req,
  output logic        ring_we,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_wdata,
  output logic        ring_rst_req
);

  // bit positions in the frame, START at 0
  localparam logic [5:0] POS_FIRST = 6'd1;
  localparam logic [5:0] POS_LAST = 6'd3;
  localparam logic [5:0] WR_BIT = 6'd4;
  localparam logic [5:0] ADDR_FIRST = 6'd5;
  localparam logic [5:0] ADDR_LAST = 6'd12;
  localparam logic [5:0] GAP_FIRST = 6'd13;
  localparam logic [5:0] GAP_LAST = 6'd28;
  localparam logic [5:0] DATA_FIRST = 6'd29;
  localparam logic [5:0] DATA_LAST = 6'd60;
  localparam logic [5:0] ACK_BIT = 6'd61;

  localparam logic [7:0] COEF_DATA_ADDR = 8'h07;
  localparam logic [6:0] LONGEST_RUN = 7'd33;

  logic [6:0] ones_count;
  logic       forward;
  logic       forward_n;

  logic [6:0] zero_count;
  logic       synced;
  logic       in_frame;
  logic [5:0] bit_index;
  logic       borrow;
  logic       pos_zero;
  logic       taken;
  logic       frame_ok;
  logic       ack_sync;
  logic       lock_sync;
  logic       idle;

  logic       start;
  logic       overrun;
  logic       in_pos;
  logic       at_wr;
  logic       in_addr;
  logic       in_gap;
  logic       in_data;
  logic       at_ack;
  logic       read_done;
  logic       write_go;
  logic       field_en;
  logic       field_clk;

  // ring reset detector, outside the ring reset
  // A part upstream rewrites the POS field of a held-high ring_din, so zeros in the three cycles after
  // the first one are counted with the run. Every part then sees the run at its full length.
  always_ff @(posedge ring_clk or negedge rst_fwd_n) begin
    if (!rst_fwd_n) begin
      ones_count <= '0;
      ring_rst_req <= 1'b0;
    end else if (!ring_din) begin
      if ((ones_count != '0) & (ones_count <= 7'd3)) begin
        ones_count <= ones_count + 7'd1;
      end else begin
        ones_count <= '0;
        ring_rst_req <= 1'b0;
      end
    end else if (ones_count == 7'd127) begin
      ring_rst_req <= 1'b1;
    end else begin
      ones_count <= ones_count + 7'd1;
    end
  end

  // synchronization after reset
  assign synced = zero_count[6];

  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      zero_count <= '0;
    end else if (!synced) begin
      if (ring_din) begin
        zero_count <= '0;
      end else begin
        zero_count <= zero_count + 7'd1;
      end
    end
  end

  // field decode
  // A START is taken only after zeros have cleared the ones counter, and a run of ones longer than any
  // legal frame holds ends the frame, so that a held ring_din short of a reset leaves the port idle.
  // The overrun counts the current bit, so that a frame ends at the 34th one and a write whose last DATA
  // bit is that one is not performed.
  assign start = ~in_frame & synced & ring_din & (ones_count == '0);
  assign overrun = ring_din & (ones_count >= LONGEST_RUN);
  assign in_pos = in_frame & (bit_index >= POS_FIRST) & (bit_index <= POS_LAST);
  assign at_wr = in_frame & (bit_index == WR_BIT);
  assign in_addr = in_frame & (bit_index >= ADDR_FIRST) & (bit_index <= ADDR_LAST);
  assign in_gap = in_frame & (bit_index >= GAP_FIRST) & (bit_index <= GAP_LAST);
  assign in_data = in_frame & (bit_index >= DATA_FIRST) & (bit_index <= DATA_LAST);
  assign at_ack = in_frame & (bit_index == ACK_BIT);

  // handshake state
  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (reg_ack),
    .q     (ack_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_lock_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (coef_lock),
    .q     (lock_sync)
  );

  assign idle = ~ring_req & ~ack_sync;
  assign read_done = taken & ~ring_we & in_gap & ring_req & ack_sync;
  assign write_go = taken & ring_we & in_frame & (bit_index == DATA_LAST) & ~overrun
                    & ~(lock_sync & (ring_addr == COEF_DATA_ADDR));

  // frame sequencing
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      in_frame <= 1'b0;
      bit_index <= '0;
      borrow <= 1'b0;
      pos_zero <= 1'b0;
      taken <= 1'b0;
      frame_ok <= 1'b0;
    end else if (start) begin
      in_frame <= 1'b1;
      bit_index <= POS_FIRST;
      borrow <= 1'b1;
      pos_zero <= 1'b1;
      taken <= 1'b0;
      frame_ok <= 1'b0;
    end else if (in_frame) begin
      bit_index <= bit_index + 6'd1;
      if (at_ack | overrun) begin
        in_frame <= 1'b0;
      end
      if (in_pos) begin
        borrow <= borrow & ~ring_din;
        pos_zero <= pos_zero & ~ring_din;
      end
      if (bit_index == POS_LAST) begin
        taken <= pos_zero & ~ring_din & idle;
      end
      if (read_done) begin
        frame_ok <= reg_ok;
      end
      if (write_go) begin
        frame_ok <= 1'b1;
      end
    end
  end

  // request to the registers; a read asks after ADDR, a write after DATA
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_req <= 1'b0;
    end else if (taken & ~ring_we & in_frame & (bit_index == ADDR_LAST)) begin
      ring_req <= 1'b1;
    end else if (write_go) begin
      ring_req <= 1'b1;
    end else if (ack_sync) begin
      ring_req <= 1'b0;
    end
  end

  // address and data shift registers, held for the registers while ring_req is high
  // the gate also passes the clock during reset so that simulation resets these flops
  assign field_en = (taken & (at_wr | in_addr | in_data | read_done)) | ~rst_ring_n;

  clock_gate u_field_gate (
    .clk     (ring_clk),
    .en      (field_en),
    .scan_en (scan_en),
    .gclk    (field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_we <= 1'b0;
      ring_addr <= '0;
      ring_wdata <= '0;
    end else begin
      if (at_wr) begin
        ring_we <= ring_din;
      end
      if (in_addr) begin
        ring_addr <= {ring_din, ring_addr[7:1]};
      end
      if (read_done) begin
        ring_wdata <= reg_rdata;
      end else if (in_data) begin
        ring_wdata <= {ring_din, ring_wdata[31:1]};
      end
    end
  end

  // forwarding register, outside the ring reset
  always_comb begin
    forward = ring_din;
    if (in_pos) begin
      forward = ring_din ^ borrow;
    end else if (taken & ~ring_we & in_data) begin
      forward = frame_ok & ring_wdata[0];
    end else if (taken & at_ack) begin
      forward = frame_ok;
    end
  end

  // The bit is stored inverted so that its reset value is 0, which simulation also starts from.
  always_ff @(posedge ring_clk or negedge rst_fwd_n) begin
    if (!rst_fwd_n) begin
      forward_n <= 1'b0;
    end else begin
      forward_n <= ~forward;
    end
  end

  assign ring_dout = ~forward_n;

endmodule
