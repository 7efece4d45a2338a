release-1.2: the balanced clock tree, released from a75b007
===========================================================

Release 1.2 is commit a75b007. It changes the core_clk tree and nothing in the RTL, the constraints, the margins of the sign-off or the limits. After the stock tree is built, flow/clock_balance.tcl estimates the latency of every core_clk register and SRAM clock pin at the slow and fast corners and pads each branch that ends early at its own root, below its gate where the branch is gated, so that all branches end near the latest one. The SRAM clock pins are aimed 0.90 ns (slow) and 0.40 ns (fast) ahead of the registers for their input hold, and the output bus registers and the out_clk divider stay on their short branch. The tree's estimate uses a clock wire of 0.7 ohm per um, and hold is repaired once after the tree without margin (HOLD_SLACK_MARGIN 0.0), then by the ECO on the sign-off extraction. The change was reviewed as R25 to R38 of doc/design_review.rst.

One ``make signoff NUM_CORES=8`` ran in a fresh clone checked out at a75b007 itself, with an empty build folder and an empty HOME, from 20:30 UTC to 23:50 UTC (3 h 20 min). ``signoff run signoff/lomond_pcp.toml --release`` ran on the same database with its own output folder, beside the make target's own sign-off run, from 22:41 UTC to 23:14 UTC. Stage times: synthesis to the routed and filled database 65 min (detailed route 42.5 min), ECO 53.6 min in two rounds, ECO GDS 10.4 min, then the sign-off command with the project's scripts beside it. The run shared the machine with the release 1.1 run and with other work for its first hour.

Verdicts:

- ``make signoff``: ``SIGNOFF FAIL lomond_pcp (not signed off): 27 passed; failed: electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record``, and the target exits with an error since clock_latency.py and delay_cells.py fail their bars.
- ``--release``: ``SIGNOFF FAIL lomond_pcp (not signed off): 27 passed; failed: routing, electrical, record; not applicable: frozen, rebuilt, levels, faults``.

``routing`` is the tool row. ``record`` compared the run with runs/signoff.csv of release-1.1 and failed on the excepted endpoints (2,570 against 2,594), which moved with the netlist. The make target's run recorded runs/signoff.csv anew, and that file is committed. ``electrical`` is a regression: ``capacitance/func/slow_1p08V_125C: 1 pins over; worst hold20004/X 311.2 fF (at most 300)``, and the same in mbist and shift. hold20004 is a delay cell that the ECO's first round placed on u_core.u_taps.tap_line_addr[6], where the net runs to the line-address registers of two bands. The ECO upsizes a driver over its limit, but a delay cell has no larger size, so the pin stays over. Release 1.2 is therefore not an improvement on release 1.1 in the sign-off command's terms. The fix, a buffer after any delay cell whose load the extraction finds over its limit, belongs in flow/eco.tcl and was not run.

The tree
--------

At the clock-tree stage the balance read, on the placement estimate with the clock wire of 0.7 ohm per um:

::

    Clock balance before, slow: 8332 core_clk registers at 2.263 to 4.358 ns, mean 3.882 ns, spread 2.095 ns; 9 SRAM clock pins at 2.758 to 3.422 ns
    Clock balance pass 2, slow: 8332 core_clk registers at 4.007 to 4.393 ns, mean 4.203 ns, spread 0.385 ns; 9 SRAM clock pins at 3.152 to 3.418 ns
    Clock balance pass 2, fast: 8332 core_clk registers at 1.704 to 1.925 ns, mean 1.804 ns, spread 0.220 ns; 9 SRAM clock pins at 1.386 to 1.472 ns
    Clock balance: 469 delay cells at 218 points

The hold repair after the tree then placed 94 cells (2,115 with the stock tree and a margin of 0.08 ns). Global routing had no overflow, and its estimate read +0.201 ns of setup.

scripts/signoff/clock_latency.py on the final database with the sign-off extraction (slow corner, func):

