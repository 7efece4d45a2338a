signoff-5: a clean make signoff of d3d120d
==========================================

One ``make signoff NUM_CORES=8`` ran in a clean clone of d3d120d with an empty build folder and an empty HOME, from synthesis to the sealed GDS and the whole sign-off. d3d120d carries the constraint of 3e8214d, which bounds the scan inputs' paths into core_clk by one converter period in function and memory test. Stage times: synthesis 1.0 min, floorplan 0.3, global placement 3.2, placement 2.0, tree 1.5, global route 7.2, detailed route 41.4, final 2.5, ECO 26.0, ECO GDS 10.0, synthesized netlist 2.0; the sign-off command 49 min (DRC 49 min, LVS 27 min).

Verdict: ``SIGNOFF OPEN lomond_pcp (not signed off): 25 passed; open: routing, slack, clocks, electrical``.

The flow and the ECO are those of signoff-4, and so are the timing and electrical figures: setup met, hold -0.053 ns at fast (A_DIN[10] of line buffer 0) and -0.051 ns at slow on two estimator registers, clock-pin slew 203.3 ps on 5 pins, the shift-mode port register u_core.u_regs.phase_value[10] 1.570 ns from the mean, and 74 slew and 32 capacitance pins at the slow corner. ``constrained``, which failed in signoff-4 on the false path, passes with the bound (26 of 26), and ``crossings``, ``sdc`` and ``exceptions`` pass. DRC (no marker), LVS (26 of 26), antenna, grid and IR (0.712% VDD, 0.474% VSS at 81.03 mW) pass.

The project's scripts: clock_gates 97.7%, sram_idle, reset_x, scan_shift, port_skew (0.367 ns), top_layer and mbist_gate (00010080 with the fault) pass; power_ratios fails at half/full 0.626 (idle/full 0.058). The run's csv differs from signoff-4's in two figures only, max_delays_ns (88.695 against 68.695, the 20 ns bound) and timed_endpoints (74,702 against 74,686).
