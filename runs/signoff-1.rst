signoff-1: first whole sign-off from a clean checkout
=====================================================

A clean clone of eb26857 was built with ``make final NUM_CORES=8`` in an empty build folder and an empty HOME; it was then brought to ead4425, whose changes touch only the ECO stage and the Makefile's ECO recipe, and ``make signoff NUM_CORES=8`` ran in the same clone. Every stage up to ``final`` printed ``inputs unchanged, kept`` in that second call, so the run is the flow of ead4425 from RTL to GDS. The routed DEF of the clean build was identical, byte for byte, to route-2's (the same MD5), so route-2's records hold for it up to routing.

Stage times on 8 threads: synthesis 0.9 min, floorplan 0.3, global placement 2.8, placement and repair 1.9, clock tree 1.2, global route 4.2, detailed route 41.6, final report 2.9, ECO 12.8, ECO GDS with seal ring and fill 11.3. The sign-off command took about 65 minutes, 57 of them in DRC (``PASS  drc  3 of 3 items passed, 3400 s``).

The ECO (ead4425) read the sign-off command's own extraction of the routed database at each corner: ``worst slack max -1.373`` and ``worst slack min -0.536`` before repair, 66 output delay cells, 24 scan-input delay cells, ``ECO: 58397 cells locked``, ``ECO: wires of 529 nets removed``.

Verdict: ``SIGNOFF FAIL lomond_pcp (not signed off): 22 passed; failed: routing, antenna, lvs, parasitics, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults``.

================ ====================================================================================================
Check            Reading (sign-off)
================ ====================================================================================================
slack            setup -0.118 ns at slow in func and mbist (14 endpoints, a line-buffer read register to its MBIST collar's fail flag); hold -0.030 ns (one endpoint, ``u_core.u_out.out_data[11]`` to the stream engine's scan input); shift-mode hold -1.130 ns at slow on nine scan-input endpoints, whose delay cells were left open (below)
clocks           clock-pin slew 371.7 ps at typical on 80 of 8,968 pins (limit 150), worst ``u_core.u_out.out_clk``; port registers within their limits
electrical       123 slew pins at slow (worst a line-buffer SRAM's A_ADDR[2], 2.326 ns against 0.595), 99 capacitance pins (401.5 fF against 300)
routing          5 of 59,346 signal nets open, all between scan-input delay cells or from them to the chain's first flop; 49 ports flagged at their bond pads above Metal5 (tool row)
lvs              the same 5 nets in two pieces each; the other 25 items pass
parasitics       the same 5 nets without parasitics
antenna          45 nets over the ratio of 200 (worst 350.22 on Metal3), all on nets that the ECO routed again
record           the pending row for the record is obsolete: runs/signoff.csv was written
all others       pass: drc, ir, crossings, bench, equiv, rtl, gatesim, power, coverage, mutants, sdc, constrained, exceptions,
                 corners, grid, macros, placement, structure, size, lock, design, goals
================ ====================================================================================================

Against route-2 before its ECO (sign-off, setup -1.251 ns on 50 endpoints, hold -0.536 ns), the ECO of ead4425 took setup to -0.118 ns and func hold to -0.030 ns; against the ECO of 2b64cf4 (setup -6.176 ns, hold -1.827 ns), it removed the loss. Figures: IR drop 0.31%, static power 34.07 mW (typical corner, the bench's workload), utilization 58.2%, wire 3,687,162 um, 0 DRC markers.

Diagnosis of the new failures, in the ECO's own log and the reports:

- The five open nets: flow/eco_scan.tcl put each scan input's three delay cells on the first flop's spot. Where detailed_placement moved the flop rather than the delay cells, the cells' nets never changed in the ECO's routing session, so the incremental global router gave them no route and the detailed router left them open. The ECO now places each delay cell halfway along the net that it splits, and fails the stage when any net with a driver and a load has no wires after routing. That check failed the next ECO run on exactly these five nets (``Error: eco.tcl, 120 ECO: 5 nets left without wires``), before the placement change.
- The antenna nets: the ECO routed 529 nets again without the antenna repair that the flow's routing stage runs. The ECO now runs check_antennas and repair_antennas with another detailed route, up to five rounds.
- The remaining setup, hold, slew and capacitance misses: the repair had no slew or capacitance margin and 0.02 ns and 0.05 ns of timing margin, against estimates of the rerouted nets that sign-off read worse. The ECO now repairs with 20% slew and capacitance margins and 0.15 ns and 0.10 ns of setup and hold margin.

The project's own scripts ran after the sign-off command in the same ``make signoff``, on the ECO database with the flow's extraction (6_final.spef):

================= ========================================================================================================
Script            Result
================= ========================================================================================================
clock_gates       PASS, 97.7% of flops behind clock gates (at least 90%)
sram_idle         PASS, no SRAM enable in the idle run
reset_x           PASS, no control output unknown after reset (four-state Icarus run)
power_ratios      FAIL: idle/full 0.058 (at most 0.15), half/full 0.625 (at most 0.60); full load 57.44 mW, half aperture 35.90 mW, idle 3.32 mW of standard-cell power at the typical corner, clock 24.9, 16.7 and 2.3 mW of it
scan_shift        PASS, all ten chains exact (1,043 to 1,044 periods on core_clk, 544 on adc_clk, 77 on ring_clk)
port_skew         PASS, capture flops within 0.372 ns of their mean arrival (at most 0.4 ns); worst setup 2.288 ns and hold 0.589 ns at the fast corner
================= ========================================================================================================

``make signoff`` ended with ``Error 1``, as it must with a failed check. The half-aperture ratio had read 0.590 at placement without a clock tree; with the tree, the clock's share is 16.7 of 35.9 mW at half aperture against 24.9 of 57.4 mW at full load, because the tree above the band gates runs whatever the aperture. The fix lies in gating higher in the tree (the band's root gate driving a shorter ungated trunk) or in a tree built per band; neither has been made.