::

    clock      count     min    mean     max  spread  edges
    core_clk    8332   3.668   3.987   4.634   0.966  8332 rise, 24 offset registers apart
    adc_clk      544   0.996   2.248   2.667   1.671  519 rise+25 fall
    ring_clk      77   1.202   1.449   1.669   0.467  77 rise
    core_clk SRAM clock pins: 2.836 to 3.101 ns, 1.533 to 1.798 ns ahead of the latest register (aimed 0.90)
    core_clk spread over every register and SRAM clock pin: 2.365 ns

    root gate              local gate                                       count     min    mean     max  spread
    u_core.u_cg_band_1     u_core.u_band_1.u_ddc.u_cg_capture                  55   3.668   3.679   3.691   0.023
    u_core.u_cg_band_1     u_core.u_band_1.u_ddc.u_cg_comb                    400   3.747   3.758   3.768   0.021
    u_core.u_cg_band_0     u_core.u_band_0.u_cg_sum                            54   3.783   3.786   3.789   0.006
    ...
    u_core.u_cg_band_2     u_core.u_band_2.u_ddc.g_stage_gate[3].u_cg_stage   100   4.189   4.197   4.204   0.015
    u_core.u_cg_comb       u_core.u_phase.g_band[2].u_cg_band                 128   4.178   4.206   4.232   0.054
    u_core.u_cg_band_3     u_core.u_band_3.u_cg_line                           11   4.357   4.358   4.360   0.003

At the fast corner the registers spread 0.615 ns (1.571 to 2.187 ns). Each branch is tight (mostly under 0.03 ns), but the extraction sets the branches of the two southern bands, 0 and 1, about 0.5 ns ahead of those of bands 2 and 3 and of the estimator, where the estimate with the fitted clock wire put them together. The 24 registers over 4.4 ns are estimator band registers behind u_cg_comb. The SRAM pins stand 1.5 to 1.8 ns ahead of the latest register instead of the aimed 0.90 ns for the same reason. The one fitted clock wire does not hold across the die, so the spread target is missed: 0.966 ns against 0.5 ns (2.558 ns in release-1.1).

The root gate enables keep 4.190 ns (u_cg_comb) to 5.716 ns (u_cg_front) of setup at the slow corner in func, against 5.223 to 7.345 ns in release-1.1, since each enable register is now clocked with the balanced registers after its gate.

doc/images/clock_tree.png, drawn by scripts/clock_tree_image.py from the final database, shows the tree as straight lines from each clock cell to the clock cells that it drives: tree buffers blue, the balance's delay cells red, clock gates green, register and SRAM clock pins as grey dots.

Targets
-------

==================================================== ============================== ============================================ ========
Target                                               release-1.1 (f236162)          release-1.2 (a75b007)                        Status
==================================================== ============================== ============================================ ========
core_clk spread, registers, slow, func (0.5 ns)      2.558 ns                       0.966 ns; 2.365 ns with the SRAM pins        missed
hold cells, flow and ECO (600, a quarter of 2,403)   2,115 + 277 + 21 = 2,413       94 + 963 + 62 = 1,119                         missed
hold, every corner and mode                          +0.094 ns                      +0.088 ns (fast, func, mbist and shift)      met
setup before the ECO, func and mbist                 -0.279 ns                      +0.338 ns                                    met
cells the ECO adds (a few dozen)                     298 hold, 24 scan, 53 output   1,025 hold, 24 scan, 50 output               missed
full-load standard-cell power (53.70 mW)             53.70 mW                       54.31 mW (clock 23.33 against 22.43)         missed
idle/full and half/full (0.15 and 0.60)              0.058, 0.590                   0.063, 0.593                                 met
verdict: OPEN with only the tool row                 OPEN, routing only             FAIL: electrical (1 pin, 311.2 fF of 300)    missed
project scripts other than the two new ones          all pass                       all pass                                     met
clock-pin slew, typical (150 ps)                     85.6 ps                        88.7 ps                                      met
port skew, sign-off (adc_clk, 0.6 ns)                0.404 ns                       0.407 ns                                     met
converter capture, port_skew.py (0.4 ns)             0.383 ns                       0.386 ns                                     met
setup after the ECO, slow                            +0.186 ns                      +0.245 ns                                    met
adc_clk and ring_clk spread, slow, func              1.659, 0.459 ns                1.671, 0.467 ns                              reported
clock delay cells of the balance                     0                              469 at 218 points                            reported
cell area, utilization                               1,164,714 um2, 58.4%           1,149,315 um2, 57.9%                         reported
IR drop, VDD and VSS                                 8.03, 4.95 mV (0.669%)         8.11, 5.07 mV (0.676%)                       met
DRC, LVS, antennas, crossings                        pass                           pass                                         met
==================================================== ============================== ============================================ ========

