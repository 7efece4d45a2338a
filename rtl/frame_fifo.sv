module frame_fifo (
  input  logic        cap_clk,
  input  logic        rst_cap_n,
  input  logic        scan_en,
  input  logic        cap_we,
  input  logic [96:0] cap_word,
  input  logic        core_clk,
  input  logic        rst_fifo_n,
  input  logic        fifo_pop,
  output logic [96:0] fifo_word,
  output logic        fifo_empty
);

  logic [2:0]  write_bin;
  logic [2:0]  write_gray;
  logic [2:0]  write_next;
  logic [2:0]  read_gray_sync;
  logic        full;
  logic        push;
  logic [3:0]  entry_en;
  logic [3:0]  entry_clk;
  logic [96:0] entry [4];

  logic [2:0]  read_bin;
  logic [2:0]  read_gray;
  logic [2:0]  read_next;
  logic [2:0]  write_gray_sync;
  logic        pop;

  // write side
  sync_2ff #(
    .WIDTH (3)
  ) u_read_sync (
    .clk   (cap_clk),
    .rst_n (rst_cap_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // A frame that finds the FIFO full is dropped, never written over the oldest entry.
  assign full = (write_gray == {~read_gray_sync[2:1], read_gray_sync[0]});
  assign push = cap_we & ~full;
  assign write_next = write_bin + 3'd1;

  always_ff @(posedge cap_clk or negedge rst_cap_n) begin
    if (!rst_cap_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // storage, one gate per entry
  // The gates also pass the clock during reset, so that simulation resets the entries.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign entry_en[i] = (push & (write_bin[1:0] == 2'(i))) | ~rst_cap_n;

    clock_gate u_entry_gate (
      .clk     (cap_clk),
      .en      (entry_en[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [96:0] stored;

    always_ff @(posedge entry_clk[i] or negedge rst_cap_n) begin
      if (!rst_cap_n) begin
        stored <= '0;
      end else begin
        stored <= cap_word;
      end
    end

    assign entry[i] = stored;
  end

  // read side
  sync_2ff #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (rst_fifo_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign fifo_empty = (read_gray == write_gray_sync);
  assign pop = fifo_pop & ~fifo_empty;
  assign read_next = read_bin + 3'd1;

  always_ff @(posedge core_clk or negedge rst_fifo_n) begin
    if (!rst_fifo_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign fifo_word = entry[read_bin[1:0]];

endmodule
