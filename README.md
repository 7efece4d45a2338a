# Lomond-PCP

Lomond-PCP is an eight-element coded-excitation pulse-compression processor for phased-array flaw detectors, on IHP SG13G2 at 115 MHz. It demodulates eight 12-bit converter channels, decimates them by 8, correlates each against a stored reference, phase-aligns and sums the A and B lines of a Golay pair, and streams one frame per pair on a 12-bit output bus. The chip is one flat level, `lomond_pcp`, with 67 pads and nine SRAMs.

<img src="doc/images/lomond_pcp_final.png" width="360" alt="final lomond_pcp">

The picture shows the final chip of release 1.5, drawn by scripts/layout_image.py from the final DEF of its run rel15: the pad ring, the column of history and line-buffer SRAMs with the lane streets between them, the reference SRAM on the west floor, and the filled core. doc/images/lomond_pcp_placed.png shows the floor before the clock tree, with the standard cells visible.

**Sign-off status: not signed off. Release 1.5 reads every check of the sign-off command as passed except the tool row, but over two runs on one database, and two of the project's scripts miss their bars.** Release 1.5 is commit 1f56d68. Its run, rel15, was one `make signoff NUM_CORES=8` in a fresh clone at 2ce1ca6 with an empty build folder and an empty HOME, from RTL to the filled and sealed GDS, the sign-off command whole in func, shift and mbist at every corner, and the project's scripts. While its ECO ran, the clone was moved to 0a13a1e, whose one change that a stage reads is the eco-fix stage's repair (flow/eco_fix.tcl, flow/eco_fixes.txt), which had not started then (runs/release-1.5.rst). The make target's verdict is `SIGNOFF FAIL lomond_pcp (not signed off): 27 passed; failed: ir; open: routing`. The ir check stopped before its analysis because two of the VDD points in signoff/lomond_pcp.toml, which follow the core's size, lay 3.78 um off their TopMetal2 stripes once the mended RTL's synthesis gave a 1,844.64 um core. With those points corrected (1f56d68), `signoff run --only ir` on the same database passes at 0.703% on VDD and 0.450% on VSS. A whole sign-off run with the corrected configuration and the release bars (`signoff run --release`) were not made. Setup (+0.382 ns), hold (+0.018 ns), slew, capacitance, clock-pin slew, port skew, crossings, DRC, LVS, antennas, gate-level simulation, equivalence, bench, coverage and mutants pass. Of the project's scripts, clock_latency.py and delay_cells.py miss their bars, so the make target exits non-zero, and signoff/pending lists both; the others pass, mbist_gate.py among them (00010000 fault-free, 00010080 with a stuck cell in line buffer 2). The one open item of the command is `lomond_pcp:routing:top_layer`, the tool row below. Release 1.3 (ac3e358) gave `SIGNOFF OPEN` with the tool row alone in one run, on the RTL before the mends. Release 1.4 (balanced tree) fails drc and electrical.

## Release 1.5

Release 1.5 mends six faults at the pins that a self-checking simulation of release 1.4's RTL found on legal input, and builds the chip again from the mended RTL on the stock clock tree. Each fault has a test that fails on release 1.4's RTL (2c4d931) and passes on release 1.5's, in the top-level bench or in the unit bench of its block (runs/release-1.5.rst).

| Fault | Mend |
|---|---|
| A write frame that a run of ones ended at its last DATA bit was still performed | the ring port's overrun counts the current bit, and gates the write |
| MBIST could start between ESTIMATE and the stream, and overwrite the line buffers under the frame | the memory test waits while streaming or stream_start is high |
| A COEF_DATA access under CTRL.CORE_RST hung every later register access until rst_n | COEF_DATA is refused under CORE_RST, as during MBIST |
| A band outside the pair fed stray decimated samples, ending a gate up to 13.5 us early | the sequencer reads dec_valid from the pair's own bands only |
| FRAMES missed a frame sent whole when CORE_RST came just after its last word | the output port counts each frame once its last word is in the output registers |
| MBIST reported DONE with no SRAM tested under CORE_RST, and false flags after a CORE_RST in a test | CORE_RST ends a waiting or running test, and a start under it is ignored |

The interface and the integration notes now state these behaviours and eleven more outcomes that they left open, and correct the host's zeros after a ring reset (67) and the memory test procedure (CMD.RESTART first).

