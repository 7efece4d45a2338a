# Lomond-PCP

Lomond-PCP is an eight-element coded-excitation pulse-compression processor for phased-array flaw detectors, on IHP SG13G2 at 115 MHz. It demodulates eight 12-bit converter channels, decimates them by 8, correlates each against a stored reference, phase-aligns and sums the A and B lines of a Golay pair, and streams one frame per pair on a 12-bit output bus. The chip is one flat level, `lomond_pcp`, with 67 pads and nine SRAMs.

<img src="doc/images/lomond_pcp_routed.png" width="360" alt="routed lomond_pcp">

The picture shows the routed chip of route-2, whose routed database signoff-1 rebuilt byte for byte, before its ECO and fill: the pad ring, the column of history and line-buffer SRAMs with the lane streets between them, and the reference SRAM on the west floor. doc/images/lomond_pcp_placed.png shows the same floor before the clock tree, with the standard cells visible.

**Status: not signed off.** One `make signoff` from a clean checkout (run signoff-1, ead4425) has built the chip from RTL to a filled, sealed GDS and run the sign-off command whole, in func, shift and mbist at every corner, and then the project's own scripts. Its verdict is `SIGNOFF FAIL`: 22 checks pass, among them DRC, IR drop, crossings, equivalence, gate-level simulation, power, bench, coverage and mutants, and LVS on every item but five open nets. The five open nets (scan-input delay cells that the ECO's router left unrouted) fail routing, LVS and parasitics, 45 nets that the ECO routed again break the antenna rule, and the record check failed on a pending row that the run itself made obsolete. Setup misses by 0.118 ns (14 endpoints), hold by 0.030 ns (one endpoint) and, on the scan inputs in shift mode, by 1.130 ns, and clock-pin slew, slew and capacitance remain open (`signoff/pending`). Of the project's scripts, the half-aperture power ratio fails (0.625 against 0.60); the others pass. The ECO has since been changed for the opens, the antennas and its margins (runs/signoff-1.rst). The RTL is frozen at af60376.

The configured database is now that of signoff-2 (41dff93): the same routed chip through the changed ECO, judged by one whole sign-off run started by hand in the working build, not from a clean checkout. It closes what the ECO was changed for: no open net, antennas, parasitics, routing opens and LVS (26 of 26 items) pass. It loses setup (-2.035 ns on 42 endpoints, through a long-wire buffer that the ECO put on a line-buffer SRAM output before rerouting it round the column's end) and keeps the shift-mode hold miss on the scan inputs (-1.061 ns), whose delay cells the ECO left as plain buffers (runs/signoff-2.rst). Its verdict is `SIGNOFF OPEN`: 25 checks pass, DRC among them, and every failure (slack, clocks, electrical and the tool row on the bond-pad ports) stands in `signoff/pending`. Neither run is signed off.

## Targets

Figures from the sign-off command are marked "sign-off"; the others come from the flow's reports or the project's own scripts in `scripts/signoff/`. signoff-1 is the whole run from a clean checkout of ead4425.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, func and mbist, routed | >= 0 | -0.118 ns, 14 endpoints; -2.035 ns, 42 endpoints in signoff-2 (sign-off) | signoff-1, ead4425; signoff-2, 41dff93 |
| Hold, every corner and mode, routed | >= 0 | -0.030 ns, one endpoint, in func and mbist; -1.130 ns in shift on the scan inputs; signoff-2: -0.051 ns and -1.061 ns (sign-off) | signoff-1, ead4425; signoff-2, 41dff93 |
| Setup after placement, slow corner | >= 0 | +0.025 ns, TNS 0, with the fitted wire model | route-2, c582bd7 |
| Converter capture, setup and hold at both corners | >= 0, clock spread within 0.4 ns | spread 0.372 ns; worst setup 1.084 ns and hold 0.138 ns at slow, 2.288 and 0.589 ns at fast (scripts/signoff/port_skew.py) | signoff-1, ead4425 |
| Square core at 53% utilization | 53% | 52.9% placed; 58.2% routed after tree, repair and ECO (sign-off); core 1,844.64 um, die 2,570 um | place-2, 506cd63; signoff-1, ead4425 |
| Pad count and placement | 49 signal, 18 supply, planned sides and order | met (scripts/check_floorplan.py) | signoff-1, ead4425 |
| Signals on Metal1 to Metal5 | no routing above Metal5 | routed on Metal2 to Metal5; sign-off flags the ports at their bond pads (tool row) | signoff-1, ead4425 |
| Routing | no overflow, no open, no DRC marker | overflow 0, 0 router violations; 5 open nets and 45 antenna nets from the ECO in signoff-1, none in signoff-2 (sign-off) | signoff-1, ead4425; signoff-2, 41dff93 |
| LVS | clean | 25 of 26 items pass; the 5 open nets fail (sign-off) | signoff-1, ead4425 |
| DRC | clean | passes: every rule of the kit's deck and density; the kit's recommended pad exit-length markers are noted, not counted (sign-off) | signoff-1, ead4425 |
| Static IR drop | 1.6% at full load | 0.31% (sign-off) | signoff-1, ead4425 |
| Clock trees | clock-pin slew at most 150 ps (typical); port registers within their limits | 371.7 ps on 80 of 8,968 pins (383.7 ps on 81 in signoff-2); port registers pass (sign-off) | signoff-1, ead4425; signoff-2, 41dff93 |
| Clock-domain crossings | every crossing listed and structured | 1,317 crossings, all listed and passing (sign-off) | signoff-1, ead4425 |
| Pair budget, B fire to last word, 5 kHz | 23,000 core cycles | 21,802 (sign-off bench) | signoff-1, ead4425 |
| MBIST at 115 MHz over nine SRAMs | passes, within 300 us | passes, 234 us (sign-off bench) | signoff-1, ead4425 |
| Clock-gated flops | at least 90% | 97.7% (8,763 of 8,968) | signoff-1, ead4425 |
| Idle and half-aperture standard-cell power | 15% and 60% of full load | 5.8% and 62.5%: half aperture fails (typical corner, final netlist, extracted parasitics) | signoff-1, ead4425 |
| SRAM enables in the idle run | none | none, on the final netlist | signoff-1, ead4425 |
| Scan shift through every chain | every chain exact | ten chains exact on the final netlist | signoff-1, ead4425 |
| No unknown control output after reset | none | none, four-state Icarus run on the final netlist | signoff-1, ead4425 |
| Instances | about 32,000 (ceiling 64,000) | 46,030 logic cells at LANES = 4 (sign-off) | signoff-1, ead4425 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 98.7% and 97.2%; 86.7% and 75% (sign-off) | signoff-1, ead4425 |

The instance count is 44% above the plan's estimate, mostly in the phase estimator and the demodulators (runs/synth-1.rst). The setup, slew and capacitance misses lie on nets that cross between the streets of the SRAM column and run round its end (runs/route-1.rst, runs/route-2.rst); the clock-pin slew lies on leaf nets whose buffers the legalizer put in another street than their registers. Runs are recorded in `runs/index.rst`.

RTL freeze is declared at af60376 (doc/microarchitecture.rst, "RTL freeze"): from it on, an RTL change needs a reason from a report, a review or a failing test.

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
