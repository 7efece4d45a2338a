signoff-3: repair on the global routes, leaf buffers in their street, from a clean checkout
==========================================================================================

One ``make signoff NUM_CORES=8`` ran in a clean clone of 34b553d, with an empty build folder and an empty HOME, from synthesis to the filled and sealed GDS, then the sign-off command whole (func, shift and mbist at every corner, with ``--record``) beside the project's scripts. Stage times: synthesis 0.9 min, floorplan 0.4, global placement 3.2, placement 2.2, tree 1.4, global route 6.4, detailed route 43.4, final 2.7, ECO 30.4, ECO GDS 10.3; the sign-off command about 55 min (DRC 51 min). The routed DEF was byte-identical to that of the next run from 142b88c.

The flow (runs/route-3.rst) reached the routed database with setup met: the sign-off extraction read at the start of the ECO gave +0.443 ns of setup (route-2's database read -1.251 ns) and -0.667 ns of hold at the fast corner. The ECO put 58 delay cells on the output bus, 24 on the scan inputs, 23 repair buffers and 865 hold buffers, and took antennas from 62 nets to 0 in two rounds.

Verdict: ``SIGNOFF FAIL lomond_pcp (not signed off): 23 passed; failed: grid, ir; open: routing, slack, clocks, electrical``.

============================ ==================================== ==================================================
Check                        signoff-2 (41dff93)                  signoff-3 (34b553d)
============================ ==================================== ==================================================
setup, slow, func and mbist  -2.035 ns, 42 endpoints              -1.692 ns, 8 endpoints, all scan-input paths
                                                                  (adc_data[0..7] to the chains' first SCD pins)
hold, func                   -0.051 ns at fast, 1 endpoint        -0.053 ns at fast (A_DIN[10] of a line buffer),
                                                                  -0.051 ns at slow (an estimator register)
hold, shift, slow            -1.061 ns, 8 scan inputs             -0.051 ns, 2 endpoints (the estimator register)
clock-pin slew, typical      383.7 ps, 81 pins                    203.3 ps, 5 pins (u_core.u_stream.stream_bands[3])
port skew, shift, slow       passes                               1.570 ns against 1.5 (u_core.u_regs.phase_value[10])
slew pins, slow              248 (5.876 ns)                       74 (3.766 ns)
capacitance pins, slow       89 (634.9 fF)                        32 (571.3 fF on the ECO's hold buffer hold20917)
grid, ir                     pass, 0.70% (second run)             fail: 74 delay cells without supplies
drc, lvs, antenna            pass                                 pass (0 markers, 26 of 26, 0 nets)
============================ ==================================== ==================================================

Two faults of the ECO caused the new failures, and both are mended in 7079a2e. The setup misses are the scan-input paths, which the adc_clk-to-core_clk bound held in function: their delay cells, now kept as delay cells, add 2.2 ns there. In function and memory test those inputs reach no core_clk register, so 142b88c makes the paths false in those modes with a written reason, and shift mode still times them. The ECO held its delay cells from the repair with set_dont_touch, and global_connect passes over held cells, so the 74 cells got no supplies: grid failed and IR could not count their current. The capacitance misses are mostly the ECO's own hold buffers on long nets, repaired before they were added.

The project's scripts: clock_gates 97.7%, sram_idle, reset_x, scan_shift (ten chains exact), port_skew (0.367 ns), top_layer (0 shapes above Metal5) and mbist_gate (fault-free 00010000, faulty 00010080) pass; power_ratios fails with half/full 0.626 (57.92, 36.24 and 3.35 mW; clock 43.3%, 46.4% and 67.7% of each) against 0.60, idle/full 0.058. The IR map could not be drawn, since IR did not run.

Not judged: IR drop on this database.
