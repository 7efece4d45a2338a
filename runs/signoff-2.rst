signoff-2: the ECO with antenna repair, routed scan-input cells and margins
===========================================================================

This run takes the routed database of signoff-1 (the same stages, kept by their digests) through the ECO of 41dff93 and judges it with one whole sign-off run (``signoff run signoff/lomond_pcp.toml --record``), in func, shift and mbist at every corner. It was not a clean checkout: ``make eco-gds`` ran in the working build, where every stage up to ``final`` was kept as unchanged, and the sign-off command and the project's scripts were started by hand, side by side, because the ``signoff`` target runs them one after the other and would not have finished in the time left. The two ECO attempts between signoff-1 and this one (ad87dd9 and 1d5e9e6) stopped on the stage's own open-net check, with 5 and then 12 scan-input nets left without wires; they are recorded in runs/signoff-1.rst.

The ECO (41dff93): ``worst slack max -1.251`` and ``worst slack min -0.536`` with the sign-off extraction before repair; 66 output delay cells; 24 scan-input delay cells, counted in their own session and inserted in the routing session; 38 repair buffers for 181 slew and 173 capacitance misses, 648 hold buffers; ``ECO: 58024 cells locked``, ``ECO: wires of 1104 nets removed``; the estimate after repair read +0.154 ns and +0.100 ns; two antenna rounds (74, then 7, then 0 nets); no open net. ECO 32.6 min, ECO GDS 11.7 min on 8 threads.

Verdict: ``SIGNOFF OPEN lomond_pcp (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record``. Every failure is on the pending list; DRC passed in 3,294 s, IR drop 0.32%, utilization 58.4%, power 34.14 mW, and the run wrote runs/signoff.csv (``21 figures were written to runs/signoff.csv, not compared``).

Sign-off, against signoff-1:

================ ================================================== ==================================================
Check            signoff-1 (ead4425)                                signoff-2 (41dff93)
================ ================================================== ==================================================
routing opens    5 nets open                                        none
antenna          45 nets over 200                                   pass
parasitics       5 nets without                                     pass
lvs              25 of 26 (the opens)                               pass, 26 of 26
setup, slow      -0.118 ns, 14 endpoints                            -2.035 ns, 42 endpoints
hold, func       -0.030 ns, 1 endpoint                              -0.051 ns at fast, 1 endpoint
hold, shift      -1.130 ns at slow, 9 endpoints                     -1.061 ns at slow, 8 endpoints
slew pins, slow  123 (2.326 ns)                                     248 (5.876 ns)
cap pins, slow   99 (401.5 fF)                                      89 (634.9 fF)
clock-pin slew   371.7 ps, 80 pins                                  383.7 ps, 81 pins
drc              pass                                               pass (0 markers)
================ ================================================== ==================================================

The ECO now closes what it was changed for (opens, antennas, parasitics) and loses setup elsewhere. The worst setup path starts at a line-buffer SRAM's A_DOUT[40]: the ECO's repair_design put a long-wire buffer (``wire20220``, sg13g2_buf_1) on that output, its net was routed again round the column's end and reads 634.9 fF and 4.0 ns of slew, and the path arrives at 13.85 ns against a required time near 11.8 ns. The shift-mode hold on the scan inputs stays at -1.06 ns because the delay cells are no longer delay cells: sign-off's hold report for ``adc_data[1]`` to ``u_core.u_band_0.u_ddc.u_comb_i.state[52]`` shows ``scan_hold_3`` to ``scan_hold_5`` as sg13g2_buf_1 (0.10 to 0.18 ns each), and all 24 scan-input cells are sg13g2_buf_1 in the final database, though the ECO inserted them as sg13g2_dlygate4sd3_1. The likely cause, not confirmed in the log, is the repair that follows in the same session with the func constraints, where the scan paths are held off by case analysis and the cells carry no timing of their own; signoff-1's scan cells, whose hold was alike (-1.130 ns), went through the same repair. The fix is set_dont_touch on the ECO's delay cells before repair; it has not been made or run. The reset recovery path to ``u_core.u_seq.frm_data[44]`` carries four hold delay cells from the repair.

Not done: the dont-touch on the delay cells, and an ECO that rebuffers after routing (repair_design on the routed nets with the sign-off extraction) rather than from estimates before it.

The project's scripts on signoff-2's database (started by hand with the signoff target's command lines): clock_gates PASS 97.7%, sram_idle PASS, reset_x PASS, scan_shift PASS (ten chains exact), port_skew PASS (0.372 ns; worst setup 1.087 ns and hold 0.161 ns at the slow corner), power_ratios FAIL (idle/full 0.058, half/full 0.625 against 0.60; 57.60, 36.00 and 3.34 mW).

A second whole sign-off run on the same database
------------------------------------------------

The sign-off command ran once more on signoff-2's database with the configuration of 34b553d: sign-off reads the synthesized netlist without ABC's buffers, and power and IR are judged over the full-load B gate. It was started by a dry run of ``make signoff`` (``make -n``), which executed the recipe because that line then called make; the recipe no longer does. Its verdict was the same, ``SIGNOFF OPEN``, 25 checks pass, with routing, slack, clocks and electrical open. The figures that the configuration moved: synth_cells 46,081 (89,954 before), power 80.72 mW over the B gate (34.14 mW over the whole run), IR drop 0.697% on VDD (8.36 mV at clkbuf_4_15_0_core_clk_core_regs, 925.7, 1342.4 um) and 0.441% on VSS, and the goals check passed both goals, the new die area of 6,604,900 um2 among them. Its console log was cut short by a second dry run, so the figures come from its report.json.