The layout is new. The balanced tree stopped at global route on the mended netlist (GRT-0183 in its hold repair, runs/route-4.rst), so release 1.5 carries the stock tree, as release 1.3 did. The ECO ran three rounds, the third because the second's extraction put two BIST address pins of the reference SRAM over their slew limit, each driven by a hold cell that the legalizer had put on the far side of that SRAM. The eco-fix stage moved those two cells back to their drivers and buffered the pins, after which electrical passed.

| Target | Limit | release-1.3 (stock13) | release-1.5 (rel15) | Status |
|---|---|---|---|---|
| make signoff verdict | OPEN, tool row only | OPEN, 28 passed | FAIL, 27 passed: ir (two stale VDD points); `--only ir` passes after their correction | open |
| Project scripts | all pass | delay_cells, clock_latency fail | delay_cells (2,853), clock_latency (3.564 ns) fail | missed |
| Setup after the ECO, every mode and corner | at least 0 | +0.207 ns | +0.382 ns (sign-off) | met |
| Hold, every mode and corner | at least 0 | +0.107 ns | +0.018 ns (sign-off) | met |
| Slew and capacitance | Liberty limits | met | met, 28 of 28 (sign-off) | met |
| DRC, LVS, antennas | clean | clean | clean, LVS 26 of 26 (sign-off) | met |
| Static IR drop at full load | 1.6% | 0.669% VDD, 0.412% VSS | 0.703% VDD, 0.450% VSS (sign-off, `--only ir`) | met |
| Full-load standard-cell power | at most 51.0 mW | 53.84 mW | 52.96 mW (power_ratios.py) | missed |
| Idle / full, half / full | 15% and 60% | 0.057, 0.591 | 0.057, 0.591 (power_ratios.py) | met |
| core_clk register spread, slow, func | at most 0.5 ns | 2.532 ns | 3.564 ns (clock_latency.py) | missed |
| Capture window | at most 0.4 ns | 0.384 ns | 0.365 ns (port_skew.py) | met |
| Hold cells of the flow and the ECO | 600 | 3,234 | 2,853: flow 2,195, ECO 593 and 65 (delay_cells.py) | missed |
| Pair budget, MBIST time | 23,000 cycles, 300 us | 21,802, 234 us | 21,802, 234 us (sign-off bench) | met |

## Release 1.4

Release 1.4 carries the balanced clock tree through the ECO. The ECO now routes every net on a non-default rule from nothing before each detailed route, since the router cut 261 of the clock nets whose wide-rule wires it read back from a routed database, and it checks every routed net for a wire that leaves a pin apart (flow/open_nets.tcl). Hold is repaired in the flow after the tree (0.06 ns) and after global route (0.11 ns), margins measured as the 95th and 99th percentiles of each stage's optimism against the sign-off extraction, and the ECO leaves out of its repair the endpoints that the extraction measured at 0.02 ns or more (design review R50 to R66). Its run, rel14, built 6ae79a3 in a fresh clone, stopped in the ECO's report script after both rounds, and was resumed in the same build folder at 9a7ae14, which fixes that script only (runs/release-1.4.rst).

<img src="doc/images/clock_tree.png" width="320" alt="core_clk tree of release 1.4">

The picture, drawn by scripts/clock_tree_image.py from release 1.4's final database, shows core_clk's tree: the trunk nets along their routed wires in dark blue, the remaining branches as straight lines from each clock cell to the cells it drives, balance delay cells red, gates green, register and SRAM clock pins grey.

