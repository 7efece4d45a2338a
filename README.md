# Lomond-PCP

Lomond-PCP is an eight-element coded-excitation pulse-compression processor for phased-array flaw detectors, on IHP SG13G2 at 115 MHz. It demodulates eight 12-bit converter channels, decimates them by 8, correlates each against a stored reference, phase-aligns and sums the A and B lines of a Golay pair, and streams one frame per pair on a 12-bit output bus. The chip is one flat level, `lomond_pcp`, with 67 pads and nine SRAMs.

<img src="doc/images/lomond_pcp_placed.png" width="360" alt="placed lomond_pcp">

The picture shows run place-2: the pad ring, the column of history and line-buffer SRAMs with the lane streets between them, the reference SRAM on the west floor, and the placed standard cells.

**Status: not signed off.** The design is placed, not yet routed. The RTL, the reference model and the bench are complete and pass, and timing after placement is met at the slow corner. Clock trees, routing, GDS and the whole sign-off run are open, and so are the items in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, func, after placement | WNS >= 0 | +0.555 ns, TNS 0 (ideal clocks) | place-2, 506cd63 |
| Setup and hold after routing, all modes, slow and fast | >= 0 | not yet measured | open |
| Converter bus setup (6.5 ns max input delay, both edges) | >= 0 | +1.22 ns after placement | place-2, 506cd63 |
| Output bus setup (7.8 ns output delay, 5 pF) | >= 0 | +3.69 ns after placement | place-2, 506cd63 |
| Square core at 53% utilization | 53% | 52.9%, core 1,844.64 um, die 2,570 um | place-2, 506cd63 |
| Pad count and placement | 49 signal, 18 supply, planned sides and order | met (scripts/check_floorplan.py) | place-2, 506cd63 |
| Global-route overflow at placement | 0 | 0, usage 13.2% | place-2, 506cd63 |
| Pair budget, B fire to last word, 5 kHz | 23,000 core cycles | 21,802 | bench full_load, 506cd63 |
| MBIST at 115 MHz over nine SRAMs | passes, within 300 us | passes, 234 us | bench mbist, 506cd63 |
| Instances | about 32,000 (ceiling 64,000) | 46,422 logic cells at LANES = 4 | synth-1, 506cd63 |
| Clock-gated flops | at least 90% | not yet measured | open |
| Idle and half-aperture power | 15% and 60% of full load | not yet measured | open |
| SRAM enables in the idle run | none | not yet measured | open |
| Static IR drop | 1.6% at full load | not yet measured | open |
| DRC, LVS, antennas | clean | not yet run | open |

Runs are recorded in `runs/index.rst`. Every miss stands in `signoff/pending` with its figure.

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

    make test        # what CI runs: model tests, sign-off lock, design, bench and mutants, flow to placement, its checks, early sign-off
    make place       # synthesis, floorplan and placement (LANES=4, NUM_CORES=8)
    make check-floorplan
    make early       # signoff --early on the placed database

Build results go to `build/`, which may be a link to a cache folder.
