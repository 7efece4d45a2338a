include = "signoff/lomond_pcp.limits.toml"
design = "design.json"
patience = 3

[vars]
variant = "lanes4"
eco = "lanes4_eco"

[files]
# synthesis output without the buffers of ABC's area script, which the floorplan stage removes (make synth-netlist)
synth = "build/flow/results/ihp-sg13g2/lomond_pcp/$variant/1_synth_unbuffered.v"
odb = "build/flow/results/ihp-sg13g2/lomond_pcp/$eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lomond_pcp/$eco/6_chip.gds"

# scan chains are stitched after placement: chain k enters on adc_data[k] and leaves through the pad multiplexer of
# out_data[k], and scan_en drives every scan enable
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["adc_data[0]", "adc_data[1]", "adc_data[2]", "adc_data[3]", "adc_data[4]", "adc_data[5]", "adc_data[6]",
         "adc_data[7]", "adc_data[8]", "adc_data[9]", "out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]",
         "out_data[4]", "out_data[5]", "out_data[6]", "out_data[7]", "out_data[8]", "out_data[9]"]
stage = "layout"
reason = "The synthesized netlist has no chains; they are stitched after global placement."

# The kit's recommended rule TM2.bR, which the kit's deck leaves out as the sign-off command runs it: TopMetal2 space
# beside a line wider than 5.0 um over a run of more than 50.0 um, as the core ring's north and south sides are.
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]

# The core supplies enter at the five core pad pairs. Each point lies on the top-metal wire that joins the pad to
# the core grid, next to the pad. The west and east VDD pads meet TopMetal2 stripes of the core grid, which follow
# the core's origin, and the core's size follows the synthesized area (1,844.64 um in release 1.5, 1,848.48 um in
# releases 1.1 to 1.4), so those two points move with it.
[power]
sources.VDD = [["TopMetal2", 345.44, 792.28], ["TopMetal2", 1788.99, 304.44], ["TopMetal2", 2217.76, 1623.88],
               ["TopMetal2", 1402.99, 2265.76], ["TopMetal2", 1981.99, 2265.76]]
sources.VSS = [["TopMetal2", 310.5, 871.65], ["TopMetal2", 1815.65, 310.5], ["TopMetal2", 2259.5, 1658.65],
               ["TopMetal2", 1429.65, 2259.5], ["TopMetal2", 2008.65, 2259.5]]
# Power and IR drop are judged over the B gate of the full_load run, in which all eight elements are busy. The
# bench prints the gate's ends as FIGURE lines, so the window follows the bench.
from_ns = "b_gate_start_ns"
to_ns = "b_gate_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the pads' own Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_ring_dout*/pad"]
reason = "The 5 pF board load of every output misses two limits of the pad pin at the slow corner. It is 2.4 times the pin's max_capacitance of 2.10 pF, and its edge at 5 pF, 2.08 ns (specification, Timing budgets, Output bus), is 1.7 times the library's default_max_transition of 1.2 ns, which applies because the pin declares no max_transition (the cell's 2.5 ns max_transition belongs to its c2p input). The typical corner misses both by less. The tables' range of 1 to 15 pF is relied on instead because 5 pF lies inside the load index of the pad's delay and transition tables, so its timing is read from characterized points and not extrapolated, and no stronger output pad exists (sg13g2_IOPadOut30mA declares 2.63 pF)."

# The output bus is timed at its pins against the forwarded out_clk, whose divider shares a short branch of the core
# tree with the bus registers, so that data and clock leave on the same edge through matching pads. Those registers
# are therefore clocked ahead of the core's mean arrival, and the bus is judged against out_clk at the pins.
[[timing.offset]]
name = ["u_core.u_out.out_data*", "u_core.u_out.out_frame*", "u_core.u_out.out_valid*"]
reason = "Output bus registers sit on the forwarded clock's branch of the core tree, about 1.55 ns ahead of the core's mean arrival at the slow corner as measured in runs/release-1.2 (the out_clk divider 1.72 ns), so that out_data, out_frame and out_valid leave with out_clk; their setup and hold are checked against out_clk at the pins."

# scan shift: the chains enter on adc_data[9:0] and leave on out_data[9:0] against core_clk at its pin, and the other
# pads keep their own clocks
[[timing.port]]
name = ["adc_data[0]", "adc_data[1]", "adc_data[2]", "adc_data[3]", "adc_data[4]", "adc_data[5]", "adc_data[6]",
        "adc_data[7]", "adc_data[8]", "adc_data[9]"]
modes = ["shift"]
input_ns = [2.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["shift"]
input_ns = [2.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["out_data*", "out_frame", "out_valid"]
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 5000

[[timing.port]]
name = "ring_din"
modes = ["shift"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_dout"
modes = ["shift"]
output_ns = [0.0, 22.0]
load_ff = 5000

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["fire"]
to = ["u_core.u_capture.u_fire_sync.stage1"]
reason = "The fire strobe is asynchronous and is sampled by a two-flop synchronizer in the converter domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.read_bin[2]", "u_core.u_fifo.read_gray", "u_core.u_fifo.write_bin[2]", "u_core.u_fifo.write_gray",
        "u_core.u_regs.coef_lock", "u_core.u_regs.reg_ack", "u_core.u_ring.ring_req", "u_core.u_seq.capture_req"]
reason = "Gray pointers of the frame FIFO (the top bit of a Gray pointer equals that of its binary count, and synthesis may keep either register), the ring request and acknowledge, the coefficient lock and the capture gate enable, each a level into a two-flop synchronizer."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.ctrl_cap_rst", "u_core.u_regs.ctrl_core_rst"]
reason = "The pin reset and the soft resets of the capture and core datapath are asserted asynchronously and released through a reset synchronizer in each domain."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.reg_rdata", "u_core.u_regs.reg_ok"]
to = ["u_core.u_ring.ring_wdata", "u_core.u_ring.frame_ok"]
reason = "Read data and status are held by the register file from its acknowledge until the ring drops its request, and the ring loads them only after the synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.g_entry[*].stored", "u_core.u_ring.ring_addr", "u_core.u_ring.ring_wdata", "u_core.u_ring.ring_we"]
reason = "FIFO words are read only behind the synchronized write pointer, and the ring's address, data and direction are held while its request, which the core sees through a synchronizer, is up."
