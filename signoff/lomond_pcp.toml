include = "signoff/lomond_pcp.limits.toml"
design = "design.json"
patience = 3

[vars]
variant = "lanes4"

[files]
synth = "build/flow/results/ihp-sg13g2/lomond_pcp/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/lomond_pcp/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/lomond_pcp/$variant/6_final.gds"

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
reason = "The board load of 5 pF lies within the output pad's timing tables (1 to 15 pF) but above its declared max_capacitance of 2.1 pF at the slow corner; its transition at 5 pF stays within the pad's 2.5 ns max_transition."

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