| Target | Limit | release-1.3 (stock13) | release-1.4 (rel14) | Status |
|---|---|---|---|---|
| make signoff verdict | OPEN, tool row only | OPEN, 28 passed | FAIL, 26 passed: drc, electrical; open: routing | missed |
| Project scripts | all pass | delay_cells, clock_latency fail | clock_latency (0.642 ns), delay_cells (1,332) fail | missed |
| Full-load standard-cell power | at most 51.0 mW | 53.84 mW | 50.21 mW (power_ratios.py) | met |
| Half aperture / full load | at most 0.590 | 0.591 | 0.589 | met |
| Idle / full load | at most 0.058 | 0.057 | 0.060 (3.006 of 50.21 mW) | missed |
| core_clk register spread, slow, func | at most 0.5 ns | 2.532 ns | 0.642 ns (clock_latency.py); 0.447 ns in rel13 before its ECO | missed |
| Capture window | at most 0.4 ns | 0.384 ns | 0.383 ns (port_skew.py) | met |
| Setup before the ECO, func and mbist | at least 0 | -0.279 ns | +0.134 and +0.134 ns (setup_before_eco.tcl) | met |
| Setup after the ECO | at least +0.2 ns | +0.207 ns | +0.162 ns (sign-off) | missed |
| Hold, every corner and mode | at least 0 | +0.107 ns | +0.034 ns (sign-off) | met |
| Hold cells of the flow and the ECO | fewer than 3,234; 600 | 3,234 | 1,332: 1,279 flow, 53 ECO (delay_cells.py) | fewer met, 600 missed |
| Cells the ECO adds beyond scan and output | a few dozen | 1,116 and 2 relieved | 53 hold cells, 6 drivers upsized | met |

Full-load clock power by origin, from power_ratios.py's instance tables (scripts/clock_power.py, mW): tree buffers 17.72 against 21.86 in release 1.3, clock gates 0.48 against 0.56, balance cells 0.92 against 0, hold cells 0.31 against 0.77, registers 20.30 against 20.26.

The power targets that the balanced tree was carried for are met, and the ECO now keeps its clock nets whole with a few dozen cells. The core_clk spread grew from 0.447 ns on rel13's routed database to 0.642 ns after the ECO, mostly inside the estimator's branches behind u_cg_comb (3.888 to 4.380 ns for g_band[1]), and the converter FIFO entries stay within 0.04 ns of the half-word registers that write them. The hold cells are fewer than half of release 1.3's, but over the 600 bar, since 1,019 of the 1,408 endpoints under the ECO's margin before the ECO were scan-shift hops, which the flow's repair fills. The release still fails: the second ECO round's detailed route gave one net a 1,210 um detour round the SRAM column with its weak driver (slew 2.86 ns against 2.51), and left one Metal2 spacing marker that the router did not see. Both need an ECO on the routed database and another sign-off run, which did not fit this round of work.

## Release 1.3

Release 1.3 fixes release 1.2's electrical failure in the ECO and makes the clock tree's third attempt. The ECO holds every delay cell to its Liberty limit less CAP_MARGIN, gives each street or band of a hold cell's loads its own copy, stops by name on a delay cell still over its limit, checks the routed result on a sign-off extraction, and repairs hold with a margin of 0.15 ns, the last round's measured optimism of 0.127 ns with a guard (runs/eco-2.rst, design review R39 to R49). The balanced tree now routes its trunk nets on a wide rule on Metal4 and Metal5, uses buf_8 leaves and balances adc_clk too (runs/tree-1.rst). Its whole run, rel13, met the 0.5 ns spread on the sign-off extraction (0.447 ns) with setup +0.577 ns and 49.78 mW before the ECO, but the ECO's reroute left 250 clock nets open (the count of sign-off's parasitics check) and the stage stopped. The release therefore carries the stock tree, with the balance kept in the flow behind CLOCK_BALANCE = 1.

Release 1.3's clock tree picture, drawn from its final database, showed core_clk's stock tree as straight lines from each clock cell to the clock cells it drives; the picture above is release 1.4's.

| Target | Limit | release-1.1 (f236162) | release-1.2 (a75b007) | release-1.3 (stock13) | Status |
|---|---|---|---|---|---|
| make signoff verdict | OPEN, tool row only | OPEN, 28 passed | FAIL, electrical | OPEN, 28 passed | met |
| Project scripts | all pass | all pass | delay_cells, clock_latency fail | delay_cells, clock_latency fail | missed |
| Full-load standard-cell power | at most 53.70 mW | 53.70 mW | 54.31 mW | 53.84 mW (power_ratios.py) | missed |
| Idle/full, half/full | 0.058, 0.590 | 0.058, 0.590 | 0.063, 0.593 | 0.057, 0.591 | half missed |
| core_clk register spread, slow, func | 0.5 ns | 2.558 ns | 0.966 ns | 2.532 ns (clock_latency.py); 0.447 ns in rel13 before its ECO | missed |
| Hold cells of the flow and the ECO | 600 | 2,413 | 1,119 | 3,234 (2,115 + 1,119) (delay_cells.py) | missed |
| Cells the ECO adds beyond scan and output | a few dozen | 298 | 1,025 | 1,116 hold and 2 relieved | missed |
| Setup before the ECO, func and mbist | >= 0 | -0.279 ns | +0.338 ns | -0.279 ns; +0.577 ns in rel13 | missed |
| Setup and hold after the ECO | >= 0 | +0.186, +0.094 ns | +0.245, +0.088 ns | +0.207, +0.107 ns (sign-off) | met |
| Capture window | 0.4 ns | 0.383 ns | 0.386 ns | 0.384 ns (port_skew.py) | met |

