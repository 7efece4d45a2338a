# Lomond-PCP

Lomond-PCP is an eight-element coded-excitation pulse-compression processor for phased-array flaw detectors, on IHP SG13G2 at 115 MHz. It demodulates eight 12-bit converter channels, decimates them by 8, correlates each against a stored reference, phase-aligns and sums the A and B lines of a Golay pair, and streams one frame per pair on a 12-bit output bus. The chip is one flat level, `lomond_pcp`, with 67 pads and nine SRAMs.

<img src="doc/images/lomond_pcp_routed.png" width="360" alt="routed lomond_pcp">

The picture shows run route-2, the routed chip before its ECO and fill: the pad ring, the column of history and line-buffer SRAMs with the lane streets between them, and the reference SRAM on the west floor. doc/images/lomond_pcp_placed.png shows the same floor before the clock tree, with the standard cells visible.

**Status: not signed off.** The chip has been taken to a routed GDS with seal ring and fill twice (runs route-1 and route-2), and the sign-off command has judged both. The cause of route-1's setup, slew and clock misses was found in its reports (runs/route-1.rst): nets between the streets of the SRAM column run round its end, and the flow's wire model, the platform's, read them at a third of their extracted weight. route-2 uses a model fitted to the sign-off extraction and an RTL select that starts from a register. Before its ECO, route-2 reads -1.25 ns of setup at the slow corner (50 endpoints in the phase estimator), against -2.27 ns on route-1, with fewer slew and capacitance misses. Its ECO made it worse (-6.18 ns), and that database is what the configuration names, so the pending list carries those figures. Crossings, static IR drop and DRC pass. Every miss stands in `signoff/pending` with its figure. The RTL, the reference model and the bench are complete: all ten bench runs, coverage, mutants, gate-level simulation, equivalence and LVS pass (LVS and gate-level simulation on route-1).

## Targets

Figures from the sign-off command are marked "sign-off"; the others come from the flow's reports or the project's own scripts in `scripts/signoff/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, func and mbist, routed | >= 0 | -1.251 ns, 50 endpoints before the ECO; -6.176 ns after it (sign-off) | route-2, 2b64cf4 |
| Hold, fast corner, routed | >= 0 | -0.251 ns before the ECO (output hold -1.47 ns at slow, closed by the ECO's delay cells); -1.47 ns after it (sign-off) | route-2, 2b64cf4 |
| Setup after placement, slow corner | >= 0 | +0.555 ns, TNS 0 (ideal clocks) | place-2, 506cd63 |
| Converter capture, setup and hold at both corners | >= 0, clock spread within 0.4 ns | setup +1.135, hold +0.152 ns slow; spread 0.366 ns (scripts/signoff/port_skew.py) | route-1, e427129 |
| Square core at 53% utilization | 53% | 52.9% placed (58% after tree and repair), core 1,844.64 um, die 2,570 um | place-2, 506cd63 |
| Pad count and placement | 49 signal, 18 supply, planned sides and order | met (scripts/check_floorplan.py) | place-2, 506cd63 |
| Signals on Metal1 to Metal5 | no routing above Metal5 | routed on Metal2 to Metal5; sign-off flags the ports at their bond pads (tool row) | route-1, e427129 |
| Routing | no overflow, no DRC marker | overflow 0, 0 router violations, antennas clean (sign-off) | route-1, e427129 |
| LVS | clean | passes (sign-off) | route-1, e427129 |
| DRC | clean | passes with the new fill: every rule of the kit's deck and density (16 density markers on route-1); the kit's recommended pad exit-length markers are noted, not counted (sign-off) | route-2 ECO GDS, 2b64cf4 |
| Static IR drop | 1.6% at full load | 0.27% on VDD, 0.18% on VSS, fed at the five core pad pairs (sign-off) | route-1 ECO database, 8ecdc1e |
| Clock trees | clock-pin slew at most 150 ps (typical); port registers within 0.5 ns of the mean arrival | 372 ps on 73 of 8,968 pins before the ECO, 1,255 ps on 25 after it; output bus registers listed as clocked apart for pin timing (sign-off) | route-2, 2b64cf4 |
| Clock-domain crossings | every crossing listed and structured | 1,317 crossings, all listed and passing (sign-off) | route-1 ECO database, 8ecdc1e |
| Pair budget, B fire to last word, 5 kHz | 23,000 core cycles | 21,802 | bench full_load, 506cd63 |
| MBIST at 115 MHz over nine SRAMs | passes, within 300 us | passes, 234 us | bench mbist, 506cd63 |
| Clock-gated flops | at least 90% | 97.7% (8,756 of 8,961) | place-2, 506cd63 |
| Idle and half-aperture standard-cell power | 15% and 60% of full load | 3.1% and 59.0% (typical corner, placement parasitics, no clock tree; an estimate) | place-2, 506cd63 |
| SRAM enables in the idle run | none | none, on the RTL and the placed netlist | place-2, 506cd63 |
| Scan shift through every chain | every chain exact | ten chains exact, 1,042 to 1,043 flops on core_clk | route-1, e427129 |
| Instances | about 32,000 (ceiling 64,000) | 46,422 logic cells at LANES = 4 | synth-1, 506cd63 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 98.7% and 97.2%; 86.7% and 75% (sign-off) | RTL of af60376 |

An ECO stage on the routed database (delay cells before the output pads, then repair with extracted parasitics) brings the flow's own figures to -1.273 ns setup and +0.023 ns hold at the fast corner; the sign-off command has not yet judged that database. The power ratios have not yet been measured on the routed netlist with extracted parasitics, and the four-state reset script passes on the synthesized netlist but has not been run on the routed one. The instance count is 45% above the plan's estimate, mostly in the phase estimator and the demodulators (runs/synth-1.rst). Runs are recorded in `runs/index.rst`.

RTL freeze has not been declared: the estimator's select changed in af60376, and the routed timing of that RTL is still to be judged.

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
| runs/ | table and records of the flow runs |

## Tools

The project needs the `signoff` command (the sign-off), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2 kit in `$PDK_ROOT`. Only `signoff` decides what is signed off.

## Commands

    make test        # what CI runs: model tests, sign-off lock, design, bench, coverage and mutants, flow to placement, its checks, early sign-off
    make place       # synthesis, floorplan and placement (LANES=4, NUM_CORES=8)
    make check-floorplan
    make early       # signoff --early on the placed database
    make signoff     # everything from a clean checkout to GDS with the ECO, then the sign-off command and the project's own scripts (hours)

Build results go to `build/`, which may be a link to a cache folder.
