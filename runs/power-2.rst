power-2: local clock gates in the phase estimator and the stream engine
======================================================================

The specification's power section limits the half-aperture standard-cell power to 0.60 of full load, and power_ratios.py read 0.626 on signoff-4 (57.92 mW at full load, 36.24 mW at half aperture). :doc:`power-1` traced part of the excess to the comb clock. Its root gate, u_core.u_cg_comb, stays open through the whole B gate because the sequencer asks for it in B_RUN, and it clocked 411 flip-flops directly. Most of them have nothing to load in the B gate: the CORDIC and result registers of u_phase work only after it, the stream engine works only between gates, and the four 22-bit sums load every cycle although a cross product reaches them at most every other cycle. This change is fix A of power-1, estimated there at 4.4 mW at both loads and a ratio of 0.594.

Gates
-----

Each gate is a clock_gate (sg13g2_slgcp_1) with scan_en on SCE, like the band gates of u_phase, and hangs on comb_clk below u_cg_comb. The asynchronous resets are unchanged. The counts are from the synthesized netlist, after which the comb root clocks 37 flip-flops directly.

==================== ================================================ ========== =========================================================
Gate                 Registers                                        Flip-flops Enable, each also while rst_dp_n is low
==================== ================================================ ========== =========================================================
u_phase.u_cg_cordic  x, y, z, turn, step, flip, vectoring, rc, rs,    144        state at or above P_NORM (P_NORM to P_FLIP)
                     phase
u_phase.u_cg_sum     the four sum registers, carry_i, carry_q         90         est_start, P_NORM, a cross product while collecting, or
                                                                                 a held carry
u_stream.u_cg_stream every register of u_stream on comb_clk           136        stream_start, streaming, frame_done, or any read,
                                                                                 return, rotation or sum in flight
==================== ================================================ ========== =========================================================

A gated register must hold in every cycle in which its gate is shut. The next-state logic of each register is the same as before, so with its gate open it behaves as before, and the enables cover every cycle in which the old logic changed it. The CORDIC and result registers were written only in P_NORM to P_FLIP and never with est_abort or est_start, and their writes moved to their own block under the same guard. The sums add zero unless a cross product arrives while collecting, and a carry from the last one keeps the gate open one more cycle. The stream engine's enable covers every term that writes one of its registers, so a stream restarted mid-way still sees its late returns (design review R20), and frame_done keeps the clock one more cycle to clear itself and stream_bands.

The gates also open while rst_dp_n is low, as the root gates do. The bench's Verilator runs start with rst_dp_n low and no falling edge, so a flip-flop behind a shut gate would keep its power-up value, and step and rc (reset to 1 and 16384) would differ from the old design until the first estimate. In silicon the reset acts as a level.

The first version used ``stream_start || streaming`` for the stream engine, as power-1 proposed. It leaves frame_done high after a frame, and the bench failed with it in 7 of 10 runs (``after one pair, FRAMES: register 0c reads 0000041b, expected 00000001``), since the sequencer counts a frame in every cycle in which frame_done is high.

Checks
------

The old and the new modules were also run side by side on the same inputs, once inside a copy of pcp_core in all ten bench runs and once on random stimulus with random scan_en and mid-stream restarts, comparing every output and every moved register each cycle. No difference was found with the final enables. The comparison failed on the enable of power-1, on a version without rst_dp_n in the enables, and with the carry, P_NORM, est_start or frame_done term removed. It is a working aid under build/ and was not committed. The same simulation found the CORDIC gate shut in 99.8% of the cycles in which the comb root was open, the sum gate in 84.2% and the stream gate in 49.8% of full_load, and 99.8%, 89.5% and 66.4% of half_aperture.

``make test-model`` passed (76 of 76), and ``signoff run signoff/lomond_pcp.toml --only lock,design,bench,coverage,mutants`` passed all five checks on the final RTL.

================== ============================ ============================
Figure             signoff-4 (7079a2e)          this change
================== ============================ ============================
bench              every run passes             every run passes
lines              98.7% (1,569 of 1,589)       98.7% (1,577 of 1,598)
branches           97.2% (528 of 543)           96.9% (537 of 554)
mutants, all       86.7% (26 of 30)             86.7% (26 of 30)
mutants, control   75% (15 of 20)               80% (16 of 20)
================== ============================ ============================

Two new branches are not reached. The CORDIC block's guard needs est_abort while the estimator is in P_NORM to P_FLIP, which no bench run does, and the arm for zero sums in P_NORM repeats the existing hole at the state machine's own test of norm_zero. No mutant was drawn in the three enables. The bench has no estimate whose last cross product carries out of bit 21, so a mutant that dropped the carry term could survive (design review R22).

Not run or not checked
----------------------

The saving, the timing of the enable paths and the clock tree below the new gates are measured only by the next whole sign-off run, whose record gives them. equiv and the final-netlist half of gatesim need that run's database.