The stock tree misses what it missed in release 1.1, and the 0.15 ns hold margin, set by measurement, added about 800 ECO hold cells, which put full-load power 0.14 mW and the half-aperture ratio 0.001 over their bars. The balanced tree meets spread and power but needs an ECO that keeps its trunk nets routed. That is the open step, with a balance on the routed database and the estimator's late branch.

## Release 1.2

Release 1.2 is commit a75b007: the core_clk tree balanced across its gates (flow/clock_balance.tcl, the Clock tree section of doc/specification.rst, design review R25 to R38), with no change to the RTL, the constraints or the limits. Its release run, one `make signoff NUM_CORES=8` in a fresh clone at a75b007 with an empty build folder and an empty HOME and then `signoff run --release` on the same database, is recorded in runs/release-1.2.rst. It is not an improvement on release 1.1 in the sign-off command's terms: both verdicts fail on one capacitance pin besides the tool row, `SIGNOFF FAIL lomond_pcp (not signed off): 27 passed; failed: electrical; open: routing` from the make target and `27 passed; failed: routing, electrical, record` from the release bars (record fails on the excepted endpoints, which moved with the netlist). The pin is the output of an ECO hold cell, hold20004 (sg13g2_dlygate4sd3_1), which drives 311.2 fF at the slow corner against its limit of 300 fF, on the net of u_core.u_taps.tap_line_addr[6] where it runs to two bands. A delay cell has no larger size for the ECO to swap in, so that check stays failed until the ECO splits such a net, and release 1.1 remained the chip with only the tool row open until release 1.3.

Each target of the clock-tree work beside release 1.1's figure (runs/release-1.2.rst):

| Target | Limit | release-1.1 (f236162) | release-1.2 (a75b007) | Status |
|---|---|---|---|---|
| core_clk latency spread, slow, func | 0.5 ns over register and SRAM clock pins | 2.558 ns | 0.966 ns over the registers (clock_latency.py); 2.365 ns with the SRAM pins, which are aimed ahead on purpose | missed |
| Hold cells of the flow's repair and the ECO | 600, a quarter of 2,403 | 2,413 (2,115 + 298) | 1,119 (94 + 1,025) (delay_cells.py) | missed |
| Hold, every corner and mode | >= 0 | +0.094 ns | +0.088 ns (sign-off) | met |
| Setup before the ECO, func and mbist | >= 0 | -0.279 ns | +0.338 ns | met |
| Cells the ECO adds | a few dozen | 298 hold, 24 scan, 53 output | 1,025 hold, 24 scan, 50 output | missed |
| Full-load standard-cell power | at most 53.70 mW | 53.70 mW | 54.31 mW, clock 23.33 mW (power_ratios.py) | missed |
| Idle/full, half/full | 0.15, 0.60 | 0.058, 0.590 | 0.063, 0.593 | met |
| No regression | OPEN with only the tool row, scripts pass | met | electrical fails on one pin; the other project scripts pass; clock-pin slew 88.7 ps, port skew 0.407 ns, capture 0.386 ns | missed |

The flow's hold cells fell from 2,115 to 94 and setup before the ECO is met, but the sign-off extraction puts the branches of bands 0 and 1 about 0.5 ns ahead of the others, where the placement estimate with its fitted clock wire put them together. The ECO then placed 1,025 hold cells for the 1,228 endpoints under its 0.10 ns margin, most of them the converter FIFO entries (adc_clk is not balanced) and the band registers into the phase estimator. Three trees were judged (the stock one, a root buffer beside each root gate, and this one), and the misses stay listed with these figures and causes.

