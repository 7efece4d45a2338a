# Lomond-PCP

Lomond-PCP is an eight-element coded-excitation pulse-compression processor for phased-array flaw detectors, on IHP SG13G2 at 115 MHz. It demodulates eight 12-bit converter channels, decimates them by 8, correlates each against a stored reference, phase-aligns and sums the A and B lines of a Golay pair, and streams one frame per pair on a 12-bit output bus. The chip is one flat level, `lomond_pcp`, with 67 pads and nine SRAMs.

<img src="doc/images/lomond_pcp_final.png" width="360" alt="final lomond_pcp">

The picture shows the final chip of release 1.6, drawn by scripts/layout_image.py from the final DEF of its run rel17: the pad ring, the column of history and line-buffer SRAMs with the lane streets between them, the reference SRAM on the west floor, and the filled core. doc/images/lomond_pcp_placed.png shows the floor before the clock tree, with the standard cells visible.

## Status

**Not signed off.** Release 1.6 is commit 4e7fbe0. It is release 1.5 with the core ring's two TopMetal2 lines 5.0 um apart instead of 4.0 um, since at 4.0 um they broke the kit's recommended rule TM2.bR (space beside a line wider than 5.0 um over a run of more than 50.0 um), which the sign-off command's run of the kit's deck leaves out; the project's own deck, signoff/rules/topmetal2_wide.drc, now adds that rule to the sign-off command's drc check. Its run, rel17, was one `make signoff NUM_CORES=8` in a fresh clone of 4e7fbe0 with an empty build folder and an empty HOME, from RTL to the filled and sealed GDS, then the sign-off command whole in func, shift and mbist at every corner beside the project's scripts. `signoff run --release` ran on the same database with its own output folder. The two verdicts (runs/release-1.6.rst):

    make signoff:           SIGNOFF OPEN lomond_pcp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    signoff run --release:  SIGNOFF FAIL lomond_pcp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Every check of the sign-off command passes in both runs except one, the routing item `lomond_pcp:routing:top_layer`, which is the tool row of signoff/pending: the command counts the 49 signal ports at their TopMetal2 bond pads as signal wires above Metal5, and scripts/signoff/top_layer.py, run by `make signoff`, stands in for it and finds no signal wire or via above Metal5. The make target's run reports that item as open, and the release bars, which allow nothing open, report it as failed. Setup, hold, slew, capacitance, clock-pin slew, port skew, crossings, IR drop, DRC, LVS, antennas, gate-level simulation, equivalence, bench, coverage and mutants pass, and in the release bars the record of runs/signoff.csv. The make target exits non-zero, since two of the project's scripts miss the plan's own bars: clock_latency.py (core_clk register spread 3.564 ns against 0.5) and delay_cells.py (2,853 hold cells against 600); signoff/pending lists both with their causes. The plan's full-load power of 51.0 mW (52.96 mW) and its few dozen ECO cells (681) are missed too. Only SIGNOFF PASS is signed off, so the chip is not.

## Targets

