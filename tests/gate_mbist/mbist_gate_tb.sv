`timescale 1ns / 1ps

module mbist_gate_tb;

  lomond_pcp_tb bench ();

  // frames as the host receives them on ring_dout, one bit per falling edge of ring_clk
  int zeros = 0;
  int position = -1;
  logic [61:0] frame;

  always @(negedge bench.ring_clk or negedge bench.rst_n) begin
    if (!bench.rst_n) begin
      zeros = 0;
      position = -1;
    end else if (position < 0) begin
      if (bench.ring_dout === 1'b1 && zeros >= 16) begin
        frame = '0;
        frame[0] = 1'b1;
        position = 1;
      end
      zeros = bench.ring_dout === 1'b0 ? zeros + 1 : 0;
    end else begin
      frame[position] = bench.ring_dout;
      position++;
      if (position == 62) begin
        $display("RING_FRAME %0.1f ns pos %0d wr %b addr %02h data %08h ack %b", $realtime, frame[3:1], frame[4],
                 frame[12:5], frame[60:29], frame[61]);
        position = -1;
        zeros = 0;
      end
    end
  end

endmodule