The core_clk latency by branch at the slow corner in func, from clock_latency.py on the final database (excerpt):

    root gate              local gate                                       count     min    mean     max  spread
    u_core.u_cg_band_1     u_core.u_band_1.u_ddc.u_cg_capture                  55   3.668   3.679   3.691   0.023
    u_core.u_cg_band_0     u_core.u_band_0.u_cg_sum                            54   3.783   3.786   3.789   0.006
    u_core.u_cg_comb       u_core.u_phase.g_band[2].u_cg_band                 128   4.178   4.206   4.232   0.054
    u_core.u_cg_band_3     u_core.u_band_3.u_cg_line                           11   4.357   4.358   4.360   0.003

## Release 1.1

Release 1.1 is commit f236162. Its release run is recorded in runs/release-1.1.rst, with every target beside signoff-7's. No figure of the chip moved. Coverage and mutants are the bench-1 figures, now from a whole run. Commits after f236162 add the unit benches to CI, state two behaviours at the pins in doc/interface.rst, correct the planned size, and change the clock tree (flow/clock_balance.tcl).

## Targets

Figures from the sign-off command are marked "sign-off"; the others come from the project's own scripts in `scripts/signoff/`, run by `make signoff` on the same database. This table keeps the figures of releases 1.1 and 1.3, on the RTL before release 1.5's mends; release 1.5's own figures are in its table above. Figures marked release-1.3 come from release 1.3's run stock13 (285de32 with CLOCK_BALANCE=0, the default of ac3e358, runs/release-1.3.rst). The others are from release-1.1 (f236162, runs/release-1.1.rst), which built the same routed database before its ECO, unless another run is named. The clock-tree targets are in the Release 1.3 table above.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, every mode and corner | >= 0 | release-1.3: +0.207 ns at slow; the routed database read -0.279 ns before the ECO (sign-off) | closed |
| Hold, every mode and corner | >= 0 | release-1.3: +0.107 ns (sign-off) | closed |
| Timing constraints complete | every crossing bounded | constrained, sdc and exceptions pass (sign-off) | closed |
| Converter capture | clock spread within 0.4 ns | release-1.3: 0.384 ns (port_skew.py) | closed |
| Square core at 53% utilization, die area goal | 53%; die at most 6,605,000 um2 | core 1,848.48 by 1,848.42 um, die 2,570 um square, 6,604,900 um2; 58.4% after tree, repair and ECO (sign-off) | closed |
| Pad count and placement | 49 signal, 18 supply, planned sides and order | met (check_floorplan.py) | closed |
| Signals on Metal1 to Metal5 | no signal wire above Metal5 | 0 signal shapes above Metal5 (top_layer.py); sign-off flags the 49 ports at their TopMetal2 bond pads (tool row) | tool row |
| Routing, DRC, LVS, antennas | clean | 0 router violations, DRC with no marker, LVS 26 of 26, 0 antenna nets (sign-off) | closed |
| Static IR drop at full load | 1.6% (2% at 1.25 times) | 0.669% on VDD and 0.412% on VSS over the full-load B gate (72.60 mW in the solver); 0.836% and 0.515% at 1.25 times, scaled by scripts/ir_map.py (doc/images/ir_vdd.png, ir_vss.png) (sign-off) | closed |
| Clock-pin slew | 150 ps at typical | release-1.3: 85.2 ps worst (sign-off) | closed |
| Port registers' skew | within the limits | release-1.3: met in every mode, 0.407 ns against 0.6 at slow (sign-off) | closed |
| Slew and capacitance | Liberty limits | met at every corner in every mode (sign-off); 5 slow and 1 typical slew pins in signoff-6 | closed |
| Clock-domain crossings | every crossing listed and structured | 1,317 crossings pass (sign-off) | closed |
| Pair budget, B fire to last word | 23,000 core cycles | 21,802 (sign-off bench) | closed |
| MBIST over nine SRAMs | passes within 300 us | 234 us (sign-off bench); on the final netlist, zero delay, 00010000 fault-free and 00010080 with a stuck cell in line buffer 2 (mbist_gate.py) | closed |
| Clock-gated flops | at least 90% | 97.7% (clock_gates.py) | closed |
| Idle and half-aperture standard-cell power | 15% and 60% of full load | release-1.3: 5.7% and 59.1%: 53.84, 31.81 and 3.09 mW at typical (power_ratios.py); 0.590 planned as the ceiling for this release, missed by 0.001 | closed against the specification's 60% |
| SRAM enables when idle; no unknown control output after reset | none | none (sram_idle.py, reset_x.py) | closed |
| Scan shift through every chain | every chain exact | ten chains exact (scan_shift.py) | closed |
| Instances | about 46,400 logic cells at LANES = 4, corrected from the first estimate of 32,000 (ceiling 64,000) | 46,173 logic cells (sign-off); 46,224 synthesized cells without ABC's buffers, against 46,422 in synth-1 | closed |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 98.8% and 98.2%; 93.3% and 90% (sign-off); the 4 survivors argued unobservable at the pins (runs/bench-1.rst) | closed |

