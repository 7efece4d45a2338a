# Lomond-PCP

Lomond-PCP is an eight-element coded-excitation pulse-compression processor for phased-array flaw detectors, on IHP SG13G2 at 115 MHz. It demodulates eight 12-bit converter channels, decimates them by 8, correlates each against a stored reference, phase-aligns and sums the A and B lines of a Golay pair, and streams one frame per pair on a 12-bit output bus. The chip is one flat level, `lomond_pcp`, with 67 pads and nine SRAMs.

<img src="doc/images/lomond_pcp_final.png" width="360" alt="final lomond_pcp">

The picture shows the final chip of signoff-4 after its ECO, drawn by scripts/layout_image.py from the final DEF: the pad ring, the column of history and line-buffer SRAMs with the lane streets between them, the reference SRAM on the west floor, and the filled core. doc/images/lomond_pcp_placed.png shows the floor before the clock tree, with the standard cells visible.

**Release 1.0 is 7079a2e. It is not signed off.** Its figures come from signoff-4, one `make signoff` from a clean checkout of 7079a2e (empty build folder, empty HOME), from RTL to the filled and sealed GDS, the sign-off command whole in func, shift and mbist at every corner, and the project's scripts (runs/signoff-4.rst, runs/release-1.0.rst). Its verdict is `SIGNOFF FAIL`: 24 checks pass, among them DRC (no marker), LVS, IR drop, antennas, the power grid, crossings, equivalence, gate-level simulation, power, the bench, coverage and mutants; `constrained` failed, and routing, slack, clocks and electrical are open and listed in `signoff/pending`. Setup is met in every mode and at every corner. What stays open is hold on three endpoints (at most 0.053 ns), clock-pin slew on 5 pins, one port register's skew in shift mode, slew and capacitance on 74 and 32 pins at the slow corner, the tool row on the bond-pad ports, and the half-aperture power ratio (0.626 against 0.60). The `constrained` failure came from a false path on the scan inputs in function; 3e8214d bounds those paths instead, and a partial sign-off run of the timing checks on signoff-4's database with that constraint passes `constrained`, `crossings`, `sdc` and `exceptions`. That commit has not had a whole clean run. RTL freeze stands at af60376.

## Targets

Figures from the sign-off command are marked "sign-off"; the others come from the project's own scripts in `scripts/signoff/`, run by `make signoff` on the same database. Every figure is from signoff-4 (7079a2e) unless another run is named.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, every mode and corner | >= 0 | met; the routed database read +0.443 ns with sign-off's extraction before the ECO (sign-off) | closed |
| Hold, every mode and corner | >= 0 | -0.053 ns at fast (A_DIN[10] of line buffer 0), -0.051 ns at slow on 2 estimator registers, also in shift (sign-off) | open |
| Timing constraints complete | every crossing bounded | failed on the 8 scan-input paths in func and mbist; passes with 3e8214d's bound (partial run on the same database) | open until a whole run |
| Converter capture | clock spread within 0.4 ns | 0.367 ns; worst setup 1.147 ns, hold 0.152 ns at slow (port_skew.py) | closed |
| Square core at 53% utilization, die area goal | 53%; die at most 6,605,000 um2 | core 1,844.64 um, die 2,570 um square, 6,604,900 um2; 58.8% after tree, repair and ECO (sign-off) | closed |
| Pad count and placement | 49 signal, 18 supply, planned sides and order | met (check_floorplan.py) | closed |
| Signals on Metal1 to Metal5 | no signal wire above Metal5 | 0 signal shapes above Metal5 (top_layer.py); sign-off flags the 49 ports at their TopMetal2 bond pads (tool row) | tool row |
| Routing, DRC, LVS, antennas | clean | 0 router violations, DRC with no marker, LVS 26 of 26, 0 antenna nets (sign-off) | closed |
| Static IR drop at full load | 1.6% (2% at 1.25 times) | 0.712% on VDD and 0.474% on VSS over the full-load B gate (81.03 mW); 0.890% and 0.592% at 1.25 times (doc/images/ir_vdd.png, ir_vss.png) (sign-off); 1.25 times scaled by scripts/ir_map.py | closed |
| Clock-pin slew | 150 ps at typical | 203.3 ps on 5 of 8,968 pins, u_core.u_stream.stream_bands[3] (sign-off); 383.7 ps on 81 in signoff-2 | open |
| Port registers' skew | within the limits | 1.570 ns against 1.5 on u_core.u_regs.phase_value[10] in shift mode (sign-off) | open |
| Slew and capacitance | Liberty limits | 74 slew and 32 capacitance pins at slow (worst 3.766 ns, 571.3 fF); 248 and 89 in signoff-2 (sign-off) | open |
| Clock-domain crossings | every crossing listed and structured | 1,317 crossings pass (sign-off) | closed |
| Pair budget, B fire to last word | 23,000 core cycles | 21,802 (sign-off bench) | closed |
| MBIST over nine SRAMs | passes within 300 us | 234 us (sign-off bench); on the final netlist, zero delay, 00010000 fault-free and 00010080 with a stuck cell in line buffer 2 (mbist_gate.py) | closed |
| Clock-gated flops | at least 90% | 97.7% (clock_gates.py) | closed |
| Idle and half-aperture standard-cell power | 15% and 60% of full load | 5.8% and 62.6%: 57.92, 36.24 and 3.35 mW at typical (power_ratios.py) | open |
| SRAM enables when idle; no unknown control output after reset | none | none (sram_idle.py, reset_x.py) | closed |
| Scan shift through every chain | every chain exact | ten chains exact (scan_shift.py) | closed |
| Instances | about 32,000 (ceiling 64,000) | 46,030 logic cells (sign-off); 46,081 synthesized cells without ABC's buffers | open against the plan's estimate |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 98.7% and 97.2%; 86.7% and 75% (sign-off) | closed |

The routed database now meets setup before the ECO because slew, capacitance and setup are repaired on the global routes, which show the nets that run round the SRAM column's end (runs/route-3.rst). The remaining hold misses lie on paths into the phase estimator and a line-buffer write pin, where the gated clock spread of 3.3 ns leaves the ECO's repair little room. The slew and capacitance misses are mostly on the ECO's own hold buffers. The half-aperture power is held up by the shared logic's clock (runs/power-1.rst). Runs are recorded in `runs/index.rst`.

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

    make test        # what CI runs: model tests, sign-off lock, design, bench, coverage and mutants, flow to placement, its checks, early sign-off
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