Release 1.6, run rel17 at 4e7fbe0. Figures marked "sign-off" are the sign-off command's; the others come from the project's own scripts in `scripts/signoff/`, run by `make signoff` on the same database. The last four rows are the plan's own targets for the clock tree, the ECO and power, tighter than the specification's.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, every mode and corner | >= 0 | +0.382 ns at slow in func and mbist, +3.245 ns in shift (sign-off); +0.233 ns on the routed database before the ECO | closed |
| Hold, every mode and corner | >= 0 | +0.018 ns at fast, in every mode (sign-off) | closed |
| Timing constraints complete | every crossing bounded | constrained, sdc and exceptions pass (sign-off) | closed |
| Converter capture | clock spread within 0.4 ns | 0.365 ns (port_skew.py) | closed |
| Port registers' skew | within the limits | adc_clk 0.361 ns against 0.6 and ring_clk 0.236 ns against 1.5 at slow, in every mode (sign-off) | closed |
| Clock-pin slew | 150 ps at typical | 100.0 ps worst (sign-off) | closed |
| Slew, capacitance, fanout | Liberty limits | 0 pins over at every corner in every mode, 28 of 28 (sign-off) | closed |
| Clock-domain crossings | every crossing listed and structured | 1,317 crossings pass (sign-off) | closed |
| Square core at 53% utilization, die area goal | 53%; die at most 6,605,000 um2 | core 1,844.64 um square, die 2,570 um square, 6,604,900 um2; 58.7% after tree, repair and ECO (sign-off) | closed |
| Pad count and placement | 49 signal, 18 supply, planned sides and order | met (check_floorplan.py) | closed |
| Signals on Metal1 to Metal5 | no signal wire above Metal5 | 0 signal shapes above Metal5 (top_layer.py); sign-off flags the 49 ports at their TopMetal2 bond pads (tool row) | tool row |
| Routing, DRC, LVS, antennas | clean | 0 router violations, 0 opens and shorts, DRC with no marker, the own deck's TM2.bR included, LVS 26 of 26, 0 antenna nets (sign-off); the kit's TopMetal2, pad and MIM tables with their recommended rules: no marker but the 809 Pad.fR markers where each bond pad meets its I/O cell (by hand) | closed |
| Static IR drop | 2% at 1.25 times full load (1.6% at full load) | 0.703% on VDD and 0.451% on VSS at full load (sign-off); 0.879% and 0.563% at 1.25 times, scaled by scripts/ir_map.py (doc/images/ir_vdd.png, ir_vss.png) | closed |
| Idle and half-aperture standard-cell power | 15% and 60% of full load | 5.7% and 59.1%: 52.96, 31.31 and 3.02 mW at typical (power_ratios.py) | closed |
| Clock-gated flops | at least 90% | 97.7% (clock_gates.py) | closed |
| SRAM enables when idle; no unknown control output after reset | none | none (sram_idle.py, reset_x.py) | closed |
| Scan shift through every chain | every chain exact | ten chains exact (scan_shift.py) | closed |
| Pair budget, B fire to last word | 23,000 core cycles | 21,802 (sign-off bench) | closed |
| MBIST over nine SRAMs | passes within 300 us | 234 us (sign-off bench); on the final netlist at zero delay, 00010000 fault-free and 00010080 with a stuck cell in line buffer 2 (mbist_gate.py) | closed |
| Instances | about 46,400 logic cells at LANES = 4, corrected from the first estimate of 32,000 (ceiling 64,000) | 46,112 cells at the level without buffers and ties (sign-off), 46,163 synthesized | closed |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 98.8% and 98.2%; 96.7% (29 of 30) and 85% (17 of 20) (sign-off); the 4 survivors change nothing at the pins, and each has a unit check that fails on it | closed |
| core_clk register spread, slow, func | at most 0.5 ns | 3.564 ns (clock_latency.py) | open, in signoff/pending |
| Hold cells of the flow and the ECO | at most 600 | 2,853: flow 2,195, ECO rounds 593 and 65 (delay_cells.py) | open, in signoff/pending |
| Cells the ECO adds beyond scan and output | a few dozen | 658 hold cells and 23 buffers, 4 drivers upsized | missed |
| Full-load standard-cell power | at most 51.0 mW | 52.96 mW (power_ratios.py) | missed |

The four missed targets share one cause, the stock clock tree. It puts the register file's gates and the ungated registers at 1.83 to 2.34 ns and the datapath branches up to 5.40 ns at the slow corner, so the flow's hold repair and the ECO fill the spread with delay cells, and the tree's buffers take 21.41 of the 52.96 mW at full load. The balanced tree (flow/clock_balance.tcl, CLOCK_BALANCE = 1) met the spread on rel13's routed database (0.447 ns) and the power in release 1.4 (50.21 mW at 9a7ae14), but on the netlist of releases 1.5 and 1.6 it stops in the hold repair after global route with GRT-0183 (runs/route-4.rst), because the estimator's band 1 registers straddle band 1's line buffer. It stays in the flow, off by default. The half-aperture ratio passes since the phase estimator's CORDIC and sum registers and the stream engine sit behind local clock gates (runs/power-2.rst).

