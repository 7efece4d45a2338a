`timescale 1ns / 1ps

module lomond_pcp_tb;

  localparam int PERIOD = 2500;
  localparam int FRAME_WORDS = 5462;
  localparam real FRAME_NS = 40.0;
  localparam real FIRE_WIDTH = 200.0;

  // Two aims measured on the RTL, each in the middle of its one-cycle window.
  // Frames 8j of a firing that launch 168.5 ns (modulo 320 ns) after the last
  // word of a frame put a decimated sample in the last cycle of that frame's
  // band clocks. A CTRL write whose last DATA bit is sampled 30.4 ns before
  // the last word sets CORE_RST in the core cycle after that word.
  localparam real DECIMATION_AT_FRAME_END_NS = 168.5;
  localparam real CORE_RESET_BEFORE_LAST_WORD_NS = 30.4;

  localparam bit [7:0] ID = 8'h00;
  localparam bit [7:0] CTRL = 8'h01;
  localparam bit [7:0] CMD = 8'h02;
  localparam bit [7:0] GATE_DELAY = 8'h03;
  localparam bit [7:0] NCO_FREQ = 8'h04;
  localparam bit [7:0] FILTER = 8'h05;
  localparam bit [7:0] COEF_ADDR = 8'h06;
  localparam bit [7:0] COEF_DATA = 8'h07;
  localparam bit [7:0] STATUS = 8'h08;
  localparam bit [7:0] MBIST = 8'h09;
  localparam bit [7:0] FIRE_DROPS = 8'h0A;
  localparam bit [7:0] PAIR_DROPS = 8'h0B;
  localparam bit [7:0] FRAMES = 8'h0C;
  localparam bit [7:0] PHASE = 8'h0D;
  localparam bit [7:0] SCRATCH = 8'h0E;

  localparam int IDLE = 0;
  localparam int A_RUN = 1;
  localparam int WAIT_B = 2;
  localparam int B_RUN = 3;

  localparam int CODE_A = 0;
  localparam int CODE_B = 1;

  // ports

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fire = 1'b0;
  logic ring_host = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire adc_clk;
  wire adc_frame;
  wire [23:0] adc_data;
  wire ring_dout;
  wire out_clk;
  wire [11:0] out_data;
  wire out_frame;
  wire out_valid;

  converter_source source (
    .adc_clk(adc_clk),
    .adc_frame(adc_frame),
    .adc_data(adc_data)
  );

  lomond_pcp dut (
    .adc_clk(adc_clk),
    .adc_frame(adc_frame),
    .adc_data(adc_data),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .fire(fire),
    .ring_clk(ring_clk),
    .ring_din(ring_host),
    .ring_dout(ring_dout),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_frame(out_frame),
    .out_valid(out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // run control

  string test_name;
  bit finished = 1'b0;
  real watchdog_ns = 2.0e6;

  // The caller is held after the verdict, so that nothing prints after it.
  event never;

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("%0.1f ns: %s", $realtime, reason);
      $display("BENCH FAIL");
      $finish;
    end
    @(never);
  endtask

  task automatic note(string text);
    if (!finished)
      $display("%0.1f ns: %s", $realtime, text);
  endtask

  task automatic figure(string name, longint value);
    if (!finished)
      $display("FIGURE %s %0d", name, value);
  endtask

  initial begin
    while ($realtime < watchdog_ns)
      #10000.0;
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
  end

  // clocks

  real core_offset = 0.0;
  real ring_offset = 0.0;
  real ring_pause = 0.0;
  bit clocks_started = 1'b0;
  longint core_cycles = 0;

  initial begin
    wait (clocks_started);
    #(core_offset);
    forever begin
      #4.347 core_clk = 1'b1;
      #4.348 core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_started);
    #(ring_offset);
    forever begin
      #25.0 ring_clk = 1'b1;
      #25.0 ring_clk = 1'b0;
      if (ring_pause > 0.0) begin
        #(ring_pause);
        ring_pause = 0.0;
      end
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // deterministic random source
  bit [31:0] random_state = 32'h1D872B41;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return (random_state >> 8) % limit;
  endfunction

  // reset monitor

  // the outputs are judged from 20 ns after rst_n falls, which the interface
  // allows for the input pad and the reset tree
  realtime rst_fall_ns = 0.0;

  always @(negedge rst_n)
    rst_fall_ns = $realtime;

  always @(negedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      #0.5;
      if (!rst_n && ($realtime - rst_fall_ns >= 20.0) && (ring_dout !== 1'b1 || out_clk !== 1'b0 || out_valid !== 1'b0 || out_frame !== 1'b0
                     || out_data !== 12'h000))
        fail($sformatf("during rst_n: ring_dout %b out_clk %b out_valid %b out_frame %b out_data %h",
                       ring_dout, out_clk, out_valid, out_frame, out_data));
    end
  end

  task automatic chip_reset(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // configuration ring
  // Bench stages after the part stand for the later parts of a chain, so
  // the host sees a frame back after one cycle per part.

  int chain_stages = 0;
  logic [7:0] chain = '1;
  logic ring_return;

  always @(posedge ring_clk)
    chain <= {chain[6:0], ring_dout};

  assign ring_return = chain_stages == 0 ? ring_dout : chain[chain_stages - 1];

  int lanes = 0;
  bit ring_busy = 1'b0;

  function automatic bit [61:0] ring_pack(bit [2:0] pos, bit write, bit [7:0] address, bit [31:0] data);
    bit [61:0] bits;
    bits = '0;
    bits[0] = 1'b1;
    bits[3:1] = pos;
    bits[4] = write;
    bits[12:5] = address;
    bits[60:29] = data;
    return bits;
  endfunction

  // Sends one frame and the 16 zeros after it, and returns what came back.
  task automatic ring_transfer(input bit [61:0] sent, output bit [61:0] received);
    int latency;
    latency = 1 + chain_stages;
    wait (!ring_busy);
    ring_busy = 1'b1;
    received = '0;
    for (int n = 0; n < 62 + 16; n++) begin
      @(posedge ring_clk);
      #10.0;
      ring_host = n < 62 ? sent[n] : 1'b0;
      @(negedge ring_clk);
      if (n >= latency && n - latency < 62)
        received[n - latency] = ring_return;
    end
    ring_busy = 1'b0;
  endtask

  task automatic ring_idle(int cycles);
    wait (!ring_busy);
    ring_busy = 1'b1;
    repeat (cycles) begin
      @(posedge ring_clk);
      #10.0;
      ring_host = 1'b0;
    end
    ring_busy = 1'b0;
  endtask

  // Holds ring_din high for a number of cycles, and checks that the part
  // passes the run on. A synchronized part takes the run for a START with
  // POS 7 and passes on POS 6 (0, 1, 1 least significant bit first).
  task automatic ring_hold(int cycles, bit check);
    int latency;
    int seen;
    latency = 1 + chain_stages;
    wait (!ring_busy);
    ring_busy = 1'b1;
    seen = 0;
    for (int n = 0; n < cycles + latency; n++) begin
      @(posedge ring_clk);
      #10.0;
      ring_host = n < cycles ? 1'b1 : 1'b0;
      @(negedge ring_clk);
      if (n >= latency && n - latency < cycles && ring_return === (n - latency == 1 ? 1'b0 : 1'b1))
        seen++;
    end
    ring_busy = 1'b0;
    if (check && seen != cycles)
      fail($sformatf("ring_din held high for %0d cycles, but ring_dout matched a passed-on run in only %0d of them",
                     cycles, seen));
  endtask

  // One access with every check on the returned frame. The addressed part
  // gets POS 0 and returns it as 7.
  task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit [31:0] value, output bit ack);
    bit [61:0] sent;
    bit [61:0] received;
    sent = ring_pack(3'd0, write, address, data);
    ring_transfer(sent, received);
    value = received[60:29];
    ack = received[61];
    if (received[0] !== 1'b1 || received[3:1] !== 3'd7 || received[4] !== write || received[12:5] !== address)
      fail($sformatf("ring frame to %02h came back with START %b POS %0d WR %b ADDR %02h", address, received[0],
                     received[3:1], received[4], received[12:5]));
    if (received[28:13] !== 16'h0000)
      fail($sformatf("ring frame to %02h came back with GAP %04h", address, received[28:13]));
    if (write && value !== data)
      fail($sformatf("write frame to %02h came back with DATA %08h instead of %08h", address, value, data));
    if (!write && !ack && value !== 32'h0)
      fail($sformatf("unacknowledged read of %02h came back with DATA %08h", address, value));
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] value;
    bit ack;
    ring_access(1'b1, address, data, value, ack);
    if (!ack)
      fail($sformatf("write of %08h to register %02h not acknowledged", data, address));
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
    bit ack;
    ring_access(1'b0, address, 32'h0, value, ack);
    if (!ack)
      fail($sformatf("read of register %02h not acknowledged", address));
  endtask

  // a write followed by the 1 us the part may take to act on it
  task automatic reg_write_settled(bit [7:0] address, bit [31:0] data);
    reg_write(address, data);
    #1000.0;
  endtask

  task automatic expect_reg(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic expect_status(int state, int streaming, int code, string what);
    expect_reg(STATUS, 32'(state | streaming << 3 | code << 4), what);
  endtask

  task automatic expect_counts(int fire_drops, int pair_drops, int frames, string what);
    expect_reg(FIRE_DROPS, 32'(fire_drops), {what, ", FIRE_DROPS"});
    expect_reg(PAIR_DROPS, 32'(pair_drops), {what, ", PAIR_DROPS"});
    expect_reg(FRAMES, 32'(frames), {what, ", FRAMES"});
  endtask

  // ring port after a reset: 64 zeros before the first frame
  task automatic ring_sync();
    ring_idle(64 + chain_stages + 8);
  endtask

  task automatic read_lanes();
    bit [31:0] value;
    reg_read(ID, value);
    if (value[31:8] !== 24'h4C5001 || (value[7:0] != 8'd4 && value[7:0] != 8'd8))
      fail($sformatf("ID reads %08h", value));
    lanes = int'(value[7:0]);
    note($sformatf("LANES = %0d", lanes));
  endtask

  // cases from tests/cases

  logic [31:0] case_fields [7];
  logic [15:0] refs [256];
  int case_elem_en;
  int case_gate_delay;
  bit [31:0] case_nco;
  int case_filter;
  int case_mode;
  int case_b_offset;
  int case_refs;
  string case_name;

  task automatic load_case(string name);
    case_fields[6] = 32'hFFFFFFFF;
    $readmemh({"tests/cases/", name, ".cfg"}, case_fields);
    if (case_fields[6] === 32'hFFFFFFFF || ^case_fields[6] === 1'bx)
      fail({"cannot read tests/cases/", name, ".cfg"});
    case_name = name;
    case_elem_en = int'(case_fields[0]);
    case_gate_delay = int'(case_fields[1]);
    case_nco = case_fields[2];
    case_filter = int'(case_fields[3]);
    case_mode = int'(case_fields[4]);
    case_b_offset = int'(case_fields[5]);
    case_refs = int'(case_fields[6]);
    source.mode = case_mode;
    refs[255] = 16'hDEAD;
    refs[254] = 16'hBEEF;
    if (case_refs == 0)
      $readmemh("tests/cases/refs_echo.hex", refs);
    else
      $readmemh("tests/cases/refs_overflow.hex", refs);
    if (refs[255] === 16'hDEAD && refs[254] === 16'hBEEF)
      fail("cannot read the reference store file");
  endtask

  task automatic load_reference(int reference);
    reg_write(COEF_ADDR, 32'(32 * reference));
    for (int t = 0; t < 4 * lanes; t++)
      reg_write(COEF_DATA, 32'(refs[32 * reference + t]));
    expect_reg(COEF_ADDR, 32'((32 * reference + 4 * lanes) % 256), "COEF_ADDR after a reference load");
  endtask

  task automatic load_case_references();
    load_reference(case_filter & 7);
    load_reference(case_filter >> 4 & 7);
  endtask

  task automatic configure_case();
    reg_write(CTRL, 32'(case_elem_en));
    reg_write(GATE_DELAY, 32'(case_gate_delay));
    reg_write(NCO_FREQ, case_nco);
    reg_write(FILTER, 32'(case_filter));
  endtask

  // converter frames and fire

  task automatic start_clocks(real adc_offset, real core_start, real ring_start);
    source.start_offset = adc_offset;
    core_offset = core_start;
    ring_offset = ring_start;
    clocks_started = 1'b1;
    source.started = 1'b1;
  endtask

  function automatic int current_frame();
    return source.frame_count;
  endfunction

  task automatic wait_frame(int frame);
    if (source.frame_count >= frame)
      fail($sformatf("schedule overrun: frame %0d wanted, frame %0d already sent", frame, source.frame_count));
    while (!(source.frame_edge && source.frame_count == frame))
      @(posedge adc_clk);
  endtask

  // A fire 5 ns after the rising edge that launches frame F marks frame F + 5.
  function automatic int next_slot(int frames_ahead);
    int earliest;
    earliest = current_frame() + frames_ahead + 5;
    return (earliest + PERIOD - 1) / PERIOD * PERIOD;
  endfunction

  realtime fire_time;
  longint fire_cycle;
  int fire_marked;

  task automatic fire_at(int marked, real width = FIRE_WIDTH);
    wait_frame(marked - 5);
    #5.0;
    fire = 1'b1;
    fire_time = $realtime;
    fire_cycle = core_cycles;
    fire_marked = marked;
    #(width);
    fire = 1'b0;
  endtask

  // fire whose marked frame does not matter
  task automatic fire_now(real width = FIRE_WIDTH);
    @(posedge adc_clk);
    #5.0;
    fire = 1'b1;
    #(width);
    fire = 1'b0;
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // output receiver
  // Words are taken half a core cycle before the rising edge of out_clk that
  // the receiver samples on, and must not change at the falling edge.

  string expected_frames [$];
  bit cut_armed = 1'b0;
  int frames_done = 0;
  int frames_cut = 0;
  bit in_frame = 1'b0;
  int word_index = 0;
  int word_count = 0;
  int mismatches = 0;
  string first_mismatches;
  logic [15:0] expected_words [FRAME_WORDS + 2];
  string frame_case;
  realtime stream_start_time;
  realtime earliest_start = 0.0;
  longint last_word_cycle;
  realtime last_word_time;
  logic [15:0] expected_phase;
  int streams_started = 0;
  realtime cut_time;

  logic [13:0] held;
  bit held_valid = 1'b0;
  longint launch_cycle;
  realtime launch_time;

  function automatic string frame_file(string name);
    return $sformatf("tests/cases/%s_l%0d.hex", name, lanes);
  endfunction

  task automatic begin_frame();
    string name;
    if (expected_frames.size() == 0)
      fail("unexpected frame: out_frame rose with no frame due");
    name = expected_frames.pop_front();
    for (int i = 0; i < FRAME_WORDS + 2; i++)
      expected_words[i] = 16'hFFFF;
    $readmemh(frame_file(name), expected_words);
    if (expected_words[0] == 16'hFFFF || expected_words[1] == 16'hFFFF)
      fail({"cannot read ", frame_file(name)});
    frame_case = name;
    word_count = int'(expected_words[0]);
    expected_phase = expected_words[1];
    word_index = 0;
    mismatches = 0;
    first_mismatches = "";
    in_frame = 1'b1;
    if (streams_started > 0 && launch_time - stream_start_time < 186.2e3)
      fail($sformatf("frame %s started %0.1f us after the one before, which is less than two firings", name,
                     (launch_time - stream_start_time) / 1000.0));
    if (launch_time < earliest_start)
      fail($sformatf("frame %s started %0.1f us before the last converter frame of its B gate had arrived", name,
                     (earliest_start - launch_time) / 1000.0));
    earliest_start = 0.0;
    stream_start_time = launch_time;
    note($sformatf("frame %s started, %0d words due", name, word_count));
    streams_started++;
  endtask

  function automatic string mismatch_summary();
    if (mismatches == 0)
      return "";
    return $sformatf(" %s: %0d of %0d words differ from the model:%s", frame_case, mismatches, word_index,
                     first_mismatches);
  endfunction

  task automatic receive_word(logic valid, logic frame_flag, logic [11:0] data);
    if (valid === 1'bx || frame_flag === 1'bx)
      fail("out_valid or out_frame unknown");
    if (!in_frame) begin
      if (valid && !frame_flag)
        fail("out_valid high without out_frame at the start of a frame");
      if (!valid && (frame_flag || data !== 12'h000))
        fail($sformatf("between frames: out_frame %b out_data %h", frame_flag, data));
      if (valid)
        begin_frame();
    end else if (!valid) begin
      if (!cut_armed)
        fail($sformatf("frame %s stopped after %0d of %0d words%s", frame_case, word_index, word_count,
                       mismatch_summary()));
      if (mismatches != 0)
        fail({"cut frame", mismatch_summary()});
      note($sformatf("frame %s cut after %0d words", frame_case, word_index));
      cut_time = launch_time;
      frames_cut++;
      cut_armed = 1'b0;
      in_frame = 1'b0;
      if (frame_flag || data !== 12'h000)
        fail($sformatf("after a cut frame: out_frame %b out_data %h", frame_flag, data));
      return;
    end else if (frame_flag) begin
      fail($sformatf("out_frame high at word %0d of frame %s", word_index, frame_case));
    end
    if (valid) begin
      if (data !== expected_words[word_index + 2][11:0]) begin
        if (mismatches < 4)
          first_mismatches = {first_mismatches, $sformatf(" word %0d is %03h, expected %03h;", word_index, data,
                                                          expected_words[word_index + 2][11:0])};
        mismatches++;
      end
      word_index++;
      if (word_index == word_count) begin
        if (mismatches != 0)
          fail({"frame", mismatch_summary()});
        in_frame = 1'b0;
        frames_done++;
        last_word_cycle = launch_cycle;
        last_word_time = launch_time;
        note($sformatf("frame %s complete", frame_case));
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (rst_n && out_clk === 1'b1) begin
      held = {out_valid, out_frame, out_data};
      held_valid = 1'b1;
      launch_cycle = core_cycles;
      launch_time = $realtime - 4.3475;
    end else if (rst_n && held_valid) begin
      held_valid = 1'b0;
      if ({out_valid, out_frame, out_data} !== held)
        fail($sformatf("out_valid, out_frame, out_data changed from %b %b %03h to %b %b %03h at a falling edge of out_clk",
                       held[13], held[12], held[11:0], out_valid, out_frame, out_data));
      receive_word(out_valid, out_frame, out_data);
    end else begin
      held_valid = 1'b0;
    end
  end

  always @(negedge rst_n)
    held_valid = 1'b0;

  task automatic expect_frame(string name);
    expected_frames.push_back(name);
  endtask

  // B fire to the last word at the interface's bounds, with 10 us to spare
  function automatic real pair_ns();
    return 200.0 + (8 * (case_gate_delay + 256)) * FRAME_NS + 2200.0 + FRAME_WORDS * 17.39 + 10.0e3;
  endfunction

  task automatic wait_frames(int count, real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (frames_done < count) begin
      if ($realtime > deadline)
        fail($sformatf("missing frame: %0d of %0d frames after %0.0f ns", frames_done, count, limit_ns));
      #1000.0;
    end
  endtask

  task automatic wait_stream(int count);
    wait (streams_started >= count);
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // pair helpers

  realtime b_fire_time;
  longint b_fire_cycle;
  int b_marked;

  task automatic fire_pair(int a_marked, string name);
    expect_frame(name);
    fire_at(a_marked);
    fire_at(a_marked + case_b_offset);
    b_fire_time = fire_time;
    b_fire_cycle = fire_cycle;
    b_marked = fire_marked;
  endtask

  task automatic expect_phase(string what);
    expect_reg(PHASE, 32'(expected_phase), what);
  endtask

  // bring-up shared by every run

  task automatic bring_up(real adc_offset, real core_start, real ring_start);
    start_clocks(adc_offset, core_start, ring_start);
    #1.0;
    chip_reset(200.0);
    ring_sync();
    read_lanes();
  endtask

  task automatic pass();
    if (expected_frames.size() != 0)
      fail($sformatf("missing frame: %0d frames still due", expected_frames.size()));
    if (in_frame)
      fail("run ended inside a frame");
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // full_load: the workload, eight elements at the shortest gate delay

  task automatic print_gate_window();
    realtime marked_time;
    marked_time = b_fire_time - 5.0 + 10 * 20.0;
    figure("b_gate_start_ns", longint'(marked_time + 8 * case_gate_delay * FRAME_NS));
    figure("b_gate_end_ns", longint'(marked_time + 8 * (case_gate_delay + 256) * FRAME_NS));
  endtask

  task automatic run_single_pair(string name);
    int slot;
    load_case(name);
    load_case_references();
    configure_case();
    slot = next_slot(20);
    fire_pair(slot, name);
    wait_frames(1, pair_ns());
    expect_counts(0, 0, 1, "after one pair");
    expect_phase("after one pair");
    expect_status(IDLE, 0, CODE_A, "after one pair");
  endtask

  task automatic run_full_load();
    watchdog_ns = 1.0e6;
    bring_up(1.3, 0.0, 7.0);
    run_single_pair("pair_full");
    figure("pair_cycles", last_word_cycle - b_fire_cycle);
    print_gate_window();
  endtask

  task automatic run_half_aperture();
    watchdog_ns = 1.0e6;
    bring_up(6.1, 2.2, 31.0);
    run_single_pair("pair_half");
    figure("half_pair_cycles", last_word_cycle - b_fire_cycle);
    print_gate_window();
  endtask

  task automatic run_overflow();
    watchdog_ns = 1.0e6;
    bring_up(17.9, 5.0, 12.5);
    run_single_pair("pair_overflow");
  endtask

  // clip: line A on the limits of the compressed sample in every band, and a
  // stream right after a stream of seven elements

  task automatic run_clip();
    int slot;
    watchdog_ns = 1.0e6;
    bring_up(11.3, 2.7, 18.0);
    load_case("pair_clip_8");
    load_case_references();
    load_case("pair_clip_7");
    load_case_references();
    configure_case();
    slot = next_slot(20);
    fire_pair(slot, "pair_clip_7");
    load_case("pair_clip_8");
    configure_case();
    fire_pair(slot + 2 * PERIOD, "pair_clip_8");
    wait_frames(2, pair_ns());
    expect_counts(0, 0, 2, "after two clipped pairs");
    expect_phase("after two clipped pairs");
  endtask

  // restart: RESTART ends an A firing while its first decimated sample is
  // still in the pipeline, and a code A strobe arrives right behind it. The
  // pair has one element and a weak cross product whose last term carries
  // between the halves of the estimator's sums.

  int restart_fire_drops = 0;
  int restart_pair_drops = 0;

  // Fires mark frames marked and marked + 9, and the last DATA bit of a
  // RESTART write is sampled about offset_ns after the first fire. The second
  // strobe is accepted as code A only if RESTART comes between the two.
  task automatic restart_trial(int marked, real offset_ns, output bit accepted);
    realtime first_fire;
    bit [31:0] value;
    first_fire = source.frame_time + (marked - 5 - current_frame()) * FRAME_NS + 5.0;
    fork
      begin
        fire_at(marked);
        fire_at(marked + 9);
      end
      begin
        wait_until(first_fire + offset_ns - 62 * 50.0);
        reg_write(CMD, 32'h1);
      end
    join
    wait_ns(1000.0);
    reg_read(STATUS, value);
    if (value == 32'(A_RUN | CODE_B << 4)) begin
      accepted = 1'b1;
      restart_pair_drops += 1;
    end else if (value == 32'(IDLE | CODE_A << 4)) begin
      accepted = 1'b0;
      restart_fire_drops += 1;
      restart_pair_drops += 1;
    end else begin
      fail($sformatf("RESTART %0.0f ns after a fire: STATUS reads %08h", offset_ns, value));
    end
  endtask

  task automatic run_restart();
    int slot;
    bit accepted;
    real offset;
    watchdog_ns = 1.5e6;
    bring_up(3.7, 0.9, 27.0);
    load_case("pair_weak");
    load_case_references();
    configure_case();

    // search from late to early for the latest RESTART that still lets the
    // second strobe in
    note("RESTART moved earlier until the second strobe is accepted");
    offset = 800.0;
    accepted = 1'b0;
    while (!accepted) begin
      if (offset < -1200.0)
        fail("no RESTART timing let the second strobe in");
      restart_trial(current_frame() + 150, offset, accepted);
      if (!accepted)
        offset -= 50.0;
    end
    reg_write_settled(CMD, 32'h1);
    restart_pair_drops += 1;
    expect_counts(restart_fire_drops, restart_pair_drops, 0, "after the RESTART search");

    // the same timing again, with the second strobe on a frame that the
    // expected frame serves
    note($sformatf("RESTART %0.0f ns after the fire, second strobe followed by its pair", offset));
    offset += 50.0;
    accepted = 1'b0;
    while (!accepted) begin
      if (offset < -1200.0)
        fail("no RESTART timing let the second strobe in");
      slot = next_slot(150);
      restart_trial(slot - 9, offset, accepted);
      if (!accepted)
        offset -= 50.0;
    end
    expect_frame("pair_weak");
    fire_at(slot + case_b_offset);
    wait_frames(1, pair_ns());
    expect_counts(restart_fire_drops, restart_pair_drops, 1, "after a pair right behind RESTART");
    expect_phase("after a pair right behind RESTART");

    // an estimate abandoned in its B gate leaves PHASE as it was
    note("RESTART in a B gate");
    slot = current_frame() + 20;
    fire_at(slot);
    fire_at(slot + 8 * (case_gate_delay + 256) + 45);
    wait_frame(fire_marked + 8 * case_gate_delay + 300);
    expect_status(B_RUN, 0, CODE_A, "B gate");
    reg_write_settled(CMD, 32'h1);
    restart_pair_drops += 1;
    expect_status(IDLE, 0, CODE_A, "after RESTART in a B gate");
    expect_counts(restart_fire_drops, restart_pair_drops, 1, "after RESTART in a B gate");
    expect_phase("after RESTART in a B gate");
  endtask

  // idle: converter clock running, no fire

  task automatic run_idle();
    realtime start;
    watchdog_ns = 0.5e6;
    bring_up(9.4, 1.1, 44.0);
    load_case("pair_full");
    configure_case();
    start = $realtime;
    wait_ns(150.0e3);
    figure("idle_start_ns", longint'(start));
    figure("idle_end_ns", longint'($realtime));
    if (frames_done != 0 || in_frame)
      fail("a frame left the part with no fire");
    expect_status(IDLE, 0, CODE_A, "idle");
    expect_counts(0, 0, 0, "idle");
  endtask

  // long_gate: longest gate delay, pairs at 5 kHz

  task automatic run_long_gate();
    int slot;
    watchdog_ns = 2.0e6;
    bring_up(4.4, 3.3, 3.0);
    load_case("pair_long");
    load_case_references();
    configure_case();
    expect_reg(GATE_DELAY, 32'd356, "gate delay");
    slot = next_slot(20);
    for (int pair = 0; pair < 3; pair++)
      fire_pair(slot + pair * 2 * case_b_offset, "pair_long");
    wait_frames(3, pair_ns());
    expect_counts(0, 0, 3, "after three pairs at 5 kHz");
    expect_phase("after three pairs");
  endtask

  // drift: adc_clk drifting against core_clk, and a reference store access
  // in each gate

  task automatic coef_in_gate(int reference, int first_tap, int count, bit load);
    bit [31:0] value;
    reg_write(COEF_ADDR, 32'(32 * reference + first_tap));
    if (load)
      for (int t = first_tap; t < first_tap + count; t++)
        reg_write(COEF_DATA, 32'(refs[32 * reference + t]));
    reg_write(COEF_ADDR, 32'(32 * reference + first_tap));
    for (int t = first_tap; t < first_tap + count; t++) begin
      reg_read(COEF_DATA, value);
      if (value !== 32'(refs[32 * reference + t]))
        fail($sformatf("reference %0d tap %0d reads %08h during a gate, expected %04h", reference, t, value,
                       refs[32 * reference + t]));
    end
    expect_reg(COEF_ADDR, 32'(32 * reference + first_tap + count), "COEF_ADDR after accesses in a gate");
  endtask

  task automatic run_drift();
    int slot;
    watchdog_ns = 1.0e6;
    bring_up(2.9, 4.0, 20.0);
    source.half_period = 9.99;
    source.drift_low = 9.985;
    source.drift_high = 10.015;
    source.drift_step = 0.000013;
    load_case("pair_full");
    load_case_references();
    configure_case();
    slot = next_slot(20);
    expect_frame("pair_full");
    fire_at(slot);
    wait_frame(slot + 8 * case_gate_delay + 40);
    note("reads of reference A in the A gate");
    coef_in_gate(case_filter & 7, 0, 4, 1'b0);
    fire_at(slot + case_b_offset);
    wait_frame(slot + case_b_offset + 8 * case_gate_delay + 40);
    note("load and read of reference 7 in the B gate");
    coef_in_gate(7, 0, 8, 1'b1);
    wait_frames(1, pair_ns());
    expect_counts(0, 0, 1, "after a pair with drift");
    expect_phase("after a pair with drift");
  endtask

  // early_fires: fires that arrive while a firing or a stream is under way

  // time at which the last bit time of a converter frame ends, at the
  // nominal converter clock from now on
  function automatic realtime frame_arrival(int frame);
    return source.frame_time + (frame + 1 - source.frame_count) * FRAME_NS;
  endfunction

  // Moves the converter clock against core_clk over the next 80 us, so that
  // the frames 8j of a firing marked at frame marked launch phase_ns (modulo
  // 320 ns) after the last word of the frame that streams. The half period
  // changes by at most 0.2%.
  task automatic slew_decimation(int marked, real phase_ns);
    realtime last_word;
    real shift;
    last_word = stream_start_time + (word_count - 1) * 17.39;
    wait_frame(current_frame() + 1);
    #1.0;
    shift = phase_ns - (source.frame_time + (marked - source.frame_count) * FRAME_NS - last_word);
    shift = shift - 320.0 * $floor(shift / 320.0);
    if (shift > 160.0)
      shift = shift - 320.0;
    source.slew_step = shift / 8000.0;
    source.slew_left = 8000;
  endtask

  task automatic run_early_fires();
    int slot;
    int marked;
    watchdog_ns = 1.8e6;
    bring_up(12.2, 6.0, 9.0);
    load_case("pair_full");
    load_case_references();
    configure_case();

    note("fire in the A pre-roll");
    marked = current_frame() + 20;
    fire_at(marked);
    fire_at(marked + 100);
    expect_status(IDLE, 0, CODE_A, "after a fire in the A pre-roll");
    expect_counts(1, 1, 0, "after a fire in the A pre-roll");

    note("short pulse in IDLE, then fire in the A gate");
    fire_now(90.0);
    fire_now(60.0);
    marked = current_frame() + 20;
    fire_at(marked);
    fire_at(marked + 8 * case_gate_delay + 600);
    expect_status(IDLE, 0, CODE_A, "after a fire in the A gate");
    expect_counts(2, 2, 0, "after a fire in the A gate");

    note("RESTART in an A gate");
    marked = current_frame() + 20;
    fire_at(marked);
    wait_frame(marked + 8 * case_gate_delay + 300);
    reg_write_settled(CMD, 32'h1);
    expect_status(IDLE, 0, CODE_A, "after RESTART in an A gate");
    expect_counts(2, 3, 0, "after RESTART in an A gate");

    note("B dropped in WAIT_B with MBIST_EN set");
    marked = current_frame() + 20;
    fire_at(marked);
    wait_frame(marked + 8 * (case_gate_delay + 256) + 45);
    expect_status(WAIT_B, 0, CODE_B, "A firing complete");
    reg_write_settled(CTRL, 32'h400 | 32'(case_elem_en));
    fire_now();
    reg_write_settled(CTRL, 32'(case_elem_en));
    expect_status(IDLE, 0, CODE_A, "after a B dropped in WAIT_B");
    expect_counts(3, 4, 0, "after a B dropped in WAIT_B");

    note("pair with a short pulse in the A gate and a fire in the phase estimate window");
    slot = next_slot(20);
    expect_frame("pair_full");
    fire_at(slot);
    wait_frame(slot + 1000);
    fire_now(90.0);
    fire_at(slot + case_b_offset);
    b_marked = slot + case_b_offset;
    fire_at(b_marked + 8 * (case_gate_delay + 255) + 8 + 15);

    note("fires early in the stream");
    wait_stream(1);
    wait_until(stream_start_time + 150.0);
    fire_now();
    #300.0;
    fire_now();
    #300.0;
    fire_now();

    note("doubled A pulse late in the stream");
    wait_frame(slot + 2 * case_b_offset - 5);
    #5.0;
    fire = 1'b1;
    #200.0;
    fire = 1'b0;
    #60.0;
    fire = 1'b1;
    #200.0;
    fire = 1'b0;
    expect_frame("pair_full");
    fire_at(slot + 3 * case_b_offset);
    wait_frames(1, 10.0e3);
    expect_counts(7, 6, 1, "after the fires in the stream");

    note("code A and code B fires in the B gate");
    fire_at(slot + 3 * case_b_offset + 8 * case_gate_delay + 600);
    fire_at(slot + 3 * case_b_offset + 8 * case_gate_delay + 1200);
    // The next pair leaves out element pairs 2 and 3, whose band clocks stop
    // as this frame ends, while its A firing runs. Its A strobe comes 6.5 us
    // after the first word, so it is configured in this B gate.
    load_case("pair_half");
    configure_case();
    wait_stream(2);
    expect_status(IDLE, 1, CODE_A, "stream after two fires in the B gate");
    note("pair of four elements fired during a frame of eight");
    slew_decimation(slot + 4 * case_b_offset, DECIMATION_AT_FRAME_END_NS);
    fire_pair(slot + 4 * case_b_offset, "pair_half");
    earliest_start = frame_arrival(b_marked + 8 * (case_gate_delay + 255) + 7);
    wait_frames(2, pair_ns());
    expect_counts(9, 7, 2, "after the early fires");
    expect_phase("after the early fires");
    wait_frames(3, pair_ns());
    expect_counts(9, 7, 3, "after a pair of four elements behind a frame of eight");
    expect_phase("after a pair of four elements behind a frame of eight");
  endtask

  // ring: registers, clamping, coefficient access, addressing, ring reset

  task automatic expect_write_read(bit [7:0] address, bit [31:0] data, bit [31:0] expected);
    reg_write(address, data);
    expect_reg(address, expected, $sformatf("after writing %08h", data));
  endtask

  task automatic ring_frame_raw(input bit [2:0] pos, input bit write, input bit [7:0] address,
                                input bit [31:0] data, output bit [61:0] received);
    ring_transfer(ring_pack(pos, write, address, data), received);
  endtask

  // a frame that the part must pass on unchanged and not take
  task automatic expect_ignored(bit [2:0] pos, bit write, bit [7:0] address, bit [31:0] data, string what);
    bit [61:0] sent;
    bit [61:0] received;
    sent = ring_pack(pos, write, address, data);
    ring_transfer(sent, received);
    if (received !== sent)
      fail($sformatf("%s: frame %016h came back as %016h", what, sent, received));
  endtask

  // the first bits of a write frame of zeros, then ring_din high through a
  // ring reset
  task automatic write_cut_by_ones(bit [7:0] address, int first);
    bit [61:0] sent;
    sent = ring_pack(3'd0, 1'b1, address, 32'h0);
    wait (!ring_busy);
    ring_busy = 1'b1;
    for (int n = 0; n < first; n++) begin
      @(posedge ring_clk);
      #10.0;
      ring_host = sent[n];
    end
    ring_busy = 1'b0;
    ring_hold(128, 1'b0);
    ring_sync();
  endtask

  task automatic run_ring();
    bit [31:0] value;
    bit ack;
    bit [61:0] received;
    bit [15:0] word;
    watchdog_ns = 1.0e6;
    bring_up(7.7, 3.9, 2.0);

    note("reset values");
    expect_reg(CTRL, 32'h000000FF, "reset value");
    expect_reg(CMD, 32'h0, "reset value");
    expect_reg(GATE_DELAY, 32'd35, "reset value");
    expect_reg(NCO_FREQ, 32'h0, "reset value");
    expect_reg(FILTER, 32'h00000010, "reset value");
    expect_reg(COEF_ADDR, 32'h0, "reset value");
    expect_reg(STATUS, 32'h0, "reset value");
    expect_reg(MBIST, 32'h0, "reset value");
    expect_reg(FIRE_DROPS, 32'h0, "reset value");
    expect_reg(PAIR_DROPS, 32'h0, "reset value");
    expect_reg(FRAMES, 32'h0, "reset value");
    expect_reg(PHASE, 32'h0, "reset value");
    expect_reg(SCRATCH, 32'h0, "reset value");
    expect_reg(8'h0F, 32'h0, "unknown address");
    expect_reg(8'h10, 32'h0, "unknown address");
    expect_reg(8'h80, 32'h0, "unknown address");
    expect_reg(8'hFF, 32'h0, "unknown address");

    note("read and write");
    expect_write_read(SCRATCH, 32'hFFFFFFFF, 32'hFFFFFFFF);
    expect_write_read(SCRATCH, 32'hA5C3961E, 32'hA5C3961E);
    expect_write_read(NCO_FREQ, 32'hFFFFFFFF, 32'hFFFFFFFF);
    expect_write_read(NCO_FREQ, 32'h89ABCDEF, 32'h89ABCDEF);
    expect_write_read(COEF_ADDR, 32'hFFFFFF5A, 32'h0000005A);
    expect_write_read(CMD, 32'h0, 32'h0);
    expect_write_read(CTRL, 32'hFFFFF8A5, 32'h000000A5);
    expect_write_read(CTRL, 32'h00000000, 32'h00000000);
    expect_write_read(CTRL, 32'hFFFFFFFF, 32'h000007FF);
    expect_write_read(CTRL, 32'h000000FF, 32'h000000FF);

    note("clamping");
    expect_write_read(GATE_DELAY, 32'd0, 32'd35);
    expect_write_read(GATE_DELAY, 32'd34, 32'd35);
    expect_write_read(GATE_DELAY, 32'd35, 32'd35);
    expect_write_read(GATE_DELAY, 32'd36, 32'd36);
    expect_write_read(GATE_DELAY, 32'd200, 32'd200);
    expect_write_read(GATE_DELAY, 32'd356, 32'd356);
    expect_write_read(GATE_DELAY, 32'd357, 32'd356);
    expect_write_read(GATE_DELAY, 32'd360, 32'd356);
    expect_write_read(GATE_DELAY, 32'd511, 32'd356);
    expect_write_read(GATE_DELAY, 32'hFFFFFFFF, 32'd356);
    expect_write_read(GATE_DELAY, 32'hFFFFFE64, 32'd100);
    expect_write_read(FILTER, 32'h00000F77, 32'h00000A77);
    expect_write_read(FILTER, 32'hFFFFFFFF, 32'h00000A77);
    expect_write_read(FILTER, 32'h000009C5, 32'h00000945);
    expect_write_read(FILTER, 32'h00000B00, 32'h00000A00);
    expect_write_read(FILTER, 32'h000000B3, 32'h00000033);
    expect_write_read(FILTER, 32'h00000A00, 32'h00000A00);
    expect_write_read(FILTER, 32'h00000010, 32'h00000010);

    note("read-only registers ignore writes");
    reg_write(ID, 32'hFFFFFFFF);
    reg_write(STATUS, 32'hFFFFFFFF);
    reg_write(MBIST, 32'hFFFFFFFF);
    reg_write(FIRE_DROPS, 32'hFFFFFFFF);
    reg_write(PAIR_DROPS, 32'hFFFFFFFF);
    reg_write(FRAMES, 32'hFFFFFFFF);
    reg_write(PHASE, 32'hFFFFFFFF);
    expect_reg(ID, {24'h4C5001, 8'(lanes)}, "ID after a write");
    expect_reg(STATUS, 32'h0, "STATUS after a write");
    expect_reg(MBIST, 32'h0, "MBIST after a write");
    expect_counts(0, 0, 0, "counters after a write");
    expect_reg(PHASE, 32'h0, "PHASE after a write");

    note("unknown addresses");
    reg_write(8'h0F, 32'hFFFFFFFF);
    reg_write(8'h80, 32'h12345678);
    reg_write(8'hFF, 32'hFFFFFFFF);
    expect_reg(8'h0F, 32'h0, "unknown address after a write");
    expect_reg(8'h80, 32'h0, "unknown address after a write");
    expect_reg(8'hFF, 32'h0, "unknown address after a write");

    note("coefficient address increment and readback");
    reg_write(COEF_ADDR, 32'hFC);
    for (int i = 0; i < 6; i++)
      reg_write(COEF_DATA, 32'h5A000000 | 32'(16'h1357 * (i + 3)));
    expect_reg(COEF_ADDR, 32'h02, "COEF_ADDR after six writes from FC");
    reg_write(COEF_ADDR, 32'hFC);
    for (int i = 0; i < 6; i++) begin
      word = 16'h1357 * 16'(i + 3);
      expect_reg(COEF_DATA, 32'(word), $sformatf("COEF_DATA word %0d from FC", i));
    end
    expect_reg(COEF_ADDR, 32'h02, "COEF_ADDR after six reads from FC");
    reg_write(COEF_ADDR, 32'h80);
    reg_write(COEF_DATA, 32'h0000FFFF);
    reg_write(COEF_DATA, 32'h00000000);
    reg_write(COEF_ADDR, 32'h80);
    expect_reg(COEF_DATA, 32'h0000FFFF, "COEF_DATA all ones");
    expect_reg(COEF_DATA, 32'h00000000, "COEF_DATA zero");

    note("coefficient access refused during CORE_RST");
    reg_write(COEF_ADDR, 32'h40);
    reg_write(COEF_DATA, 32'h00001111);
    reg_write(CTRL, 32'h1FF);
    reg_write(COEF_ADDR, 32'h40);
    ring_access(1'b1, COEF_DATA, 32'h0000BEEF, value, ack);
    if (ack)
      fail("COEF_DATA write during CORE_RST acknowledged");
    ring_access(1'b0, COEF_DATA, 32'h0, value, ack);
    if (ack || value !== 32'h0)
      fail($sformatf("COEF_DATA read during CORE_RST: ACK %b DATA %08h", ack, value));
    expect_reg(COEF_ADDR, 32'h40, "COEF_ADDR after accesses refused during CORE_RST");
    expect_reg(SCRATCH, 32'hA5C3961E, "SCRATCH after accesses refused during CORE_RST");
    reg_write(CTRL, 32'hFF);
    expect_reg(COEF_DATA, 32'h00001111, "COEF_DATA after a write refused during CORE_RST");
    expect_reg(COEF_ADDR, 32'h41, "COEF_ADDR after CORE_RST");

    note("coefficient access during CAP_RST");
    reg_write(CTRL, 32'h2FF);
    reg_write(COEF_ADDR, 32'h41);
    reg_write(COEF_DATA, 32'h00002222);
    reg_write(COEF_ADDR, 32'h41);
    expect_reg(COEF_DATA, 32'h00002222, "COEF_DATA during CAP_RST");
    reg_write(CTRL, 32'hFF);

    note("POS addressing");
    reg_write(SCRATCH, 32'h00C0FFEE);
    for (int pos = 1; pos < 8; pos++) begin
      ring_frame_raw(3'(pos), 1'b1, SCRATCH, 32'hDEAD0000 | 32'(pos), received);
      if (received[0] !== 1'b1 || received[3:1] !== 3'(pos - 1) || received[61] !== 1'b0
          || received[60:29] !== (32'hDEAD0000 | 32'(pos)) || received[12:5] !== SCRATCH || received[4] !== 1'b1)
        fail($sformatf("write frame for POS %0d came back as %016h", pos, received));
      ring_frame_raw(3'(pos), 1'b0, SCRATCH, 32'h0, received);
      if (received[3:1] !== 3'(pos - 1) || received[61] !== 1'b0 || received[60:29] !== 32'h0)
        fail($sformatf("read frame for POS %0d came back as %016h", pos, received));
    end
    expect_reg(SCRATCH, 32'h00C0FFEE, "SCRATCH after frames for other parts");

    note("chain of eight parts");
    chain_stages = 7;
    ring_idle(16);
    expect_reg(SCRATCH, 32'h00C0FFEE, "read through a chain of eight");
    reg_write(SCRATCH, 32'h0BADF00D);
    expect_reg(SCRATCH, 32'h0BADF00D, "write through a chain of eight");
    chain_stages = 0;
    ring_idle(16);

    note("ring reset held for exactly 128 cycles");
    ring_hold(128, 1'b1);
    ring_idle(20);
    expect_ignored(3'd0, 1'b1, SCRATCH, 32'h12345678, "frame 20 zeros after a ring reset");
    ring_sync();
    expect_reg(SCRATCH, 32'h0BADF00D, "SCRATCH after a ring reset");

    note("ring held high for 127 cycles, one short of a reset");
    ring_hold(127, 1'b1);
    ring_idle(20);
    expect_reg(SCRATCH, 32'h0BADF00D, "frame 20 zeros after 127 ones");

    note("ring reset in the middle of a frame");
    ring_busy = 1'b1;
    for (int n = 0; n < 20; n++) begin
      @(posedge ring_clk);
      #10.0;
      ring_host = 1'((ring_pack(3'd0, 1'b1, 8'h0F, 32'h0) >> n) & 1);
    end
    ring_busy = 1'b0;
    ring_hold(128, 1'b0);
    ring_sync();
    expect_reg(SCRATCH, 32'h0BADF00D, "SCRATCH after a frame cut by a ring reset");
    expect_reg(ID, {24'h4C5001, 8'(lanes)}, "ID after a frame cut by a ring reset");

    // The run starts at bit first, so that its 34th one is bit first + 33.
    // The frame ends there, and a write is taken only if its last DATA bit,
    // bit 60, comes before.
    note("write frames ended by a run of ones");
    for (int first = 25; first <= 28; first++) begin
      write_cut_by_ones(SCRATCH, first);
      expect_reg(SCRATCH, first == 28 ? 32'hFFFFFFFF : 32'h0BADF00D,
                 $sformatf("SCRATCH after a write frame with ones from bit %0d", first));
    end
    reg_write(SCRATCH, 32'h0BADF00D);
    write_cut_by_ones(CTRL, 27);
    expect_reg(CTRL, 32'hFF, "CTRL after a write frame with ones from bit 27");

    note("ring reset held for 128 + 8 cycles in a chain of eight");
    chain_stages = 7;
    ring_idle(16);
    ring_hold(128 + 8, 1'b1);
    ring_idle(20);
    expect_ignored(3'd0, 1'b0, SCRATCH, 32'h0, "frame 20 zeros after a ring reset");
    ring_sync();
    expect_reg(SCRATCH, 32'h0BADF00D, "SCRATCH after a ring reset");
    chain_stages = 0;
    ring_idle(16);

    expect_status(IDLE, 0, CODE_A, "end of the ring run");
  endtask

  // mbist

  task automatic run_mbist();
    bit [31:0] value;
    bit ack;
    realtime start;
    int marked;
    watchdog_ns = 1.7e6;
    bring_up(14.1, 7.3, 41.0);

    note("MBIST_START without MBIST_EN");
    reg_write_settled(CMD, 32'h4);
    expect_reg(MBIST, 32'h0, "MBIST_START with MBIST_EN clear");

    note("MBIST_START while CORE_RST is set");
    reg_write(COEF_ADDR, 32'hE0);
    reg_write(COEF_DATA, 32'h00007A5C);
    reg_write(CTRL, 32'h5FF);
    reg_write_settled(CMD, 32'h4);
    expect_reg(MBIST, 32'h0, "MBIST_START with CORE_RST set");
    wait_ns(10.0e3);
    expect_reg(MBIST, 32'h0, "10 us after MBIST_START with CORE_RST set");
    reg_write(CTRL, 32'hFF);
    reg_write(COEF_ADDR, 32'hE0);
    expect_reg(COEF_DATA, 32'h00007A5C, "reference 7 after MBIST_START with CORE_RST set");

    note("CORE_RST during a memory test");
    reg_write(CTRL, 32'h4FF);
    reg_write_settled(CMD, 32'h4);
    expect_reg(MBIST, 32'h20000, "MBIST started");
    wait_ns(40.0e3);
    reg_write(CTRL, 32'h5FF);
    expect_reg(MBIST, 32'h0, "MBIST after CORE_RST in a test");
    wait_ns(5.0e3);
    reg_write(CTRL, 32'h4FF);
    wait_ns(25.0e3);
    expect_reg(MBIST, 32'h0, "MBIST after CORE_RST cleared again");
    reg_write(CTRL, 32'hFF);

    note("MBIST requested during an A firing");
    marked = current_frame() + 20;
    fire_at(marked);
    wait_frame(marked + 8 * 100);
    reg_write(CTRL, 32'h4FF);
    reg_write_settled(CMD, 32'h4);
    reg_read(MBIST, value);
    if (value[16] !== 1'b0)
      fail($sformatf("MBIST reads %08h while MBIST waits for the sequencer", value));
    wait_frame(marked + 8 * (35 + 256) + 45);
    expect_status(WAIT_B, 0, CODE_B, "A firing complete with MBIST waiting");
    fire_now();
    start = $realtime;
    expect_reg(MBIST, 32'h20000, "MBIST after the B fire was dropped");
    expect_status(IDLE, 0, CODE_A, "B dropped with MBIST_EN");

    note("fire and reference store access during MBIST");
    reg_write(COEF_ADDR, 32'h47);
    fire_now();
    ring_access(1'b0, COEF_DATA, 32'h0, value, ack);
    if (ack || value !== 32'h0)
      fail($sformatf("COEF_DATA read during MBIST: ACK %b DATA %08h", ack, value));
    ring_access(1'b1, COEF_DATA, 32'h1234, value, ack);
    if (ack)
      fail("COEF_DATA write during MBIST acknowledged");
    expect_reg(COEF_ADDR, 32'h47, "COEF_ADDR after refused accesses");
    expect_counts(2, 2, 0, "fires with MBIST_EN");

    // March C- makes ten accesses per word, one per core cycle, so DONE
    // cannot rise within 25,600 cycles of the start
    note("wait for DONE");
    forever begin
      reg_read(MBIST, value);
      if (value[16] && $realtime - start < 25600 * 8.695)
        fail($sformatf("MBIST done %0.1f us after the start, before the 25,600 core cycles of March C-",
                       ($realtime - start) / 1000.0));
      if (value[16])
        break;
      if (value[17] !== 1'b1)
        fail($sformatf("MBIST reads %08h before DONE", value));
      if ($realtime - start > 300.0e3)
        fail("MBIST not done within 300 us");
      wait_ns(10.0e3);
    end
    if (value !== 32'h10000)
      fail($sformatf("MBIST reads %08h at the end", value));
    figure("mbist_us", longint'(($realtime - start) / 1000.0));

    note("reference store after MBIST");
    reg_write(CTRL, 32'hFF);
    reg_write(COEF_ADDR, 32'h21);
    reg_write(COEF_DATA, 32'h0000A55A);
    reg_write(COEF_ADDR, 32'h21);
    expect_reg(COEF_DATA, 32'h0000A55A, "COEF_DATA after MBIST");
    expect_reg(MBIST, 32'h10000, "MBIST after MBIST_EN cleared");
    expect_status(IDLE, 0, CODE_B, "end of the mbist run");

    // the host's memory test procedure with the request in a B gate, which
    // must not start the test before the last word of the frame
    note("MBIST requested in a B gate");
    load_case("pair_full");
    load_case_references();
    configure_case();
    reg_write_settled(CMD, 32'h1);
    fire_pair(next_slot(20), "pair_full");
    wait_frame(b_marked + 8 * case_gate_delay + 400);
    reg_write(CTRL, 32'h4FF);
    reg_write_settled(CMD, 32'h4);
    expect_reg(MBIST, 32'h20000, "MBIST requested in a B gate");
    wait_frames(1, pair_ns());
    forever begin
      reg_read(MBIST, value);
      if (value[16])
        break;
      if ($realtime - last_word_time > 300.0e3)
        fail("MBIST not done within 300 us after the frame");
      wait_ns(10.0e3);
    end
    if (value !== 32'h10000)
      fail($sformatf("MBIST reads %08h at the end of a test requested in a B gate", value));
    if ($realtime - last_word_time < 25600 * 8.695)
      fail($sformatf("MBIST done %0.1f us after the last word of the frame, so it began before that word",
                     ($realtime - last_word_time) / 1000.0));
    reg_write(CTRL, 32'hFF);
    expect_counts(2, 2, 1, "after a pair with MBIST requested in its B gate");
    expect_phase("after a pair with MBIST requested in its B gate");
  endtask

  // resets

  task automatic expect_reset_values(string what);
    expect_reg(CTRL, 32'hFF, what);
    expect_reg(GATE_DELAY, 32'd35, what);
    expect_reg(NCO_FREQ, 32'h0, what);
    expect_reg(FILTER, 32'h10, what);
    expect_reg(COEF_ADDR, 32'h0, what);
    expect_reg(STATUS, 32'h0, what);
    expect_reg(MBIST, 32'h0, what);
    expect_counts(0, 0, 0, what);
    expect_reg(PHASE, 32'h0, what);
    expect_reg(SCRATCH, 32'h0, what);
  endtask

  task automatic random_traffic(real length_ns);
    realtime stop;
    bit [7:0] address;
    stop = $realtime + length_ns;
    fork
      while ($realtime < stop) begin
        address = 8'(random_below(16));
        if (address == CMD)
          reg_write(CMD, 32'(random_below(8)));
        else
          reg_write(address, {random_below(65536), 16'(random_below(65536))});
      end
      while ($realtime < stop) begin
        wait_ns(real'(random_below(4000)));
        fire_now(real'(40 + random_below(300)));
      end
    join
  endtask

  task automatic soft_reset(bit [31:0] bits, string what);
    note(what);
    reg_write(CTRL, bits | 32'(case_elem_en));
    expect_reg(SCRATCH, 32'h0, {what, ": ring access during the reset"});
    reg_write(CTRL, 32'(case_elem_en));
  endtask

  task automatic gate_reset(string kind);
    int marked;
    marked = current_frame() + 20;
    fire_at(marked);
    wait_frame(marked + 8 * case_gate_delay + 400);
    note({kind, " in an A gate"});
    if (kind == "rst_n") begin
      chip_reset(200.0);
      ring_sync();
    end else if (kind == "CORE_RST") begin
      reg_write(CTRL, 32'h100 | 32'(case_elem_en));
      expect_reg(PAIR_DROPS, 32'h1, "counters working during CORE_RST");
      fire = 1'b1;
      reg_write(CTRL, 32'(case_elem_en));
      wait_ns(1500.0);
      fire = 1'b0;
      expect_status(IDLE, 0, CODE_A, "after CORE_RST in an A gate");
      expect_counts(0, 1, 0, "after CORE_RST in an A gate");
    end else if (kind == "CAP_RST") begin
      reg_write_settled(CTRL, 32'h200 | 32'(case_elem_en));
      fire_now();
      #300.0;
      fire = 1'b1;
      reg_write(CTRL, 32'(case_elem_en));
      wait_ns(1500.0);
      fire = 1'b0;
      expect_status(IDLE, 0, CODE_B, "after CAP_RST in an A gate");
      expect_counts(0, 2, 0, "after CAP_RST in an A gate");
      reg_write_settled(CMD, 32'h1);
      expect_status(IDLE, 0, CODE_A, "after RESTART");
    end else begin
      reg_write(CTRL, 32'h300 | 32'(case_elem_en));
      reg_write(CTRL, 32'(case_elem_en));
      expect_status(IDLE, 0, CODE_A, "after CORE_RST and CAP_RST in an A gate");
      expect_counts(0, 3, 0, "after CORE_RST and CAP_RST in an A gate");
      reg_write_settled(CMD, 32'h2);
      expect_counts(0, 0, 0, "after CLEAR_COUNTS");
    end
  endtask

  // A CTRL write with CORE_RST whose last DATA bit is sampled before_ns
  // ahead of the launch of the frame's last word. The ring clock is held low
  // once before the write, so that its edge falls there.
  task automatic core_reset_at_frame_end(real before_ns);
    realtime sample;
    sample = stream_start_time + (word_count - 1) * 17.39 - before_ns;
    wait_until(sample - 63 * 50.0);
    @(posedge ring_clk);
    ring_pause = sample - $realtime - 62 * 50.0;
    reg_write(CTRL, 32'h100 | 32'(case_elem_en));
  endtask

  task automatic run_resets();
    bit [61:0] sent;
    bit [61:0] received;
    int slot;
    int frames;
    realtime write_end;
    real write_to_cut;
    real fire_to_word;
    int streams;
    int done;
    bit [31:0] value;
    watchdog_ns = 3.0e6;

    note("rst_n for 200 ns with fire held high across the release and a ring frame right after it");
    start_clocks(5.3, 1.7, 37.0);
    #1.0;
    rst_n = 1'b0;
    #100.0;
    fire = 1'b1;
    #100.0;
    rst_n = 1'b1;
    fork
      begin
        wait_ns(1500.0);
        fire = 1'b0;
      end
      begin
        sent = ring_pack(3'd0, 1'b1, SCRATCH, 32'h5A5A5A5A);
        ring_transfer(sent, received);
        if (received !== sent)
          fail($sformatf("frame right after rst_n came back as %016h", received));
      end
    join
    ring_sync();
    read_lanes();
    expect_reset_values("after the first rst_n");

    note("rst_n from a random state");
    random_traffic(40.0e3);
    wait_ns(real'(random_below(1000)));
    chip_reset(200.0);
    ring_sync();
    expect_reset_values("after rst_n from a random state");

    note("rst_n swept across ring frames");
    for (int point = 0; point < 20; point++) begin
      fork
        begin
          if (point < 12)
            sent = ring_pack(3'd0, 1'b1, SCRATCH, 32'h1000 + 32'(point));
          else
            sent = ring_pack(3'd0, 1'b0, SCRATCH, 32'h0);
          ring_transfer(sent, received);
        end
        begin
          @(posedge ring_clk);
          repeat (point < 12 ? 56 + point : 2 * point - 10) @(posedge ring_clk);
          #(real'(point * 7 % 50));
          chip_reset(200.0);
        end
      join
      ring_sync();
      expect_reg(SCRATCH, 32'h0, $sformatf("SCRATCH after rst_n at sweep point %0d", point));
    end
    expect_reset_values("after the ring sweep");

    // the first strobe that fire can make after rst_n is taken
    note("rst_n swept across converter frames, each followed by the earliest fire");
    for (int point = 0; point < 8; point++) begin
      wait_frame(current_frame() + 3);
      #(1.3 + 5.0 * point);
      chip_reset(200.0);
      repeat (9) @(posedge adc_clk);
      #5.0;
      fire = 1'b1;
      #(FIRE_WIDTH);
      fire = 1'b0;
      ring_sync();
      expect_status(A_RUN, 0, CODE_B, $sformatf("earliest fire after rst_n at sweep point %0d", point));
      expect_counts(0, 0, 0, $sformatf("earliest fire after rst_n at sweep point %0d", point));
    end
    chip_reset(200.0);

    note("soft resets swept across converter frames");
    ring_sync();
    load_case("pair_full");
    for (int point = 0; point < 6; point++) begin
      wait_frame(current_frame() + 2);
      #(real'(point * 13));
      soft_reset(point % 3 == 0 ? 32'h100 : point % 3 == 1 ? 32'h200 : 32'h300, "soft reset");
    end

    load_case_references();
    configure_case();

    gate_reset("CORE_RST");
    gate_reset("CAP_RST");
    gate_reset("both");
    gate_reset("rst_n");
    expect_reset_values("after rst_n in an A gate");
    configure_case();

    note("CORE_RST in a stream");
    slot = next_slot(20);
    fire_pair(slot, "pair_full");
    wait_stream(1);
    wait_until(stream_start_time + 1000.0);
    cut_armed = 1'b1;
    frames = frames_cut;
    reg_write(CTRL, 32'h100 | 32'(case_elem_en));
    write_end = $realtime;
    wait_ns(1000.0);
    if (frames_cut != frames + 1)
      fail("frame not stopped by CORE_RST");
    write_to_cut = cut_time - (write_end - 825.0);
    reg_write(CTRL, 32'(case_elem_en));
    expect_counts(0, 0, 0, "after CORE_RST in a stream");

    note("rst_n in a stream");
    fire_pair(slot + 3 * PERIOD, "pair_full");
    wait_stream(2);
    wait_until(stream_start_time + 1000.0);
    cut_armed = 1'b1;
    frames = frames_cut;
    chip_reset(200.0);
    #100.0;
    if (frames_cut != frames + 1)
      fail("frame not stopped by rst_n");
    ring_sync();
    configure_case();

    note("CAP_RST in a stream, first pair after rst_n");
    fire_pair(slot + 6 * PERIOD, "pair_full");
    wait_stream(3);
    soft_reset(32'h200, "CAP_RST in a stream");
    wait_frames(1, pair_ns());
    expect_counts(0, 0, 1, "after CAP_RST in a stream");
    expect_phase("after CAP_RST in a stream");

    // The pair above gives the time from the B fire to the first word, and
    // the CORE_RST cut the time from the last DATA bit of a write to its
    // effect. CAP_RST is aimed 330 ns before the first word, which is in the
    // CORDIC steps of the estimate, and either outcome is judged.
    note("CAP_RST at the end of a phase estimate");
    fire_to_word = stream_start_time - b_fire_time;
    streams = streams_started;
    fire_pair(next_slot(20), "pair_full");
    wait_until(b_fire_time + fire_to_word - write_to_cut - 330.0 - 61.5 * 50.0);
    reg_write(CTRL, 32'h200 | 32'(case_elem_en));
    reg_write(CTRL, 32'(case_elem_en));
    if (streams_started == streams) begin
      expected_frames.delete();
      expect_status(IDLE, 0, CODE_A, "after CAP_RST in a phase estimate");
      expect_counts(0, 1, 1, "after CAP_RST in a phase estimate");
      expect_phase("after CAP_RST in a phase estimate");
    end else begin
      note("CAP_RST came after the estimate");
      wait_frames(2, pair_ns());
      expect_counts(0, 0, 2, "after CAP_RST behind a phase estimate");
      expect_phase("after CAP_RST behind a phase estimate");
    end

    // CORE_RST is aimed at the core cycle after the one that sends the last
    // word. A frame sent whole must be counted, and one that CORE_RST cuts
    // at its last word must not.
    note("CORE_RST right after the last word of a frame");
    load_case("pair_half");
    configure_case();
    reg_read(FRAMES, value);
    streams = streams_started;
    frames = frames_cut;
    done = frames_done;
    fire_pair(next_slot(20), "pair_half");
    wait_stream(streams + 1);
    cut_armed = 1'b1;
    core_reset_at_frame_end(CORE_RESET_BEFORE_LAST_WORD_NS);
    wait_ns(1000.0);
    cut_armed = 1'b0;
    reg_write(CTRL, 32'(case_elem_en));
    if (frames_cut != frames) begin
      note("CORE_RST came before the last word");
      expect_reg(FRAMES, value, "FRAMES after a frame cut at its last word");
    end else begin
      if (frames_done != done + 1)
        fail("frame not complete after CORE_RST at its last word");
      expect_reg(FRAMES, value + 1, "FRAMES after CORE_RST in the cycle after the last word");
    end
    expect_phase("after CORE_RST right after the last word");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "full_load";
    note($sformatf("run %s", test_name));
    case (test_name)
      "full_load": run_full_load();
      "half_aperture": run_half_aperture();
      "idle": run_idle();
      "ring": run_ring();
      "mbist": run_mbist();
      "resets": run_resets();
      "early_fires": run_early_fires();
      "long_gate": run_long_gate();
      "overflow": run_overflow();
      "drift": run_drift();
      "clip": run_clip();
      "restart": run_restart();
      default: fail({"unknown run ", test_name});
    endcase
    pass();
  end

endmodule
