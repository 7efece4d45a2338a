`timescale 1ns / 1ps

module reset_control_tb;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic ctrl_core_rst = 1'b0;
  logic ctrl_cap_rst = 1'b0;
  logic ring_rst_req = 1'b0;
  logic rst_ctrl_n;
  logic rst_dp_n;
  logic rst_fifo_n;
  logic rst_cap_n;
  logic rst_ring_n;
  logic rst_fwd_n;

  reset_control dut (.*);

  // Every clock edge falls on a whole nanosecond and every source changes half
  // way between, so that no change meets an edge.
  always #4 core_clk = !core_clk;
  always #10 adc_clk = !adc_clk;
  always #25 ring_clk = !ring_clk;

  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"rst_ctrl_n", "rst_dp_n", "rst_fifo_n", "rst_cap_n", "rst_ring_n", "rst_fwd_n"};

  int errors = 0;
  int checks = 0;
  int edges [OUTPUTS] = '{default: 0};
  int seen_low [OUTPUTS][4];

  function automatic logic [OUTPUTS-1:0] outputs();
    return {rst_fwd_n, rst_ring_n, rst_cap_n, rst_fifo_n, rst_dp_n, rst_ctrl_n};
  endfunction

  // sources of each output
  function automatic logic [OUTPUTS-1:0] asserted();
    logic [OUTPUTS-1:0] held;
    held[0] = !rst_n;
    held[1] = !rst_n || ctrl_core_rst;
    held[2] = !rst_n || ctrl_core_rst || ctrl_cap_rst;
    held[3] = !rst_n || ctrl_core_rst || ctrl_cap_rst;
    held[4] = !rst_n || ring_rst_req;
    held[5] = !rst_n;
    return held;
  endfunction

  function automatic logic released(input int k);
    logic [OUTPUTS-1:0] held;
    held = asserted();
    return !held[k] || test_mode;
  endfunction

  task automatic count_edge(input int k);
    if (released(k) && (edges[k] < 10)) begin
      edges[k]++;
    end
  endtask

  // release through two flops of the output's own clock
  always @(posedge core_clk) begin
    count_edge(0);
    count_edge(1);
    count_edge(2);
  end

  always @(posedge adc_clk) begin
    count_edge(3);
  end

  always @(posedge ring_clk) begin
    count_edge(4);
    count_edge(5);
  end

  always @(rst_n or ctrl_core_rst or ctrl_cap_rst or ring_rst_req or test_mode) begin
    for (int k = 0; k < OUTPUTS; k++) begin
      if (!released(k)) begin
        edges[k] = 0;
      end
    end
  end

  // assertion at once, release on an edge of the own clock
  always begin
    @(posedge core_clk or posedge adc_clk or posedge ring_clk or rst_n or ctrl_core_rst or ctrl_cap_rst or ring_rst_req
      or test_mode);
    #0.1;
    for (int k = 0; k < OUTPUTS; k++) begin
      logic expected;
      logic actual;
      expected = test_mode || (released(k) && (edges[k] >= 2));
      actual = outputs() >> k;
      checks++;
      if (actual !== expected) begin
        if (errors < 10) begin
          $display("ERROR %0t: %s is %b, expected %b (rst_n %b CORE_RST %b CAP_RST %b ring reset %b test_mode %b, %0d edges)",
                   $time, NAMES[k], actual, expected, rst_n, ctrl_core_rst, ctrl_cap_rst, ring_rst_req, test_mode,
                   edges[k]);
        end
        errors++;
      end
      if (!actual && !test_mode) begin
        if (!rst_n) begin
          seen_low[k][0]++;
        end
        if (rst_n && ctrl_core_rst) begin
          seen_low[k][1]++;
        end
        if (rst_n && !ctrl_core_rst && ctrl_cap_rst) begin
          seen_low[k][2]++;
        end
        if (rst_n && ring_rst_req) begin
          seen_low[k][3]++;
        end
      end
    end
  end

  initial begin
    #0.5;

    // rst_n from power-up
    #300;
    rst_n = 1'b1;
    #300;

    // each source alone, 1 us
    ctrl_core_rst = 1'b1;
    #1000;
    ctrl_core_rst = 1'b0;
    #300;
    ctrl_cap_rst = 1'b1;
    #1000;
    ctrl_cap_rst = 1'b0;
    #300;
    ring_rst_req = 1'b1;
    #1000;
    ring_rst_req = 1'b0;
    #300;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    #300;

    // both soft resets together, and overlapping either way
    ctrl_core_rst = 1'b1;
    ctrl_cap_rst = 1'b1;
    #1000;
    ctrl_core_rst = 1'b0;
    ctrl_cap_rst = 1'b0;
    #300;
    ctrl_cap_rst = 1'b1;
    #500;
    ctrl_core_rst = 1'b1;
    #500;
    ctrl_cap_rst = 1'b0;
    #500;
    ctrl_core_rst = 1'b0;
    #300;

    // test_mode holds every output released
    test_mode = 1'b1;
    #100;
    rst_n = 1'b0;
    ctrl_core_rst = 1'b1;
    ctrl_cap_rst = 1'b1;
    ring_rst_req = 1'b1;
    #300;
    test_mode = 1'b0;
    #300;
    rst_n = 1'b1;
    ctrl_core_rst = 1'b0;
    ctrl_cap_rst = 1'b0;
    ring_rst_req = 1'b0;
    #300;

    // random sources, with pulses down to a nanosecond
    for (int step = 0; step < 400; step++) begin
      case ($urandom_range(0, 9))
        0: rst_n = !rst_n;
        1, 2: ctrl_core_rst = !ctrl_core_rst;
        3, 4, 5: ctrl_cap_rst = !ctrl_cap_rst;
        6, 7: ring_rst_req = !ring_rst_req;
        8: test_mode = ($urandom_range(0, 3) == 0);
        default: ;
      endcase
      #($urandom_range(0, 3) == 0 ? $urandom_range(1, 10) : $urandom_range(10, 300));
    end

    rst_n = 1'b1;
    ctrl_core_rst = 1'b0;
    ctrl_cap_rst = 1'b0;
    ring_rst_req = 1'b0;
    test_mode = 1'b0;
    #300;

    // every source was seen to hold each of its outputs
    for (int k = 0; k < OUTPUTS; k++) begin
      for (int source = 0; source < 4; source++) begin
        logic [3:0] wanted;
        case (k)
          0, 5: wanted = 4'b0001;
          1: wanted = 4'b0011;
          2, 3: wanted = 4'b0111;
          default: wanted = 4'b1001;
        endcase
        if (wanted[source] && (seen_low[k][source] == 0)) begin
          $display("ERROR: %s never seen low under source %0d", NAMES[k], source);
          errors++;
        end
      end
    end

    $display("reset_control_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS reset_control_tb");
    end else begin
      $display("FAIL reset_control_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL reset_control_tb: watchdog");
    $finish;
  end

endmodule
