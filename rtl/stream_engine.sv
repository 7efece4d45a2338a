module stream_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             stream_start,
  input  logic [7:0]       pair_elem_en,

  output logic [3:0]       lb_rd_req,
  output logic [8:0]       lb_rd_addr,
  input  logic [3:0]       lb_rd_gnt,
  input  logic [3:0]       lb_rd_valid,
  input  logic [3:0][63:0] lb_rd_data,

  output logic             rot_valid,
  output logic [15:0]      rot_bi,
  output logic [15:0]      rot_bq,
  input  logic             rot_out_valid,
  input  logic [17:0]      rot_bri,
  input  logic [17:0]      rot_brq,

  input  logic             out_phase,
  output logic             word_valid,
  output logic             word_first,
  output logic             word_last,
  output logic [11:0]      word_data,

  output logic             streaming,
  output logic             stream_first_word,
  output logic [3:0]       stream_bands
);

  logic frame_done;

  // combined values in flight or waiting for the packer; six cover the
  // read and multiplier latency with a value to spare at 57.5 M words/s
  localparam logic [2:0] DEPTH = 3'd6;

  // the first word leaves once a second value is ready. no gate writes the
  // line buffers in the first microseconds of a stream, so nothing delays
  // the values behind it, and the first word leaves within 0.2 us.
  localparam logic [2:0] PREFILL = 3'd1;

  logic [7:0] elem_en;
  logic [3:0] start_bands;

  assign start_bands[0] = pair_elem_en[0] || pair_elem_en[1];
  assign start_bands[1] = pair_elem_en[2] || pair_elem_en[3];
  assign start_bands[2] = pair_elem_en[4] || pair_elem_en[5];
  assign start_bands[3] = pair_elem_en[6] || pair_elem_en[7];

  function automatic logic [1:0] lowest(input logic [2:0] mask);
    if (mask[0]) begin
      lowest = 2'd0;
    end else if (mask[1]) begin
      lowest = 2'd1;
    end else if (mask[2]) begin
      lowest = 2'd2;
    end else begin
      lowest = 2'd3;
    end
  endfunction

  function automatic logic [2:0] step_slot(input logic [2:0] slot);
    step_slot = (slot == DEPTH - 3'd1) ? 3'd0 : slot + 3'd1;
  endfunction

  // stream clock, enabled at the end of the module
  logic stream_on;
  logic stream_clk;

  clock_gate u_cg_stream (
    .clk     (clk),
    .en      (stream_on),
    .scan_en (scan_en),
    .gclk    (stream_clk)
  );

  // line reads, A then B of each band in turn. a band takes at least four
  // cycles, so that both its elements reach the multiplier (one request
  // every other cycle) before the next band's B word returns.

  logic       fetching;
  logic [7:0] fetch_n;
  logic [1:0] fetch_band;
  logic       fetch_b;
  logic       fetch_rest;
  logic [2:0] reserved;
  logic       load;

  logic [1:0] fetch_count;
  logic [3:0] bands_above;
  logic       fetch_begin;
  logic       taken;

  assign fetch_count = {elem_en[2 * fetch_band] && elem_en[2 * fetch_band + 1], elem_en[2 * fetch_band] ^ elem_en[2 * fetch_band + 1]};
  assign bands_above = stream_bands & (4'b1110 << fetch_band);
  assign fetch_begin = fetching && (lb_rd_req == 4'd0) && !fetch_rest && ({1'b0, reserved} + {2'b00, fetch_count} <= {1'b0, DEPTH});
  assign taken = |(lb_rd_req & lb_rd_gnt);

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      elem_en <= 8'd0;
      stream_bands <= 4'd0;
      fetching <= 1'b0;
      fetch_n <= 8'd0;
      fetch_band <= 2'd0;
      fetch_b <= 1'b0;
      fetch_rest <= 1'b0;
      lb_rd_req <= 4'd0;
      lb_rd_addr <= 9'd0;
    end else if (stream_start) begin
      elem_en <= pair_elem_en;
      stream_bands <= start_bands;
      fetching <= 1'b1;
      fetch_n <= 8'd0;
      fetch_band <= lowest(start_bands[2:0]);
      fetch_b <= 1'b0;
      lb_rd_req <= 4'd0;
    end else begin
      if (frame_done) begin
        stream_bands <= 4'd0;
      end
      fetch_rest <= taken && fetch_b;
      if (fetch_begin) begin
        lb_rd_req <= 4'd1 << fetch_band;
        lb_rd_addr <= {1'b0, fetch_n};
        fetch_b <= 1'b0;
      end else if (taken && !fetch_b) begin
        lb_rd_addr <= {1'b1, fetch_n};
        fetch_b <= 1'b1;
      end else if (taken) begin
        lb_rd_req <= 4'd0;
        if (bands_above != 4'd0) begin
          fetch_band <= lowest(bands_above[2:0]);
        end else begin
          fetch_band <= lowest(stream_bands[2:0]);
          fetch_n <= fetch_n + 8'd1;
          fetching <= fetch_n != 8'd255;
        end
      end
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else if (stream_start) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + (fetch_begin ? {1'b0, fetch_count} : 3'd0) - {2'b00, load};
    end
  end

  // read data, in request order

  logic        return_b;
  logic        returned;
  logic [63:0] return_data;
  logic [1:0]  return_band;

  assign returned = |lb_rd_valid;

  always_comb begin
    return_data = 64'd0;
    return_band = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (lb_rd_valid[k]) begin
        return_data = return_data | lb_rd_data[k];
        return_band = 2'(k);
      end
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_b <= 1'b0;
    end else if (stream_start) begin
      return_b <= 1'b0;
    end else if (returned) begin
      return_b <= !return_b;
    end
  end

  logic        a_load;
  logic        a_clk;
  logic [63:0] a_word;

  assign a_load = returned && !return_b;

  clock_gate u_cg_a (
    .clk     (clk),
    .en      (a_load),
    .scan_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_word <= 64'd0;
    end else begin
      a_word <= return_data;
    end
  end

  // rotation requests: the even element straight from the B word, the odd
  // one two cycles later. the next A word cannot arrive before then, so the
  // odd A value is still in a_word.

  logic        b_back;
  logic        even_on;
  logic        odd_on;
  logic        odd_wait;
  logic        odd_load;
  logic        odd_clk;
  logic [31:0] odd_b;

  assign b_back = returned && return_b;
  assign even_on = elem_en[{return_band, 1'b0}];
  assign odd_on = elem_en[{return_band, 1'b1}];
  assign odd_load = b_back && even_on && odd_on;

  clock_gate u_cg_odd (
    .clk     (clk),
    .en      (odd_load),
    .scan_en (scan_en),
    .gclk    (odd_clk)
  );

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_b <= 32'd0;
    end else begin
      odd_b <= return_data[63:32];
    end
  end

  logic odd_hold;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_hold <= 1'b0;
      odd_wait <= 1'b0;
    end else begin
      odd_hold <= odd_load;
      odd_wait <= odd_hold;
    end
  end

  logic        issue;
  logic [31:0] issue_a;
  logic [31:0] issue_b;

  assign issue = b_back || odd_wait;

  assign issue_a = (odd_wait || !even_on) ? a_word[63:32] : a_word[31:0];
  assign issue_b = odd_wait ? odd_b : (even_on ? return_data[31:0] : return_data[63:32]);

  logic rot_clk;

  clock_gate u_cg_rot (
    .clk     (clk),
    .en      (issue),
    .scan_en (scan_en),
    .gclk    (rot_clk)
  );

  always_ff @(posedge rot_clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_bi <= 16'd0;
      rot_bq <= 16'd0;
    end else begin
      rot_bi <= issue_b[15:0];
      rot_bq <= issue_b[31:16];
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
    end else begin
      rot_valid <= issue;
    end
  end

  // value slots: the A sample waits in its slot and is replaced by the
  // combined value when the rotated B comes back

  logic [2:0]        slot_in;
  logic [2:0]        slot_done;
  logic [2:0]        slot_out;
  logic [2:0]        ready;
  logic [5:0][31:0]  slot;

  // sum, then halve, limit and write back
  logic [31:0]        done_a;
  logic               sum_valid;
  logic [2:0]         sum_slot;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic signed [17:0] half_i;
  logic signed [17:0] half_q;
  logic [15:0]        out_i;
  logic [15:0]        out_q;

  assign done_a = slot[slot_done];

  logic sum_clk;

  clock_gate u_cg_sum (
    .clk     (clk),
    .en      (rot_out_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_slot <= 3'd0;
      sum_i <= 19'sd0;
      sum_q <= 19'sd0;
    end else begin
      sum_slot <= slot_done;
      sum_i <= 19'(signed'(done_a[15:0])) + 19'(signed'(rot_bri));
      sum_q <= 19'(signed'(done_a[31:16])) + 19'(signed'(rot_brq));
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= rot_out_valid;
    end
  end

  assign half_i = 18'(sum_i >>> 1);
  assign half_q = 18'(sum_q >>> 1);

  always_comb begin
    if (half_i > 18'sd32767) begin
      out_i = 16'h7fff;
    end else if (half_i < -18'sd32768) begin
      out_i = 16'h8000;
    end else begin
      out_i = half_i[15:0];
    end
    if (half_q > 18'sd32767) begin
      out_q = 16'h7fff;
    end else if (half_q < -18'sd32768) begin
      out_q = 16'h8000;
    end else begin
      out_q = half_q[15:0];
    end
  end

  for (genvar s = 0; s < 6; s++) begin : g_slot
    logic slot_write_in;
    logic slot_write_done;
    logic slot_clk;

    assign slot_write_in = issue && (slot_in == 3'(s));
    assign slot_write_done = sum_valid && (sum_slot == 3'(s));

    clock_gate u_cg_slot (
      .clk     (clk),
      .en      (slot_write_in || slot_write_done),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [31:0] value;

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (slot_write_done) begin
        value <= {out_q, out_i};
      end else begin
        value <= issue_a;
      end
    end

    assign slot[s] = value;
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_in <= 3'd0;
      slot_done <= 3'd0;
      slot_out <= 3'd0;
      ready <= 3'd0;
    end else if (stream_start) begin
      slot_in <= 3'd0;
      slot_done <= 3'd0;
      slot_out <= 3'd0;
      ready <= 3'd0;
    end else begin
      if (issue) begin
        slot_in <= step_slot(slot_in);
      end
      if (rot_out_valid) begin
        slot_done <= step_slot(slot_done);
      end
      if (load) begin
        slot_out <= step_slot(slot_out);
      end
      ready <= ready + {2'b00, sum_valid} - {2'b00, load};
    end
  end

  // packing: a value goes in on the cycle before an out_clk rise, a word
  // leaves on the rise

  logic [43:0] bits;
  logic [3:0]  nibbles;
  logic [11:0] values_left;
  logic        started;
  logic        starting;
  logic        emit;
  logic [43:0] load_bits;

  assign load = streaming && out_phase && (ready != 3'd0) && (nibbles <= 4'd3) && (values_left != 12'd0);
  assign starting = !started && (nibbles >= 4'd3) && (ready >= PREFILL);
  assign emit = streaming && !out_phase && (started || starting);
  assign load_bits = {12'd0, slot[slot_out]} << {nibbles[1:0], 2'b00};

  logic [3:0] count_elements;

  always_comb begin
    count_elements = 4'd0;
    for (int e = 0; e < 8; e++) begin
      count_elements = count_elements + {3'd0, pair_elem_en[e]};
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= 44'd0;
      nibbles <= 4'd0;
      values_left <= 12'd0;
      started <= 1'b0;
      streaming <= 1'b0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_data <= 12'd0;
      frame_done <= 1'b0;
      stream_first_word <= 1'b0;
    end else if (stream_start) begin
      bits <= 44'd0;
      nibbles <= 4'd0;
      values_left <= {count_elements, 8'd0};
      started <= 1'b0;
      streaming <= 1'b1;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_data <= 12'd0;
      frame_done <= 1'b0;
      stream_first_word <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      stream_first_word <= !out_phase && word_valid && word_first;
      if (load) begin
        bits <= bits | load_bits;
        nibbles <= nibbles + 4'd8;
        values_left <= values_left - 12'd1;
      end
      if (emit) begin
        started <= 1'b1;
        word_first <= starting;
        if (nibbles >= 4'd3) begin
          word_valid <= 1'b1;
          word_last <= (values_left == 12'd0) && (nibbles == 4'd3);
          word_data <= bits[11:0];
          bits <= bits >> 12;
          nibbles <= nibbles - 4'd3;
        end else if (values_left != 12'd0) begin
          word_valid <= 1'b0;
          word_last <= 1'b0;
          word_data <= 12'd0;
        end else if (nibbles != 4'd0) begin
          word_valid <= 1'b1;
          word_last <= 1'b1;
          word_data <= bits[11:0];
          bits <= 44'd0;
          nibbles <= 4'd0;
        end else begin
          word_valid <= 1'b0;
          word_last <= 1'b0;
          word_data <= 12'd0;
          streaming <= 1'b0;
          frame_done <= 1'b1;
        end
      end
    end
  end

  // Everything on stream_clk is idle between streams. The gate stays open
  // while any read, rotation or sum is in flight, so that a stream restarted
  // mid-way still sees its late returns, and frame_done keeps the clock one
  // more cycle to clear itself and stream_bands. It also opens while rst_n is
  // low, so that a reset held from power-up reaches these flops in simulation.
  assign stream_on = !rst_n || stream_start || streaming || frame_done || fetching || (lb_rd_req != 4'd0) ||
                     fetch_rest || returned || odd_hold || odd_wait || rot_valid || rot_out_valid || sum_valid;

endmodule