Other figures of the sign-off command are unchanged or within a few percent: 46,173 logic cells, 59,047 placed cells, 77.39 mW over the full-load B gate, bench pair 21,802 cycles, MBIST 234 us, coverage 98.8% and 98.2%, mutants 93.3% and 90%. mbist_gate read 00010080 with the injected fault, and scan_shift, sram_idle, reset_x, clock_gates (97.7%) and top_layer pass.

Before the ECO the routed database read +0.338 ns of setup at the slow corner in func and in mbist with the sign-off extraction (flow/report_route.tcl on lanes4/6_final.odb with the ECO's own parasitics), against -0.279 ns in release-1.1. Neither cause of that miss recurs: the flow's 94 hold cells include none on the SHIFT setting's net, and the stream engine's line-buffer drivers keep their slack with the skew gone.

Hold is where the tree falls short. With the sign-off extraction at the fast corner, 1,228 endpoints lay under the ECO's hold margin of 0.10 ns before the ECO (201 under zero), and the ECO placed 963 and 62 cells for them in its two rounds, against 277 and 21 in release-1.1. The largest groups of those endpoints are the converter FIFO entries behind their gates, written from the capture branch of adc_clk, which the balance leaves alone (about 220 endpoints, -0.008 to +0.1 ns), the band word registers into the phase estimator's band registers (about 130, down to -0.250 ns), where the extraction put the two branches further apart at the fast corner than the estimate did, and the SRAM inputs (about 80, +0.04 ns). So the flow's hold cells fell from 2,115 to 94 while the ECO's rose from 298 to 1,025, and the ECO rerouted 1,000 and 90 nets (364 and 34 in release-1.1).

Three attempts were made at the hold count, each judged at the clock tree or later. The stock tree (release-1.1) took 2,413 cells. A root buffer beside each root gate, with the tree built below it, raised the latency (registers 5.03 to 5.35 ns after the balance, against 4.68 to 5.09 ns without it) and the flow's hold cells to 887, against 632 without it, both at a margin of 0.03 ns on development builds, so it was dropped. The balanced tree with the fitted clock wire (this release) took 1,119. The next steps are a balance of adc_clk's capture and FIFO branches, a second balance on the global routes (tried on a development build, where it added 338 cells at 169 points for 0.2 ns and its incremental route stopped with EST-0104), and an ECO hold margin measured against the rerouted nets rather than the 0.10 ns that the stock tree needed.

Not run or left open: the ECO fix for hold20004, a second full run with it, any partial sign-off of a changed ECO, and a check of the tree at the typical corner. The per-corner fit of the clock wire was made on one global-routed database of a development build, not on an extraction. clock_latency.py reports 479 drivers without annotation in the sign-off extraction, as in release-1.1, and does not judge them. The output registers stand about 1.55 ns and the out_clk divider 1.72 ns ahead of the core mean at the slow corner, where the offset entry's reason says about 1.2 ns; both keep their setup and hold at the pins (the sign-off clocks and slack checks pass).
