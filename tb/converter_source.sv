`timescale 1ns / 1ps

module converter_source (
  output logic        adc_clk,
  output logic        adc_frame,
  output logic [23:0] adc_data
);

  localparam int PERIOD = 2500;
  localparam int ECHO_WIDTH = 32;
  localparam int STEER = 5;
  localparam real LAUNCH = 3.0;

  // set by the bench before start
  real start_offset = 0.0;
  int mode = 0;

  // half period drift: the half period follows a triangle between the limits
  real half_period = 10.0;
  real drift_step = 0.0;
  real drift_low = 10.0;
  real drift_high = 10.0;

  // each of the next slew_left half periods is longer by slew_step
  int slew_left = 0;
  real slew_step = 0.0;

  // the frame whose first bit time the latest rising edge launched
  int frame_count = -1;
  bit frame_edge = 0;
  realtime frame_time = 0.0;

  int carrier [5] = '{1024, 316, -828, -828, 316};
  int echo_center [5] = '{420, 760, 1180, 1650, 2050};
  int echo_amplitude [5] = '{1900, 1200, 1700, 900, 1400};
  int echo_sign [5] = '{1, -1, 1, 1, -1};
  int full_scale [4] = '{-2048, -2048, 2047, 2047};

  function automatic int noise(int channel, int phase);
    bit [31:0] h;
    h = phase * 32'd1103515245 + channel * 32'd2654435761 + 32'd12345;
    h = h ^ (h >> 15);
    h = h * 32'd2246822519;
    h = h ^ (h >> 13);
    return int'((h >> 20) % 97) - 48;
  endfunction

  function automatic int sample(int channel, int frame);
    int phase;
    int value;
    int gain;
    int distance;
    int envelope;
    int echo;
    if (mode == 1)
      return full_scale[frame % 4];
    phase = frame % PERIOD;
    value = noise(channel, phase);
    gain = 16 - channel;
    for (int i = 0; i < 5; i++) begin
      distance = phase - echo_center[i] - STEER * channel;
      if (distance < 0)
        distance = -distance;
      if (distance < ECHO_WIDTH) begin
        envelope = (((echo_amplitude[i] * gain) >>> 4) * (ECHO_WIDTH - distance)) >>> 5;
        echo = (envelope * carrier[phase % 5]) >>> 10;
        value = value + echo_sign[i] * echo;
      end
    end
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value;
  endfunction

  function automatic real next_half();
    if (drift_step != 0.0) begin
      half_period = half_period + drift_step;
      if (half_period >= drift_high || half_period <= drift_low)
        drift_step = -drift_step;
    end
    if (slew_left > 0) begin
      slew_left = slew_left - 1;
      return half_period + slew_step;
    end
    return half_period;
  endfunction

  bit started = 1'b0;

  logic [11:0] lane [8];
  real half;

  initial begin
    adc_clk = 1'b0;
    adc_frame = 1'b0;
    adc_data = '0;
    wait (started);
    #(start_offset);
    forever begin
      frame_count = frame_count + 1;
      frame_edge = 1'b1;
      frame_time = $realtime;
      for (int channel = 0; channel < 8; channel++)
        lane[channel] = 12'(sample(channel, frame_count));
      adc_clk = 1'b1;
      half = next_half();
      #(LAUNCH);
      adc_data = {lane[4], lane[0]};
      adc_frame = 1'b1;
      #(half - LAUNCH);
      adc_clk = 1'b0;
      half = next_half();
      #(LAUNCH);
      adc_data = {lane[5], lane[1]};
      adc_frame = 1'b0;
      #(half - LAUNCH);
      frame_edge = 1'b0;
      adc_clk = 1'b1;
      half = next_half();
      #(LAUNCH);
      adc_data = {lane[6], lane[2]};
      #(half - LAUNCH);
      adc_clk = 1'b0;
      half = next_half();
      #(LAUNCH);
      adc_data = {lane[7], lane[3]};
      #(half - LAUNCH);
    end
  end

endmodule