The half-aperture ratio passes since the phase estimator's CORDIC and sum registers and the stream engine sit behind local clock gates (runs/power-2.rst, the one RTL change after freeze, reviewed as design review R20 to R24). The ECO runs in two rounds, the second from the first's own extraction. It upsizes every driver that the extraction finds over a slew or capacitance limit before its repair, puts each hold cell at its loads so that no weak delay cell drives a wire round the SRAM column's end, and buffers slow register clock pins (runs/eco-1.rst). Runs are recorded in `runs/index.rst`.

## Known limits

**Output pads at the board load.** The 16 outputs (out_clk, out_data, out_frame, out_valid and ring_dout, each an sg13g2_IOPadOut16mA) are timed at 5 pF, which is 2.4 times the pad pin's max_capacitance of 2.10 pF at the slow corner. Their edge there, 2.08 ns, is 1.7 times the I/O library's default_max_transition of 1.2 ns, which applies because the pin declares no max_transition of its own. The sign-off configuration excuses both limits by holding these pins to the range of the pad's timing tables (1 to 15 pF), which contains the load, and no stronger output pad exists (sg13g2_IOPadOut30mA declares 2.63 pF). The integration notes list the miss under Known limits.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `lomond_pcp` |
| tb/ | self-checking top-level bench `lomond_pcp_tb` |
| model/ | Python reference model |
| tests/ | generated bench cases (`tests/cases`, from `tests/gen_cases.py`), model tests, unit benches |
| constraints/ | SDC by mode: func, shift, mbist |
| flow/ | Tcl flow on OpenROAD-flow-scripts: floorplan, pads, macros, power grid, placement hooks |
| scripts/ | flow helpers, floorplan check, the project's own sign-off scripts |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, microarchitecture, design review, integration notes |
| runs/ | table and records of the flow runs and of the hand-off checks |
| make/ | hand-off, power and check targets |

## Tools

The project needs the `signoff` command (the sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2 kit in `$PDK_ROOT`. Only `signoff` decides what is signed off. Its routing check counts the signal ports at their TopMetal2 bond pads, so that item stays open as a tool row, and scripts/signoff/top_layer.py, run by `make signoff`, stands in for it.

## Commands

    make test        # what CI runs: model tests, sign-off lock, design, bench, coverage and mutants, unit benches, flow to placement, its checks, early sign-off
    make test-units  # every unit bench in tests/unit, on Verilator; listed misses in tests/unit/misses.txt
    make place       # synthesis, floorplan and placement (LANES=4, NUM_CORES=8)
    make check-floorplan
    make early       # signoff --early on the placed database
    make signoff     # everything from a clean checkout to GDS with the ECO, then the sign-off command and the project's own scripts (hours)
    make views       # hand-off views of the final database into build/views/, each read back by another tool
    make mbist-gate  # MBIST on the final netlist, fault-free and with one stuck SRAM cell
    make ir-map      # IR drop maps of VDD and VSS from a sign-off run's ir folder (POWER_RUN=...)
    make check-top-layer-test  # the top-layer check on its good and bad cases

**Hand-off views.** `make views` brings the ECO database up to date and writes the hand-off views of the final database into build/views/: the GDS with seal ring and fill, a LEF abstract, Liberty timing models at the slow, typical and fast corners, the netlist with and without supply pins, SPEF at each corner from the sign-off command's extraction, and the SDC of the func, shift and mbist modes. Each view is then read back by a tool other than its writer, and the target fails if any read-back fails. The timing models carry no on-chip variation and only late clock-to-output delays, and `out_clk` must be created at the model's pin as a clock divided by 2 from `core_clk` (runs/views-1.rst). None of the views is committed.

Build results go to `build/`, which may be a link to a cache folder.