The ECO runs up to three rounds, each from the sign-off extraction of the round before, and then the eco-fix stage (flow/eco_fix.tcl) applies the repairs that flow/eco_fixes.txt lists. At 4e7fbe0 that list holds one line, `electrical`, which buffers each pin that the ECO's last extraction puts over its slew or capacitance limit; in rel17 it mended the reference SRAM's A_BIST_ADDR[0] and [7]. The stage's other two repairs, `upsize` and `reroute`, were written for release 1.4's routed database, are not needed by the layout of releases 1.5 and 1.6, and run at 4e7fbe0 only where the list names them. Runs are recorded in `runs/index.rst`.

## Earlier releases

Each has its release record in runs/, with its run and every target beside the release before.

| Release | Commit | Clock tree | Verdict of its run | Record |
|---|---|---|---|---|
| 1.0 | 7079a2e | stock | release bars FAIL: routing, slack, clocks, electrical, constrained, record (run signoff-4) | runs/release-1.0.rst |
| 1.1 | f236162 | stock | OPEN, the tool row alone; release bars fail routing | runs/release-1.1.rst |
| 1.2 | a75b007 | balanced | FAIL: electrical (one delay cell's load) | runs/release-1.2.rst |
| 1.3 | ac3e358 | stock | OPEN, the tool row alone; release bars fail routing and record | runs/release-1.3.rst |
| 1.4 | 9a7ae14 | balanced | FAIL: drc, electrical | runs/release-1.4.rst |
| 1.5 | 2664e98 | stock | OPEN, the tool row alone; release bars fail routing (run rel16); its core ring breaks the kit's recommended TM2.bR in two places | runs/release-1.5.rst |

Releases 1.0 to 1.4 carry the RTL before release 1.5's six mends at the pins; the mends, their causes and their tests are in runs/release-1.5.rst. Release 1.6 keeps release 1.5's RTL and flow and changes only the core ring's TopMetal2 space.

## Known limits

**The kit's recommended rules.** The sign-off command runs the kit's DRC deck without its recommended rules. Of those, the project's own deck (signoff/rules/topmetal2_wide.drc, run by the sign-off command and tested by `make check-topmetal2-wide-test`) checks TM2.bR, which the core ring broke until release 1.6. The others (the pad exit length Pad.fR, MIM.gR and the npn rules) are not part of the sign-off. On rel17's GDS the kit's TopMetal2, pad and MIM tables were run by hand with their recommended rules, and its npn tables were not run: they gave no marker but the 809 Pad.fR markers where each bond pad meets its I/O cell, which the sign-off command notes for the kit's bond pad and does not count (runs/release-1.6.rst).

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
| signoff/ | sign-off configuration, locked limits, pending items, the own DRC deck (`signoff/rules/`) |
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
    make check-topmetal2-wide-test  # the own deck signoff/rules/topmetal2_wide.drc (the kit's TM2.bR) on its good and bad cases

**Hand-off views.** `make views` brings the ECO database up to date and writes the hand-off views of the final database into build/views/: the GDS with seal ring and fill, a LEF abstract, Liberty timing models at the slow, typical and fast corners, the netlist with and without supply pins, SPEF at each corner from the sign-off command's extraction, and the SDC of the func, shift and mbist modes. Each view is then read back by a tool other than its writer, and the target fails if any read-back fails. The timing models carry no on-chip variation and only late clock-to-output delays, and `out_clk` must be created at the model's pin as a clock divided by 2 from `core_clk` (runs/views-1.rst). None of the views is committed.

Build results go to `build/`, which may be a link to a cache folder.
