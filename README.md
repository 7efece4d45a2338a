# Lomond-PCP

Lomond-PCP is an eight-element coded-excitation pulse-compression processor for phased-array flaw detectors, on IHP SG13G2 at 115 MHz. It demodulates eight 12-bit converter channels, decimates them by 8, correlates each against a stored reference, phase-aligns and sums the A and B lines of a Golay pair, and streams one frame per pair on a 12-bit output bus. The chip is one flat level, `lomond_pcp`, with 67 pads and nine SRAMs.

<img src="doc/images/lomond_pcp_final.png" width="360" alt="final lomond_pcp">

The picture shows the final chip of signoff-6 after its ECO, drawn by scripts/layout_image.py from the final DEF: the pad ring, the column of history and line-buffer SRAMs with the lane streets between them, the reference SRAM on the west floor, and the filled core. doc/images/lomond_pcp_placed.png shows the floor before the clock tree, with the standard cells visible.

**The design is not signed off.** The latest whole run is signoff-6: one `make signoff` from a clean checkout (empty build folder, empty HOME) of 35f9100, from RTL to the filled and sealed GDS, the sign-off command whole in func, shift and mbist at every corner, and the project's scripts (runs/signoff-6.rst). The checkout was fast-forwarded to d15d71c, which changes only flow/eco.tcl, while the run was still routing and before its ECO stage read that file, so the figures are those of d15d71c. Its verdict was `SIGNOFF FAIL` with 23 checks passing. Setup, hold, clock-pin slew and port skew are met in every mode and at every corner, so `slack` and `clocks` failed only on their pending rows, which 1236a48's pending list no longer has. `crossings` failed on one FIFO pointer bit that synthesis now keeps under its binary name, and `ir` could not run because two VDD source points no longer lay on the core grid, whose origin moved with the core's size. That commit lists the bit and moves the points. A run of `lock, crossings, power, ir, slack, clocks, electrical, routing` on signoff-6's database with it passes all but `routing` (the tool row) and `electrical`. Every project script passes, the power ratio among them (0.590 against 0.60). What stays open is slew on 5 pins at the slow corner (1 at typical), all on the reference SRAM's BIST address pins, and the tool row on the bond-pad ports. Release 1.0 (7079a2e, runs/release-1.0.rst) is unchanged.

## Targets

Figures from the sign-off command are marked "sign-off"; the others come from the project's own scripts in `scripts/signoff/`, run by `make signoff` on the same database. Every figure is from signoff-6 (d15d71c, runs/signoff-6.rst) unless another run is named; "partial" marks the run of the timing, crossing, power and IR checks on signoff-6's database with 1236a48's configuration.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, every mode and corner | >= 0 | +0.167 ns at slow in func and mbist; the routed database read -0.279 ns before the ECO (sign-off) | closed |
| Hold, every mode and corner | >= 0 | +0.094 ns at fast in func and mbist, +0.098 ns in shift (sign-off) | closed |
| Timing constraints complete | every crossing bounded | constrained, sdc and exceptions pass (sign-off) | closed |
| Converter capture | clock spread within 0.4 ns | 0.385 ns (port_skew.py) | closed |
| Square core at 53% utilization, die area goal | 53%; die at most 6,605,000 um2 | core 1,848.48 by 1,848.42 um, die 2,570 um square, 6,604,900 um2; 58.4% after tree, repair and ECO (sign-off) | closed |
| Pad count and placement | 49 signal, 18 supply, planned sides and order | met (check_floorplan.py) | closed |
| Signals on Metal1 to Metal5 | no signal wire above Metal5 | 0 signal shapes above Metal5 (top_layer.py); sign-off flags the 49 ports at their TopMetal2 bond pads (tool row) | tool row |
| Routing, DRC, LVS, antennas | clean | 0 router violations, DRC with no marker, LVS 26 of 26, 0 antenna nets (sign-off) | closed |
| Static IR drop at full load | 1.6% (2% at 1.25 times) | 0.669% on VDD and 0.412% on VSS over the full-load B gate (72.60 mW in the solver); 0.836% and 0.515% at 1.25 times, scaled by scripts/ir_map.py (doc/images/ir_vdd.png, ir_vss.png) (sign-off, partial) | closed |
| Clock-pin slew | 150 ps at typical | met on all 8,968 register pins (sign-off); 203.3 ps on 5 pins in signoff-4 | closed |
| Port registers' skew | within the limits | met in every mode, shift included (sign-off); 1.570 ns against 1.5 in signoff-4 | closed |
| Slew and capacitance | Liberty limits | capacitance met; slew over on 5 pins at slow and 1 at typical, the reference SRAM's A_BIST_ADDR (worst 0.976 ns against 0.595) (sign-off); 74 and 32 pins in signoff-4 | open |
| Clock-domain crossings | every crossing listed and structured | 1,317 crossings pass (sign-off, partial) | closed |
| Pair budget, B fire to last word | 23,000 core cycles | 21,802 (sign-off bench) | closed |
| MBIST over nine SRAMs | passes within 300 us | 234 us (sign-off bench); on the final netlist, zero delay, 00010000 fault-free and 00010080 with a stuck cell in line buffer 2 (mbist_gate.py) | closed |
| Clock-gated flops | at least 90% | 97.7% (clock_gates.py) | closed |
| Idle and half-aperture standard-cell power | 15% and 60% of full load | 5.7% and 59.0%: 53.70, 31.71 and 3.09 mW at typical (power_ratios.py); 62.6% in signoff-4 | closed |
| SRAM enables when idle; no unknown control output after reset | none | none (sram_idle.py, reset_x.py) | closed |
| Scan shift through every chain | every chain exact | ten chains exact (scan_shift.py) | closed |
| Instances | about 32,000 (ceiling 64,000) | 46,173 logic cells (sign-off); 46,224 synthesized cells without ABC's buffers | open against the plan's estimate |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 98.7% and 96.9%; 86.7% and 80% (sign-off) | closed |

The half-aperture ratio passes since the phase estimator's CORDIC and sum registers and the stream engine sit behind local clock gates (runs/power-2.rst, the one RTL change after freeze, reviewed as design review R20 to R24). The ECO now runs in two rounds, the second from the first's own extraction, and puts each hold cell at its loads, so that no weak delay cell drives a wire round the SRAM column's end; slew repair buffers that it put on the reference SRAM's BIST address wires by its estimate are the remaining misses (runs/eco-1.rst). The commit after signoff-6 holds those buffers to buf_2 and larger, which left 3 slow-corner pins and 1 typical pin in a trial ECO on signoff-6's database (eco-1c); it has had no whole run. Runs are recorded in `runs/index.rst`.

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
