signoff-4: the release run of 7079a2e
=====================================

One ``make signoff NUM_CORES=8`` ran in a clean clone with an empty build folder and an empty HOME. It was started on 142b88c, whose flow stages up to ``final`` were kept (their routed DEF is byte-identical to signoff-3's), stopped during its ECO when signoff-3 showed the delay cells without supplies, and started again in the same clone on 7079a2e, which changes only flow/eco.tcl; every stage from synthesis to ``final`` was kept by its digest, and the ECO, its GDS and the sign-off ran anew. Stage times: synthesis 0.9 min, floorplan 0.3, global placement 3.9, placement 2.1, tree 1.3, global route 6.5, detailed route 43.0, final 2.5, ECO 27.4, ECO GDS 11.1; the sign-off command about 50 min (DRC 50 min, LVS 26 min, beside the project's scripts and the release run).

The ECO read +0.443 ns of setup and -0.667 ns of hold with the sign-off extraction, put 58 delay cells on the output bus and 24 on the scan inputs, repaired setup and hold to an estimate of +0.245 ns and +0.100 ns, released its delay cells before connecting supplies, and took antennas to 0 nets.

Verdict: ``SIGNOFF FAIL lomond_pcp (not signed off): 24 passed; failed: constrained; open: routing, slack, clocks, electrical``.

============================ ================================== ==================================================
Check                        signoff-3 (34b553d)                signoff-4 (7079a2e)
============================ ================================== ==================================================
setup, every mode            -1.692 ns on 8 scan-input paths    met, worst +0.025 ns
hold, func and mbist         -0.053 ns at fast, 1 endpoint      -0.053 ns at fast (A_DIN[10] of line buffer 0),
                                                                -0.051 ns at slow on 2 estimator registers
hold, shift                  -0.051 ns at slow, 2 endpoints     the same 2 endpoints
clock-pin slew, typical      203.3 ps, 5 pins                   203.3 ps, 5 pins (u_core.u_stream.stream_bands[3])
port skew, shift, slow       1.570 ns against 1.5               the same (u_core.u_regs.phase_value[10])
slew and capacitance, slow   74 and 32 pins                     74 and 32 pins (3.766 ns, 571.3 fF on hold20917)
grid, ir                     fail, not run                      pass; 0.712% VDD, 0.474% VSS at 81.03 mW
constrained                  pass                               fail: the false path on the scan inputs
drc, lvs, antenna            pass                               pass (no marker, 26 of 26, 0 nets)
============================ ================================== ==================================================

``constrained`` failed because the crossing check wants every crossing bounded by a maximum delay and does not accept a false path as a bound. 3e8214d bounds the scan inputs' paths into core_clk by one converter period (20 ns) in function and memory test; a run of ``constrained``, ``crossings``, ``sdc``, ``exceptions`` and ``slack`` on signoff-4's database with that constraint passed the first four, and those paths read +9.6 ns against the bound. The ECO's repair is the same under either constraint, since the paths are far inside 20 ns, but no whole run of 3e8214d was made.

The second slew and capacitance repair that 7079a2e added after the hold repair changed nothing: the hold buffers hold20917 and hold20787 still drive 571.3 and 534.7 fF, since the repair estimates their nets before they are routed. Repair from the routed extraction after the ECO's route is the fix, not made.

The project's scripts: clock_gates 97.7%, sram_idle, reset_x, scan_shift (ten chains exact), port_skew (0.367 ns), top_layer (0 signal shapes above Metal5) and mbist_gate pass; power_ratios fails with half/full 0.626 (57.92, 36.24 and 3.35 mW; clock 43.3%, 46.4% and 67.7% of each), idle/full 0.058. The IR maps in doc/images come from this run (worst VDD 8.54 mV, 0.712%; VSS 5.69 mV, 0.474%; 0.890% and 0.592% at 1.25 times full load, scaled). runs/signoff.csv comes from this run.
