release-1.1: the release run of f236162
=======================================

Release 1.1 is commit f236162, the chip of signoff-7 at a commit of its own. No input of the flow changed since b2646c1, the commit that signoff-7 was judged at. One ``make signoff NUM_CORES=8`` ran in a fresh clone checked out at f236162 itself, with an empty build folder and an empty HOME, from 18:49 to 21:36 UTC (2 h 47 min). ``signoff run signoff/lomond_pcp.toml --release`` then ran on the same database with its own output folder, beside the make target's own sign-off run, from 20:28 to 21:01 UTC.

Stage times: synthesis to the routed and filled database 52 min (detailed route 38.4 min), ECO 33.8 min in two rounds, ECO GDS 9.7 min, then the sign-off command (about 60 min, the kit's extra DRC rules included) with the project's scripts beside it. The run shared the machine with other work at 4 threads, so the times are not those of an idle machine.

Verdicts:

- ``make signoff``: ``SIGNOFF OPEN lomond_pcp (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record``.
- ``--release``: ``SIGNOFF FAIL lomond_pcp (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults``.

The release bars allow nothing open, so the one pending item, ``routing:top_layer`` (the tool row: the 49 signal ports are counted at their TopMetal2 bond pads), fails there and nothing else does. The release run's ``record`` compared its 23 figures with runs/signoff.csv and passed, and the make target's run wrote a runs/signoff.csv identical to the committed one. The kit's extra DRC rules are not run by the release bars on a design of over 10,000 cells. The make target's own run ran them and passed.

The routed database before the ECO is the one of signoff-6 and signoff-7 (md5 e511497f of lanes4/6_final.odb). The ECO log matches signoff-7's: 24 scan-input delay cells, six drivers upsized by the extraction (place13247, place13248, place13250, _135046_, _135025_ and u_core.u_taps.tap_line_addr[4]), 277 hold cells in the first round and 21 in the second. No figure differs from signoff-7's, so the release was declared on this run.

==================================== =========================================== ===========================================
Target                               signoff-7 (b2646c1)                         release-1.1 (f236162)
==================================== =========================================== ===========================================
verdict                              OPEN, 28 passed, routing (tool row) only    OPEN, 28 passed; release FAIL on routing only
setup, slow, func and mbist          +0.186 ns                                   +0.186 ns
setup before the ECO                 -0.279 ns                                   -0.279 ns
hold, worst corner                   +0.094 ns at fast (shift +0.098 ns)         +0.094 ns at fast (shift +0.098 ns)
clock-pin slew, typical              85.6 ps                                     85.6 ps
port skew, sign-off                  0.404 ns against 0.6 (adc_clk, slow)        0.404 ns
converter capture (port_skew.py)     0.383 ns against 0.4                        0.383 ns
crossings                            1,317 pass                                  1,317 pass
IR drop, VDD and VSS                 0.669% and 0.412% at 72.60 mW               0.669% and 0.412% (8.03, 4.95 mV)
DRC, LVS, antennas                   no marker, 26 of 26, 0 nets                 no marker, 26 of 26, 0 nets
power, full-load B gate              76.80 mW (standard cells 53.11)             76.80 mW
power_ratios idle/full, half/full    0.058, 0.590 (53.70 mW at typical)          0.058, 0.590
clock_gates, scan_shift, top_layer   97.7%, ten chains, 0 shapes                 97.7%, ten chains, 0 shapes
mbist_gate                           00010080                                    00010080
coverage, lines and branches         98.7%, 96.9%                                98.8%, 98.2%
mutants, all and control             86.7%, 80%                                  93.3%, 90%
logic cells, utilization             46,173, 58.4%                               46,173, 58.4%
==================================== =========================================== ===========================================

Coverage and mutants differ because the bench gained the runs of bench-1 after signoff-7 (847ba19). They are the figures of bench-1, now from a whole run.

The clock tree of this chip, read by scripts/signoff/clock_latency.py (written after f236162) on the release database with the release run's extraction, spreads core_clk's latency from 1.934 to 4.492 ns at the slow corner in func (mean 3.615 ns, spread 2.558 ns over 8,332 register and SRAM clock pins, the 24 output bus registers apart), adc_clk 1.659 ns and ring_clk 0.459 ns. scripts/signoff/delay_cells.py counts 2,115 hold cells of the flow's repair and 277 and 21 of the ECO's two rounds, 2,413 together, beside 66 converter capture cells, 24 scan-input cells and 53 output-bus cells. These are the before figures of release-1.2.

The chip is not signed off. What stays open is the tool row, listed in the README and in signoff/pending.
