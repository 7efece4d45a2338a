# Lomond-PCP, chip level (pads, core and the nine SRAMs as one flat level)

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 32,000 instances, since synthesis settings alone move the count by half
cells = 64000

[limits]
# 2% per core rail at 1.25 times full-load power; static drop scales with current, so 1.6% at full load
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock, 115 MHz from its pad; 20 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# output clock, generated as core/2 and forwarded on out_clk
[[timing.clock]]
name = "out_clk"
modes = ["func", "mbist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

# the divider keeps running in shift, but out_clk need not be timed there
[[timing.clock]]
name = "out_clk"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]
optional = true

# converter clock, 50 MHz forwarded with the converter bus
[[timing.clock]]
name = "adc_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "adc_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# configuration ring clock, 20 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# converter bus: 6.5 ns max and 1.0 ns min against each edge of adc_clk at its pin
[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func", "mbist"]
input_ns = [1.0, 6.5]
both_edges = true
against = "pin"
driver = "sg13g2_buf_4"

# output bus against the forwarded out_clk at its pin; 5 pF of board load on each output
[[timing.port]]
name = ["out_data*", "out_frame", "out_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 7.8]
against = "pin"
load_ff = 5000

# configuration ring, 22 ns in and out against ring_clk at its pin
[[timing.port]]
name = "ring_din"
modes = ["func", "mbist"]
input_ns = [0.0, 22.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_dout"
modes = ["func", "mbist"]
output_ns = [0.0, 22.0]
against = "pin"
load_ff = 5000

# clock, asynchronous and static inputs in every mode
[[timing.port]]
name = ["core_clk", "adc_clk", "ring_clk", "fire", "rst_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

# forwarded clock output
[[timing.port]]
name = "out_clk"
load_ff = 5000

# sustained throughput: a Golay pair, B fire strobe to the last word of its frame at the shortest gate delay,
# within the 5 kHz firing interval (200 us at 115 MHz)
[[goal]]
figure = "bench_pair_cycles"
max = 23000

# outline at RTL freeze: the square core that holds the frozen design's cells and SRAMs at 53% utilization
# (1,844.64 um) inside the pad ring, a die of 2,570 um square
[[goal]]
figure = "die_area_um2"
max = 6605000
