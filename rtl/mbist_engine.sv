module mbist_engine (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cmd_mbist_start,
  input  logic       ctrl_mbist_en,
  input  logic       ctrl_core_rst,
  input  logic [2:0] seq_state,
  input  logic       stream_busy,
  input  logic [8:0] sram_fail,
  output logic [8:0] bist_sel,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [8:0] bist_addr,
  output logic       bist_wbg,
  output logic       bist_ebg,
  output logic       bist_clear,
  output logic [8:0] mbist_clk_req,
  output logic       mbist_busy,
  output logic       mbist_done,
  output logic [8:0] mbist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    PREPARE,
    CLEAR,
    SETTLE,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [8:0] current;
  logic [8:0] last_address;

  // march element 0 to 5 (w0, r0 w1, r1 w0, r0 w1 down, r1 w0 down, r0)
  logic [2:0] element;
  logic [2:0] count;

  // march position of the access after the one on the bus
  logic       address_done;
  logic       element_done;
  logic       march_done;
  logic [2:0] next_element;
  logic       next_write;
  logic [8:0] next_address;
  logic       descending;
  logic       next_descending;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);

  always_comb begin
    address_done = bist_wen || (element == 3'd5);
    if (descending) begin
      element_done = address_done && (bist_addr == 9'd0);
    end else begin
      element_done = address_done && (bist_addr == last_address);
    end
    march_done = element_done && (element == 3'd5);

    next_element = element;
    next_write = 1'b1;
    next_address = bist_addr;
    if (element_done) begin
      next_element = element + 3'd1;
      next_write = 1'b0;
      if (next_descending) begin
        next_address = last_address;
      end else begin
        next_address = 9'd0;
      end
    end else if (address_done) begin
      next_write = (element == 3'd0);
      if (descending) begin
        next_address = bist_addr - 9'd1;
      end else begin
        next_address = bist_addr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      current <= 9'd1;
      last_address <= 9'd0;
      element <= 3'd0;
      count <= 3'd0;
      bist_sel <= 9'd0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_wbg <= 1'b0;
      bist_ebg <= 1'b0;
      bist_clear <= 1'b0;
      mbist_clk_req <= 9'd0;
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 9'd0;
    end else if (ctrl_core_rst && (state != IDLE)) begin
      // CORE_RST holds the collars in reset, so it ends a test that waits or runs
      state <= IDLE;
      bist_sel <= 9'd0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_clear <= 1'b0;
      mbist_clk_req <= 9'd0;
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 9'd0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_mbist_start && ctrl_mbist_en && !ctrl_core_rst) begin
            state <= WAIT;
            current <= 9'd1;
            mbist_busy <= 1'b1;
            mbist_done <= 1'b0;
            mbist_fail <= 9'd0;
          end
        end

        // a start waits for the sequencer and the stream, and lapses if the enable is withdrawn
        WAIT: begin
          if (!ctrl_mbist_en) begin
            state <= IDLE;
            mbist_busy <= 1'b0;
          end else if ((seq_state == 3'd0) && !stream_busy) begin
            state <= PREPARE;
            mbist_clk_req <= current;
          end
        end

        // the clock request leads the first bus cycle by one cycle
        PREPARE: begin
          state <= CLEAR;
          bist_clear <= 1'b1;
          if (current[8:5] != 4'd0) begin
            last_address <= 9'd511;
          end else if (current[4]) begin
            last_address <= 9'd255;
          end else begin
            last_address <= 9'd63;
          end
        end

        CLEAR: begin
          state <= SETTLE;
          bist_clear <= 1'b0;
          bist_sel <= current;
          count <= 3'd1;
        end

        // A_BIST_EN settles with no access for two cycles, then up w0
        SETTLE: begin
          if (count == 3'd0) begin
            state <= MARCH;
            element <= 3'd0;
            bist_men <= 1'b1;
            bist_wen <= 1'b1;
            bist_ren <= 1'b0;
            bist_addr <= 9'd0;
            bist_wbg <= 1'b0;
            bist_ebg <= 1'b1;
          end else begin
            count <= count - 3'd1;
          end
        end

        MARCH: begin
          if (march_done) begin
            state <= DRAIN;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            count <= 3'd5;
          end else begin
            element <= next_element;
            bist_wen <= next_write;
            bist_ren <= !next_write;
            bist_addr <= next_address;
            bist_wbg <= next_element[0];
            bist_ebg <= !next_element[0];
          end
        end

        // drain, with two idle cycles before A_BIST_EN falls and two after while the last compare lands in the collar
        default: begin
          count <= count - 3'd1;
          if (count == 3'd4) begin
            bist_sel <= 9'd0;
          end
          if (count == 3'd0) begin
            mbist_fail <= mbist_fail | (sram_fail & current);
            current <= {current[7:0], 1'b0};
            if (current[8]) begin
              state <= IDLE;
              mbist_clk_req <= 9'd0;
              mbist_busy <= 1'b0;
              mbist_done <= 1'b1;
            end else begin
              state <= PREPARE;
              mbist_clk_req <= {current[7:0], 1'b0};
            end
          end
        end
      endcase
    end
  end

endmodule
