signoff-6: a clean make signoff of d15d71c
==========================================

One ``make signoff NUM_CORES=8`` ran in a clean clone of 35f9100 with an empty build folder and an empty HOME. While it was still in detailed routing the clone was fast-forwarded to d15d71c, which changes only flow/eco.tcl (the drivers over the extraction's limits are upsized ahead of the slew repair). The ECO stage read that file when it started, and no earlier stage reads it, so the run is that of d15d71c. The run carries the local clock gates of power-2, the chain ends of 35f9100 and the two-round ECO of eco-1. Stage times: synthesis 0.7 min, floorplan 0.2, global placement 2.5, placement 1.9, tree 1.1, global route 5.2, detailed route 43.1, final 2.3, ECO 30.8, ECO GDS 9.5, synthesized netlist 1.9; the sign-off command 49.5 min (DRC 49.5 min, LVS 25.5 min).

The routed database read -0.279 ns of setup and -0.091 ns of hold with the sign-off extraction (+0.443 and -0.667 ns in signoff-4). The first ECO round put 278 hold cells at their loads (865 in signoff-4) and rerouted 348 nets; its own extraction then read +0.194 ns and -0.068 ns, and the second round added 19 hold cells and rerouted 34 nets.

Verdict: ``SIGNOFF FAIL lomond_pcp (not signed off): 23 passed; failed: crossings, ir, slack, clocks; open: routing, electrical``.

- ``slack`` and ``clocks`` met every item and failed only because their pending rows were still listed (``nothing fails under the pending row``).
- ``crossings`` failed on one crossing with no entry, u_core.u_fifo.write_bin[2] to u_core.u_fifo.u_write_sync.stage1[2]. The top bit of a Gray pointer equals the top bit of its binary count, and synthesis now keeps that register under its binary name, as it already did on the read side.
- ``ir`` could not run: ``power.sources: ['TopMetal2', 345.44, 792.28] lies on no wire of VDD``. The core is sized from the synthesized area, which the local gates raised, so it grew from 1,844.64 to 1,848.48 um and its origin moved by 1.92 um in x and 3.78 um in y. The west and east VDD source points lie on TopMetal2 stripes of the core grid and moved off them.

1236a48 lists the crossing, moves the two points onto the stripes and drops the met pending rows. ``signoff run --only lock,crossings,power,ir,slack,clocks,electrical,routing`` on signoff-6's database with that configuration read ``SIGNOFF PARTIAL``: lock, crossings, power, ir, slack and clocks pass, routing (the tool row) and electrical are open.

============================ ================================== ==================================================
Check                        signoff-5 (d3d120d)                signoff-6 (d15d71c), with 1236a48's configuration
============================ ================================== ==================================================
setup, every mode            +0.025 ns                          +0.167 ns at slow
hold, every mode             -0.053 ns at fast, 3 endpoints     +0.094 ns at fast
clock-pin slew, typical      203.3 ps, 5 pins                   met, 8,968 pins
port skew, shift, slow       1.570 ns against 1.5               met
slew, slow / typical         74 / 2 pins                        5 / 1 pins (reference SRAM A_BIST_ADDR)
capacitance, slow            32 pins                            met
ir, VDD and VSS              0.712% and 0.474% at 81.03 mW      0.669% and 0.412% at 72.60 mW (partial)
drc, lvs, antenna            pass                               pass (no marker, 26 of 26, 0 nets)
power_ratios half/full       0.626                              0.590 (53.70 and 31.71 mW)
============================ ================================== ==================================================

The remaining slew misses are the ECO's own. In its second round the slew repair put long-wire buffers (sg13g2_buf_1, wire21379 to wire21381) on the reference SRAM's BIST address nets by its estimate, and each wire reaches its pin round the SRAM's north side, with an antenna diode 130 um past the pin. The upsizing step had already run in that round, so it never saw them.

The project's scripts: clock_gates 97.7%, sram_idle, reset_x, power_ratios (idle/full 0.057, half/full 0.590; clock 41.8% of full-load standard-cell power), scan_shift (ten chains exact), port_skew (0.385 ns), top_layer (0 signal shapes above Metal5) and mbist_gate (00010080 with the fault) pass. The IR maps in doc/images and runs/signoff.csv come from this run, the maps from the partial run. The csv was recorded by the whole run, before the configuration change, and its figures do not depend on it.

Two later readings of this run's results:

- The upsizing step could not have mended these pins in either round, whatever their order. It looked each reported pin up with the brackets of the whole name escaped, which finds a bracketed flat instance name but not a macro's bus port such as ``A_BIST_ADDR[0]``. Every SRAM pin in the report was skipped without a word, so the five drivers of those pins at the first round's start (place13247, place13248, place13250 and two a21oi_1 line-address drivers) were never upsized, and the repair then buffered the wires by its estimate. 389a798 escapes only the instance part and stops the ECO on any pin it cannot find; on this run's round inputs it upsizes those five drivers in the first round and wire21092 in the second (eco-1d in :doc:`eco-1`).
- ``signoff run --only routing`` with signoff 1.6d on this run's database, run alone afterwards, read the same ``top_layer`` result: 49 nets above Metal5, each a signal port at its TopMetal2 bond pad. The other five routing items pass (0 of 59,830 nets open, 0 shorts, 0 rule violations).
